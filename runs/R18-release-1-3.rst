.. ===========================================================================
.. runs/R18-release-1-3.rst    base build of release 1.3
.. ===========================================================================

=================================
R18: base build of release 1.3
=================================

R18 builds release 1.3 from the folded RTL with ``make final`` at 8 threads,
12 for detailed routing and the ECO stages, in a clean checkout of commit
``792745a`` from an empty build folder. The closing ECO stage of
``d66f944`` then ran on the same folder (section 5). Sign-off and the own
steps ran on the resulting final database (section 7).

1 Changes against R17
=====================

R17 ended its rounds at -54.6 ps of setup. Its worst paths were known at
placement: all 190 endpoints below -100 ps ran from ``u_fabric_port.crsp_id``
through the tracker's response decode to the entries' ``count`` registers,
where the decode selected the entry and an adder followed it (the window
count less one, and the retry backoff sum). Four changes were made, each
judged at the stage that shows it.

* RTL (``c4a7de7``): each entry forms its window count and the count less
  one from registers alone, and the tracker forms the eight backoff sums
  ahead of the response, so the decode only selects. Yosys
  (``equiv_make``, ``equiv_simple -seq 2``, ``equiv_induct``) proves the new
  ``cm_tracker`` equal to the old one, 23,783 of 23,783 cells, and leaves 205
  cells unproven on a copy whose table holds 6 for 7. The bench, coverage
  and mutants pass (``signoff run --only lock,design,bench,mutants,coverage``).
* Scan order (``2d02d68``): each chain's leaf nets in a walk of the clock
  tree, latest subtree first (design review, row G6). On R17's placement
  the tree stage read 92 scan hold cells and 75.3 mm of flop-to-flop chain
  distance, against 228 and 89.8 mm for the order by arrival.
* Global routing (``e393934``) repairs setup again on the rerouted wires,
  twice at most, while it misses. R17's stage had read -49.3 ps after its
  repair and -280.9 ps after the reroute.
* The later rounds repair setup by sizing alone again (``792745a``).

The new synthesis merged the constant second stage of ``u_core_sync`` bit 1
into another register, so the stitcher now takes a first stage without its
second stage as an ordinary flop (``e8c3a85``).

2 Placement and tree
====================

Placement read -108.6 ps of setup at SS with -706.8 ps TNS (R17 -145.6 and
-16,066.6). The worst endpoint is now ``u_clock_control.enable_read_buffer``.
A trial placement of the same RTL in another folder read -76.3 ps.

The tree stage ended at +11.3 ps of setup, with 1,254 builder buffers and
9,012.5 um2 of cell area. Its hold repair on placement parasitics used
1,345 hold cells, counted by class with an experiment script outside the
project:

===========================  ========  ========  ======
class                        R17 (t7)  t11       R18
===========================  ========  ========  ======
port inputs                  485       485       497
scan shift steps             228       92        106
register paths, SRAM pins    427       430       742
total                        1,140     1,007     1,345
===========================  ========  ========  ======

t11 is the tree walk on R17's placement. The register class grew from data
registers of the read and write buffers (``rdat_data`` 234 cells against
17, ``wdat_data`` 221 against 105), whose port-register gates the tree stage
moves early. The specification's plan (section 9.6) already expected that
class to grow.

The stage reported::

    scan order: leaf-net crossings 5772 before, 1272 after, 159 idle buffers removed, flop-to-flop length 16348 um before, 74032 um after

3 Global route and the estimate against extraction
===================================================

Global routing gave 1,192.7 mm of wire (R17 1,251.3 mm, R14 1,179.1 mm). The
fitted estimate read -164.7 ps before repair, -14.0 ps after the first
reroute and +10.6 ps after the second::

    reroute 1: setup -14.0 ps at the slow corner
    reroute 2: setup 10.6 ps at the slow corner

Extraction of the routed database (``route.spef``) read -9.1 ps at SS, so
the stage's own estimate stood 19.7 ps from extraction, against the aim of
20 ps (R11: 45 ps, R17: 152.0 ps by the comparison below).
``make parasitics-compare`` on ``route.odb``, which routes the database
globally again from scratch, read:

==========  ===============  ===============  =======================
source      setup WNS at SS  setup TNS at SS  gap to extraction
==========  ===============  ===============  =======================
extracted   -9.1 ps          -66.4 ps
stock       +10.0 ps         0                19.1 ps
fitted      -97.2 ps         -1,008.7 ps      88.0 ps
==========  ===============  ===============  =======================

The fitted values therefore meet the aim only as the flow uses them (after
its incremental reroutes), and a fresh global route under them reads 88 ps
pessimistic at ``u_intake.stage1_wait_valid``. This is listed.

4 First ECO and the later rounds
================================

Detailed routing ended with 0 markers in 1,140 s. The first ECO read
-9.1 ps setup and -8.2 ps FF hold before its repairs and changed 78 cells.
The rounds' judges (one session for each corner and mode):

=====  ===========  ===========  ===========  ===========  =========  =======  ========
round  setup at SS  worst hold   data slew    clock slew   port skew  changed  rerouted
                                 at SS        at TT        at SS      cells    nets
=====  ===========  ===========  ===========  ===========  =========  =======  ========
1      -31.3 ps     -15.4 ps FF  809.5 ps     73.6 ps      46.4 ps    613      2,151
2      -7.5 ps      -0.2 ps FF   419.2 ps     50.9 ps      44.5 ps    151      1,309
3      -16.8 ps     +6.2 ps FF   329.3 ps     50.8 ps      44.5 ps    16       1,122
4      +7.2 ps      +6.2 ps FF   289.5 ps     50.8 ps      44.5 ps    3        1,092
=====  ===========  ===========  ===========  ===========  =========  =======  ========

Round 4 met every target but setup (10 ps). Its repair had read +20.8 ps.
The four rounds took 3,047.8 s at 17.8 GB.

5 Closing stage
===============

The remaining path is ``fb_cmd_ready`` to ``u_fabric_port.fb_cmd_addr[8]``
(+7.2 ps at SS in the judge's session), which runs through the hold cell
``hold22404`` (HB4xp67, 121 ps at SS) ahead of the port's input buffer. A
fifth round was run by hand on the same folder (rounds 1 to 4 unchanged,
``FLOW_ECO_ROUNDS`` 6): its repair read +20.9 ps in its session with both
corners loaded, changed no cell, and its routed result read +7.2 ps again.
The input delay of that port counts from the mean register's clock, and
with two corners in one session the repair reads it differently from a
session of one corner. The fifth round was then dropped and the rounds
stay at four.

The closing stage (``make close``, ``flow/eco_close.tcl``) applies the swaps
of ``flow/eco_close.txt`` on the last round's routed database and places
and routes them as the rounds do. Its one swap was checked beforehand in
one session a corner on round 4's database:

================  ===========  ======================  ==========
master            setup at SS  hold through it at FF   worst hold
================  ===========  ======================  ==========
HB4xp67 (R)       +7.2 ps      27.1 ps                 +6.2 ps
HB3xp67 (R)       +20.9 ps     18.5 ps                 +6.2 ps
HB2xp67 (R)       +20.9 ps     10.3 ps                 +6.2 ps
================  ===========  ======================  ==========

The stage swapped ``hold22404`` to HB3xp67, took the wires off 1,082 nets
(1,080 of them for pins across a gcell line) and routed them with 0
markers in one pass::

    close: hold22404 HB4xp67_ASAP7_75t_R -> HB3xp67_ASAP7_75t_R
    eco2: 1 new or resized cells, 1082 nets rerouted
    close: 0 router markers

The finish stage then read +20.9 ps of setup at SS and +6.2 ps of hold at
FF.

6 Final database against R14 and R16
====================================

The final database against release 1.1 (R14) and release 1.2 (R16), from
the sign-off run and the own steps on each:

==================================  ===============  ===============  ===============
figure                              R14              R16              R18
==================================  ===============  ===============  ===============
setup at SS (sign-off)              +22.1 ps         +20.6 ps         +20.9 ps
hold at SS, TT, FF                  +8.3, not read,  +13.7, +11.0,    +10.8, +10.5,
                                    +3.2 ps          +6.0 ps          +6.2 ps
data slew, clock slew at TT         met, met         294.3, 54.7 ps   289.5, 50.8 ps
port skew at SS                     met              42.7 ps          44.5 ps
hold cells (``make hold-trace``)    2,098            2,102            1,896
 port inputs                        1,019            not read         811
 register to register               332              not read         576
 scan paths                         670              not read         199
 SRAM pins                          76               not read         310
tree buffers (``make tree-cells``)  2,156            release 1.1's    2,218
 leaf, branch                       764, 480                          754, 503
 balance pads                       693                               695
 SRAM, repair, splits               10, 206, 3                        10, 194, 62
clock gates                         136              136              136
``clk`` at SS, min to max           475.3 to 608.6   release 1.1's    517.5 to 693.3
``clk`` mean at SS, TT, FF          537.7 ps,        release 1.1's    589.3, 433.5,
                                    not read                          344.3 ps
clock network at full load          19.36 mW         not read         19.47 mW
 SRAM clock pins, flop clock pins   10.27, not read                   10.27, 3.56 mW
 clock nets, tree, gates            not read                          2.89, 2.67,
                                                                      0.08 mW
power at idle, quarter, full (TT)   10.70, 16.06,    10.71, 16.07,    10.83, 16.14,
                                    27.93 mW         27.94 mW         28.03 mW
standard-cell power at full load    18.73 mW         18.74 mW         18.83 mW
``power_mw`` (sign-off)             39.81 mW         39.82 mW         39.93 mW
power ratios idle, quarter          8.0%, 36.6%      8.0%, 36.6%      8.6%, 36.9%
IR drop VDD, VSS                    1.71%, 2.06%     2.05% (worse     1.67%, 2.30%
                                    (R13)            rail)
cell area                           9,194.9 um2      9,204 um2        9,166.9 um2
synthesized cells                   55,834           55,052           55,538
wire length (sign-off)              1,053.5 mm       not read         1,070.8 mm
global-route wire                   1,179.1 mm       release 1.1's    1,192.7 mm
estimate against extraction         not read         not read         19.7 ps (stage),
                                                                      88.0 ps (fresh)
LEF against release 1.2             -                -                outline and
                                                                      1,384 pins equal
==================================  ===============  ===============  ===============

R14's hold figures are the flow's report, and its IR drop is R13's at the
same power, as release 1.1's README gave them. The clock-network figures of
R18 come from ``make clock-power`` on the full-load window at TT.

Run times: synthesis 75 s, global placement 238 s, tree 556 s, global
route 650 s, detailed route 1,140 s (15.9 GB), first ECO 449 s (17.7 GB),
four rounds 3,048 s (17.8 GB), closing stage and finish about 10 min.

7 Sign-off and own steps
========================

``make signoff SIGNOFF_ARGS=--record`` (``build/signoff/bajada_cm.txt``)::

    PASS  slack        42 of 42 items passed, 226 s
    PASS  clocks       16 of 16 items passed, 944 s
    PASS  electrical   13 of 13 items passed, 222 s
    OPEN  drc          3 of 4 items passed, 984 s
    OPEN  goals        4 of 6 items passed, 0 s
            fail cell_area_um2: 9166.9 (at most 9000)
            fail power_mw: 39.93 (at most 38.8)
    SIGNOFF OPEN bajada_cm (not signed off): 26 passed; open: drc, goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own steps of ``make signoff`` passed: floorplan check (53 passed),
MACRO-SPACING PASS, RESET-X PASS, SCAN-SHIFT PASS, SLVT-SHARE PASS and
POWER-RATIO PASS, and the target failed only because the command's verdict
is not SIGNOFF PASS. ``signoff run --release`` on the same folder read
SIGNOFF FAIL with 27 passed and ``drc`` and ``goals`` failed. Besides:
IR-MARGIN PASS (2.09% VDD, 2.88% VSS at 1.25 times the drop), CHECK-VIEWS
PASS, and::

    LEF-COMPARE PASS build/views/bajada_cm.lef against build/rev12_views/bajada_cm.lef: macro bajada_cm, SIZE 142.56 BY 226.8, ORIGIN 0 0, 1384 pins, 1409 port shapes, outline and every pin equal

where ``build/rev12_views`` holds release 1.2's LEF, copied from R16's
views.

8 Not run or not checked
========================

* Hold cells at the tree stage and after global routing were counted by an
  experiment script outside the project, not by ``make hold-trace``.
* The fifth round (section 5) ran by hand on the build folder with
  ``FLOW_ECO_ROUNDS`` 6 and was dropped; the rerun of the rounds that ``make``
  then began was stopped at once, and it removed the rounds' own files
  (judges and SPEF of rounds 1 to 4) from the folder. The judge figures of
  section 4 were read before that. The stamp of the rounds was set back to
  its content of ``792745a``, which equals ``d66f944``'s.
* ``make clock-latency`` ran on the views' extraction; the views were
  written one session a corner by ``make views``.
* No second build at other thread counts was made, so R18 is not shown to
  repeat.
* The goals on cell area and ``power_mw``, the hold-cell ceiling, standard-
  cell power, the tree's spread and mean, and the fresh-route estimate are
  missed and listed in the README.
