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
hold buffers in the tree stage   10,079 (log)    about 6,156 (see below)
slow setup WNS (ps)              15.2            14.0
slow / fast hold WNS (ps)        4.3 / 1.9       -12.1 / -31.1
cell area after the stage        9,590 um2       9,276 um2
stage time                       18.9 min        12.0 min
===============================  ==============  ==============

Hold repair found 2,568 endpoints (TNS -49.6 ns) and ended with the fast
corner at -31.1 ps (TNS -200 ps)::

    [INFO RSZ-0046] Found 2568 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% | -89.556 | -49607.863 | u_intake.request_tag[3]$_DFF_P_/SI
        final |       0 |      46 |            0 |    +2.3% | -33.416 |   -199.719 | u_intake.request_tag[3]$_DFF_P_/SI
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Correction, from a later count: the "46" of this log (and of its
``RSZ-0032`` line) is not the number of buffers added. The netlist written
from this run's global-route database holds 6,224 ``BUFx2_ASAP7_75t_R``
cells named ``hold*``; global routing added 68 of them (its own
``RSZ-0032``), so the tree stage added about 6,156, which matches the 2.3%
area growth. An earlier version of this record and of the README took the
log's 46 at face value. R5's 10,079 is also its log's figure and was not
recounted.

The worst endpoints left are an SI pin fed from the write buffer's early
branch, and two functional paths (an entry's state to its valid bit, the
read buffer's output data to the write buffer's).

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

Detailed routing of this database started at 8 threads and was stopped at
the end of the session, in its first pass: at 30% of that pass, after 12.6
minutes, it had 13,621 violations open, against 15,687 at the same point in
R5 (runs/ record R5). Record R7 routes the same database again on 12
threads.
