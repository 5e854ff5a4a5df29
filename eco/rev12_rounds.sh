#!/bin/bash
# ============================================================================
# rev12_rounds.sh    judge the revision's routed ECO, rounds on a miss
# ============================================================================

# The cone copy's result is judged at SS, TT and FF in both modes by
# flow/eco_judge.tcl, against release 1.1's targets. Release 1.1's later
# rounds (flow/eco_rounds.sh) run only when an item misses, since each
# round repairs and resizes whatever it can reach. rounds.txt then names the
# database that the finish stage reads.

set -u
build=$FLOW_BUILD
road="openroad -no_init -no_splash -exit"

fail() {
    echo "rev12 rounds: $*"
    exit 1
}

# One session for each corner and mode, three side by side as in the rounds
for mode in func shift; do
    for corner in SS TT FF; do
        JUDGE_CORNER=$corner JUDGE_MODE=$mode JUDGE_ODB=$build/eco.odb JUDGE_SPEF=$build/eco.spef \
            $road -log "$build/eco_judge_${corner}_$mode.log" flow/eco_judge.tcl \
            > "$build/eco_judge_${corner}_$mode.out" 2>&1 &
    done
    wait
done

: > "$build/eco_judge.txt"
for corner in SS TT FF; do
    for mode in func shift; do
        out=$build/eco_judge_${corner}_$mode.out
        grep -q "^JUDGE-DONE $corner $mode" "$out" || { tail -n 5 "$out"; fail "judge $corner $mode did not finish"; }
        grep "^JUDGE" "$out" >> "$build/eco_judge.txt"
    done
done
[ -f "$build/eco_violations.rpt" ] || fail "no router report $build/eco_violations.rpt"
markers=$(grep -c "violation type" "$build/eco_violations.rpt")
printf "JUDGE route markers %8d %8d %s\n" "$markers" 0 "$([ "$markers" -eq 0 ] && echo PASS || echo MISS)" \
    >> "$build/eco_judge.txt"
misses=$(grep -c " MISS$" "$build/eco_judge.txt")
echo "rev12 cone copy: $misses misses"
grep " MISS$" "$build/eco_judge.txt"

if [ "$misses" -eq 0 ]; then
    echo eco > "$build/rounds.txt"
else
    flow/eco_rounds.sh || fail "release 1.1's rounds stopped"
    echo eco2 > "$build/rounds.txt"
fi
