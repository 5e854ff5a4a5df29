.. ===========================================================================
.. runs/R20-release-1-4-layout.rst    layouts of the mended RTL: R20 to R22
.. ===========================================================================

=============================================
R20 to R22: layouts of the mended RTL
=============================================

R20 builds the RTL of ``29a8e20`` with the port buffers of ``9b92f7a`` held
beside their pins, from R19's synthesis and floorplan, through the later
rounds and two lists of the closing stage. R21 is a variant of R20 that was
stopped in its first later round. R22 builds R20's flow again with the
closing list of this record's last section, from an empty build folder in
the project checkout. Every stage ran at 8 threads, 12 for detailed routing,
the ECO stages and the closing stage. The build folders of R20 and R21 were
lost with their machine, so their figures below are those written down from
their reports while they ran; R22's are from its own build folder.

1 Changes against R19
=====================

* Flow (``9b92f7a``): ``flow/port_buffers.tcl`` sets each signal port's
  buffer (``sl_``, ``fb_``, ``apb_``, ``scan_``) beside its pin before
  global placement, held FIRM through it, PLACED after, as the region gates
  are. R19's first later round moved 256 input buffers to their pins and
  its detailed routing did not converge (record R19).
* Closing stage (``5c7c3d0``, ``6d8d87b``): the queries ``gate-clock``,
  ``gate-feed`` and ``pin-hold``, each finding its cell by structure from an
  RTL register and checking the master it finds.

2 Stages of R20
===============

================================  ==================  ==================
figure                            R19                 R20
================================  ==================  ==================
global placement, setup at SS     -24.9 ps            -84.5 ps
port buffers 20 um or more from   329 beyond 40 um    0
their pin after placement
placement, setup WNS and TNS      -26.6, -126 ps      -83.8, -2,094.9 ps
placement, cell area              8,497 um2           8,541.4 um2
tree stage, setup at SS           +6.4 ps             -1.8 ps
tree stage, hold                  -4.4 ps             -7.8 ps
tree buffers, area                1,235, 9,025.5 um2  1,217, 9,071.2 um2
global route, setup after the     -150.6, +10.0 ps    -349.1, -50.0,
reroutes                                              +9.4 ps
global-route wire                 1,226.5 mm          1,206.8 mm
detailed route, markers           1                   2
first ECO, setup and SS hold      not run             +8.5, -7.3 ps
first ECO, cells and markers      not run             52, 2
================================  ==================  ==================

Run times of R20: tree 748 s, global route 1,069 s, detailed route 1,545 s
(16.1 GB), first ECO 681 s, the four later rounds 3,766 s. The two markers
are M2 spacing at the west edge of ``u_write_buffer.u_wbuf_ram0`` and
``u_wbuf_ram1`` (x = 22.24 um), which the first later round removes.

3 Later rounds of R20
=====================

Each round's judge, one session a corner and mode on the round's routed and
extracted database, against the targets of ``flow/eco_judge.tcl``:

=====  =========  ======  ========================  =====================
round  cells,     setup   misses                    note
       markers    at SS
=====  =========  ======  ========================  =====================
1      135, 0     +16.8   clock slew TT 111.3;      detailed route 9,821
       after 7            port registers SS 105.0,  markers after the
       passes             TT 64.2; hold FF -5.4     first pass
                          func, -1.4 shift
2      20, 0      +22.6   port registers SS 104.9,  clock slew 54.1 at TT
                          TT 64.2; hold FF shift
                          -1.4
3      0          +22.6   as round 2                nothing to change
4      0          +22.6   as round 2                nothing to change
=====  =========  ======  ========================  =====================

The late port registers are the partial-response registers
(``u_fabric_port.fb_prsp_*``) at the die's east edge, x about 137 um and
y about 21 um. Their clock gate is fed through a chain of balance buffers
(one BUFx2 of them drives 25 fF in 74 ps), two buffers that repair added
for wire length and the tree leaf ``clkbuf_leaf_22_clk``. The rounds add
delay to early port registers only (``flow/eco_port_clocks.tcl``) and move
no clock gate. The shift-mode hold miss is ``sl_req_valid`` to
``u_intake.request_seen`` at FF, which the rounds do not repair, since they
repair in the functional mode.

4 Closing lists of R20
======================

Each list was tried first on round 4's database in one session a corner
and mode, then run through the closing stage, the finish and the judge.

=================================  ==============  ==============
figure                             list 1          list 2
=================================  ==============  ==============
gate hung on the net               two buffers up  one buffer up
feed buffers sized                 none            three, to
                                                   BUFx12f
delay cells ahead of a register    2               1
worst port register at SS, trial   not kept        55.8 ps
worst port register at SS, routed  76.8 ps         72.8 ps
worst port register at TT, FF      not kept        48.7, 49.0 ps
hold at FF in the shift mode       -17.4 ps        +2.8 ps
setup at SS                        not kept        +23.1 ps
=================================  ==============  ==============

List 2 routed with no marker and streamed out with no error, and its final
database read setup +23.1 ps at SS, hold +12.0 and +13.3 ps at SS, +8.8 and
+8.5 at TT, +6.1 (func) and +2.8 ps (shift) at FF, data slew 289.1 ps and
clock slew 54.2 ps at TT. Its worst port register, 72.8 ps after the mean at
SS, misses the sign-off limit of 62.5 ps; the next is ``fb_wdat_data[55]``
at 50.7 ps. The trial's estimate of the new wires was 17 ps short of the
routed figure: the buffer that then drives the gate (``wire20679``) reads
54.9 ps at 9.0 fF once routed.

5 R21: port buffers moved at placement
======================================

R21 moved the port buffers to their pins in ``flow/place.tcl`` instead of
holding them through global placement, in a copy of the flow outside the
project. It read -26.6 ps at placement, +9.9 ps after the tree, +6.7 ps at
global route and no marker after detailed routing, but its first later
round read clock slew 207 ps at TT, hold -48.5 ps and port registers
91.1 ps from the mean, and it was stopped there. The change was not kept.

6 R22: rebuild from an empty build folder
=========================================

R22 ran ``make final`` in the project checkout at ``cbe71ef`` from an empty
build folder, then ``make final`` again at ``c6980fa``, which changed only
the closing list, so that only the closing stage, the finish and the
stream-out ran again. Synthesis, floorplan, global placement, placement
and the tree stage gave R20's figures to the last digit (placement -83.8
and -2,094.9 ps, tree stage -1.8 ps, hold -7.8 ps, 1,217 tree buffers,
9,071.2 um2). Global routing did not: from the same tree-stage figures it
read -222.1 ps before its reroutes, -203.9 after the first and +11.2 ps
after the second (R20: -349.1, -50.0 and +9.4 ps). Its inputs had not
changed since R20 (``flow/grt.tcl``, the kit, the constraints and the
stage settings), so the stage does not repeat between builds of the same
inputs on this machine; why is not known. Every later figure of R22
differs from R20's.

================================  ==================  ==================
figure                            R20                 R22
================================  ==================  ==================
global route, setup after the     -349.1, -50.0,      -222.1, -203.9,
reroutes                          +9.4 ps             +11.2 ps
global route, hold SS and FF      not kept            +2.6, +3.5 ps
global route, cell area           9,153.2 um2         9,153.6 um2
detailed route, markers           2                   0
first ECO, setup and SS hold      +8.5, -7.3 ps       -11.8, +1.1 ps
first ECO, cells and nets         52                  48, 53
================================  ==================  ==================

Run times of R22: synthesis 80 s, global placement 376 s, placement 62 s,
tree 716 s, global route 965 s, detailed route 1,255 s (16.0 GB), first
ECO 544 s (17.8 GB), the four later rounds 3,601 s (17.9 GB).

The later rounds of R22, judged as in section 3 (no round left a marker):

=====  ==========  ======  ================================================
round  cells,      setup   misses
       nets        at SS
=====  ==========  ======  ================================================
1      141, 1,549  +1.7    setup; data slew 386.4 ps at SS (the round's own
                           split buffers); clock slew TT 90.1; port
                           registers SS 70.3; hold TT shift +0.9, FF shift
                           -3.1
2      26, 1,192   +18.8   port registers SS 70.8; hold TT shift +0.8, FF
                           shift -3.2
3      6, 1,134    +21.1   as round 2, and hold FF func -0.7
4      5, 1,125    +20.9   port registers SS 70.8; hold TT shift +0.8, FF
                           shift -3.2
=====  ==========  ======  ================================================

The late port registers are again the eight partial-response registers
behind ``clock_gate_5``. On round 2's database at SS their clock passes
eight balance buffers (two more were taken out by round 1), the buffer
``clock_balance_40621282``, which also drives the clock gates 1 and 6 at the
east edge (66.8 ps, 174 ps output slew), ``wire20681`` (34.3 ps),
``max_length20680``, ``wire20679``, the leaf ``clkbuf_leaf_22_clk``
(35.0 ps), the gate and two buffers of its own, 70.3 to 70.8 ps after the
mean of 543.2 ps. The gates 1 and 6 clock port registers 4.3 to 14.6 ps
before the mean, so the balance buffer that the rounds keep cannot go.
The next port register, ``fb_wdat_data[55]``, reads 42.2 ps.

7 Closing stage of R22
======================

The committed list of R20 (list 2 of section 4) ran first, at ``1f60a8f``:
499 s (16.7 GB), no marker, GDS with no error. Its final database, judged
in one session a corner and mode:

==========================  ============  ====================================
figure                      R22, list     note
                            2
==========================  ============  ====================================
setup at SS                 +21.1
port registers, SS TT FF    43.2,
                            41.6, 42.6
hold SS func, shift         +5.6,
                            +14.7
hold TT func, shift         -3.9, +9.6
hold FF func, shift         -8.7, +4.4    ``fb_prsp_id[5]`` to the scan input
                                          of ``answer_id[0]``, whose clock
                                          gate stayed behind the leaf
data slew SS, clock slew    288.4,
TT                          54.6
==========================  ============  ====================================

``c6980fa`` adds a delay cell (HB4xp67) at ``answer_id[0]``'s scan input
and the closing stage ran again on the same round-4 database.

==========================  ============  ====================================
figure                      R22 final     note
==========================  ============  ====================================
closing stage               0 markers     two delay cells, 183,718 instances
                                          (list of ``c6980fa``)
setup at SS                 +19.9
port registers, SS TT FF    43.2,
                            41.6, 42.6
hold SS func, shift         +9.0, +14.7
hold TT func, shift         +6.8, +9.6
hold FF func, shift         +3.8, +4.4
data slew SS, clock slew    288.4,
TT                          54.6
==========================  ============  ====================================

8 Sign-off of R22 (release 1.4)
===============================

``make signoff SIGNOFF_ARGS=--record`` ran in a clean clone of ``acaf7a4``
over R22's build folder; no stage of the flow ran again. ``signoff`` 1.6d
read SIGNOFF OPEN with 26 checks passed, ``drc`` open on its ``tool:`` row
(8 markers of M4.S.2 inside the ``fakeram_256x64`` abstract at
``u_pred_bank1``) and ``goals`` open on cell area (9,173.9 um2 against
9,000) and ``power_mw`` (39.89 against 38.8). Its figures are in
runs/signoff.csv: setup +19.9 ps at SS, hold +9.0, +6.8 and +3.8 ps at SS,
TT and FF (the same in the shift mode), clock slew 54.6 ps, port registers
55.0 ps from the mean (the judge read 43.2 ps at SS; the difference was not
looked into), `clk` arrival 543.0 ps at SS with a spread of 158.9 ps, IR
drop 2.224%. The own steps passed: power sources, floorplan, macro spacing,
RESET-X, SCAN-SHIFT, SLVT-SHARE (5.91% of cells, 3,709 of 62,786) and
POWER-RATIO (idle 10.2%, quarter 36.2%, with the project's SRAM models).

On the same build folder: ``make clock-latency`` (``clk`` 482.0, 543.0 and
640.9 ps at SS, means 399.2 at TT and 317.2 at FF; ``pclk`` means 136.1,
100.9 and 81.2 ps), ``make tree-cells`` (2,170 buffers, 135 gates), ``make
hold-trace`` (1,468 hold cells: port inputs 833, register paths 404, scan
paths 162, SRAM pins 69), ``make power`` (standard cells 1.91, 6.80 and
18.77 mW) and ``make ir-margin`` (VDD 1.91%, VSS 2.22%; 2.39% and 2.78% at
1.25 times; IR-MARGIN PASS).

9 Not run or not checked
========================

* ``signoff run --release`` on R22.
* ``make check-lef``: release 1.2's LEF, its reference, is not in R22's
  build folder. ``make parasitics-compare`` on R22.
* Why R22's global route differs from R20's from equal inputs.
* The ``branch-tap`` query on a routed database.
