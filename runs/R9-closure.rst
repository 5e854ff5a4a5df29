.. ===========================================================================
.. runs/R9-closure.rst    spread placement, balanced tree, routing to the end
.. ===========================================================================

=========================================================================
R9: spread placement, a balanced and stronger tree, routing to the end
=========================================================================

RTL of commit 94aceb2, with the domain table's own clock gate. R9 was built
with ``make`` in a clean checkout at the pinned thread counts (8 for every
stage, 12 for detailed routing and the ECO stage): synthesis to the tree at
commit ed5a44c, global and detailed routing at 372fc8d, whose only change is
the layer adjustment below, and the ECO and finish stages at b7848bc. The
trials T1 and T2 ran the tree stage at the RTL of d2d5256.

Causes and fixes
================

R8's first routing pass left 50,314 markers. Binned by 10 um, they followed
the dense band of its placement through the centre, while the corners beside
the buffer SRAMs held almost no cells (``runs/place.png`` of R8). Binned by
the position across the 5.4 um strap pitch, the M2 and M3 markers were three
times the average in the 0.27 um under the M5 straps, where every M2 rail
stacks a via to M5. The fixes, all in the one run:

* Placement density 0.55 instead of 0.62, and one free site each side of
  every cell in global and detailed placement. The placement now fills the
  core evenly (``build/flow/place.png``).
* M5 straps at 10.8 um, twice the M6 pitch.
* Leaves of up to 20 registers within 40 um on BUFx8, every clock wire over
  50 um buffered, no double-spacing rule on the root nets, and a buffer at
  each SRAM clock pin.
* Delay cells (``HB*xp67``) free for hold repair, and within a leaf net the
  scan chain runs from the latest clock to the earliest.

Hold repair and the tree
========================

R8's 5,691 hold buffers were not a tree out of balance. Its register clocks
at the slow corner ran from 596 to 735 ps (5th to 95th percentile 605 to
662 ps), and its SRAM clock pins from 567 to 633 ps, all on placement
parasitics. The 281 ps minimum of ``report_clock_latency`` was the fast
corner's. Traced back from each hold buffer to the first cell that is not
one, 3,149 of the 5,691 sat on port inputs and 1,821 behind flops, of which
about 1,100 fed scan inputs. A port's minimum input delay of 0 counts from the
register nearest the mean arrival, so every port register clocked after it
needs the difference as delay, two or three BUFx2 each.

The trials T1 and T2 ran the tree stage on a placement of the same settings
from the RTL before the domain-table gate (d2d5256); R9 is the run of record.
Figures are at the slow corner on placement parasitics, and the hold count is
a count of the netlist's ``hold*`` instances:

==================================  ==============  ==============  ==============  ==============
figure after the tree stage         R8              T1              T2              R9
==================================  ==============  ==============  ==============  ==============
leaves                              30 / 60 um,     20 / 40 um,     as T1, wires    as T2, no root
                                    BUFx4           BUFx8           over 50 um      NDR
                                                                    buffered
hold cells                          5,691 BUFx2     2,122 HB4xp67,  2,176 HB4xp67,  2,457 HB4xp67,
                                                    4 BUFx2         10 BUFx2        1 BUFx2
on port inputs / behind flops       3,149 / 1,821   630 / 1,317     not traced      807 / 1,312
clock pins over 60 ps (SS est.)     not read        678             0               8 (the SRAM
                                                                                    pins, 64 ps)
predictor bank gate output slew     406 ps (SS,     385-391 ps      one BUFx4 at    one BUFx4 at
                                    extracted)                      each pin        each pin
slow setup / fast hold WNS (ps)     9.8 / -6.9      12.5 / 2.7      4.6 / 3.0       1.1 / 1.3
cell area (um2)                     9,114           9,091           9,148           9,169
==================================  ==============  ==============  ==============  ==============

In R9 the registers of ``clk`` arrive between 570 and 760 ps (5th to 95th
percentile 619 to 686 ps, median 651 ps), the predictor SRAMs at 555 to
562 ps and the buffer SRAMs at 633 to 688 ps. One of 1,347 port registers
lies more than 62.5 ps from their mean. Of the 2,458 hold cells, the last of
each chain feeds logic in 1,784 cases, a scan input in 574, a data input in
147 and an SRAM pin in 43. The scan order left 1,271 leaf-net crossings of
6,004 and removed 169 idle buffers.

T2's global route never finished: the router dropped the double-spacing rule
of one root clock net at a time (``GRT-0273``), each drop a new round of its
overflow iterations, and it was stopped after 20 minutes. R9 builds the tree
without the rule.

Power after the tree, from ``make power-ratio`` on R9's tree database
(placement parasitics, TT, the windows of specification section 7.4):

=========  ==============  ================  ================  =====
window     req/kcycle      std-cell (mW)     ratio             bar
=========  ==============  ================  ================  =====
full load  523.6           16.61             -                 -
quarter    131.0           6.13              36.9%             40%
idle       0               1.48              8.9%              15%
=========  ==============  ================  ================  =====

Global routing
==============

With 15% of M4 to M7 held back, the first global route of R9's tree
database overflowed over the read-buffer SRAMs: 196 after five rounds, in
the 10 um bins from x = 110 to 130 um and y = 10 to 100 um. The spread
placement puts 6,378 cells into the 20 um channel east of those SRAMs, which
R8's left nearly empty, and their nets cross the SRAMs on M6 alone. A 5 um
placement blockage along each buffer SRAM's pin edge left 187 and broke
``check_placement`` on the taps inside it. Holding back 5% of M4 to M7 left
21 after five rounds, and the stage then ran with that setting.

After repair the global route had no overflow on any layer:

::

    Layer  Resource  Demand  Usage (%)  Max H / Max V / Total Overflow
    M2     551632    265120  48.06%     0 / 0 / 0
    M3     837340    568886  67.94%     0 / 0 / 0
    M6     685165    150138  21.91%     0 / 0 / 0
    [INFO GRT-0018] Total wirelength: 1183636 um
    [INFO RSZ-0046] Found 94 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 106 hold buffers.

===============================  ==============  ==============
figure after global routing      R8              R9
===============================  ==============  ==============
overflow                         none            none
wirelength                       1,036,675 um    1,183,636 um
M3 usage                         60.9%           67.9%
slow setup WNS / TNS (ps)        -18.9 / -32.7   -13.4 / -73.2
fast hold WNS (ps)               -6.9            -0.4
cell area                        9,166 um2       9,182 um2
===============================  ==============  ==============

Detailed routing
================

``make route`` ran the router to the end on 12 threads (``FLOW_DRT_END_ITER``
30). It was clean after its tenth pass, in 57.9 minutes and 16.1 GB, where
R8's first pass alone took 48 minutes and 28.3 GB and left 50,314 markers.

======  ==========  ===========
pass    markers     time (min)
======  ==========  ===========
0       35,337      15.0
1       10,376      16.8
2       9,176       13.9
3       487         6.4
4       95          0.9
5 to 9  8, 2, 1,    1.0
        1, 0
======  ==========  ===========

The first pass still left 13,341 M2 end-of-line keep-out markers, but the
repair passes cleared them, and the router's own report of the last pass is
empty (``drt_violations.rpt``, 0 markers).

Timing of the routed layout
===========================

Extracted (``finish.tcl``, OpenRCX with the kit's rules), the converged
route misses setup at SS by 115.2 ps (TNS 5,398 ps) and hold by 9.3 ps at
FF, against -13.4 and -0.4 ps at global routing. The loss is no detour of an
unfinished route. The worst path starts at ``u_fabric_port.snoop_line[40]``,
whose SDFHx1 drives 24.9 fF at 316 ps of slew, crosses long nets that the
global-route estimate put at a fraction of their routed capacitance, and
ends at a register clocked 86 ps earlier than its launch (672 against 586
ps). The routed layout also has max-slew misses up to 482 ps
(``fb_wdat_data[44]``), which no stage after global routing had repaired.

===============================  =================  =================
figure                           R8 (first pass)    R9 (converged)
===============================  =================  =================
router markers                   50,314             0
slow setup WNS / TNS (ps)        -99.0 / -2,192     -115.2 / -5,398
fast hold WNS (ps)               -9.8               -9.3
slow hold WNS (ps)               +6.9               -6.6
===============================  =================  =================

The ECO stage (``flow/eco.tcl``) therefore runs by default from here on: it
reads the SPEF of the routed database, repairs slew and capacitance, then
setup and hold, places only the new and resized cells, and routes the
changed nets again.

ECO stage
=========

``make final`` with ``FLOW_ECO=1`` (commit b7848bc) ran the ECO stage on the
routed database in 32.5 minutes on 12 threads (17.9 GB), then the finish
stage. It read the routed database's SPEF at both corners:

::

    [INFO RSZ-0038] Inserted 61 buffers in 61 nets.
    [INFO RSZ-0094] Found 180 endpoints with setup violations.
    [INFO RSZ-0051] Resized 178 instances: 27 up, 0 up match, 0 down, 151 VT
    [INFO RSZ-0046] Found 48 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 51 hold buffers.
    eco: 272 new or resized cells, 570 nets rerouted

The router took the changed nets from 5,820 markers after its first pass to
0 after its fifth (5,820, 308, 174, 1, 0).

===============================  =================  =================
figure, extracted                before the ECO     after the ECO
===============================  =================  =================
slow setup WNS / TNS (ps)        -115.2 / -5,398    -89.0 / -223
setup endpoints missing          158                5
fast / slow hold WNS (ps)        -9.3 / -6.6        +4.5 / +7.4
router markers                   0                  0
cell area                        9,182 um2          9,193 um2
===============================  =================  =================

The repair estimated its new nets with wire-load models (``EST-0027``), so
its own figure of +5.6 ps did not hold once the nets were routed and
extracted. The five endpoints that still miss are four registers of
``u_intake.stage1_wait`` (up to 89.0 ps) from ``u_intake.request_line[9]``,
a path the repair lengthened, and one predictor register by 1.5 ps. The
max-slew misses up to 482 ps stay: the worst is the input port
``fb_wdat_data[44]``, whose wire from the pin to its input buffer no repair
stage sizes.

Whole sign-off run
==================

``make signoff SIGNOFF_ARGS=--record`` ran in a clean checkout of commit
0b8a123 with ``build/`` carried over, so that no stage was rebuilt. It ran
the whole ``signoff run`` in ``func`` and ``shift`` on 8 jobs beside the own
scripts, in 49 minutes. The verdict is SIGNOFF FAIL with 24 checks passed; failed: slack;
open: drc, clocks and electrical. The slack check failed, not opened, only
because the pending list of that commit still held the hold row and nothing
failed under it; setup at SS was open under its own row. With that row
removed (commit ceb2b52), ``signoff run --only slack`` reads the check as
OPEN (41 of 42 items passed, the setup row the one open item).

===========================  ==========================  ==========================
check                        R8                          R9
===========================  ==========================  ==========================
routing                      7,351 shorts, first pass    pass (0 router markers)
lvs                          1,593 shorts                pass
drc                          1,570 markers, 15 rules     8 markers of M4.S.2 in one
                                                         spot
slack, setup at SS           -99.0 ps, 99 endpoints      -89.0 ps, 5 endpoints
slack, hold                  -9.8 ps at FF, 46           pass at SS, TT and FF
                             endpoints
clocks, slew at TT           1,309 pins, up to 205 ps    17 pins, up to 70.8 ps
clocks, port skew at SS      9 registers, up to 119 ps   3 registers, up to 91.6 ps
electrical, slew at SS       97 pins, up to 406 ps       36 pins, up to 482 ps
ir (VDD / VSS)               1.35% (VSS)                 1.79% / 2.08%
power                        39.2 mW                     40.0 mW
===========================  ==========================  ==========================

The own scripts of ``make signoff`` all passed on the final netlist and
parasitics: scan shift (8 chains), reset X-check, SLVT share (4.39%), feed
points, the floorplan check (53 items, die 142.56 x 226.80 um) and the power
ratios:

=========  ============  ==============  ==========  =====
window     req/kcycle    std-cell (mW)   ratio       bar
=========  ============  ==============  ==========  =====
full load  523.6         18.96           -           -
quarter    131.0         7.05            37.2%       40%
idle       0             1.77            9.3%        15%
=========  ============  ==============  ==========  =====

The IR drop rose from R8's 1.35% with the M5 straps at twice the pitch and
the busier full-load window, and stays under 2.4% on both rails.

What was not done
=================

* No second ECO round: the five setup misses and the slew misses remain
  (``signoff/pending``). The global-route setup margin has not been set from
  the measured drift of about 100 ps.
* The DRC markers at ``u_pred_bank1`` were located but not repaired.
* The tree does not balance port registers as a group, and the hold cells
  (2,458) are not down to a few hundred.
* ``make check-views`` fails on the ``fb_rdat_valid`` arcs (25 to 68 ps
  between model and block), cause not found.
