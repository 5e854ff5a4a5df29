.. ===========================================================================
.. runs/R5-routing.rst    clock tree, global routing and detailed routing
.. ===========================================================================

======================================
R5: clock tree and routing, first pass
======================================

Commits 1b0d4ca to b3ee64c, RTL of d2d5256, 8 threads. Figures are from the
stage summaries in ``build/flow`` (slow corner SS and fast corner FF in one
session, 5% OCV, 10% on the SRAMs, placement or global-route parasitics).

Clock tree
==========

The balanced tree of record R4 was repaired at both corners in one session::

    clock balance buffers: 18 of 25.6 ps
    [INFO RSZ-0032] Inserted 10079 hold buffers.

========================  ========  ========  ========  ========
stage                     slow      slow      slow      fast
                          setup     setup     hold      hold
                          WNS (ps)  TNS (ps)  WNS (ps)  WNS (ps)
========================  ========  ========  ========  ========
placement (ideal)         -63.2     -4,554    not run   not run
clock tree, repaired      15.2      0         4.3       1.9
global route, first       -52.6     not read  not read  -11.9
global route, repaired    -10.4     -10.4     -5.8      -2.4
========================  ========  ========  ========  ========

Setup repair after the tree also cleared the worst path of the tree stage,
the enable of predictor bank gate 1 (-235 ps before repair), which the
bank's select logic reaches 1.1 ns after a launch on a late leaf.

Global routing
==============

The first global route held the clock to M5 and M6 with 25% of each layer
held back. It was still in its extra iterations after 25 of 50, at about
30 s each, when it was stopped. Two scratch routes of the clock-tree
database, with five extra iterations each, settled it:

==================================  ==================================
clock M5-M6, 25% held back          clock M4-M7, 15% held back
==================================  ==================================
still overflowing after 5 passes    no overflow on any layer
==================================  ==================================

The run then routed with the second setting::

    Layer  Resource  Demand  Usage (%)  Max H / Max V / Total Overflow
    M2     678482    265574  39.14%     0 / 0 / 0
    M3     878545    517770  58.93%     0 / 0 / 0
    M4     687654    192042  27.93%     0 / 0 / 0
    M5     781678    300930  38.50%     0 / 0 / 0
    Total  4234350   1519518 35.89%     0 / 0 / 0

No layer overflows anywhere, the channels beside the data-buffer macros
included (design review R11). The remaining misses after repair are one
setup endpoint of -10.4 ps and hold of -5.8 ps (slow) and -2.4 ps (fast),
left to the ECO stage.

Detailed routing
================

Detailed routing started from this database at 8 threads. Its first
iteration took 89.5 minutes (11.6 hours of CPU, 27.0 GB at peak) and ended
with 58,273 violations::

    Viol/Layer     M1     M2     V2     M3     V3     M4     V4     M5
    CutSpcTbl       0      0      0      0   1158      0    882      0
    EOL             0   3426      0   1523      0    657      0    151
    Metal Spacing  82   1695      0   4395      0    990      0    577
    Short           0   5854    332   3181     59   1128     88    799
    eolKeepOut      0  16992      0   4817      0   3285      0    771

Its second iteration ran at about 40 minutes a pass, so the router could
not converge in the time left, and it was stopped. No routed database, GDS
or sign-off run of the routed design exists from this pass.

Diagnosis. Two thirds of the violations are on M2 and M3, the pin-access
layers, where global routing had only 15% of each layer held back, and the
cell rows carry 10,079 hold buffers on top of the logic. About 5,600 of
those buffers sit on SI pins, because a chain stitched by location crosses
between leaf clock nets at almost every other flop (6,272 crossings).

Fixes for the next pass, both in the committed flow:

* ``flow/scan_order.tcl`` reorders each chain leaf net by leaf net after
  the tree, keeping its flops and synchronizer pairs. On the repaired tree
  of this pass it cut the crossings from 6,272 to 1,599 and left 5,569 SI
  hold buffers without a load. ``make check-floorplan`` passes on the
  reordered database (eight chains port to port, every scan flop on one
  chain). In the flow it runs before hold repair, so only the place stage's
  repair buffers on SI nets are left without a load. They stay in place:
  destroying them in the database made ``repair_design`` crash (signal 11),
  and ``remove_buffers`` stopped with EST-0104 after the clock balance.
* Global routing holds back more of M2 and M3.

Not run
=======

The ECO stage, extraction, GDS, the whole ``signoff run`` in both modes, and
the power-ratio, scan-shift and reset scripts on the final netlist.
