# bajada-cm

Bajada-cm is the scope-predicting broadcast coherence master of one L3 slice:
it takes the slice's requests, chooses a broadcast scope for each with a
4,096-entry scope predictor and a memory-domain table, sends the command on
the coherent fabric, protects the line in one of 40 tracker entries, and moves
line data through two SRAM buffers. It is one flat ASAP7 block at 800 MHz
with eight SRAM macros. The specification is in `doc/spec.rst`, the ports and
registers in `doc/interface.rst`, and the review table in
`doc/design_review.rst`.

![routed bajada_cm, signal metals M2 to M7](runs/final.png)

The design is **not signed off**. The flow runs from the RTL to a routed
database and GDS, and a whole `signoff run` of that layout in `func` and
`shift` is recorded (runs/ record R8, flow of commit `8e21a4d`). Detailed
routing stops after its first pass, which leaves 50,314 router violations
(M2 and M3 pin access most of all), so the routing, DRC and LVS checks fail,
and extracted setup misses by 99 ps. Every miss of that run is listed in
`signoff/pending` with its figure. The own scripts pass on the final
netlist and parasitics: scan shift, reset X-check, SLVT share and both
power ratios.

The block is flat: it has no hardened partition, so flat timing across a
hierarchy has nothing to judge and no own script stands in for it.

## RTL freeze

The RTL is frozen at the RTL of commit `d2d5256`, unchanged since. The
runs since then called for no RTL change: setup and hold repair after the
clock tree closed every path at both corners (runs/ record R5). From here
on an RTL change needs a reason from a report, a review or a failing test.
The outline, measured by the whole sign-off run of record R8, is a die of
142.56 x 226.80 um (32,333 um2) and a core of 138.24 x 222.48 um (30,756
um2), with eight SRAM macros.

## Targets and results

The table gives each target against the latest measured figure, with the run
that measured it. The figures come from the whole sign-off run and the own
scripts of `make signoff` in runs/ record R8 (flow of commit `8e21a4d`, RTL
of `d2d5256`), except where another run is named.

| target | limit | measured | run |
|---|---|---|---|
| sustained requests per 1,000 cycles | at least 500 | 500.0 (the bench offers exactly 500) | bench `+test=workload`, `make test` |
| request to broadcast, uncontended | at most 6 cycles | 5 | bench `+test=latency` |
| snoop to partial response | at most 5 cycles | 2 | bench `+test=latency` |
| bench runs passing | 12 of 12 | 12 of 12, and on the synthesized and final netlists | R8 (`bench`, `gatesim`) |
| line and branch coverage | at least 90% each | 100% (1,061 lines), 100% (455 branches) | `make test` |
| mutants caught | 26 of 30 and 14 of 20 | 29 of 30 and 20 of 20 | R8 (`mutants`) |
| synthesized cells | at most 144,000 (1.5 x 96,000) | 55,180 | runs/ record R3 |
| scan chains | by domain, no synchronizer end | 7 x 1,337 (`clk`) and 58 (`pclk`), 4 reset-synchronizer flops off the chains | runs/ record R4, `make check-floorplan` |
| setup and hold, slow and fast corners | no negative slack | setup -99.0 ps at SS (99 endpoints), hold -9.8 ps at FF (46 endpoints), in both modes, on first-pass routing | R8 (`slack`), a miss |
| clock slew and port-register skew | at most 60 ps, 62.5 ps | 205 ps at TT (1,309 of 9,421 pins over), 119 ps at SS (9 of 1,286 registers over) | R8 (`clocks`), a miss |
| routing, DRC and LVS | clean | 50,314 router markers after one pass; 1,570 DRC markers in judged rules; 1,593 LVS shorts | R8 (`routing`, `drc`, `lvs`), a miss |
| global-route overflow | none | none on any layer | runs/ records R5, R6, R8 |
| SLVT share of standard-cell area | at most 28% | 4.0% | R8 (`make vt-share` on `final.odb`) |
| idle and quarter-load power ratios | at most 15% and 40% | 13.9% and 39.5% of 18.64 mW, extracted parasitics | R8 (`make power-ratio` on `final.v`, `final.spef`) |
| static IR drop at full-load power | at most 2.4% | 1.35% (9.5 mV) at 39.2 mW | R8 (`ir`) |

## Use

The tools are the machine's: Yosys, OpenROAD, Verilator, Icarus Verilog,
KLayout's Python module, and the sign-off command **`signoff`**, which the
project needs and which is its sign-off. Only `SIGNOFF PASS` from it is
signed off.

| command | what it does |
|---|---|
| `make ci` | the test command: `check-cases test flow-check early check-floorplan reset-xcheck-synth` |
| `make test` | `signoff run --only lock,design,bench,mutants,coverage` on the RTL |
| `make check-cases` | regenerates the reference model's cases and compares them with `tests/cases/` |
| `make synth floorplan place cts grt route final` | the flow, each stage saving its result in `build/flow/`; `route` stops after the router's first pass (`FLOW_DRT_END_ITER`); `final` gives `final.odb`, `final.v`, `final.spef` and `final.gds` |
| `make signoff` | every result from the sources to GDS, then the whole `signoff run` and the own scripts below side by side (`SIGNOFF_ARGS=--record` records the run); fails unless all pass |
| `make reset-xcheck`, `make reset-xcheck-synth` | four-state reset simulation (Icarus) of the final or the synthesized netlist |
| `make scan-shift` | shift through every chain of the final netlist, against `scan_chains.txt` |
| `make power-ratio NETLIST=... ODB=... SPEF=...` | idle and quarter-load standard-cell power against full load |
| `make vt-share` | SLVT share of the final database |
| `make check-sources` | the IR feed points of the sign-off configuration against the floorplan |
| `make netsim-selftest` | the two simulations on bad netlists and chain files, each of which must fail |
| `make flow-check` | synthesis through global placement, failing on an unconstrained endpoint, an unmatched constraint, an illegal macro or an unconnected supply |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | the project's own check of the placed design against the floorplan and scan targets |
| `make model` | the two Murphi models (outside CI; needs Debian's `rumur`) |

`.ci/run` runs the steps of `make ci` one by one and prints a closing line.

## Closed and open

Closed: the interface and specification documents, the review table, the
two protocol models (`make model`, the pipeline model now following the
RTL's intake), the reference model and its generated cases, the RTL of every
unit at 40 entries (frozen), the bench with all twelve runs passing, also on
the synthesized and final netlists, coverage (100% of lines and branches)
and mutants (29 of 30, 20 of 20), the constraints for the `func` and `shift`
modes, scan chains stitched by domain and location, the four-state reset
simulation and the scan shift simulation (each seen to fail on a bad
netlist, each passing on the final netlist), the power ratios, SLVT share
and IR drop within their bars, and the flow from the RTL to a routed
database and GDS. In the whole sign-off run of record R8, 22 checks pass:
the function and logic groups, placement, macros, grid, power, IR drop,
corners, parasitics, SDC, constraints and exceptions.

Open, each sign-off miss with its row in `signoff/pending`:

- Detailed routing runs one pass (about 50 minutes on 12 threads) and
  leaves about 50,000 markers, spread over the die and most of all on M2
  and M3 (end-of-line keep-out, shorts, spacing). Each repair pass took
  about as long, so none was run, and the `routing`, `drc` and `lvs` checks
  fail on that layout (runs/ records R7 and R8). Pin access on M2 and M3
  needs a real fix first, judged on the first pass: cell padding or a lower
  placement density, and more of M3 held back at global routing.
- Extracted setup misses by 99 ps at SS (99 endpoints), against -18.9 ps at
  global routing, and hold by 9.8 ps at FF. The ECO stage
  (`flow/eco.tcl`, reading a SPEF from its own extraction stage) has never
  run, so the flow finishes from the routed database (`FLOW_ECO=0`).
- The leaner tree that meets the power ratios gives slow clock edges: 1,309
  clock pins over the 60 ps bar at TT (worst 205 ps). Nine port registers
  sit more than 62.5 ps from the mean arrival at SS (worst 119 ps). The
  four predictor bank gates drive their SRAM clock pins at up to 406 ps,
  over the 320 ps limit: the tree builder skips a one-sink net, and the
  clock gates are not on the resizer's list.
- The tree stage adds about 5,700 hold buffers (R6's record first gave its
  log's 46; a count of the netlist gave about 6,156). Buffers left without a
  load by the chain reorder (147 in R8) stay in place.
- The spec asks for the clock trunk on M5 and M6. The tree's wire
  parasitics are set for M5, but the clock routes on M4 to M7, because M5
  and M6 alone did not route (runs/ record R5).
- The tree and global routing of R8 ran on 3 threads in a scratch folder
  beside another run, so a rebuild with `make` (8 threads) may differ from
  its figures by a little.
- The bench's workload offers exactly one request every two cycles, so its
  500.0 shows that the master keeps up but not its margin.
- The three-cycle write-data rule of the interface, section 4.3, has no RTL
  assertion at the port; the bench's slice keeps the rule.
- The pipeline Murphi model leaves out line slots, so a request waiting in
  the port register for a slot is checked by the bench alone.
- One mutant survives (an entry's term of a group clock enable held at 1),
  which changes power only.
- `duplicates` lists the credit-grant sequencer and the lowest-first picker
  as repeated RTL.
- CI took 29 minutes at the last stop, over the 20-minute aim; global
  placement is a third of it.
- `doc/design_review.rst` lists each finding with what covers it and what
  does not.
