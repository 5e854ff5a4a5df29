.. ===========================================================================
.. runs/R19-release-1-4-attempt.rst    first build of the mended RTL
.. ===========================================================================

=========================================
R19: first build of the mended RTL
=========================================

R19 builds the RTL of ``29a8e20`` with ``make eco2`` at 8 threads, 12 for
detailed routing and the ECO stages, in the project checkout from an empty
build folder on a new machine (release 1.3's build folder was not kept).
Its first later round did not converge in detailed routing and was stopped,
so R19 has no final database and no sign-off run. Release 1.3 (R18) stays
the layout handed off.

1 Changes against R18
=====================

* RTL (``29a8e20``): the mends of design review rows T9 to T11. A waiting
  WRITEBACK's beat that comes in the cycle it takes its write slot is
  written into that slot. The write engine picks only a line whose four
  beats have arrived, so its per-beat arrival check and the tracker's
  ``write_lock_arrived`` multiplexer go. A foreign invalidating snoop is
  compared with the request port register and intake stages 1 and 2, the
  lost flag travels into the entry, and the snoop address register loads
  on every transfer. ``signoff run --only lock,design,bench,mutants,coverage``
  passed: bench 16 of 16, coverage, mutants with release 1.3's one survivor,
  523.6 requests per 1,000 cycles, latencies 5 and 2.
* Scan stitch (``3ecf8b2``): synchronizer stages are paired by bit. The new
  synthesis names ``u_core_sync``'s first stage of bit 1 ``$_DFF_P_`` beside
  a second stage ``$_SDFF_PP0_``, and the first start of R19 stopped at
  global placement with "no first stage beside
  u_apb_bridge.u_core_sync.stage2[1]".

2 Stages
========

The stages up to the first ECO ran as in R18. Their figures are given in
the following table.

================================  ==================  ==================
figure                            R18                 R19
================================  ==================  ==================
synthesized cells                 55,538              55,767
global placement, setup at SS     not read            -24.9 ps
placement, setup WNS and TNS      -108.6, -707 ps     -26.6, -126 ps
tree stage, setup at SS           +11.3 ps            +6.4 ps
tree stage, cell area             9,012.5 um2         9,025.5 um2
tree buffers of the builder       1,254               1,235
global route, reroute 1 and 2     -14.0, +10.6 ps     -150.6, +10.0 ps
global-route wire                 1,192.7 mm          1,226.5 mm
detailed route, markers           0                   1
first ECO, markers                0                   1
scan chains of ``clk``            not read            7 x 1,338 flops
================================  ==================  ==================

Run times: global placement 287 s, tree 705 s, global route 1,977 s,
detailed route 1,552 s (17.1 GB), first ECO 584 s (18.2 GB).

The marker of detailed routing and of the first ECO is an M2 spacing
between net ``_00278_`` and the west edge of ``u_write_buffer.u_wbuf_ram0``
at (22.24, 8.60), the case that ``flow/eco_markers.tcl`` handles with an
obstruction along the macro edge.

3 First later round
===================

Round 1 repaired data slew (``fb_wdat_data`` outputs up to 785 ps, split
and sized), clock leaves and port inputs, moved 256 input buffers beside
their pins (164 of ``sl_wdat_data``, 90 of ``fb_rdat_data``, one each of
``sl_wdat_valid`` and ``fb_rdat_valid``), and rerouted 2,272 nets for 556
new or resized cells, 1,265 of them nets with a pin across a gcell line.
Detailed routing then read::

    iteration   0       1      2      3      4      5
    markers     36,041  8,260  6,996  5,904  5,567  5,409

at five to seven minutes an iteration, against the main detailed route's
36,851, 10,248, 9,390, 555, 137 and 39. It was stopped in its seventh
iteration, since it would not reach zero within its 30 iterations in the
time left.

Three trials on the round's placed database (``eco2_1_placed.odb``), with
scripts outside the project, looked for the cause:

======================================================  =====================
trial                                                   markers, iteration 0
======================================================  =====================
first ECO database, the macro-edge obstruction and the  9
marker net alone
the round's placed cells, only the nets of its 914      27,017
changed cells rerouted
the round's placed cells, those nets and the 1,265      33,637
nets across gcell lines
======================================================  =====================

The obstruction is therefore not the cause, and the straddle guard adds
little. The 27,017 markers of the changed cells' nets lie mostly at the
die's west edge (x below 20 um, about 17,600, of them 16,135 between y = 60
and 160 um) and east edge (x above 120 um, about 5,800), 9,323 of them on M3 and 1,954 on M2,
and the nets with most markers (about 350 each) are port nets of the moved
input buffers. The moved buffers and their delay cells stand in a column at
the pins, and their wires leave the edge through the pin-access tracks.

A fourth trial ran round 1 from the first ECO database with the input-buffer
moves left out (``flow/eco_input_buffers.tcl`` emptied in a copy of the flow
outside the project). It changed 209 cells and rerouted 1,676 nets, and
detailed routing read::

    iteration   0       1      2      3      4      5    6    7    8    9
    markers     23,144  3,350  2,490  1,475  1,054  897  776  696  620  533

It was stopped there, still at about 10% fewer markers a pass. The moves
account for much of the first pass's markers, and the round's other
changes (slew splits and sizing, clock leaves) still leave the route slow
to converge.

A rerun of the rounds with the global-route stage's layer adjustments (M2
30%, M3 20%, M4 to M7 5%) set again before the incremental route read the
same 36,041 and 8,260 markers, so the adjustments are not the cause either,
and that change was not kept. R18's round 1 changed 613 cells and converged,
and its logs were not kept, so how many input buffers it moved is not known.

4 Not run or not checked
========================

* The later rounds, the finish, the GDS and the whole sign-off run of the
  mended RTL. Release 1.4 has no layout.
* ``make hold-trace``, ``make tree-cells``, ``make clock-latency``, power
  and IR drop of R19.
* The cause of the round's markers is narrowed by the trials above to the
  moved input buffers and, to a lesser degree, the round's other changes.
  No mend of the flow has been committed or run through the rounds.
