# bajada-cm

Bajada-cm is the scope-predicting broadcast coherence master of one L3 slice:
it takes the slice's requests, chooses a broadcast scope for each with a
4,096-entry scope predictor and a memory-domain table, sends the command on
the coherent fabric, protects the line in one of 40 tracker entries, and moves
line data through two SRAM buffers. It is one flat ASAP7 block at 800 MHz
with eight SRAM macros. The specification is in `doc/spec.rst`, the ports and
registers in `doc/interface.rst`, the integration notes in
`doc/integration.rst`, and the review table in `doc/design_review.rst`.

![bajada_cm: die, SRAM macros, standard cells by unit and pin sides (run R9, drawn by flow/die_picture.py)](runs/die.png)

The routed layers are drawn in `runs/routing.png` (flow/routing_picture.py).

The design is **not signed off**. Run R9 (runs/ record R9) takes the flow
from the RTL to a routed database with no router marker, through the ECO
stage, to GDS, built by `make` in a clean checkout at the pinned thread
counts. Its whole `signoff run` in `func` and `shift` (flow of commit
`0b8a123`, RTL of `94aceb2`) ends in SIGNOFF FAIL with 24 checks passed,
routing, LVS, hold, power and IR drop among them. It misses setup at SS by
89.0 ps on 5 of 20,326 endpoints, the slew limit on 36 pins, the clock-slew
limit on 17 clock pins and the port-skew limit on 3 registers, and leaves 8
DRC markers in one spot. Each miss has its row in `signoff/pending`. The run
read a pending list that still held a row for hold, which now passes, and
the tool fails a row under which nothing fails, so `slack` counts as failed
rather than open. That row has since been removed, and a partial run
(`signoff run --only slack`) with the current list reads `slack` as OPEN, so
every failing check of R9 is now a listed miss. The own scripts all pass
on the final netlist and parasitics: scan shift, reset X-check, SLVT share,
feed points, the floorplan check and both power ratios.

The block is flat: it has no hardened partition, so flat timing across a
hierarchy has nothing to judge and no own script stands in for it.

## RTL

The RTL was frozen at commit `d2d5256` and changed once since, at commit
`94aceb2`, for a reason from a report: broken down by group on the routed
netlist of run R8, 42% of the idle window's standard-cell power went to the
720 flops of the memory-domain table, which take every clock edge although they change only
on reset and register writes. They now run on a clock gate of their own
(specification, section 7.5). The same commit adds the port assertion of the
three-cycle write-data rule. The outline is frozen at a die of 142.56 x
226.80 um (32,333 um2) and a core of 138.24 x 222.48 um, with eight SRAM
macros, and the floorplan script sets it.

## Targets and results

The table gives each target against the latest measured figure, with the run
that measured it. The figures come from the whole sign-off run and the own
scripts of `make signoff` in runs/ record R9, built by `make` in a clean
checkout of commit `0b8a123` (RTL of `94aceb2`), except where another run
is named.

| target | limit | measured | run |
|---|---|---|---|
| sustained requests per 1,000 cycles | at least 500 | 523.6, with a request always waiting at the slice port | R9 (`bench`, `+test=workload`) |
| request to broadcast, uncontended | at most 6 cycles | 5 | R9 (`bench`, `+test=latency`) |
| snoop to partial response | at most 5 cycles | 2 | R9 (`bench`, `+test=latency`) |
| bench runs passing | 12 of 12 | 12 of 12, and 24 of 24 on the synthesized and final netlists | R9 (`bench`, `gatesim`) |
| line and branch coverage | at least 90% each | 100% (1,062 lines), 100% (455 branches) | R9 (`coverage`) |
| mutants caught | 26 of 30 and 14 of 20 | 29 of 30 and 20 of 20 (one survivor changes power only) | R9 (`mutants`) |
| synthesized cells | at most 144,000 (1.5 x 96,000) | 55,842 | R9 (synthesis) |
| die area | at most 32,333 um2 | 32,333 um2 (142.56 x 226.80 um) | R9 (`make check-floorplan`, `goals`) |
| scan chains | by domain, no synchronizer end | 7 x 1,337 (`clk`) and 58 (`pclk`), 4 reset-synchronizer flops off the chains; shift passes on every chain | R9 (`make check-floorplan`, `make scan-shift`) |
| setup and hold, slow and fast corners | no negative slack | hold met at SS, TT and FF in both modes; setup misses by 89.0 ps at SS on 5 of 20,326 endpoints | R9 (`slack`), a miss |
| clock slew and port-register skew | at most 60 ps, 62.5 ps | slew: 17 of 9,421 pins over at TT, worst 70.8 ps (R8: 1,309, 205 ps); port skew: 3 of 1,289 registers over at SS, worst 91.6 ps, a miss | R9 (`clocks`) |
| slew, capacitance and fanout | Liberty's limits | 36 pins over 320 ps at SS (9 at TT, 7 at FF), worst 482 ps at the port `fb_wdat_data[44]` | R9 (`electrical`), a miss |
| routing, DRC and LVS | clean, no DRC class beyond a stock block's | routing clean (0 router markers), LVS clean; DRC: 8 markers of one judged rule (M4.S.2) in one spot, a miss | R9 (`routing`, `lvs`, `drc`) |
| global-route overflow | none | none on any layer | R9 |
| SLVT share of standard-cell area | at most 28% | 4.4% | R9 (`make vt-share`) |
| idle and quarter-load power ratios | at most 15% and 40% | 9.3% and 37.2% of 18.96 mW, extracted parasitics | R9 (`make power-ratio` on `final.v`, `final.spef`) |
| static IR drop at full-load power | at most 2.4% | 1.79% (VDD, 12.6 mV) and 2.08% (VSS, 14.6 mV) | R9 (`ir`) |


## Use

The tools are the machine's: Yosys, OpenROAD, Verilator, Icarus Verilog,
KLayout's Python module, and the sign-off command **`signoff`**, which the
project needs and which is its sign-off. Only `SIGNOFF PASS` from it is
signed off. `make model` also needs Debian's `rumur`.

| command | what it does |
|---|---|
| `make ci` | the test command, also run by `.ci/run` side by side (`make -k -j 4`): `check-cases test assert-cases flow-check early check-floorplan check-floorplan-selftest reset-xcheck-synth` |
| `make test` | `signoff run --only lock,design,bench,mutants,coverage` on the RTL |
| `make assert-cases` | the bench case that breaks the three-cycle write-data rule, which must stop on the port assertion |
| `make check-cases` | regenerates the reference model's cases and compares them with `tests/cases/` |
| `make synth floorplan place cts grt route final` | the flow, each stage saving its result in `build/flow/`; `route` runs the detailed router until it is clean (at most `FLOW_DRT_END_ITER` + 1 passes), and `final` runs the ECO stage (`FLOW_ECO=1`) and gives `final.odb`, `final.v`, `final.spef` and `final.gds` |
| `make signoff` | every result from the sources to GDS, then the whole `signoff run` and the own scripts below side by side (`SIGNOFF_ARGS=--record` records the run); fails unless all pass |
| `make power` | idle, quarter-load and full-load power from the routed netlist and SPEF at TT: standard cells, SRAMs (an estimate from the specification's fixed figures) and total |
| `make ir-margin` | the sign-off run's IR drop against 3% per rail at 1.25 times full-load power |
| `make views`, `make check-views` | the hand-off views in `build/views/` (GDS, LEF abstract, Liberty at SS, TT and FF, netlists, SPEF, SDC of `func` and `shift`), and their check; `make check-views-selftest` shows the check failing on spoilt copies |
| `make pictures` | `die.png` and `routing.png` of the final database |
| `make reset-xcheck`, `make reset-xcheck-synth` | four-state reset simulation (Icarus) of the final or the synthesized netlist |
| `make scan-shift` | shift through every chain of the final netlist, against `scan_chains.txt` |
| `make power-ratio NETLIST=... ODB=... SPEF=...` | idle and quarter-load standard-cell power against full load |
| `make vt-share` | SLVT share of the final database |
| `make check-sources` | the IR feed points of the sign-off configuration against the floorplan |
| `make check-floorplan`, `make check-floorplan-selftest` | the placed design against the frozen outline, floorplan and scan targets, and the check failing on a die one row taller |
| `make netsim-selftest` | the scan and reset simulations on bad netlists and chain files, each of which must fail |
| `make flow-check` | synthesis through global placement, failing on an unconstrained endpoint, an unmatched constraint, an illegal macro or an unconnected supply |
| `make early` | `signoff run --early` on the placed database |
| `make model` | the two Murphi models (outside CI) |

## Closed and open

Closed: the interface and specification documents, the integration notes,
the review table, the two protocol models (`make model`), the reference
model and its generated cases, the RTL of every unit at 40 entries, the
bench with all twelve runs passing, also on the synthesized and final
netlists, coverage (100% of lines and branches), the port assertion of the
three-cycle write-data rule with a case that breaks it, the constraints for
the `func` and `shift` modes, scan chains stitched by domain and location,
the four-state reset simulation and the scan shift simulation (each seen to
fail on a bad netlist, each passing on the final netlist), the frozen
outline and its check, the power ratios with margin (idle 9.3%, quarter
load 37.2% on the routed and extracted database), SLVT share, IR drop, and
the flow from the RTL to a routed database with no router marker, an ECO
stage and GDS. In the whole sign-off run of record R9, 24 checks
pass, among them routing, LVS, hold at every corner in both modes, power and
IR drop.

Open, each sign-off miss with its row in `signoff/pending`:

- Setup misses by 89.0 ps at SS on 5 of 20,326 endpoints, from
  `u_intake.request_line[9]` to `u_intake.stage1_wait`. The ECO stage's
  slew repair put a BUFx2 on 37 fF of that path, sized on wire-load models
  (`EST-0027`), so its own figure of +5.6 ps did not hold once the nets were
  routed. A second ECO round, with the routed parasitics of the first, is
  the next step and was not run. The extracted route before the ECO missed
  by 115.2 ps on 158 endpoints, against -13.4 ps at global routing: the
  global-route estimate is about 100 ps optimistic on this block, and no
  setup margin at global routing has yet been set from that drift.
- 36 pins are over the 320 ps slew limit at SS (9 at TT, 7 at FF), worst the
  input port `fb_wdat_data[44]` (482 ps), whose wire from the pin to its
  input buffer no stage after global routing sizes.
- 17 of 9,421 clock pins are over the 60 ps slew limit at TT (worst 70.8 ps,
  against 1,309 and 205 ps in R8), and 3 of 1,289 port registers lie more
  than 62.5 ps from the mean arrival at SS (worst 91.6 ps). The tree stage
  does not balance the port registers as a group.
- The drc check finds 8 markers of one judged rule (M4.S.2, M4 spacing
  of 40 nm) in one spot, on the pin edge of the predictor bank SRAM
  `u_pred_bank1` by its lower corner, where the router's own check finds
  none (R8: 1,570 markers in 15 rules).
- `make check-views` fails: the `fb_rdat_valid` arcs of the Liberty models
  differ from the block's own timing by 25 to 68 ps at every corner, and the
  check's block timing shows that input's setup negative where the sign-off
  run does not. The cause is not yet found. The other checks of the views
  pass (pins, directions, outlines, supplies, the SDC files).
- The tree stage leaves about 2,460 hold cells (R8: 5,691), most of them on
  port inputs, whose minimum input delay of 0 counts from the register
  nearest the mean clock arrival. The aim of a few hundred is not met.
- One mutant survives: an entry's term of a group clock enable held at 1,
  which keeps one group's clock running and changes no output
  (specification, section 11.5).
- The workload drops 7 of its 4,400 training updates at sustained load, and
  no check bounds that figure.
- Release 1.0 has not been made: no `signoff run --release` has been run,
  and no tag v1.0 exists.
- `duplicates` lists the credit-grant sequencer and the lowest-first picker
  as repeated RTL, and the corner-loading lines of the view scripts.

