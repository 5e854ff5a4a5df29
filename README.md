# bajada-cm

Bajada-cm is the scope-predicting broadcast coherence master of one L3 slice.
It takes the slice's requests, chooses a broadcast scope for each with a
4,096-entry scope predictor and a memory-domain table, sends the command on
the coherent fabric, protects the line in one of 40 tracker entries, and moves
line data through two SRAM buffers. It is one flat ASAP7 block of 142.56 x
226.80 um with eight SRAM macros, clocked at 800 MHz on `clk`, with an APB
slave on a 100 MHz `pclk`. The function is defined in *Bajada-cm coherence
master: specification*, the ports and registers in *Bajada-cm coherence
master: interface*, and the hand-off in *Bajada-cm coherence master:
integration*. The runs are listed in *Bajada-cm: runs*, beside their records
in `runs/`.

![bajada_cm: die, SRAM macros and standard cells by unit, final database of release 1.4 (run R22), drawn by flow/die_picture.py](runs/die.png)

## Releases

Each release is one commit, which holds the record of its run of record.
`git checkout COMMIT` and `make signoff` rebuild the layout from the sources
and run its sign-off. Only SIGNOFF PASS signs a release off, so no release
below is signed off.

| release | commit | RTL | `make signoff` | `signoff run --release` | record |
|---|---|---|---|---|---|
| 1.0 | `f2bcac4` | `94aceb2` | SIGNOFF OPEN, 27 passed, `drc` on its `tool:` row | SIGNOFF FAIL, `drc` | R11 |
| 1.1 | `4c9de7d` (flow `3caa36b`) | `94aceb2` | SIGNOFF OPEN, 27 passed, `drc` on its `tool:` row | SIGNOFF FAIL, `drc` | R14 |
| 1.2 | `301f792` (ECO on 1.1's database) | `94aceb2` and its patch | SIGNOFF OPEN, `drc` and the ECO's `nets_rerouted` goal on pending rows | SIGNOFF FAIL, `drc` and `goals` | R16 |
| 1.3 | `ab833c8` (flow `d66f944`) | `c4a7de7` (revision 1.2 folded, tracker restructured) | SIGNOFF OPEN, 26 passed, `drc` on its `tool:` row and `goals` (cell area, `power_mw`) on pending rows | SIGNOFF FAIL, 27 passed, `drc` and `goals` | R18 |
| 1.4 | `f7bd703` (run at `acaf7a4`, flow `c6980fa`) | `29a8e20` (rows T9 to T11 mended) | SIGNOFF OPEN, 26 passed, `drc` on its `tool:` row and `goals` (cell area, `power_mw`) on pending rows | not run | R22 |

Release 1.2 added the core register SCOPE_FLOOR as an ECO on release 1.1's
routed database. Release 1.3 folds it into the sources (`d08f521`) and is a
new base build on release 1.1's outline, pins, grid and macro places, with
the same clock period, uncertainty, derates and port budgets. Its bench is
revision 1.2's, so `signoff run`'s `lock` fails at any commit older than the
fold. Releases 1.1 and 1.2 build from their own commits. How release 1.3
was built is in runs/ record R18.

Release 1.4 carries the mends of three RTL faults (`29a8e20`, design review
rows T9 to T11: a WRITEBACK overwritten in the port register, a hang of the
write path once the hold has taken write credits, and a CLAIM or WRITEBACK
that met a foreign invalidating snoop in the intake completing OK), each
with a bench case that fails on the earlier RTL (`slot_beat`,
`hold_credits`, `intake_snoop`). It is run R22: `make final` in the project
checkout from an empty build folder (from `cbe71ef`; the closing list
changed at `c6980fa`, after which only the closing stage, the finish and
the stream-out ran again), then `make signoff SIGNOFF_ARGS=--record` in a
clean clone of `acaf7a4` over the same build folder, which ran no stage of
the flow again, since the stage inputs were equal. The commits after
`acaf7a4` touch only documents and records (doc/, runs/, signoff/pending,
README). R22 was built once: its global route did not repeat run R20's
from equal inputs and equal tree-stage figures (runs/ record R20 to R22),
so a rebuild need not give the same layout. `signoff run --release` was not
run. The closing stage (`make close`, `FLOW_ECO` 3, the default) sizes the
partial-response registers' clock feed, hangs their gate ahead of its leaf
and adds two delay cells (`flow/eco_close.txt`). Release 1.3's closing swap
stays in the tree outside the build; it ran at `d66f944`, and in its query
form at `e7a0d58`.

## Targets and results

Release 1.4 is run R22: its sign-off run at `acaf7a4` (figures in
runs/signoff.csv), the own steps of that `make signoff`, the flow's judge of
the final database (one session a corner and mode), and `make power`,
`make ir-margin`, `make clock-latency`, `make hold-trace`, `make tree-cells`,
`make clock-power`, `make views` and `make check-views` on the same build folder. Release
1.3 is run R18.

| target | limit | release 1.3 (R18) | release 1.4 (R22) |
|---|---|---|---|
| sustained requests per 1,000 cycles | at least 500 | 523.6 (floor 1 509.2 and floor 2 485.1, every line homed on this chip) | 523.6 (floor 1 509.2 and floor 2 485.1, every line homed on this chip) |
| request to broadcast, snoop to response | at most 6 and 5 cycles | 5 and 2 at floors 0 to 3 | 5 and 2 at floors 0 to 3 |
| bench runs on RTL, synthesized and final netlists | 12 of 12 each | `bench` 16 of 16, `gatesim` 24 of 24 | `bench` 16 of 16, `gatesim` 24 of 24 |
| line and branch coverage | at least 90% each | `coverage` passed | `coverage` passed |
| mutants caught | 26 of 30 and 14 of 20 | `mutants` passed, one survivor (listed below) | `mutants` passed, the same survivor |
| equivalence of the final netlist | proved | `equiv` 6 of 6, `rtl` 6 of 6 | `equiv` 6 of 6, `rtl` 6 of 6 |
| synthesized cells | at most 96,000 | 55,538 | 55,759 |
| die area, outline and pins | 32,333 um2, release 1.2's LEF | 32,332.6 um2; `make check-lef`: outline and all 1,384 pins equal | 32,333 um2; `make check-lef` not run (release 1.2's LEF is not in this build folder) |
| setup at SS, own target | at least +10 ps | +20.9 ps | +19.9 ps |
| hold at SS, TT and FF, own target | at least +3 ps | +10.8, +10.5, +6.2 ps | +9.0, +6.8, +3.8 ps |
| data slew, own target | at most 300 ps (limit 320) | 289.5 ps | 288.4 ps (judge, SS) |
| clock slew at TT, port registers from the mean | at most 55 ps each (limits 60, 62.5) | 50.8 and 44.5 ps | 54.6 and 55.0 ps (sign-off; the flow's judge reads 43.2 ps at SS) |
| routing, LVS, DRC | clean | 0 markers, LVS clean, DRC 8 markers inside the SRAM abstract | the same |
| scan shift, reset simulation, SLVT share | pass, pass, at most 28% of cells | SCAN-SHIFT PASS, RESET-X PASS, SLVT-SHARE PASS on area (cell share not recorded) | SCAN-SHIFT PASS, RESET-X PASS, SLVT-SHARE PASS, 5.91% of cells (3,709 of 62,786) |
| idle and quarter-load power ratios | at most 15% and 40% | 8.6% and 36.9% (kit's OR-write SRAM model) | 10.2% and 36.2% (the project's SRAM models) |
| static IR drop, and at 1.25 times full load | 2.4% and 3% per rail | 1.67% VDD, 2.30% VSS; 2.09% and 2.88% | 1.91% VDD, 2.22% VSS; 2.39% and 2.78% (`make ir-margin`) |
| views | `make check-views` | CHECK-VIEWS PASS | CHECK-VIEWS PASS |
| hold cells (`make hold-trace`) | at most 1,000 | 1,896, missed | 1,468, missed: port inputs 833, register 404, scan 162, SRAM pins 69 |
| cell area, `power_mw` (goals) | 9,000 um2, 38.8 mW | 9,166.9 um2 and 39.93 mW, both missed | 9,173.9 um2 and 39.89 mW, both missed |
| standard-cell power at full load, TT | at most 17.8 mW | 18.83 mW, missed | 18.77 mW, missed (`make power`, 27.97 mW with the SRAMs' fixed 9.20) |
| clock network at full load (`make clock-power`) | reported | 19.47 mW, of it 10.27 mW SRAM clock pins | 19.36 mW, of it 10.27 mW SRAM clock pins, 3.56 flop clock pins, 2.88 nets, 2.56 tree, 0.08 gates |
| `clk` spread and mean at SS | at most 120 ps and 480 ps | 175.8 ps (517.5 to 693.3 ps) and 589.3 ps, missed | 158.9 ps (482.0 to 640.9 ps) and 543.0 ps, missed |
| tree buffers (`make tree-cells`) | reported | 2,218 | 2,170: leaf 763, branch 458, balance 741, SRAM 8, repair 199, splits 1; 135 gates |
| global-route estimate against extraction | aim 20 ps | 19.7 ps by the flow's stage | not run on R22 |

## Use

The tools are the machine's: Yosys, OpenROAD, Verilator, Icarus Verilog,
KLayout's Python module, and the sign-off command **`signoff`**, which the
project needs and which is its sign-off. `make model` runs the two Murphi
models outside CI and also needs Debian's `rumur`.

| command | what it does |
|---|---|
| `make ci` | the test command, also run by `.ci/run` side by side: `check-cases test assert-cases flow-check early check-floorplan check-floorplan-selftest reset-xcheck-synth` |
| `make test` | `signoff run --only lock,design,bench,mutants,coverage` on the RTL |
| `make synth floorplan place cts grt route eco eco2 final` | the flow, each stage saving its database in `build/flow/`; `eco2` runs up to four judged rounds; `close` (part of `final`, `FLOW_ECO` 3) applies the changes of `flow/eco_close.txt` |
| `make signoff` | every result from the sources to GDS, then `signoff run` and the own steps (`SIGNOFF_ARGS=--record` records the run); fails unless all pass |
| `make power`, `make ir-margin`, `make clock-power` | power at three loads at TT, IR drop at 1.25 times full-load power, the clock network's power by part |
| `make views`, `make check-views`, `make check-lef` | the hand-off views, their check, and the LEF against release 1.2's (each check has a `-selftest`) |
| `make hold-trace`, `make tree-cells`, `make clock-latency`, `make parasitics-compare` | hold cells by class, tree buffers by kind, clock arrival at the registers, the flow's estimate against extraction |
| `make reset-xcheck`, `make scan-shift` | four-state reset and scan shift simulations of the final netlist |

## Closed and open

Closed: the specification, interface, integration notes and design review
(rows C1 to C12, F1 to F15, G1 to G10, and T9 to T11 for the mended faults), the two protocol models, the
reference model and its cases, the RTL at 40 entries with revision 1.2
folded and rows T9 to T11 mended, the bench with twelve runs passing on the
RTL and on the synthesized and final netlists, coverage, the constraints of
both modes, scan chains stitched by domain and ordered along the clock
tree, and the flow from RTL to GDS. Release 1.4 (run R22) closes timing at
SS, TT and FF in both modes with every own target of release 1.3 met:
`make signoff` at `acaf7a4` reads SIGNOFF OPEN with 26 checks passed and
`drc` and `goals` open on their rows of `signoff/pending`, as release 1.3
did. Its own steps pass: power sources, floorplan, macro spacing, reset and
scan simulations, SLVT share (on cells), power ratios (with the project's
SRAM models). The figures in this README come from that run unless a row
names another.

Open, each with its best figure:

- `drc`, on its `tool:` row of `signoff/pending`: the deck reads 8 markers
  of M4.S.2 at the pin edge of `u_pred_bank1`, between the kit's
  `fakeram_256x64` abstract's M4 rails and its own pins (24 nm against 40
  nm), none on a routed wire, the same in R11 to R22 (tried again on R22
  under signoff 1.6d). `make check-macro-spacing` stands in and finds no
  marker outside the abstract.
- Goals, on rows of `signoff/pending`: cell area 9,173.9 um2 against 9,000
  and `power_mw` 39.89 against 38.8, with standard-cell power at full load
  18.77 mW against 17.8. The tree stage already holds 9,071.2 um2.
- Hold cells: 1,468 against 1,000 (release 1.3 1,896): port inputs 833,
  register paths 404, scan paths 162, SRAM pins 69.
- Clock tree: `clk` at SS from 482.0 to 640.9 ps, a spread of 158.9 ps and
  a mean of 543.0 ps against 120 and 480 ps.
- Port registers: sign-off reads 55.0 ps from the mean (limit 62.5), where
  the flow's judge, one session a corner, reads 43.2 ps at SS; why the two
  differ has not been looked into. The partial-response registers reach
  that only by the closing list, which sizes their clock feed and hangs
  their gate ahead of its leaf; the rounds left them 70.8 ps late.
- R22's global route did not repeat R20's from equal inputs and equal
  tree-stage figures (-222.1 against -349.1 ps before its reroutes), so a
  rebuild of this commit may give another layout, for which the closing
  list, whose queries check the masters they find, may stop the stage.
- `make check-lef` was not run on R22: release 1.2's LEF, its reference, is
  not in this build folder. `make parasitics-compare` was not run on R22.
- `signoff run --release` was not run on R22; it would fail on `drc` and
  `goals`.
- The bench case `slot_beat` times the waiting WRITEBACK's beats from its
  own transfer and sweeps five delays (157 to 161 cycles) around the one
  that meets the freed slot, so a write path whose timing moves by more
  than about two cycles would let it pass without meeting the fault.
  `hold_credits` and `intake_snoop` stand in for the issue's late DONEs
  with RETRYs of a protecting master, because the bench's fabric returns
  every combined response 64 cycles after its command, and the bench does
  not read the partial response of an own reflection, so LOST is seen in
  the combined response and the completion.
- The closing stage's `branch-tap` query was seen to stop on a wrong master
  and on too many skipped buffers, and has run on no routed database.
- One mutant survives on the default draw: an entry's term of a group clock
  enable held at 1 (specification, section 11.5). The APB finish that misses
  a core reset seen with the acknowledge, and review rows F5, F7 and T7,
  cannot be written in the held bench's case language (design review).
- The workload drops 7 of its 4,400 training updates at sustained load, and
  no check bounds that figure.
- `duplicates` lists the credit-grant sequencer and the lowest-first picker
  in the RTL, the corner-loading lines of the view scripts, the routing tail
  that `flow/eco_route.tcl` shares with `flow/eco.tcl` and `flow/fill.tcl`,
  the head that `flow/eco.tcl` shares with `flow/eco2.tcl` and
  `flow/eco_close.tcl`, the two buffer-chain loops of
  `flow/clock_balance.tcl`, the cone walks of `scripts/hold_trace.tcl`, and
  the Liberty-reading head that `scripts/clock_power.tcl` shares with the
  view scripts. The mends of rows T9 to T11 added two: the three new run builders of
  `tests/regress.py`, which follow the shape of the existing ones, and the
  port list and memory loop that the two SRAM models share at their own
  widths. The closing stage's new queries add none (`duplicates --change
  --base 24a508a`).
