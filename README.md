# bajada-cm

Bajada-cm is the scope-predicting broadcast coherence master of one L3 slice:
it takes the slice's requests, chooses a broadcast scope for each with a
4,096-entry scope predictor and a memory-domain table, sends the command on
the coherent fabric, protects the line in one of 40 tracker entries, and moves
line data through two SRAM buffers. It is one flat ASAP7 block at 800 MHz
with eight SRAM macros. The specification is in `doc/spec.rst`, the ports and
registers in `doc/interface.rst`, the integration notes in
`doc/integration.rst`, and the review table in `doc/design_review.rst`.

![bajada_cm: die, SRAM macros, standard cells by unit and pin sides (run R11, drawn by flow/die_picture.py)](runs/die.png)

The routed layers are drawn in `runs/routing.png` (flow/routing_picture.py).

## Releases

Each release is one commit, and `git checkout COMMIT` followed by
`make signoff` rebuilds it and runs its sign-off. The releases are listed
in the following table.

| release | commit | RTL commit | `make signoff` | `signoff run --release` | run record |
|---|---|---|---|---|---|
| 1.0 | `b4a2aac` | `94aceb2` | SIGNOFF OPEN, 27 passed, `drc` open on its `tool:` row (R11, rebuilt from an empty build folder); SIGNOFF FAIL, 25 passed, on a rebuild from an empty build folder on a second machine of the same kind (see below) | SIGNOFF FAIL, 28 passed, `drc` failed | R11 |
| 1.1 | `56d3101` | `94aceb2` | SIGNOFF OPEN, 27 passed, `drc` open on its `tool:` row (run of record R14, clean clone, empty build folder, 8/12 threads); SIGNOFF OPEN, 28 passed, `drc` open, on a second build at 6/10 threads (R14) | SIGNOFF FAIL, 28 passed, `drc` failed (its `tool:` row) | R14 (R12, R13 before it) |

Release 1.0 is **not signed off**. Run R11 (runs/ record R11) built every
result again from the sources, in a clean checkout at the pinned thread
counts and from an empty build folder, and its last trial of the second ECO
round is the layout of release 1.0, commit `b4a2aac` (RTL of `94aceb2`).
No tag marks it: the table above is the record. Its whole `signoff run` in
`func` and `shift`, by `make signoff` in a clean checkout of that commit,
ends in SIGNOFF OPEN with 27 checks passed and one open: `drc`, whose only
miss stands on a `tool:` row of `signoff/pending`. Setup, hold, clock slew,
port skew and every electrical limit pass at every corner in both modes,
with routing, LVS, power and IR drop. The release run (`signoff run
--release`, which allows nothing open) ends in SIGNOFF FAIL with 28 checks
passed and `drc` failed, since a release counts the `tool:` row as a
failure.

That verdict was seen on run R11's machine only. A clean checkout of `1449e10`
(the flow of `b4a2aac`) built by `make signoff` from an empty build folder
on a second 15-core machine of the same kind, at the same thread counts,
repeated R11 through the tree stage and then diverged at global routing
(setup -12.5 ps and fast hold -10.2 ps, against R11's -13.4 and -0.4 ps). It
read SIGNOFF FAIL with 25 checks passed: `slack` (setup -3.47 ps at SS,
hold -3.37 ps at FF), `clocks` (6 clock pins up to 62.4 ps at TT),
`electrical` (4 pins over 320 ps, up to 477.8 ps) and `drc` on its row. A
rebuild at the pinned thread counts therefore repeats R11's figures only as
far as that run saw, and release 1.0's sign-off rested on under 1 ps of
setup margin. Release 1.1 works to margins inside every limit and judges
each ECO round on its own routed result (runs/ record R12).

Release 1.1 is commit `56d3101` (the flow of `3caa36b`, RTL of `94aceb2`).
Its run of record, R14, was `make signoff SIGNOFF_ARGS=--record` in a clean
clone from an empty build folder at the pinned thread counts, every stage in
that one pass: SIGNOFF OPEN with 27 checks passed and `drc` alone open on its
`tool:` row. A second build of the same commit, from an empty build folder
at 6 threads and 10 for detailed routing and the ECO stages, read SIGNOFF
OPEN with 28 passed and `drc` open; its final summary equals the run of
record's to the last digit. That is all that was seen: no claim is made for
other machines or thread counts. `signoff run --release` on the run of
record's results reads SIGNOFF FAIL, 28 passed, `drc` failed, since a
release counts the `tool:` row. Sign-off figures (R14): setup +22.1 ps at
SS, hold +3.2 ps, 39.81 mW; the three later ECO rounds ended with no miss
against their targets (runs/ record R14). R14 measured on its final
database: `clk` at 475 to 609 ps at SS, mean 538 (spread 133 ps against
120 and mean against 480, both missed); 2,098 hold cells (port inputs
1,019, scan 670, register 332, SRAM 76; ceiling 1,000 missed); IR-MARGIN
PASS; views rebuilt, CHECK-VIEWS PASS. The lines below are from R13 and
R12 where they say so.

- R13 on its final database: `make clock-latency` gives `clk` at 474 to
  606 ps at SS, mean 537 (targets: spread 120 ps, mean 480 ps, both
  missed; R11: 537 to 748, mean 631); `make hold-trace` 2,048 hold cells
  (port inputs 1,011, scan 667, register 293, SRAM 77; ceiling 1,000
  missed); the clock network 1.344 of 2.540 mW at idle and 19.365 of
  30.096 mW at full load, 10.274 mW of it the SRAMs' clock-pin energy
  (R11: 1.62 of 2.81 and 19.74 of 30.35); power ratios 8.0% and 36.7%;
  IR drop 1.71% (VDD) and 2.06% (VSS); the gate-enable path of
  `u_predictor.u_bank_gate1` meets setup by +46.6 ps (R11: +0.78 ps).

- Clock tree (specification, section 9.5): every clock gate stands at the
  centre of its loads and is an LVT ICG (x4 over 100 registers, else x2),
  the tree builder's own latency balance is left out, and early subtrees are
  padded from measured arrivals. At the tree stage (SS, placement
  parasitics, late arrivals) `clk` reaches its registers at 514 to 629 ps,
  mean 561, against R11's 570 to 760, mean 653; the tree stage holds 1,583
  hold cells against R11's 2,458. Routed and extracted (first later
  round, SS, late arrivals) it reaches them at 505 to 648 ps, mean 574,
  against R11's final 570 to 799, mean 673: the spread of 143 ps misses the
  target of 120 and the mean misses 480. The latest registers lie behind
  two gates whose subtrees span the die, because a gate's registers are
  spread by the bit-sliced data paths (runs/ record R12). `make
  clock-latency` on R12's final database gives `clk` at 473 to 608 ps,
  mean 538, at SS (R11: 537 to 748, mean 631): spread 135 ps against 120,
  mean 538 ps against 480, both missed.
- The plan was reviewed before its runs against the specification and the
  interface alone, and its 12 findings are rows C1 to C12 of the design
  review.
- ECO rounds: the last ECO stage now runs rounds (`flow/eco_rounds.sh`),
  each judged on its own routed and extracted result at SS, TT and FF in
  both modes against targets inside the limits (setup +10 ps, hold +3 ps,
  data slew 300 ps, clock slew 55 ps at TT, port skew 55 ps, no router
  marker), three rounds at most. The first judged round of R12 missed 14
  items (setup -19.8 ps at SS, hold -6.2 ps, data slew 372.7 ps, clock
  slew 57.0 ps at TT, port skew 61.8 ps at SS, 357 router markers), after
  the router stopped on DRT-1231 and a retry in the same session routed the
  whole block again. The second round routed the markers' nets from
  scratch and ended clean, and missed 9 items: setup -1.5 ps, FF hold
  +1.2 ps, port skew 61.8 ps at SS (a late register, which the rounds do
  not treat), and data slew up to 410.4 ps on one long net, which sizing in
  place cannot mend. The third and last round left 8 misses (setup
  -1.4 ps, the same port register and net), and its database became R12's
  final database: setup -1.4 ps at SS, hold +13.7 and +6.0 ps at SS and FF,
  routing clean, 1,981 hold cells (R11: 2,626). It cannot pass sign-off,
  so release 1.1 has no candidate yet and `make signoff` was not run on it.
- Hold cells: `make hold-trace` on R12's final database counts 1,981
  (R11: 2,626): port inputs 1,034, scan paths 664, register to register
  209, SRAM pins 74. Port inputs are now the largest class, set by the
  port constraints against the tree; the ceiling of 1,000 is not met.
- Estimate against extraction: `make parasitics-compare` (runs/ record
  R12). Fitted per-layer values bring the estimate within 15.5 ps of
  extraction on R11's final database but leave 45 ps on its routed database
  before the ECO rounds; they are not yet in the flow.
- Clock power: `make clock-power` gives the clock network's power by part.
  On R11 at TT it is 1.62 mW of 2.81 mW at idle and 19.74 mW of 30.35 mW at
  full load, of which 10.27 mW is the SRAMs' access energy that their
  Liberty charges to the clock pin.
- Power ratios on R12's final database: idle 8.1% and quarter load 36.7%
  of 18.57 mW (R11: 9.4% and 37.2% of 18.98 mW), both passing.
- Each own step of `make signoff` runs in a folder of its own under
  `build/signoff/steps/`, emptied at its start.
- The release candidate was built a second time, from an empty build
  folder at 6 threads and 10 for detailed routing and the ECO stages;
  through detailed routing and the first ECO stage its figures are those of
  the build at 8 and 12 to the last digit. It was stopped in its first
  later round, to free the machine for the last measurements of the first
  build, so the two builds are compared only up to the first ECO stage.

The one item that release 1.0 leaves open on run R11's machine is this:

- `drc`: the deck counts M4.S.2 markers inside the kit's SRAM abstract
  `fakeram_256x64`, whose M4 supply rails end 24 nm from its edge pins
  against a rule of 40 nm. This is a fault of the check, not of the layout:
  a black-box macro is to be judged for spacing to its metal, not within
  it. The row's reason starts with `tool:`; it was tried again under
  signoff 1.6d in run R11 and read the same 8 markers. The project's own
  check `make check-macro-spacing` stands in for it, finding no M4 spacing
  marker in the die beyond those inside the macro alone. Because of this
  row the command can at best read SIGNOFF OPEN on this layout.

The own scripts all pass on the final netlist and parasitics: scan shift,
reset X-check, SLVT share, feed points, the floorplan check, the macro
spacing check and both power ratios (the power-ratio step ran again alone,
see Closed and open).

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
scripts of `make signoff` in runs/ record R11, in a clean checkout of commit
`b4a2aac` (release 1.0, RTL of `94aceb2`), built by `make` from an empty
build folder, except where another run is named.

| target | limit | measured | run |
|---|---|---|---|
| sustained requests per 1,000 cycles | at least 500 | 523.6, with a request always waiting at the slice port | R11 (`bench`, `+test=workload`) |
| request to broadcast, uncontended | at most 6 cycles | 5 | R11 (`bench`, `+test=latency`) |
| snoop to partial response | at most 5 cycles | 2 | R11 (`bench`, `+test=latency`) |
| bench runs passing | 12 of 12 | 12 of 12, and 24 of 24 on the synthesized and final netlists | R11 (`bench`, `gatesim`) |
| line and branch coverage | at least 90% each | 100% (1,062 lines), 100% (455 branches) | R11 (`coverage`) |
| mutants caught | 26 of 30 and 14 of 20 | 29 of 30 and 20 of 20 (one survivor changes power only) | R11 (`mutants`) |
| synthesized cells | at most 144,000 (1.5 x 96,000) | 55,834 | R11 (synthesis) |
| die area | at most 32,333 um2 | 32,333 um2 (142.56 x 226.80 um) | R11 (`make check-floorplan`, `goals`) |
| scan chains | by domain, no synchronizer end | 7 x 1,337 (`clk`) and 58 (`pclk`), 4 reset-synchronizer flops off the chains; shift passes on every chain | R11 (`make check-floorplan`, `make scan-shift`) |
| setup and hold, slow and fast corners | no negative slack | met at SS, TT and FF in both modes: setup +0.78 ps at SS, hold +7.1, +8.6 and +4.9 ps at SS, TT and FF | R11 (`slack`) |
| clock slew and port-register skew | at most 60 ps, 62.5 ps | slew 57.0 ps at TT, none over; port skew 51.0 ps at SS, none over | R11 (`clocks`) |
| slew, capacitance and fanout | Liberty's limits | none over at SS, TT and FF; worst slew 311.8 ps at FF against 320 ps (R10: 4 pins over, 332.5 ps) | R11 (`electrical`) |
| routing, DRC and LVS | clean, no DRC class beyond a stock block's | routing clean (0 router markers), LVS clean; DRC: 8 markers of M4.S.2, each inside the `fakeram_256x64` abstract, and none beyond those by `make check-macro-spacing` | R11 (`routing`, `lvs`, `drc`), open on a `tool:` row |
| global-route overflow | none | none on any layer | R11 (as R9) |
| SLVT share of standard-cell area | at most 28% | 4.4% | R11 (`make vt-share`) |
| idle and quarter-load power ratios | at most 15% and 40% | idle 9.4% and quarter load 37.2% of 18.98 mW, extracted parasitics | R11 (`make signoff-power-ratio` on `final.v`, `final.spef`, run again alone) |
| static IR drop at full-load power | at most 2.4% | 1.79% (VDD, 12.5 mV) and 2.08% (VSS, 14.6 mV) | R11 (`ir`) |
| IR drop at 1.25 times full-load power | at most 3% per rail | 2.24% (VDD) and 2.60% (VSS) | R11 (`make ir-margin`) |
| power at idle, quarter and full load | reported | 10.98, 16.26 and 28.18 mW, of which 9.2 mW of SRAM is an estimate from fixed figures | R11 (`make power`, TT, extracted) |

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
| `make synth floorplan place cts grt route final` | the flow, each stage saving its result in `build/flow/`; `route` runs the detailed router until it is clean (at most `FLOW_DRT_END_ITER` + 1 passes), and `final` runs the two ECO rounds (`FLOW_ECO=2`, stages `eco` and `eco2`) and gives `final.odb`, `final.v`, `final.spef` and `final.gds` |
| `make signoff` | every result from the sources to GDS, then the whole `signoff run` and the own scripts below side by side (`SIGNOFF_ARGS=--record` records the run); fails unless all pass |
| `make power` | idle, quarter-load and full-load power from the routed netlist and SPEF at TT: standard cells, SRAMs (an estimate from the specification's fixed figures) and total |
| `make ir-margin` | the sign-off run's IR drop against 3% per rail at 1.25 times full-load power |
| `make views`, `make check-views` | the hand-off views in `build/views/` (GDS, LEF abstract, Liberty at SS, TT and FF, netlists, SPEF, SDC of `func` and `shift`), and their check; `make check-views-selftest` shows the check failing on spoilt copies |
| `make clock-latency` | clock arrival of `clk` and `pclk` at the register clock pins at SS, TT and FF, one session a corner, for the integration notes |
| `make pictures` | `die.png` and `routing.png` of the final database |
| `make reset-xcheck`, `make reset-xcheck-synth` | four-state reset simulation (Icarus) of the final or the synthesized netlist |
| `make scan-shift` | shift through every chain of the final netlist, against `scan_chains.txt` |
| `make power-ratio NETLIST=... ODB=... SPEF=...` | idle and quarter-load standard-cell power against full load |
| `make vt-share` | SLVT share of the final database |
| `make check-sources` | the IR feed points of the sign-off configuration against the floorplan |
| `make check-macro-spacing`, `make check-macro-spacing-selftest` | M4 horizontal spacing of the final GDS against the markers inside the `fakeram_256x64` abstract alone, which stands in for the drc item M4.S.2, and the check failing on a routed stub 30 nm from an SRAM rail end |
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
outline and its check, the power ratios with margin, SLVT share, IR drop,
and the flow from the RTL to a routed database with no router marker, two
ECO rounds and GDS, which `make` rebuilds from an empty build folder to the
same figures (run R11). In the whole sign-off run of record R11, 27 checks
pass, among them slack (setup and hold at SS, TT and FF in both modes),
clocks, electrical, routing, LVS, power and IR drop. The hand-off views pass
their own check (`make check-views`, CHECK-VIEWS PASS on the views of R11,
every compared arc within 10.1 ps), and power at three loads, the IR margin
and the clock latency come from the release database.

Open, the one sign-off miss, with its row in `signoff/pending`:

- The drc check counts 8 markers of M4.S.2 (M4 spacing of 40 nm) at the pin
  edge of the predictor bank SRAM `u_pred_bank1`. Each lies between an M4
  supply rail and a pin of the kit's `fakeram_256x64` abstract, 24 nm
  apart, and none involves a routed wire. The row's reason starts with
  `tool:`, and `make check-macro-spacing` stands in: it finds 140 such
  markers in the die, all inside the four instances of that SRAM alone. The
  deck ran on 69 of the die's 345 windows, and the other three instances
  hold the same pairs (35 at each) in windows that the run did not draw.
  Tried again under signoff 1.6d in run R11, with the same result. The
  release run therefore reads SIGNOFF FAIL on drc alone.

Also open, outside the sign-off command:

- The hold cells number 2,626 instances named `hold*` in the final netlist
  of R11 (R8: 5,691). By `make hold-trace` they fall into four classes of
  similar size: port inputs 806, SRAM input pins 767 (the kit's views ask
  50 ps of hold on every SRAM pin), scan paths 674 and register to
  register 379 (runs/ record R12). The earlier statement that most sit on
  port inputs was wrong. The aim of a few hundred is not met.
- The flow's parasitic estimate has not been set from the comparison with
  extraction (`make parasitics-compare`, runs/ record R12): the fitted
  per-layer values close the gap on R11's final database to 15.5 ps but
  leave 45 ps on its routed database before the ECO rounds, and they change
  placement and so every stage. Setup at SS had 0.78 ps to spare in R11.
- The power-ratio step of R11's recorded `make signoff` failed on a clash
  with a stopped earlier run in the same build folder and was run again
  alone (runs/ record R11). Each own step now runs in a folder of its own,
  emptied at its start, and in R13's `make signoff` every own step passed
  in its one pass.
- One mutant survives: an entry's term of a group clock enable held at 1,
  which keeps one group's clock running and changes no output
  (specification, section 11.5).
- The workload drops 7 of its 4,400 training updates at sustained load, and
  no check bounds that figure.
- CI: dry runs of `.ci/run` on fresh clones of commits `19e1556` and
  `9dc5d9d`, with an empty HOME, passed their 8 steps in 1,002 s and 975 s
  on this machine's 15 cores; the dry runs before them took 1,495 to
  1,499 s on the earlier machine, against the aim of 20 minutes, so the
  gain comes from the machine. A dry run on a fresh clone of `7d0e822`
  (release 1.1 work) passed its 8 steps in 1,137 s, beside two ECO stages
  of run R12 on the same machine.
- `duplicates` lists the credit-grant sequencer and the lowest-first picker
  as repeated RTL, the corner-loading lines of the view scripts, and the
  placement and routing tail that `flow/eco2.tcl` shares with
  `flow/eco.tcl`, which was left unchanged so that the first ECO round's
  database is not built again. The changes of release 1.1 add three: the
  two buffer-chain loops of `flow/clock_balance.tcl` (left, since a change
  there reruns every stage from the tree), the backward and forward cone
  walks of `scripts/hold_trace.tcl`, and the Liberty-reading head that
  `scripts/clock_power.tcl` shares with the view scripts.

Release 1.0 is commit `b4a2aac` (see Releases); its release run is in
runs/ record R11.
