.. ===========================================================================
.. runs/R4-scan-and-clock-tree.rst    stitched chains and the first clock trees
.. ===========================================================================

=============================================
R4: stitched scan chains and the clock tree
=============================================

Commits 2a8eb4d to 1b0d4ca, RTL of d2d5256, 8 threads.

Scan
====

The chains are stitched after global placement by ``flow/scan_stitch.tcl``:
seven ``clk`` chains of 1,337 flops and one ``pclk`` chain of 58, the three
synchronizer pairs kept together, and the 570 SI tie cells removed. The
placed design with stitched chains reads as follows.

::

    instances                   62044
    utilization_pct              57.1
    slow_setup_wns_ps           -63.2
    slow_setup_tns_ps         -4554.0

The extra SI load on every flop output and the region gates fixed below the
clock pin cost 27 ps of WNS against R3 (-36.2 ps). The worst path is the same
one, from ``u_fabric_port.crsp_id`` to an entry's count, 22 cells deep.

``scripts/check_floorplan.tcl`` now traces every chain from ``scan_in`` to
``scan_out``. It was run on a copy of the database in which one ``pclk`` flop
takes its SI from a ``clk`` chain, and failed as it must::

    FAIL  eight chains by clock, port to port chain 2 forks or stops after 101 flops (2 shift loads)
    FAIL  every scan flop on one chain       8133 of 9417
    FAIL  clk chains balanced within two flops spread 1236

First tree
==========

The first tree (``clock_tree_synthesis`` with a BUFx12 root, BUFx4 to BUFx12
in the tree and sink clustering) took the four data-buffer SRAMs off their
nets, because those nets also held clock gates, and hung them on the leaf
nets of those gates, 30 to 120 um away. The rule was wrong: a leaf gate has
its own enable. The tree was rebuilt with the SRAMs left on their nets.

The second tree put every ``clk`` register between 556 and 641 ps, except the
512 hold registers of the write buffer at 413 ps. Hold repair then stopped::

    [INFO RSZ-0032] Inserted 12942 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

Of the hold misses, 2,290 were SI pins (a chain crosses from the early
branch into a late one), 792 were D pins, most of them behind input ports
whose delay counts from the mean arrival, which the early branch pulled down
to 490 ps, and 593 were SRAM inputs.

Balance
=======

``flow/clock_balance.tcl`` adds buffers ahead of each clock gate whose sinks
arrive early against the median of their clock, region gates first. On the
second tree it added 18 buffers of 25.6 ps and brought every ``clk``
register within 556 to 641 ps (median 593 ps). The SDC is then read again, so
that the port delays count from the new mean.

=====================================  ==============  ==============
figure                                 before balance  after balance
=====================================  ==============  ==============
earliest ``clk`` register (ps)         413             556
median (ps)                            593             597
hold buffers inserted                  12,942 (stop)   10,079
slow setup WNS after repair (ps)       11.3            15.2
slow / fast hold WNS after repair      -93.7 (stop)    4.3 / 1.9
cell area after the stage (um2)        not written     9,590
=====================================  ==============  ==============

The clock tree stage takes 19 minutes, most of it in hold repair. Still
open: 10,079 hold buffers are many. Most sit on SI pins between branches
that the chains cross, and on inputs, whose hold counts the 5% derates on
about 600 ps of insertion delay. Ordering each chain by leaf clock net after
the tree would remove most of the first kind, and a shallower tree both.
