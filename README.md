# bajada-cm

Bajada-cm is the scope-predicting broadcast coherence master of one L3 slice:
it takes the slice's requests, chooses a broadcast scope for each with a
4,096-entry scope predictor and a memory-domain table, sends the command on
the coherent fabric, protects the line in one of 40 tracker entries, and moves
line data through two SRAM buffers. It is one flat ASAP7 block at 800 MHz
with eight SRAM macros. The specification is in `doc/spec.rst`, the ports and
registers in `doc/interface.rst`, and the review table in
`doc/design_review.rst`.

![placed bajada_cm](runs/place.png)

The design is **not signed off**. The flow now runs to GDS, but the first
detailed routing left 58,273 violations after its first pass and was
stopped, so no routed database, GDS or whole `signoff run` of the routed
design exists yet (runs/ record R5). The second pass, with chains reordered
by leaf clock net and more of M2 and M3 held back, was started from the
clock tree at commit `f3b32aa`. It needed 46 hold buffers in the tree stage
where the first needed 10,079, and routed globally with no overflow; its
detailed routing had not finished at this commit (runs/ record R6).

The block is flat: it has no hardened partition, so flat timing across a
hierarchy has nothing to judge and no own script stands in for it.

## RTL freeze

The RTL is frozen at the RTL of commit `d2d5256`, unchanged since. The
runs since then called for no RTL change: setup and hold repair after the
clock tree closed every path at both corners (runs/ record R5). From here
on an RTL change needs a reason from a report, a review or a failing test.
The outline measured in the run of record R5 is a die of 142.56 x 226.80 um
and a core of 138.24 x 222.48 um (30,756 um2), with eight SRAM macros.

## Targets and results

The table gives each target against the latest measured figure, with the run
that measured it. Bench, coverage and mutant figures come from commit
`2bb56cd`, flow figures from the runs named.

| target | limit | measured | run |
|---|---|---|---|
| sustained requests per 1,000 cycles | at least 500 | 500.0 (the bench offers exactly 500) | bench `+test=workload`, `make test` |
| request to broadcast, uncontended | at most 6 cycles | 5 | bench `+test=latency` |
| snoop to partial response | at most 5 cycles | 2 | bench `+test=latency` |
| bench runs passing | 12 of 12 | 12 of 12 | `make test` |
| line and branch coverage | at least 90% each | 100% (1,061 lines), 100% (455 branches) | `make test` |
| mutants caught | 26 of 30 and 14 of 20 | 29 of 30 and 20 of 20 | `make test` |
| synthesized cells | at most 144,000 (1.5 x 96,000) | 55,180 | runs/ record R3 |
| scan chains | by domain, no synchronizer end | 7 x 1,337 (`clk`) and 58 (`pclk`), 4 reset-synchronizer flops off the chains | runs/ record R4, `make check-floorplan` |
| setup and hold, slow and fast corners | no negative slack | after global routing: setup -20.5 ps (TNS -31.4 ps), hold -4.7 ps slow, -2.0 ps fast; extracted figures not measured | runs/ record R6 |
| global-route overflow | none | none on any layer | runs/ records R5, R6 |
| SLVT share of standard-cell area | at most 28% | 4.0% after placement | `make vt-share` on the placed database |
| idle and quarter-load power ratios | at most 15% and 40% | estimates without a clock tree or routing: 10.4% and 36.8% on the placed netlist, 14.5% and 40.2% on the synthesized one | `make power-ratio` |
| static IR drop at full-load power | at most 2.4% | not measured | none yet |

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
| `make synth floorplan place cts grt route final` | the flow, each stage saving its result in `build/flow/`; `final` gives `final.odb`, `final.v`, `final.spef` and `final.gds` |
| `make signoff` | every result from the sources to GDS, the whole `signoff run`, then the own scripts below; fails unless all pass |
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
two protocol models (`make model`), the reference model and its generated
cases, the RTL of every unit at 40 entries (frozen), the bench with all
twelve runs passing, coverage (100% of lines and branches) and mutants (29
of 30, 20 of 20), the constraints for the `func` and `shift` modes, scan
chains stitched by domain and location, the four-state reset simulation and
the scan shift simulation (each seen to fail on a bad netlist), the clock
tree with the gated branches balanced, global routing with no overflow, and
the flow scripts from detailed routing to GDS. Sign-off checks `size`,
`structure`, `equiv`, `rtl` and `crossings` pass on the stitched placed
netlist (a scratch configuration on the placed database, not a whole run).

Open:

- The first detailed routing left 58,273 violations after one pass of
  89.5 minutes, two thirds of them on M2 and M3, and was stopped. No routed
  database, GDS, extracted timing, IR drop or whole `signoff run` in
  `func` and `shift` exists yet, so signoff/pending lists no misses of its
  own yet.
- The ECO stage (`flow/eco.tcl`) is written but has never run, so the flow
  finishes from the routed database (`FLOW_ECO=0`).
- The clock tree inserts about 600 ps. The first pass needed 10,079 hold
  buffers, most on SI pins where a chain crossed between branches. With the
  chains reordered by leaf clock net (6,272 crossings down to 1,599) the
  second pass needed 46, but its hold repair stopped with the fast corner
  at -31.1 ps, and global routing left -4.7 ps and -2.0 ps, for the ECO
  stage. 425 buffers left without a load by the reorder stay in place. The
  intake's port registers sit 36 ps after the mean arrival, near the
  sign-off bar.
- The spec asks for the clock trunk on M5 and M6. The tree's wire
  parasitics are set for M5, but the clock routes on M4 to M7, because M5
  and M6 alone did not route (runs/ record R5).
- The power ratios are estimates without a clock tree; the synthesized
  netlist's quarter-load ratio (40.2%) misses the 40% bar.
- The bench's workload offers exactly one request every two cycles, so its
  500.0 shows that the master keeps up but not its margin.
- The three-cycle write-data rule of the interface, section 4.3, has no RTL
  assertion at the port; the bench's slice keeps the rule.
- The pipeline Murphi model chooses the entry in intake cycle 2, keeps a
  wait pointer and stalls intake stage 1 for a free entry, as the RTL does.
  It leaves out line slots, so a request waiting in the port register for a
  slot is checked by the bench alone.
- One mutant survives (an entry's term of a group clock enable held at 1),
  which changes power only.
- `duplicates` lists the credit-grant sequencer and the lowest-first picker
  as repeated RTL, and the filler step shared by `drt.tcl` and `eco.tcl`.
- CI takes about 35 minutes (a dry run of `.ci/run` on a fresh clone of
  `77b8e94` passed all six steps in 26 minutes beside a flow run), over the
  20-minute aim; global placement is a third of it.
- `doc/design_review.rst` lists each finding with what covers it and what
  does not.
