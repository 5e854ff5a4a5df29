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

![bajada_cm: die, SRAM macros and standard cells by unit, final database of release 1.3 (run R18), drawn by flow/die_picture.py](runs/die.png)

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

Release 1.2 added the core register SCOPE_FLOOR as an ECO on release 1.1's
routed database. Release 1.3 folds it into the sources (`d08f521`) and is a
new base build on release 1.1's outline, pins, grid and macro places, with
the same clock period, uncertainty, derates and port budgets. Its bench is
revision 1.2's, so `signoff run`'s `lock` fails at any commit older than the
fold. Releases 1.1 and 1.2 build from their own commits.

R18 ran `make final` in a clean checkout of `792745a` from an empty build
folder, then `make final` at `d66f944` on the same folder, which added only
the closing ECO stage (`make close`) and the finish, and `make signoff
SIGNOFF_ARGS=--record` there. At `d66f944` the rounds' inputs equal those of
`792745a`, so a clean checkout of `d66f944` runs the same stages; R18 was
built once and is not shown to repeat. `git diff d66f944 ab833c8` touches
only documents and records (doc/, runs/, signoff/pending), and
the figures below come from R18 as recorded in `ab833c8`.

The sources after release 1.3 mend three RTL faults (`29a8e20`, design
review rows T9 to T11: a WRITEBACK overwritten in the port register, a hang
of the write path once the hold has taken write credits, and a CLAIM or
WRITEBACK that met a foreign invalidating snoop in the intake completing
OK). Each has a bench case that fails on the earlier RTL (`slot_beat`,
`hold_credits`, `intake_snoop`), and the bench, coverage and mutants pass
with the same rate and latencies. No layout carries them yet: their first
build, R19, stopped in its first later round, whose detailed routing left
5,409 markers after six passes (runs/ record R19), so release 1.3 stays the
hand-off and `make signoff` at this commit does not reach a final database
in the rounds' time. The closing stage of release 1.3 now finds its cell by
query and stays outside the default build (`FLOW_ECO` 2); its swap ran at
`d66f944`.

## Targets and results

Release 1.3 is run R18 (its sign-off run, figures in runs/signoff.csv, its
own steps and the flow's reports); release 1.2 is run R16.

| target | limit | release 1.2 (R16) | release 1.3 (R18) |
|---|---|---|---|
| sustained requests per 1,000 cycles | at least 500 | 523.6 (floor 1 509.2 and floor 2 485.1, every line homed on this chip) | 523.6 (floor 1 509.2 and floor 2 485.1, every line homed on this chip) |
| request to broadcast, snoop to response | at most 6 and 5 cycles | 5 and 2 at floors 0 to 3 | 5 and 2 at floors 0 to 3 |
| bench runs on RTL, synthesized and final netlists | 12 of 12 each | passed | `bench` 16 of 16, `gatesim` 24 of 24 |
| line and branch coverage | at least 90% each | 100% and 100% | `coverage` passed |
| mutants caught | 26 of 30 and 14 of 20 | 29 of 30 and 20 of 20 | `mutants` passed, one survivor (listed below) |
| equivalence of the final netlist | proved | `equiv` 6 of 6, `rtl` 6 of 6 | `equiv` 6 of 6, `rtl` 6 of 6 |
| synthesized cells | at most 96,000 | 55,052 | 55,538 |
| die area, outline and pins | 32,333 um2, release 1.2's LEF | 32,332.6 um2 | 32,332.6 um2; `make check-lef`: outline and all 1,384 pins equal |
| setup at SS, own target | at least +10 ps | +20.6 ps | +20.9 ps |
| hold at SS, TT and FF, own target | at least +3 ps | +13.7, +11.0, +6.0 ps | +10.8, +10.5, +6.2 ps |
| data slew, own target | at most 300 ps (limit 320) | 294.3 ps | 289.5 ps |
| clock slew at TT, port skew at SS | at most 55 ps each (limits 60, 62.5) | 54.7 and 42.7 ps | 50.8 and 44.5 ps |
| routing, LVS, DRC | clean | 0 markers, LVS clean, DRC 8 markers inside the SRAM abstract | the same |
| scan shift, reset simulation, SLVT share | pass, pass, at most 28% of cells | pass, pass, 5.05% of area | SCAN-SHIFT PASS, RESET-X PASS, SLVT-SHARE PASS on area (cell share not recorded) |
| idle and quarter-load power ratios | at most 15% and 40% | 8.0% and 36.6% | 8.6% and 36.9% |
| static IR drop, and at 1.25 times full load | 2.4% and 3% per rail | 2.05%; 2.14% and 2.56% | 1.67% VDD, 2.30% VSS; 2.09% and 2.88% |
| views | `make check-views` | CHECK-VIEWS PASS | CHECK-VIEWS PASS |
| hold cells (`make hold-trace`) | at most 1,000 | 2,102 | 1,896, missed: port inputs 811, register 576, scan 199, SRAM pins 310 (R14 1,019, 332, 670, 76) |
| cell area, `power_mw` (goals) | 9,000 um2, 38.8 mW | 9,204 um2, 39.82 mW | 9,166.9 um2 and 39.93 mW, both missed |
| standard-cell power at full load, TT | at most 17.8 mW | 18.74 mW | 18.83 mW, missed (`make power`, 28.03 mW with the SRAMs' 9.20) |
| clock network at full load (`make clock-power`) | reported | not read | 19.47 mW, of it 10.27 mW SRAM clock pins, 3.56 flop clock pins, 2.89 nets, 2.67 tree, 0.08 gates |
| `clk` spread and mean at SS | at most 120 ps and 480 ps | 133.5 ps skew | 175.8 ps (517.5 to 693.3 ps) and 589.3 ps, missed |
| tree buffers (`make tree-cells`) | reported | 2,156 (release 1.1's tree) | 2,218: leaf 754, branch 503, balance 695, SRAM 10, repair 194, splits 62; 136 gates |
| global-route estimate against extraction | aim 20 ps | R11: 45 ps | 19.7 ps by the flow's stage (+10.6 against -9.1 ps); 88.0 ps by a fresh global route |

## Use

The tools are the machine's: Yosys, OpenROAD, Verilator, Icarus Verilog,
KLayout's Python module, and the sign-off command **`signoff`**, which the
project needs and which is its sign-off. `make model` runs the two Murphi
models outside CI and also needs Debian's `rumur`.

| command | what it does |
|---|---|
| `make ci` | the test command, also run by `.ci/run` side by side: `check-cases test assert-cases flow-check early check-floorplan check-floorplan-selftest reset-xcheck-synth` |
| `make test` | `signoff run --only lock,design,bench,mutants,coverage` on the RTL |
| `make synth floorplan place cts grt route eco eco2 final` | the flow, each stage saving its database in `build/flow/`; `eco2` runs up to four judged rounds; `make close FLOW_ECO=3` adds the swaps of `flow/eco_close.txt` (release 1.3's) |
| `make signoff` | every result from the sources to GDS, then `signoff run` and the own steps (`SIGNOFF_ARGS=--record` records the run); fails unless all pass |
| `make power`, `make ir-margin`, `make clock-power` | power at three loads at TT, IR drop at 1.25 times full-load power, the clock network's power by part |
| `make views`, `make check-views`, `make check-lef` | the hand-off views, their check, and the LEF against release 1.2's (each check has a `-selftest`) |
| `make hold-trace`, `make tree-cells`, `make clock-latency`, `make parasitics-compare` | hold cells by class, tree buffers by kind, clock arrival at the registers, the flow's estimate against extraction |
| `make reset-xcheck`, `make scan-shift` | four-state reset and scan shift simulations of the final netlist |

## Closed and open

Closed: the specification, interface, integration notes and design review
(rows C1 to C12, F1 to F15, G1 to G10, and T9 to T11 for the mended faults), the two protocol models, the
reference model and its cases, the RTL at 40 entries with revision 1.2
folded, the bench with twelve runs passing on the RTL and on the
synthesized and final netlists, coverage, the constraints of both modes,
scan chains stitched by domain and ordered along the clock tree, and the
flow from RTL to GDS. Release 1.3 (run R18) closes timing at
SS, TT and FF in both modes with every own target of release 1.2 met: `make
signoff` reads SIGNOFF OPEN with 26 checks passed and `drc` and `goals` open
on their rows of `signoff/pending`, and the release run reads SIGNOFF FAIL on
`drc` and `goals` (27 passed). Its own steps pass: floorplan, macro spacing,
reset and scan simulations, SLVT share, power ratios, IR margin, views and
the LEF comparison.

Open, each with its best figure:

- The mended RTL (`29a8e20`) has no layout. R19's first later round moved
  256 input buffers beside their pins and rerouted 2,272 nets, and detailed
  routing read 36,041 markers after its first pass and 5,409 after its
  sixth. Trials narrowed the markers to the nets of the round's changed
  cells at the die's west and east edges, not the macro-edge obstruction
  nor the global router's layer adjustments. Without the input-buffer
  moves the round read 23,144 markers after one pass and 533 after ten.
  No mend of the flow has been committed, and no sign-off, hold, tree,
  power or IR figure exists for the mended RTL.
- The project's own model of `fakeram_256x64` (write replaces the word) and
  the SLVT check on the share of cells are in place, and neither has been
  run on a layout. Release 1.3's power ratios (8.6%, 36.9%) were measured
  with the kit's model, whose write ORs into the word, and its SLVT share
  was judged on area.
- The integration notes give release 1.3's figures from R18's record. R18's
  database was not kept, so its `pclk` arrival and its `clk` minimum and
  maximum at TT and FF are not recorded.
- The bench case `slot_beat` times the waiting WRITEBACK's beats from its
  own transfer and sweeps five delays (157 to 161 cycles) around the one
  that meets the freed slot, so a write path whose timing moves by more
  than about two cycles would let it pass without meeting the fault.
  `hold_credits` and `intake_snoop` stand in for the issue's late DONEs
  with RETRYs of a protecting master, because the bench's fabric returns
  every combined response 64 cycles after its command, and the bench does
  not read the partial response of an own reflection, so LOST is seen in
  the combined response and the completion.

- `drc`, on its `tool:` row of `signoff/pending`: the deck reads 8 markers
  of M4.S.2 at the pin edge of `u_pred_bank1`, between the kit's
  `fakeram_256x64` abstract's M4 rails and its own pins (24 nm against 40
  nm), none on a routed wire, the same in R11 to R18. `make
  check-macro-spacing` stands in and finds no marker outside the abstract.
- Hold cells: 1,896 against 1,000 (R14 2,098). Port inputs fell from 1,019
  to 811 and scan paths from 670 to 199, while SRAM pins rose from 76 to 310
  and register paths from 332 to 576, mostly at the read and write buffers'
  data registers, whose gates the tree stage moves early (specification,
  section 9.6). Three builds tried it (R17's tree-stage trials and build,
  R18).
- Goals, on rows of `signoff/pending`: cell area 9,166.9 um2 against 9,000
  (R14 9,194.9) and `power_mw` 39.93 against 38.8 (R14 39.81), with
  standard-cell power at full load 18.83 mW against 17.8. The tree stage
  already holds 9,012.5 um2, and the clock network takes 9.20 mW of the
  standard-cell power (2,218 tree buffers, 136 gates).
- Clock tree: `clk` at SS from 517.5 to 693.3 ps, a spread of 175.8 ps and a
  mean of 589.3 ps against 120 and 480 ps (R14 133 and 538 ps). The latest
  registers sit behind gates whose subtrees span the die; the copies tried
  at R17's tree stage cost 250 to 670 um2.
- The fitted global-route values meet the 20 ps aim only as the flow uses
  them (19.7 ps): a fresh global route under them reads 88.0 ps pessimistic,
  and the stock values 19.1 ps (`make parasitics-compare` on R18's routed
  database).
- The later rounds repair in one session with both corners, where an input
  path reads up to 14 ps better than in the judge's session of one corner,
  so R18's last path was closed by a listed swap (`make close`, by name at
  `d66f944`). Its query form was tried on R19's first ECO database only.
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
  view scripts. This change adds two: the three new run builders of
  `tests/regress.py`, which follow the shape of the existing ones, and the
  port list and memory loop that the two SRAM models share at their own
  widths.
