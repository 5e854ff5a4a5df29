# bajada_cm physical flow, RTL to GDS

## 1. Design

bajada_cm is built as one flat ASAP7 block clocked at 800 MHz (clk, 1250 ps)
with an APB clock of 100 MHz (pclk). It holds about 56,000 standard cells and
eight SRAM macros. The flow is a small set of Tcl scripts on Yosys and
OpenROAD, driven by make through `flow/flow.mk`, which the project Makefile
includes. Every stage saves a netlist or a database in the build folder
(`BUILD`, by default `build/flow`) and runs on at most `THREADS` threads
(default 8, pinned so that runs repeat). A stage reruns when the content of
its scripts, sources or settings changes, not their dates: each stage keeps a
stamp file (`STAGE.inputs`) of their checksums, rewritten only when they
differ, so a fresh checkout over an earlier build folder reruns nothing.

The stages and their results are listed in the table below.

| Target | Tool | Script | Result in `BUILD` |
|---|---|---|---|
| `synth` | Yosys | `synth.tcl` | `synth.v`, `synth_stat.txt` |
| `floorplan` | OpenROAD | `floorplan.tcl`, `macros.tcl`, `pins.tcl`, `pdn.tcl` | `floorplan.odb`, `floorplan.txt`, `bumps.txt` |
| (global placement) | OpenROAD | `global_place.tcl`, `scan_swap.tcl`, `region_gates.tcl`, `port_buffers.tcl`, `scan_stitch.tcl` | `global_place.odb`, `global_place_summary.txt`, `scan_chains.txt` |
| `place` | OpenROAD, KLayout | `place.tcl`, `picture.py` | `place.odb`, `place_summary.txt`, `place.png` |
| `cts` | OpenROAD | `cts.tcl`, `clock_balance.tcl`, `port_clock.tcl`, `scan_order.tcl` | `cts.odb`, `cts_summary.txt`, skew and latency reports |
| `grt` | OpenROAD | `grt.tcl` | `grt.odb`, `grt_summary.txt`, congestion reports |
| `route` | OpenROAD | `drt.tcl`, `fill.tcl` | `drt.odb`, `drt_violations.rpt`, `route.odb` (with fill) |
| (extraction for the ECO) | OpenROAD | `extract.tcl` | `route.spef` |
| `eco` | OpenROAD | `eco.tcl` | `eco.odb`, `eco_violations.rpt`, `eco_summary.txt` |
| (extraction for the second round) | OpenROAD | `eco_extract.tcl` | `eco.spef` |
| `eco2` | OpenROAD | `eco_rounds.sh`, `eco2.tcl` with the repair scripts of section 6.3 and `pin_straddle.py`, `eco_extract.tcl`, `eco_judge.tcl` | `eco2_N.odb` and `eco2_N_judge.txt` for each round, `eco2.odb`, `eco2_violations.rpt`, `eco2_summary.txt` |
| `final` | OpenROAD, KLayout | `finish.tcl`, `gds.py`, `layout_picture.py` | `final.odb`, `final.def`, `final.v`, `final.spef`, `final.gds`, `final.png`, `final_summary.txt` |
| `flow-check` | OpenROAD | `check.tcl` | `check_floorplan.txt`, `check_global_place.txt` |
| `flow-check-selftest` | OpenROAD | `check.tcl`, `check_faults.tcl` | one report for each fault |

The make variables below can be set on the command line.

| Variable | Default | Meaning |
|---|---|---|
| `BUILD` | `build/flow` | build folder |
| `THREADS` | 8 | threads of each tool |
| `FLOW_DESIGN` | `design.json` | file list and top module |
| `FLOW_PERIOD` | 1250 | delay target of the mapping, in ps |
| `FLOW_SYNTH_VT` | `L R SL` | flavours that mapping may use |
| `FLOW_CG_MIN` | 4 | least flops behind an inferred clock gate |
| `FLOW_DENSITY` | 0.55 | target density of global placement |
| `FLOW_ROUTABILITY` | 1 | routability-driven global placement |
| `FLOW_DRT_THREADS` | 12 | threads of detailed routing and of the ECO stages, which run alone |
| `FLOW_DRT_END_ITER` | 30 | last pass of the detailed router, counted from 0, in the route and ECO stages; the router stops earlier once clean |
| `FLOW_ECO` | 3 | ECO stages ahead of the final database: 0 (the route), 1 (`eco`), 2 (`eco2`, the judged rounds) or 3 (`close`, the changes listed in `flow/eco_close.txt`) |
| `FLOW_ECO_ROUNDS` | 4 | most rounds of the `eco2` stage |
| `FLOW_PYTHON` | `$PYTHON_EXE` | Python with the `klayout` module |

The kit is read in place from `$FLOW_HOME/platforms/asap7` by `kit.tcl`.
`open.tcl` loads the slow (SS) and fast (FF) Liberty views of the LVT, RVT
and SLVT cells, and the single typical view of each SRAM at both corners.
The functional constraints are read from `constraints/bajada_cm.func.sdc`.
If that file is missing, an interim SDC with the same clocks is written to
the build folder.

## 2. Synthesis

The RTL files and the top module are taken from `design.json` (keys `files`
and `top`) and read with `read_slang`. The SRAMs are black boxes with the
kit's Liberty, and the region clock gates that the RTL instantiates
(`ICGx1_ASAP7_75t_R`) are kept.

The settings below follow the sign-off closing notes (sections "asap7" and
"asap7, at 20,000 cells and more").

| Setting | Value |
|---|---|
| Liberty corner | SS |
| Flavours | LVT (flops, clock gates, ties), RVT, SLVT |
| Adder map | none |
| Coarse synthesis | `synth -flatten -noabc` |
| Clock gating | `clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK`, at least 4 flops an enable |
| Flop mapping | `dfflibmap` with `DFFHQx4` in dont-use, giving `DFFHQNx1` |
| Register names | `splitnets`, then `rename -wire` on the flops before mapping |
| Mapping | `abc -D 1250` with a `BUFx2` driver and a 3.9 fF load, own script |
| Dont-use | `*x1p*` and `*xp*` cells, `SDF*`, `ICG*`, `DFFHQx4*` |

Each inferred clock gate is named `clock_gate_N` and its SE pin is wired to
the `scan_en` port, so that shift clocks every flop. Synthesis stops if the
design has inferred gates and no `scan_en` port.

The ABC script is Yosys's default for a delay target without its SAT
sweeping (`&fraig -x`, `scorr`) and retiming steps. With them, mapping this
netlist had not ended after 40 minutes, and without them it takes about one.

## 3. Floorplan

### 3.1 Outline

The outline is frozen: `floorplan.tcl` sets a die of 142.56 x 226.80 um
with a 2.16 um margin to the core (138.24 x 222.48 um), and
`make check-floorplan` fails on any other die. The size was derived once,
from the synthesized standard-cell area after the scan swap, as

    core area = (cell area after scan + 9,033 um2 of SRAM) / 0.56

with a height of 1.6 times the width, both rounded up to 2.16 um (eight rows
and 45 M4 tracks). The script still reports the starting utilization of the
current netlist.

### 3.2 SRAM macros

Each macro is found by its master and an instance pattern, placed at a
computed origin, and fixed. Origins are on 0.216 um in x and 2.16 um in y
from the die origin, so rows stay whole and the SRAM pins stay on the M4
tracks. Only R0 and MY are used, and the macros block M1 to M4, so only M5
and above pass over them.

The macros are placed as follows.

| Instances | Master | Size (um) | Orientation | Position |
|---|---|---|---|---|
| `*u_wbuf_ram0*`, `*u_wbuf_ram1*` | fakeram7_64x256 | 33.25 x 46.80 | R0, pins west | one above the other, 20 um channel to the west edge, flush with the south edge |
| `*u_rbuf_ram0*`, `*u_rbuf_ram1*` | fakeram7_64x256 | 33.25 x 46.80 | MY, pins east | one above the other, 20 um channel to the east edge, flush with the south edge |
| `*u_pred_bank0*`, `*u_pred_bank1*` | fakeram_256x64 | 16.72 x 42.00 | MY, pins east | left column of the north-west block, 30 um from the west edge for the intake |
| `*u_pred_bank2*`, `*u_pred_bank3*` | fakeram_256x64 | 16.72 x 42.00 | R0, pins west | right column, 20 um channel between the columns |

Stacked macros stand 4.32 um apart and the predictor banks end within
2.16 um of the north edge. Rows are cut 2 um around every macro (the halo),
and every channel narrower than 10 um gets a soft placement blockage. The
script stops if a row beside a macro would be shorter than 14 um, because
such a row gets no tap, or if the predictor block reaches the data plane.

### 3.3 Pins

Pins are placed by script, spread evenly along their side, on the track
grid, with the bits of each bus together and in order. The sides are listed
below.

| Ports | Side | Layer |
|---|---|---|
| `sl_*` | west | M4 |
| `fb_*` | east | M4 |
| `apb_*`, `pclk`, `presetn`, `rst_n`, `scan_*`, `test_mode` | north | M5 |
| `clk` | north, at the centre | M5 |

A port that matches no side stops the floorplan. The north side is split at
the bus boundary nearest its middle, with `clk` between the halves. Signals
route on M2 to M7, clocks on M4 to M7.

### 3.4 Taps

`TAPCELL_ASAP7_75t_L` is placed as tap and end cap, 25 um apart in
alternate rows, which keeps every cell within 30 um of a tap along both of
its wells. Sign-off's early run judges that rule on the placed database.

## 4. Power grid

VDD and VSS are joined to every cell and macro by `global_connect`, which is
run again after each step that adds cells. The grid is made of the straps
below. Offsets count from the core's lower left corner.

| Layer | Direction | Width (um) | Pitch (um) | Role |
|---|---|---|---|---|
| M1, M2 | horizontal | 0.018 | 0.54 | rails on the rows |
| M5 | vertical | 0.120 | 10.8 | pairs, also over the SRAMs, joined to their M4 supply stripes; twice the M6 pitch, because each M2-to-M5 via stack blocks M3 and M4 below |
| M6 | horizontal | 0.288 | 5.4 | pairs |
| M7 | vertical | 0.544 | 10.8 | pairs |
| M8 | horizontal | 1.6 | 10.0 | pairs |
| M9 | vertical | 1.6 | 10.0 | pairs, 5 um apart, block pins |

The default via arrays break the V6 and V8 spacing rules, so M6 to M7 is
connected with a cut pitch of 0.078 um and M8 to M9 with 0.114 um.
M8 and M9 are given 8.4e-3 and 8.9e-3 ohm per square (`set_layer_rc`), the
values of the extraction rules, because the platform leaves them without
resistance.

Power enters from bumps on a 50 um pitch, centred on the core, alternating
VDD and VSS in both directions. Each pad is taken as 20 um square. The M9
pairs are aligned so that a VDD strap runs 2.5 um left of every column of
pads and a VSS strap 2.5 um right of it, so every pad covers straps of both
rails. The floorplan stops if a pad covers no strap of its own rail.
`bumps.txt` holds one line for each pad (net, x and y of its centre in um)
for the sign-off feed points.

## 5. Placement

### 5.1 Netlist changes

Before global placement, the synthesis buffers are removed, a buffer is
added at every port but the clocks, and each constant load of synthesis gets
its own tie cell. Every `DFFHQNxN` is then rebuilt as `SDFHxN` under its own
name, with SE on `scan_en`. SI is tied low until the chains are stitched,
through one `TIELOx1` for every 16 flops in name order. The four reset
synchronizer flops keep their asynchronous reset and stay plain flops.

The SDC holds `scan_en` and `test_mode` at 0 by case analysis. The flow
removes that case analysis after reading the SDC, so that the `scan_en`
net, with about 9,500 loads, gets a port buffer and a buffer tree like any
other net, and shift paths can be repaired later. The checks read the SDC
as written.

### 5.2 Region gates and scan chains

Before global placement, the 14 region clock gates are placed in a cluster
just inside the core below the `clk` pin, off the macros, and held there
(`region_gates.tcl`). Detailed placement later only legalizes them.
Each signal port's buffer is set in the same way just inside the core edge
beside its pin (`port_buffers.tcl`), so that the wire between a port and its
logic lies inside the block, where repair can buffer and size it. Left free,
timing-driven placement left 329 of the 1,340 port buffers of run R19 40 um
or more from their pins, with output slews up to 785 ps on the port nets.

After global placement, `scan_stitch.tcl` stitches the chains by location.
Each flop's clock is traced back through gates and buffers to its port.
The seven `clk` chains take vertical stripes of equal flop count and run
down the left half of a stripe and back up its right half, so that both ends
lie near the north pins. Chain 7 holds the `pclk` flops. A synchronizer's
first stage shifts straight into its own second stage. A port buffer is
added behind each `scan_in` and ahead of each `scan_out`, the tie cells that
held `scan_out` low and SI low are removed, and the order is written to
`scan_chains.txt`.

### 5.3 Steps and timing

Global placement is timing driven and routability driven at a target
density of 0.55, with one free site each side of every cell in global and
detailed placement (`open_stage` sets the padding for every stage), so that
neighbouring M1 pins keep their M2 access vias apart. `repair_design` then fixes slew, capacitance and fanout,
and `detailed_placement` and `optimize_mirroring` legalize the result,
which `check_placement` must pass.

Timing is reported at the slow corner with ideal clocks. The derates and
the uncertainty that apply are listed below.

| Item | Early | Late |
|---|---|---|
| Cells and nets | 0.95 | 1.05 |
| SRAM cells (typical view only) | 0.90 | 1.10 |
| Setup uncertainty | | 35 ps |

Wire parasitics are estimated from placement with the platform's layer
values, and clock wires with M5's (`set_wire_rc -clock -layer M5`), not the
platform's 51 ohm/um.

## 6. Clock tree, routing and finish

### 6.1 Clock tree

Before the tree, `cts.tcl` moves every clock gate with two or more loads to
the centre of the bounding box of its registers and child gates, where the
tree builder roots its subtree, and legalizes it. Placement had put the
gates by their enable logic (and the region gates beside the clock pin,
`region_gates.tcl`), so the clock ran from each gate to that centre and
back out. Each gate becomes an ICG of the first flavour (LVT), x4 where more
than 100 registers lie below it and x2 elsewhere, in place of the
synthesized ICGx1 of the R flavour.

The tree is then built with a BUFx12 root, BUFx4 to BUFx12 in the tree, and
leaf clusters of up to 20 sinks within 40 um on BUFx8, all LVT, with no
double-spacing rule on the root nets and without the builder's own latency
balance (`-no_insertion_delay`). That balance padded the root branches with
up to 16 BUFx12 each, 210 ps a register on average in run R11, and left the
latest registers no earlier. Every clock wire over 50 um is then buffered
(`repair_clock_nets -max_wire_length 50`). An SRAM whose clock net also
clocks flops would be taken off before the tree and hung on its nearest
flop's leaf net afterwards. Here every SRAM shares its net only with clock
gates, so all stay on their nets.

`clock_balance.tcl` first gives every SRAM clock pin a BUFx4 at the pin and
one every 40 um back to its gate, and an SRAM more than 100 ps ahead of the
median register gets enough of them to come to that lead. It then pads the
early subtrees. The tree is walked from each clock port, and a subtree whose
earliest register lies more than 95 ps before the latest register of its
clock gets BUFx2 cells ahead of its input, as many as its own latest
register allows, before its children are looked at. Registers that share a
leaf net with a later subtree get a chain of their own. The delay of one
BUFx2 is measured in a chain of two at a gate and taken out again. A first
pass keeps one buffer delay inside the window at both ends and a second
fills it, since the first buffer of a chain is slower than the rest. Only
register clock pins count, so SRAM and gate clock pins are neither padded
nor part of the window.

`scan_order.tcl` then reorders each chain leaf net by leaf net, within a
leaf net from the latest clock to the earliest, and removes the buffers that
the rewiring leaves without a load.

The SDC is then read again with `::clock_tree_built` set, so the clocks are
propagated and the port delays count from the new mean arrival. Setup is
repaired with a 10 ps margin and hold with a 5 ps margin at both corners in
one session. Hold repair may use the `HB*xp67` delay cells, which the other
repairs may not. A hold repair that runs out of buffers is reported, and the
stage goes on.

### 6.2 Routing

`grt.tcl` routes with signals on M2 to M7 and clocks on M4 to M7, holding
back 30% of M2, 20% of M3 and 5% of M4 to M7. At 15% on M4 to M7, the
spread placement overflowed over the read-buffer SRAMs (run R9). Holding the clock to M5 and M6 did not converge:
every leaf stacks vias through the M5 straps. Timing is then repaired on
the global-route parasitics and routed again incrementally. `drt.tcl` runs
the detailed router up to pass `FLOW_DRT_END_ITER` (counted from 0) or until
it is clean, with its violations reported, and saves
`drt.odb`. `fill.tcl` then places decap and filler cells of every threshold
flavour, since each gap takes the flavour of its neighbours, and writes
`route.odb`.

### 6.3 ECO and finish

`extract.tcl` extracts the routed wires (OpenRCX with the platform's rules)
in a session of its own, because extraction drops the router's patch shapes
from the database in memory. `eco.tcl` reads that SPEF at both corners,
repairs setup and hold with only sizing and new buffers, moves only the new
and resized cells, removes the wires of every net that touches one, and
routes them again with the same pass limit.

The first round sizes its new buffers on estimated wires, so later rounds
follow, each judged on its own routed result (`eco_rounds.sh`). A round
(`eco2.tcl`, with `FLOW_ECO_ROUND` counting from 1) reads the database and
SPEF of the round before it and works mostly by sizing in place, so that
the routed wires keep their extracted parasitics while each change is
judged. An input buffer that stands 40 um or more from its pin is moved
beside it, with any delay cells that hold repair put between the port and
the buffer. The driver of every pin over 290 ps at SS is sized to
the first cell that brings its loads under 265 ps, or else the first within
3% of the best, since the largest cells buy little on a long wire; a
driver that no size brings under 290 ps hands the farther half of its loads
to a new buffer at their centre, or, where it drives one pin or port, gets
a buffer midway to it on its own side, so that a port keeps its net. The
nets of router markers left by the round before are routed again from
scratch, and a marker between a macro and a net puts a 50 nm routing
obstruction on the marker's layer along that edge of the macro, which
stays in the database: in run R13 the router put its vias on the last M3
track beside the write-buffer SRAM again each time, whose M2 pads stood
13 nm from the macro. The pass repeats for drivers whose loads
grew. Data drivers may take BUFx24 and, where
no stronger cell of their flavour helps, a faster flavour (R, L, SL);
clock leaves may not. The candidates are tried in the order of their names
(BUFx10 ahead of BUFx3); trial B of run R11 tried them by area, with setup
repaired at a 20 ps margin, and left four pins over the bar (runs/ record
R11).
Setup is repaired by sizing and threshold swaps alone. Clock leaf buffers
with a register over 57 ps at SS are sized for 54 ps (the target of 55 ps at
TT reads about 57 ps at SS; 60 ps at TT read 62 to 64 ps at SS on the first
round's database of R11), and a leaf that no size brings under 57 ps is
split by a copy of its buffer. Port registers clocked more than 45 ps ahead of the
mean arrival at SS get a buffer or delay cell at their clock pin, chosen
for the arrival nearest the mean with the clock slew under 55 ps. A port
register more than 45 ps after the mean, and a register that launches a
path under +10 ps of setup, loses pads of the clock balance from its own
clock path, nearest first, where every endpoint clocked through the pad
keeps 20 ps of setup after losing the pad's delay. Hold is
repaired last, with 15 ps of extra hold uncertainty at the registers that
got a clock buffer, because their new clock nets are timed without wires. Every net whose pins changed is routed again.

The router stops with DRT-1231 when one of its windows holds a net's wire
on a pin but not the pin's access point, because a gcell line runs between
the two. Release 1.1's first round stopped so at
`u_write_buffer.hold_data3[85]/D`, whose access point lies 3 nm beyond the
line, and its retry routed the whole block again and left 345 markers.
Before its route, a round therefore writes its placed database
(`eco2_N_placed.odb`), and `pin_straddle.py` lists every net of the block
with such a pin (`eco2_N_straddle.txt`). Their wires are taken off with the
others, so that the router draws them again from their access points. A
list limited to 4 um around the cells of the changed nets, as in release
1.2's ECO, missed that pin 5.1 um from the nearest cell, while the whole
block gave 1,283 nets against 1,115. The router runs once, and a DRT-1231
that still occurs stops the round.

`eco2.tcl` reads the round's database and SPEF, repairs setup with a single
`repair_timing` between the scripts below, and writes the database and
`eco2_N_summary.txt`. It sources the repair scripts in the order of the
table, all in one session. A later ECO can source the same scripts, since
each reads and extends the session's list of changed nets
(`touched_nets`) and its record of masters (`masters`).

| Script | Work |
|---|---|
| `eco_common.tcl` | procs for drivers, loads, sizing and clock arrival |
| `eco_markers.tcl` | nets of the last router markers, obstructions along macro edges |
| `eco_input_buffers.tcl` | input buffers and their delay cells moved to the pin |
| `eco_slew.tcl` | data drivers sized for slew, long nets split |
| `eco_clock_leaves.tcl` | clock leaf buffers sized or split for slew |
| `eco_port_clocks.tcl` | clock buffers at port registers clocked early |
| `eco_pads.tcl` | balance pads and clock drivers on late launch clocks |
| `eco_hold.tcl` | hold repair, then the slew pass again |
| `eco_route.tcl` | placement of the changed cells, straddle guard, routing, fill |

Each round is then extracted (`eco_extract.tcl`) and judged by
`eco_judge.tcl` in one session for each corner (SS, TT, FF) and mode (`func`,
`shift`), with the sign-off derates, against the targets of release 1.1,
each inside its sign-off limit: setup at least +10 ps at SS, hold at least
+3 ps at every corner, data slew at most 300 ps (limit 320) on every pin
and every port but the clock ports, clock slew at
most 55 ps at TT (limit 60) and port registers within 55 ps of the mean
(limit 62.5). A round repairs to twice the slack targets (setup margin
20 ps, hold margin 6 ps). The rounds stop at the first result with no miss,
or after `FLOW_ECO_ROUNDS` (4), and the last round's database becomes
`eco2.odb` either way; `eco2_summary.txt` gives the rounds run and the
misses left, and `eco2_N_judge.txt` each round's figures. On run R11's final
database the judge read hold +8.6 ps, data slew 305.2 ps and clock slew
57.0 ps at TT, the figures of sign-off, and missed the last two. Until
commit `d596673` the judge read cell pins and no port: R13's rounds passed
their data slew at 303.0 ps while sign-off found the port
`fb_wdat_data[21]` at 384.7 ps, and the judge of that commit reads 381.2
ps there, a miss, on the same database.

The closing stage (`make close`, `flow/eco_close.tcl`) applies the changes
listed in `flow/eco_close.txt` to `eco2.odb`, and places and routes them as
a round does, with the same straddle guard, and `final.odb` is made from
`close.odb` (`FLOW_ECO` 3, the default). The rounds repair in one session
with both corners and in the functional mode, and move no clock gate, so
they leave misses that the judge's sessions of one corner and mode see: in
run R18 a fifth round read +20.9 ps of setup on a path that its judge read
at +7.2 ps and changed nothing, and in run R20 rounds 3 and 4 changed no
cell while a port register stood 104.9 ps after the mean and a shift-mode
input path missed hold by 1.4 ps at FF (run R22: 70.8 ps and 3.2 ps). A
list is judged by running it through the stage and the finish and judging
the final database; in R20 a trial of one session a corner read a port
register 17 ps earlier than the routed result. A change finds its cell by
structure from a port or an RTL register and checks the master it finds,
and the stage stops if either differs: `port-hold` swaps the one hold cell
between a port and its input buffer, `gate-feed` sizes a clock buffer a
given number of levels up from the driver of a register's clock gate,
`gate-clock` hangs that gate on the net a given number of buffers further
up its clock path, `branch-tap` gives a clock buffer above that driver its
input from a net a given number of buffers further up, so that only the
branch below it is clocked earlier, and `pin-hold` puts a delay cell ahead
of a register's data or scan input. Each was seen to stop the stage on a
wrong master or an unknown register, and `branch-tap` also on more skipped
buffers than the clock path has.
The list holds release 1.4's changes (run R22); `branch-tap` is not in it
and has run on no routed database. Release 1.3's swap, by name,
ran at commit `d66f944` on R18's database, and in its query form at
`e7a0d58`.

`finish.tcl` writes
`final.odb`, `final.def`, `final.v` and `final_power.v` first, then
extracts, writes `final.spef`, reads it at both corners and writes the
reports; the violation count in `final_summary.txt` is the last router's.
`gds.py` streams the DEF out with the kit's cell layouts through KLayout,
with the LEFs given by full path because the kit's technology file names
them relative to the DEF. The SRAMs have no layout in the kit and keep their
LEF abstract. `layout_picture.py` renders `final.png`.

## 7. Checks

`flow-check` runs synthesis, the floorplan and global placement, then the
checks below in two OpenROAD sessions. Any failure, a missing file or a
crash fails the target.

| Check | Stage | Fails on |
|---|---|---|
| `sdc_read` | both | any STA warning while the SDC is read, such as a name that matches nothing |
| `check_setup` | both | unconstrained endpoints, unclocked registers, loops, multiple clocks, generated clocks |
| `macros` | both | not eight SRAMs, an orientation other than R0 or MY, a macro not fixed, outside the core, off the manufacturing grid or the site and row grid, or overlapping another |
| `supply_pins` | both | a supply pin of any instance not on a net of its kind |
| `grid_VDD`, `grid_VSS` | floorplan | `check_power_grid` |
| `placement` | floorplan | `check_placement` on rows, taps and macros |

`flow-check-selftest` injects one fault at a time into the floorplan session
and passes only if the named check fails. The faults are a constraint on a
port that does not exist, a new output port without a delay, a macro moved 1
nm off the site grid, a macro moved outside the core, a cell with its VDD
pin disconnected, and a VSS shape connected to nothing.

## 8. Run time

The run times on 8 threads are listed below, from the runs of records R3
to R9; detailed routing and the ECO stages ran on 12 threads. The last
column gives the whole rebuild of run R11 on a machine with 15 cores, from
each stage's `.time` file.

| Stage | Time | R11 |
|---|---|---|
| Synthesis | 3.6 min | 1.8 min |
| Floorplan | 35 s | 22 s |
| Global placement with scan stitching | 13.4 min | 8.1 min |
| Repair and detailed placement | 1.9 min | 1.4 min |
| Clock tree, balance, chain order and repair | 12.0 min (R6), 18.9 min with 10,079 hold buffers (R5) | 11.1 min |
| Global routing and repair | 10.3 min | 11.2 min |
| Detailed routing | 57.9 min to a clean route in 10 passes on 12 threads at 16.1 GB (R9); the first pass alone took 52.2 min at 28.3 GB in R8 | 39.8 min, 16.1 GB |
| ECO stage (repair, placement, incremental routing, fill) | 32.5 min on 12 threads at 17.9 GB (R9) | 18.7 min, 17.9 GB |
| Extraction of the ECO database | 2.4 min | 1.2 min |
| Second ECO round | 24.1 min on 12 threads at 18.4 GB (R10) | 23.6 min, 18.5 GB (trial C, beside a sign-off run) |
| Fill | 29 s | 23 s |
| Finish (database, netlists, extraction, reports) | 4.5 min | 3.7 min (trial C) |
| Whole `signoff run` beside the own scripts | 49 min (R9) | 46 min (trial A) |
| `flow-check` sessions | 2.7 min | not timed |
| `flow-check-selftest` | 20 min | not run |

Global placement takes most of its time in the routability passes, which
end at a congestion of 1.05 to 1.2 without reaching the placer's target.
`FLOW_ROUTABILITY=0` skips them for quick experiments.

## 9. Results

The figures below come from the run of record R9 and, for the second ECO
round, R11 (trial C), built by `make` at the pinned thread counts. The
rebuild of R11 repeated every figure of R9 and R10. Each run's record
in `runs/` has the rest.

| Figure | Value |
|---|---|
| Cells after synthesis (Yosys, SRAMs included) | 55,842 |
| Synthesized cell area | 7,391 um2 |
| Scan flops | 9,417 in 8 chains (7 x 1,337 on `clk`, 58 on `pclk`) |
| Core, die | 138.24 x 222.48 um, 142.56 x 226.80 um (frozen) |
| Cell area after placement, utilization | 8,524 um2, 57.6% |
| Global placement overflow, congestion, overflowed tiles | 0.098, 1.03, 0.72% |
| Slow-corner setup WNS, TNS at placement (ideal clocks) | -59.7 ps, -4,453 ps |
| Hold cells after the tree | 2,458 (2,457 `HB4xp67`, 1 `BUFx2`) |
| Slow setup WNS, fast hold WNS after the tree | 1.1 ps, 1.3 ps |
| Global-route overflow, wirelength | none, 1,183,636 um |
| After global routing: slow setup WNS, fast hold WNS | -13.4 ps, -0.4 ps |
| Detailed routing | clean after 10 passes (35,337, 10,376, 9,176, 487, 95, 8, 2, 1, 1, 0) |
| Extracted before the ECO: setup WNS at SS, hold WNS at FF | -115.2 ps (158 endpoints), -9.3 ps |
| ECO stage | 272 new or resized cells, 570 nets rerouted, clean after 5 passes |
| Extracted after the ECO: setup WNS at SS, hold WNS at FF | -89.0 ps (5 endpoints), +4.5 ps |
| Cell area after the ECO | 9,193 um2 |
| Second ECO round (R11, trial C) | 70 drivers sized for slew, 115 new or resized cells, clean after 7 passes, 23.6 min |
| Extracted after the second round (sign-off run): setup WNS at SS, hold WNS at SS, TT, FF | +0.78 ps, +7.1, +8.6, +4.9 ps |
| After the second round: pins over 320 ps at SS, clock pins over 60 ps at TT | 0, 0 |
| Cell area after the second round | 9,204 um2 |
| Mean `clk` arrival at the registers, SS, TT, FF | 631, 463, 370 ps |

## 10. Open items

The following were not done in this flow or were not checked by it.

- The global-route setup margin (10 ps) has not been set from the measured
  drift of about 100 ps between global routing and extraction, because a
  new global route would discard the converged detailed route. The two ECO
  rounds take the drift out instead.
- The hold cells number 2,626 instances named `hold*` (R11), against an aim of a few hundred.
- The drc check counts M4.S.2 markers inside the kit's `fakeram_256x64`
  abstract, whose supply rails end 24 nm from its edge pins.
  `make check-macro-spacing` finds no marker beyond those.
- The tap distance rule is judged by sign-off, not by `flow-check`.
