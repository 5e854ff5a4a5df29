.. ===========================================================================
.. runs/R6-second-pass.rst    reordered chains and routing with M2 held back
.. ===========================================================================

===================================
R6: second pass from the clock tree
===================================

Commit f3b32aa, RTL of d2d5256, 8 threads, from the placed database of R4.
Two changes against R5 (runs/ record R5): the chains are reordered by leaf
clock net after the tree and before repair, and global routing holds back
30% of M2, 20% of M3 and 15% above.

Clock tree
==========

::

    clock balance buffers: 18 of 25.6 ps
    scan order: leaf-net crossings 6272 before, 1599 after, 425 buffers left without a load
    [INFO RSZ-0032] Inserted 46 hold buffers.

===============================  ==============  ==============
figure                           R5              R6
===============================  ==============  ==============
hold buffers in the tree stage   10,079          46
slow setup WNS (ps)              15.2            14.0
slow / fast hold WNS (ps)        4.3 / 1.9       -12.1 / -31.1
cell area after the stage        9,590 um2       9,276 um2
stage time                       18.9 min        12.0 min
===============================  ==============  ==============

Hold repair found 2,568 endpoints (TNS -49.6 ns) and ended with 46 new
buffers and the fast corner at -31.1 ps (TNS -200 ps)::

    [INFO RSZ-0046] Found 2568 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% | -89.556 | -49607.863 | u_intake.request_tag[3]$_DFF_P_/SI
        final |       0 |      46 |            0 |    +2.3% | -33.416 |   -199.719 | u_intake.request_tag[3]$_DFF_P_/SI
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The worst endpoints left are an SI pin fed from the write buffer's early
branch, and two functional paths (an entry's state to its valid bit, the
read buffer's output data to the write buffer's). How 46 buffers and the
area growth of 2.3% took TNS from -49.6 ns to -0.2 ns was not traced.

Global routing
==============

::

    Layer  Resource  Demand  Usage (%)  Max H / Max V / Total Overflow
    M2     552024    238055  43.12%     0 / 0 / 0
    M3     822292    499122  60.70%     0 / 0 / 0
    M4     687654    217468  31.62%     0 / 0 / 0
    M5     781678    328360  42.01%     0 / 0 / 0
    Total  4051639   1555074 38.38%     0 / 0 / 0

===============================  ==============  ==============
figure after repair              R5              R6
===============================  ==============  ==============
overflow                         none            none
slow setup WNS / TNS (ps)        -10.4 / -10.4   -20.5 / -31.4
slow / fast hold WNS (ps)        -5.8 / -2.4     -4.7 / -2.0
cell area                        9,623 um2       9,311 um2
===============================  ==============  ==============

Detailed routing of this database started at 8 threads and had not
finished when this record was written. At 30% of its first iteration, after
12.6 minutes, it had 13,621 violations open, against 15,687 at the same
point in R5 (runs/ record R5), so the first iteration is not much easier.
Its result, the ECO, the GDS and the whole sign-off run are not part of
this record.
