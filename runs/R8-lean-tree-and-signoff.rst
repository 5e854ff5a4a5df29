.. ===========================================================================
.. runs/R8-lean-tree-and-signoff.rst    lean clock tree, first-pass routing, whole sign-off run
.. ===========================================================================

===================================================================
R8: lean clock tree, first-pass routing and the whole sign-off run
===================================================================

Commit 81191a4, RTL of d2d5256, from the placed database of R4 (runs/
record R4). One change against R6: the tree's leaves are clusters of up to
30 registers within 60 um on BUFx4, with no BUFx12 below the root
(``flow/cts.tcl``).

The tree and global-route stages ran on 3 threads in a scratch build folder,
beside the routing of R7, from a copy of ``flow/cts.tcl`` that differs from
the committed one only in its source paths and comments; their databases
were then copied into ``build/flow``. Detailed routing ran there through
``make route`` on 12 threads. A rebuild with ``make`` runs the tree and
global routing on 8 threads and may differ from these figures by a little.

Clock tree
==========

::

    [INFO CTS-0051] Sink buffer is BUFx4_ASAP7_75t_L.
    clock balance buffers: 29 of 25.2 ps
    scan order: leaf-net crossings 5771 before, 1174 after, 147 buffers left without a load
    [INFO RSZ-0046] Found 2243 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 5691 hold buffers.

===================================  ====================  ====================
figure after the tree stage          R6                    R8
===================================  ====================  ====================
clock buffers (tree builder)         1,641                 1,186
clock buffers by master              1,058 BUFx12,         762 BUFx12, 252
                                     597 BUFx8             BUFx8, 186 BUFx4
hold buffers (netlist count)         about 6,156           5,691
slow setup WNS (ps)                  14.0                  9.8
slow / fast hold WNS (ps)            -12.1 / -31.1         6.7 / -6.9
latency of clk, min / max (ps)       269 / 641             281 / 735
cell area                            9,276 um2             9,114 um2
===================================  ====================  ====================

The latencies are those of ``report_clock_latency`` on placement
parasitics; the minimum is an SRAM clock pin behind a predictor bank gate.

Power ratios after the tree, from ``make power-ratio`` on the tree's
database (placement parasitics, typical corner); R6's column is from its
global-route database:

=========  =================  =================  ======
window     R6 std-cell (mW)   R8 std-cell (mW)   bar
=========  =================  =================  ======
full load  18.83              16.65              -
quarter    7.85 (41.7%)       6.46 (38.8%)       40%
idle       3.01 (16.0%)       2.25 (13.5%)       15%
=========  =================  =================  ======

In R6's idle window the clock group was 1.70 mW and the sequential group
(the clock pins of the 1,143 flops that no gate covers) 1.18 mW, of 4.04 mW
with the macros.

Global routing
==============

::

    Layer  Resource  Demand  Usage (%)  Max H / Max V / Total Overflow
    M2     551980    236758  42.89%     0 / 0 / 0
    M3     822292    500507  60.87%     0 / 0 / 0
    M4     687654    218415  31.76%     0 / 0 / 0
    [INFO GRT-0018] Total wirelength: 1036675 um
    [INFO RSZ-0046] Found 546 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 8 hold buffers.

===============================  ==============  ==============
figure after repair              R6              R8
===============================  ==============  ==============
overflow                         none            none
slow setup WNS / TNS (ps)        -20.5 / -31.4   -18.9 / -32.7
slow / fast hold WNS (ps)        -4.7 / -2.0     -2.5 / -6.9
max-slew violations              8               18
cell area                        9,311 um2       9,166 um2
===============================  ==============  ==============

The four worst slews are the predictor bank gates' outputs (388 to 406 ps
against 320), each driving one SRAM clock pin: the tree builder skips a net
with one sink, and the clock gates are not on the resizer's list. The rest
are up to 9.5 ps over, on data pins.

Detailed routing
================

The first pass alone (``FLOW_DRT_END_ITER = 0``) took 52.2 minutes with
pin access, 9.2 hours of CPU and 28.3 GB at peak, on 12 threads. An earlier
run of the same stage was lost at its end: filler placement stopped with
DPL-0050 (no fill for the RVT hold buffers), and the database had not been
saved. Routing and fill are now separate stages. The router's summary::

    [INFO DRT-0199]   Number of violations = 50314.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    914      0    843      0     70      0     36      0
    EOL                  0   2967      0   1176      0    617      0    132      0     18      0      0
    Metal Spacing      102   1395      0   3956      0   1001      0    600      0     56      0     14
    Recheck              3   2137      0   1531      0    830      0    294      0     76      0     10
    Short                0   4125    228   2358     33   1141     63    812     19    129      7     38
    eolKeepOut           0  15006      0   3731      0   3039      0    726      0     78      0      3
    Total wire length = 912471 um.
    Total number of vias = 964769.
    [INFO DPL-0001] Placed 89325 filler instances.

The count is within 1.3% of R7's (50,969): the leaner tree changes the
pin-access layers little. The violations are a first pass's, before any
repair pass, and the database is routed with them.

Finish
======

``finish.tcl`` took 4.5 minutes and ``gds.py`` streamed 187 cells with no
error. ``final_summary.txt`` gives setup -99.0 ps (TNS -2,191.8 ps) at the
slow corner and hold +6.9 ps slow and -9.8 ps fast, from the extracted
parasitics; the router's report lists 37,731 markers (its summary counted
50,314, some markers covering several shapes). The layout picture is
``runs/final.png`` (signal metals M2 to M7).

Whole sign-off run
==================

``make signoff SIGNOFF_ARGS=--record`` ran the whole command in ``func`` and
``shift`` on 8 cores beside the own scripts, in 40 minutes, and wrote
``runs/signoff.csv``::

    SIGNOFF FAIL bajada_cm (not signed off): 22 passed; failed: routing, drc,
    lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt,
    levels, faults, record

The first failing item of each failed check, as the command printed it
(cut at 160 characters)::

    FAIL  electrical   7 of 13 items passed, 423 s
            fail slew/func/SS: 97 pins over; worst u_predictor.u_bank_gate3.u_icg/GCLK 0.4057 ns (at most 0.32), u_predictor.u_bank_gate1.u_icg/GCLK 0.4026 ns (at m
    FAIL  slack        37 of 42 items passed, 431 s
            fail setup/func/SS: -0.099037 ns (at least 0), u_read_buffer.lock_beat[0]$_SDFFE_PP0P_/QN to u_read_buffer.lock_id[0]$_SDFF_PP1_/D; 99 of 20325 endpoint
    FAIL  lvs          6 of 7 items passed, 538 s
            fail shorts: 1593 shorts: VDD to VSS to _00003_ to _00005_, _07645_ to fb_wdat_data[1], apb_prdata[5] to clknet_0__51042_, fb_cmd_type[2] to net17845, _
    FAIL  clocks       11 of 16 items passed, 1687 s
            fail port_skew/func/SS/clk: 0.11888 ns (at most 0.0625), u_read_buffer.rdat_lookup$_SDFF_PP0_/CLK at 0.6898, mean 0.5709; 9 of 1286 port registers over
    FAIL  drc          3 of 18 items passed, 1890 s
            fail rule/M2.S.6: 1 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (79.80, 30.30) in bajada_cm; stock blocks have none
    FAIL  routing      3 of 41 items passed, 1934 s
            fail rules/Corner_Spacing/M2: 3 in /var/cache/bajada-cm/build/signoff/bajada_cm/routing/violations.txt: _04538_ and inst:u_read_buffer.out_data[118]$_DF

Every check of the function and logic groups passed, with gate simulation
of the synthesized and final netlists (24 of 24), equivalence, the RTL
match, structure and crossings. Placement, macros, grid, power and IR drop
passed too. The failures, each with a row in ``signoff/pending``:

================  ==========================================================
check             run R8
================  ==========================================================
routing           first pass only: 14,973 M2 end-of-line keep-out markers,
                  4,093 M2 and 2,268 M3 shorts, 7,351 shorts between nets
drc               1,570 markers in 15 rules on 69 of 345 windows (M4 spacing
                  and bends most of all); 58,292 more in rules that stock
                  blocks break too, not judged
lvs               1,593 shorts, VDD to VSS among them
slack             setup -99.0 ps at SS (99 endpoints); hold -9.8 ps at FF
                  (46 endpoints) and -0.7 ps at TT (2), in both modes
clocks            1,309 of 9,421 clock pins over 60 ps of slew at TT (worst
                  205 ps); 9 port registers over 62.5 ps of skew at SS
                  (worst 119 ps)
electrical        97 pins over 320 ps at SS, the worst the four predictor
                  bank gates' outputs (up to 406 ps)
================  ==========================================================

Figures of the run: total power 39.2 mW (clock 5.2 mW, leakage 1.1 mW),
static IR drop 1.35% (9.5 mV), die 32,333 um2, core 30,756 um2, standard-cell
area 9,166 um2, wire length 912,472 um, 41,962 timed endpoints.

Own scripts
===========

All five passed in the same ``make signoff``:

=====================  ===========================================================
script                 result
=====================  ===========================================================
``check-sources``      the 120 feed points of the configuration are the floorplan's
``reset-xcheck``       RESET-X PASS on ``final.v``
``scan-shift``         SCAN-SHIFT PASS on ``final.v``, 8 chains, 0 bits wrong
``vt-share``           SLVT 4.00% of standard-cell area (limit 28%)
``power-ratio``        idle 13.9%, quarter load 39.5% of full-load standard-cell
                       power (18.64 mW), extracted parasitics, typical corner
=====================  ===========================================================

Pending rows
============

With the rows of ``signoff/pending`` in place, a partial run
(``--only electrical,slack,clocks,lvs``) gave::

    OPEN  lvs          6 of 7 items passed, 209 s
    OPEN  electrical   7 of 13 items passed, 286 s
    OPEN  slack        37 of 42 items passed, 287 s
    OPEN  clocks       11 of 16 items passed, 1282 s

The routing and drc rows were not run again after they were written.

Not run
=======

The ECO stage (``FLOW_ECO = 0``) and every repair pass of the detailed
router.
