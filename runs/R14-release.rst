.. ===========================================================================
.. runs/R14-release.rst    release 1.1: run of record and second build of 56d3101
.. ===========================================================================

=====================================================================
R14: release 1.1, its run of record and its second build
=====================================================================

R14 builds commit ``56d3101`` (the flow of ``3caa36b``, RTL of ``94aceb2``)
twice from the sources, each in a clean clone with an empty build folder:

* the run of record, ``make signoff SIGNOFF_ARGS=--record`` at the pinned
  8 threads, 12 for detailed routing and the ECO stages, every stage in
  that one pass (11:39 to 14:10 UTC);
* a second build, ``make signoff THREADS=6 FLOW_DRT_THREADS=10`` at nice 10,
  beside it on the same 15-core machine.

Both end in **SIGNOFF OPEN**, ``drc`` alone open on its ``tool:`` row
(run of record: 27 passed, ``record`` not applicable since the figures are
written, not compared; second build: 28 passed). The two builds' final
summaries (``build/flow/final_summary.txt``) are equal to the last digit,
and so are their ECO round judges. ``signoff run signoff/bajada_cm.toml
--release`` on the run of record's results reads SIGNOFF FAIL, 28 passed,
``drc`` failed: a release counts the ``tool:`` row as a failure.

Stage figures (run of record)
=============================

=================  ============================================  ==========
stage              figures                                       time
=================  ============================================  ==========
synthesis          as R13                                        93 s
placement          setup -59.7 ps, TNS -4,452.9 ps (as R13)      55 s
tree               1,239 clock buffers (as R13)                  563 s
global route       setup -16.1 ps at SS, fast hold +1.8 ps       528 s
detailed route     as R13                                        1,432 s
first ECO          321 cells, 779 nets; setup -90.3, hold -15.8  666 s
later rounds       three rounds, judged below                    4,078 s
=================  ============================================  ==========

The later rounds' judges (SS, TT and FF, ``func`` and ``shift``, on each
round's own routed and extracted result, targets setup +10 ps, hold +3 ps,
data slew 300 ps, clock slew 55 ps at TT, port skew 55 ps, no marker):

* round 1: 14 misses (setup -10.4 ps, hold -36.5 ps at FF, data slew
  600.1 ps, clock slew 85.4 ps at TT, port skew 55.4 ps, 345 markers
  after the DRT-1231 retry routed the whole block again);
* round 2: 5 misses (setup +1.1 ps, data slew 303.6 ps, clock slew
  66.4 ps at TT);
* round 3: no miss. Its database is the final database: setup +22.1 ps at
  SS, hold +8.3 ps at SS and +3.2 ps at FF (flow's report), no router
  marker, 185,039 instances, 9,194.9 um2 of cells.

The full-edge routing obstruction at a macro (``3caa36b``) and the port
slew split (``d596673``) removed the two failures of R13 (M2 spacing at the
west edge of ``u_wbuf_ram0`` and the slew of ``fb_wdat_data[21]``).

Sign-off (run of record)
========================

From ``build/signoff/bajada_cm.txt`` and ``runs/signoff.csv``: setup
slack +22.1 ps, hold slack +3.2 ps, 39.81 mW, every check passed but
``drc`` (8 M4.S.2 markers inside the SRAM abstract ``fakeram_256x64``, on
its ``tool:`` row; tried again under signoff 1.6d with the same result).
Power ratios (own step): idle 8.0%, quarter load 36.6% of the workload's
30.10 mW, both passing.

Final-database measurements (run of record)
============================================

``make clock-latency`` (min, mean, max over the register clock pins, ps):

======  ======  =====  =====  =====  ===================
clock   corner  min    mean   max    R11 (min/mean/max)
======  ======  =====  =====  =====  ===================
clk     SS      475.3  537.7  608.6  537 / 631 / 748
clk     TT      349.8  396.1  451.0
clk     FF      277.1  316.0  362.1
pclk    SS       95.2  134.0  171.1
======  ======  =====  =====  =====  ===================

Spread at SS 133.3 ps against the target of 120 ps, mean 537.7 ps against
480 ps: both targets missed (R11: 211 ps and 631 ps).

``make hold-trace``: 2,098 hold cells in 1,928 chains (R11: 2,626),
ending at a port input 1,019, a scan input 670, a register D pin 332, an
SRAM pin 76. The ceiling of 1,000 is missed; port inputs are the largest
class.

``make power`` (TT, three load windows): 10.70 mW idle, 16.06 mW at a
quarter load, 27.93 mW at full load (SRAMs at the specification's 9.20 mW;
their Liberty figures 1.03, 4.43 and 11.37 mW). ``make clock-power``
(tree, gates, register clock pins, nets; total in mW of the clock network):
idle 0.471, 0.012, 0.407, 0.451, total 1.342; full load 2.617, 0.082,
13.828 (10.27 of it the SRAMs' access energy charged to their clock pins),
2.833, total 19.360 (R11: 1.62 and 19.74).

``make ir-margin``: IR-MARGIN PASS. ``make views check-views``: CHECK-VIEWS
PASS (each corner's timing view written in a session of its own).

Before and after, against R11
=============================

=================================  ==============  ==============
figure                             R11             R14
=================================  ==============  ==============
``make signoff``                   OPEN (one       OPEN, both
                                   machine)        builds
setup at SS (sign-off)             +0.78 ps        +22.1 ps
hold (sign-off, worst)             +4.9 ps         +3.2 ps
``clk`` spread / mean at SS        211 / 631 ps    133 / 538 ps
hold cells                         2,626           2,098
power (sign-off)                   40.06 mW        39.81 mW
cell area                          9,203.5 um2     9,194.9 um2
=================================  ==============  ==============

Not run or still open
=====================

* Targets missed: clock spread and mean (item 4), hold-cell ceiling
  (item 5); the flow's parasitic estimate is not fitted to extraction
  (item 7). See the README.
