#!/bin/bash
# ============================================================================
# rev12_rounds.sh    judge the revision's routed ECO, rounds on a miss
# ============================================================================

# The cone copy's result is judged at SS, TT and FF in both modes by
# flow/eco_judge.tcl, against release 1.1's targets. A miss takes repair
# rounds of eco/rev12_round.tcl, which hold every start cell in its place
# and the clock tree as it is. rounds.txt names the database that the finish
# stage reads.

set -u
build=$FLOW_BUILD
road="openroad -no_init -no_splash -exit"
rounds=${FLOW_ECO_ROUNDS:-3}

fail() {
    echo "rev12 rounds: $*"
    exit 1
}

# One session for each corner and mode, three side by side
judge() {
    local stage=$1
    for mode in func shift; do
        for corner in SS TT FF; do
            JUDGE_CORNER=$corner JUDGE_MODE=$mode JUDGE_ODB=$build/$stage.odb JUDGE_SPEF=$build/$stage.spef \
                $road -log "$build/${stage}_judge_${corner}_$mode.log" flow/eco_judge.tcl \
                > "$build/${stage}_judge_${corner}_$mode.out" 2>&1 &
        done
        wait
    done
    : > "$build/${stage}_judge.txt"
    for corner in SS TT FF; do
        for mode in func shift; do
            out=$build/${stage}_judge_${corner}_$mode.out
            grep -q "^JUDGE-DONE $corner $mode" "$out" || { tail -n 5 "$out"; fail "judge $corner $mode of $stage did not finish"; }
            grep "^JUDGE" "$out" >> "$build/${stage}_judge.txt"
        done
    done
    [ -f "$build/${stage}_violations.rpt" ] || fail "no router report $build/${stage}_violations.rpt"
    markers=$(grep -c "violation type" "$build/${stage}_violations.rpt")
    printf "JUDGE route markers %8d %8d %s\n" "$markers" 0 "$([ "$markers" -eq 0 ] && echo PASS || echo MISS)" \
        >> "$build/${stage}_judge.txt"
    misses=$(grep -c " MISS$" "$build/${stage}_judge.txt")
    echo "rev12 $stage: $misses misses"
    grep " MISS$" "$build/${stage}_judge.txt"
}

judge eco
stage=eco
for round in $(seq 1 "$rounds"); do
    [ "$misses" -eq 0 ] && break
    stage=round$round
    REV12_ROUND=$round $road -threads "$FLOW_DRT_THREADS" -log "$build/$stage.log" eco/rev12_round.tcl \
        > "$build/$stage.out" 2>&1 || { tail -n 5 "$build/$stage.out"; fail "round $round stopped"; }
    cat "$build/${stage}_summary.txt"
    FLOW_EXTRACT_STAGE=$stage $road -threads "$FLOW_THREADS" -log "$build/${stage}_extract.log" flow/eco_extract.tcl \
        > "$build/${stage}_extract.out" 2>&1 || { tail -n 5 "$build/${stage}_extract.out"; fail "extraction of round $round stopped"; }
    judge "$stage"
done

# The finish stage reads the cone copy (eco) or the last round, which it
# knows as eco2
if [ "$stage" != eco ]; then
    cp "$build/$stage.odb" "$build/eco2.odb"
    cp "$build/${stage}_violations.rpt" "$build/eco2_violations.rpt"
    stage=eco2
fi
echo "$stage" > "$build/rounds.txt"
