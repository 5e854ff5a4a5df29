.. ===========================================================================
.. runs/R11-rebuild-and-release.rst    rebuild, third slew round, release 1.0
.. ===========================================================================

=============================================================================================
R11: the whole flow again from the sources, three trials of the second ECO round, release 1.0
=============================================================================================

R11 starts from an empty build folder on a machine with 15 cores and 47 GB,
and runs every stage with ``make`` in a clean checkout at the pinned thread
counts (8 for every stage, 12 for detailed routing and the two ECO rounds).
Up to ``eco.odb`` the flow is that of commit 20c3f58, which is R10's flow
(d559f53) with documents changed alone. The second ECO round then ran in
three trials, each from the same ``eco.odb`` and ``eco.spef`` in a build
folder of its own; trial C is the layout of record and of release 1.0.

The rebuild repeats R9 and R10
==============================

Each figure below, as R9 and R10 recorded it, came out the same to the last
digit:

==========================================  ==================  ==================
figure                                      R9 / R10            R11 rebuild
==========================================  ==================  ==================
synthesized cells (SRAMs included)          55,842              55,842
placement, slow setup WNS / TNS (ps)        -59.7 / -4,453      -59.7 / -4,453
tree stage, slow setup / fast hold (ps)     +1.1 / +1.3         +1.1 / +1.3
global route, slow setup / fast hold (ps)   -13.4 / -0.4        -13.4 / -0.4
detailed route, markers by pass             35,337, 10,376,     35,337, 10,376,
                                            9,176, 487, 95, 8,  9,176, 487, 95, 8,
                                            2, 1, 1, 0          2, 1, 1, 0
ECO stage, changed cells / rerouted nets    272 / 570           272 / 570
second ECO round, markers by pass           2,862, 98, 29, 1,   2,862, 98, 29, 1,
                                            1, 0                1, 0
final: slow setup / fast hold (ps)          +3.2 / +5.0         +3.2 / +5.0
final: pins over 320 ps at SS               4 (worst 332.48)    4 (worst 332.48)
==========================================  ==================  ==================

Stage times on this machine, from each stage's ``.time`` file: synthesis
1.8 min, floorplan 0.4, global placement 8.1, placement 1.4, tree 11.1,
global routing 11.2, detailed routing 39.8 (16.1 GB), fill 0.4, extraction
1.1, ECO stage 18.7 (17.9 GB), its extraction 1.2, second ECO round 26.7
(18.6 GB, beside trial A) and finish 4.1: 126 minutes in all.

Three trials of the second ECO round
====================================

R10 left four pins over the 320 ps slew bar at SS. Its stage took drivers
over 310 ps and sized them for 285 ps without BUFx24, and the rerouted wires
then read 20 to 35 ps above the in-session figure. The three trials below
change ``flow/eco2.tcl`` alone, and each was built by ``make`` in a clean
checkout of its commit:

* Trial A (6a94bd5): drivers over 290 ps are sized for 265 ps, BUFx24 is
  allowed on data nets (not on clock leaves), and the pass repeats, up to
  three times, until no new driver is found. 70 drivers were sized in one
  pass (the second found none), 114 cells changed.
* Trial B (f80eb61, a commit on a local branch, not on main): as trial A,
  with the candidates tried in order of area, faster flavours offered, and
  setup repaired with a margin of 20 ps instead of 10 ps. The candidate list of trials A and C is
  sorted by name (a sort for unique names), so that a BUFx2 tries BUFx10
  before BUFx3; trial B was to fix that.
* Trial C (9b48692): as trial A, and a data driver that no stronger cell of
  its flavour helps also tries the same cells in the faster flavours (R, L,
  SL), delay cells excepted. Of the 70 drivers, two took a faster flavour:
  the OAI22x1 ahead of ``_53226_/C`` (R to L, 307.9 to 256.3 ps in the
  session) and the BUFx2 ahead of ``place16334/A`` (L to a BUFx24 of the SL
  flavour, 418.6 to 263.1 ps).

=====================================  ==============  ==============  ==============  ==============
figure, routed and extracted           rebuild (R10    trial A         trial B         trial C
                                       flow)
=====================================  ==============  ==============  ==============  ==============
drivers sized for slew                 29              70              70              70
changed cells                          81              114             191             115
detailed-route markers by pass         2,862 ... 0     4,720, 203,     5,875, 268,     4,631, 197,
                                       (6 passes)      99, 11, 9, 9,   131, 2, 1, 1,   92, 4, 2, 2,
                                                       0 (7)           0 (7)           0 (7)
stage time (min)                       26.7            29.2            31.0            23.6
slow setup WNS (ps)                    +3.2            +0.8            +9.0            +0.8
fast hold WNS (ps)                     +5.0            +4.9            +4.9            +4.9
pins over 320 ps at SS                 4, worst        1, ``_53226_``  4, worst        0
                                       332.5           ``/C`` 322.4    374.7
cell area (um2)                        9,199.7         9,203.2         9,200.6         9,203.5
=====================================  ==============  ==============  ==============  ==============

The figures are those of the finish stage (slow and fast corners, OCV and
the SRAM derates of sign-off). The stage times of the rebuild and trial A
overlapped, as did those of trials B and C with sign-off runs.

Trial B sized its drivers smaller (BUFx4 where trial A took BUFx10) and
then repaired 89 setup endpoints at the larger margin, with 102 resized
cells, 87 of them threshold swaps. Routed, ``place16323/A`` read 374.7 ps
against 263.9 ps in the session, behind an INVx6 where trial A had put an
INVx11. Its cause was not traced further, and trial B changed two things
at once (the order of candidates and the setup margin), so it does not tell
which of them cost the margin. Trial C keeps trial A's order of candidates
and margin, and its comment in ``flow/eco2.tcl`` says so.

Sign-off run of trial A
=======================

``make signoff SIGNOFF_ARGS=--record`` in the clean checkout of 6a94bd5,
with nothing rebuilt, took 46 minutes and ended in SIGNOFF OPEN with 26
checks passed; open: drc and electrical. Electrical failed at SS alone,
in both modes, on ``_53226_/C`` at 322.4 ps; TT and FF passed. Setup at SS
was +0.78 ps and hold +4.83 ps. The own scripts all passed. Its release run
was stopped when trial C came out with no slew pin.

Sign-off run of trial C, the run of record
==========================================

The slew row of ``signoff/pending`` was removed first (b4a2aac), since the
sign-off command fails a check whose pending row has nothing failing under
it: an earlier run of trial C at 9b48692 read electrical as FAIL on that
ground alone, with all 13 of its own items passed, and was stopped.

``make signoff SIGNOFF_ARGS=--record`` in a clean checkout of b4a2aac, with
the build folder of trial C and nothing rebuilt, took 39 minutes and ends in
SIGNOFF OPEN with 27 checks passed, and ``drc`` the one open check, on its
``tool:`` row:

::

    PASS  electrical   13 of 13 items passed, 529 s
    PASS  slack        42 of 42 items passed, 537 s
    PASS  lvs          7 of 7 items passed, 601 s
    PASS  routing      5 of 5 items passed, 1332 s
    PASS  power        4 of 4 items passed, 1452 s
    PASS  ir           2 of 2 items passed, 1695 s
    PASS  clocks       16 of 16 items passed, 1698 s
    OPEN  drc          3 of 4 items passed, 1734 s
    SIGNOFF OPEN bajada_cm (not signed off): 27 passed; open: drc;
      not applicable: frozen, antenna, rebuilt, levels, faults, record

=================================  ===========================================
figure (``report.json``)           trial C, b4a2aac
=================================  ===========================================
setup at SS / TT / FF, ``func``    +0.78 / +191.1 / +267.3 ps (worst
                                   ``u_intake.request_seen`` to the enable of
                                   ``u_predictor.u_bank_gate1``)
hold at SS / TT / FF               +7.14 / +8.60 / +4.89 ps, the same in
                                   ``shift``
worst data slew at SS / TT / FF    310.8 / 305.2 / 311.8 ps against 320 ps,
                                   none over
clock slew at TT                   57.0 ps against 60 ps, none over
port skew at SS                    51.0 ps against 62.5 ps, none over
IR drop, VDD / VSS                 1.79% / 2.08% against 2.4%
power (TT, full-load window)       40.06 mW
router markers, LVS                0, clean
drc                                8 markers of M4.S.2 inside the
                                   ``fakeram_256x64`` abstract (tool: row)
=================================  ===========================================

The figures of the run are in ``runs/signoff.csv``. Of the own scripts of
``make signoff``, scan shift, reset X-check, SLVT share (4.41%), feed
points, the floorplan check (53 items) and the macro spacing check (140
markers, all inside the four ``fakeram_256x64`` instances) passed. The
power-ratio step failed: a power-ratio process of the stopped run at 9b48692
was still writing the same window files in the same build folder, so that
one run removed the other's idle dump. ``make signoff-power-ratio`` was then
run again alone on the same database and parasitics, with nothing else in
that folder: POWER-RATIO PASS in 214 s, idle 9.4% and quarter load 37.2%
of 18.98 mW of standard-cell power at full load (limits 15% and 40%). The
target fails, as it must on any verdict
other than SIGNOFF PASS.

The ``drc`` row was tried again under signoff 1.6d, as the issue list asked
of every ``tool:`` row. The deck again read 8 markers of M4.S.2 at the pin
edge of ``u_pred_bank1`` (69 of the die's 345 windows drawn), each between
an M4 supply rail of the kit's abstract and one of its pins, and none
involving a routed wire. The row stays.

Release run
===========

``signoff run signoff/bajada_cm.toml --release -j 6`` in the same clean
checkout of b4a2aac, beside the run above, took 43 minutes (2,588 s) and
ends in SIGNOFF FAIL, with 28 checks passed and ``drc`` failed: a release
allows nothing open, so the ``tool:`` row counts as a failure there. Every
other check passed, ``record`` among them (31 of 31 figures within their
bounds of ``runs/signoff.csv``):

::

    FAIL  drc          3 of 4 items passed, 2041 s
    PASS  record       31 of 31 items passed, 0 s
    SIGNOFF FAIL bajada_cm (not signed off): 28 passed; failed: drc;
      not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.0 is tagged ``v1.0`` on b4a2aac. It is **not signed off**: its one
miss is the ``drc`` item above, which stays in ``signoff/pending`` with its
cause.

Hand-off views and figures of the release database
==================================================

In the checkout of b4a2aac on the same build folder:

* ``make views`` and ``make check-views``: CHECK-VIEWS PASS, 36 arcs
  compared, the widest within 10.1 ps (hold of ``sl_wdat_data[45]`` at SS,
  limit 15.1 ps) and ``fb_rdat_valid`` within 1.6 ps. ``make
  check-views-selftest`` on these views: CHECK-VIEWS-SELFTEST PASS in
  151 s, each of the six spoilt copies failing its own item.
* ``make power``: 10.98, 16.26 and 28.18 mW at idle, quarter and full load
  (standard cells 1.78, 7.06 and 18.98 mW, SRAMs 9.2 mW, an estimate).
* ``make ir-margin``: IR-MARGIN PASS, 2.24% (VDD) and 2.60% (VSS) at 1.25
  times the measured load, against 3%.
* ``make pictures``: ``runs/die.png`` and ``runs/routing.png``, and
  ``runs/final.png`` from the flow.
* ``make clock-latency`` (commit 19e1556, run on these views):
  ``clk`` at 537 to 748 ps (mean 631) at SS, 398 to 549 (463) at TT and 321
  to 438 (370) at FF; ``pclk`` at 159 to 212 (175), 119 to 156 (129) and
  96 to 125 (104) ps, the same as R10.

Continuous integration
======================

A dry run of ``.ci/run`` (``env CI=true HOME= bash .ci/run``) on a fresh
clone of commit 19e1556, beside the last minutes of the power-ratio step
above, passed its 8 steps in 1,002 s: check-cases 5 s, assert-cases 47 s,
reset-xcheck-synth 168 s, test 220 s, and early last at 1,002 s.

Not done
========

* The hold cells stay at 2,621 instances (R8: 5,691), against the aim of a
  few hundred.
* No global-route setup margin was set from the measured drift, since a new
  global route would discard the converged detailed route. Setup at SS has
  0.78 ps to spare.
* Which of trial B's two changes cost its slew margin was not traced.
* The ``drc`` item stays open on its ``tool:`` row, so the command cannot
  read SIGNOFF PASS on this layout.
