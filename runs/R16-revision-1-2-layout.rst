.. ===========================================================================
.. R16-revision-1-2-layout.rst    revision 1.2: the ECO's layout and sign-off
.. ===========================================================================

=================================================
R16: revision 1.2, the ECO's layout and sign-off
=================================================

Run R15 copied the changed cones of revision 1.2 into release 1.1's final
database once: 323 cells added against the ceiling of 200, and 2,134 nets
rerouted. The cone copy also rebuilt the fabric port's group select across
the 40 entries far from its sources (setup -408 ps at SS in a later trial).
This run changes how the ECO rectifies the design, adds repair rounds that
keep release 1.1's cells in place, and takes the revision through ``make
rev12`` in a clean checkout and its whole sign-off run.

Rectification
=============

Synthesis of the patch had merged the fabric port's new group qualifier
into the entry select, and inverted the scope select, so that no net of the
patched netlist matched release 1.1's select and the plan copied 170 gates
of it. The patch now keeps ``command_group`` as a net of its own (a keep
attribute in ``bajada_cm.v``). ``eco/scope_floor_eco.tcl`` rectifies two
places by hand before the cone copy, and qualifies the entries' ``scope[1]``
by its search for one net that ANDed or ORed with the old function gives
the new one. Each is proved with the rest of the plan:

=====================================  ============================================  =====
endpoints                              rectification                                 gates
=====================================  ============================================  =====
``fb_cmd_group``, ``skid_group``       release 1.1's ``command_group`` ANDed with     5 and
                                       a NOR of ``command_scope``, and the gates      copies
                                       between it and the 8 registers copied onto it
40 entries' ``scope[0]``               the one root net that every entry's old cone   2
                                       shares (the alloc scope, before its buffer
                                       tree) gets its driver moved and the floor
                                       folded in behind it
40 entries' ``scope[1]``               the old D qualified by the floor (one gate     40
                                       an entry), reading the net at the register's
                                       pin so that release 1.1's hold buffers stay
=====================================  ============================================  =====

The rest of the plan is the APB bridge's decode and read-back. In a trial
whose qualifier read the synthesized net (the QN of ``stage2_entry``), hold
missed by 15.7 ps at FF on ``g_entry[23].u_entry.scope[1]``, whose clock
comes 83 ps after the launching flop's; reading the net at the register's
pin, as release 1.1's database has it, met hold (+3.3 ps at FF before any
round). A rectified endpoint whose proof fails falls back to its copied
cone.

=====================================  =========  ================
figure                                 R15        R16
=====================================  =========  ================
gates in the proved plan               321        155
cells added by the ECO stage           323        160
cells removed                          218        78
start cells moved                      0          0
changed nets                           1,584      389
=====================================  =========  ================

Repair rounds
=============

Release 1.1's rounds (``flow/eco2.tcl``) size clock leaves, move port
buffers and let detailed placement move resized cells, which broke
``frozen`` placement and clock_tree in R15's trial. ``eco/rev12_round.tcl``
holds the tree (every cell from a register's clock pin to the port) and
every start cell: slew is repaired to 270 ps on the revision's own nets
only, setup and hold on the whole design, a start cell keeps a new size
only where the wider cell fits its own place, and new cells are placed
with every start cell LOCKED. A first version repaired slew everywhere and
added 73 buffers on release 1.1's nets between 270 and 300 ps; it was
stopped and replaced before its routing.

On the trial build of this ECO (equal to the first clean-checkout build
below), the ECO stage's judge found data slew of 333.8 ps at SS on the NOR
of ``command_scope``, whose driver's net gained a load across the block.
One round fixed it:

=====================  ============  ===========  ========
judged at              ECO stage     round 1      target
=====================  ============  ===========  ========
setup, SS              +19.9 ps      +21.5 ps     +10 ps
hold, SS, TT, FF       +13.6, +9.2,  +13.5,       +3 ps
                       +3.3 ps       +10.8,
                                     +6.0 ps
data slew              333.8 ps      294.1 ps     300 ps
clock slew, TT         54.8 ps       54.7 ps      55 ps
port skew, SS          42.7 ps       42.7 ps      55 ps
router markers         0             0            0
=====================  ============  ===========  ========

Round 1 added 10 cells (7 slew buffers, 3 hold buffers) and sized 3 start
cells in place.

First sign-off run
==================

``make rev12`` in a clean checkout of ``36b0a4e`` (release 1.1's build
folder copied, so only the revision's stages ran) took 42 min (synthesis
73 s, ECO 877 s at 18.4 GB, extraction 64 s, one round, finish 193 s) and
gave the trial's figures exactly. ``make signoff-rev12`` on it, with the
patch of ``3190f29``, read SIGNOFF FAIL with 25 checks passed:

* ``gatesim``: the bench check that data outputs hold between transfers,
  added with the tests for the mutant survivors, fired at cycle 2 on the
  synthesized netlist, whose random start state showed valid before reset.
  The check now starts over at each core reset (``1ac4b70``), and the 12
  runs then passed on the synthesized netlist.
* ``electrical``: 11 ``apb_paddr`` ports met logic with no buffer, since new
  cells read the port net beside its input buffer. New cells now read the
  buffer's output (``bc31d5c``).
* ``goals``: nets_rerouted 1,252 against 649.
* ``record``: no row yet.

Equivalence (6 of 6) and rtl (6 of 6) proved the ECO netlist against the
patched RTL, frozen passed 7 of 7 (78 removed cells and the 2 new sinks
excepted), slack 42 of 42, clocks 16 of 16, and the own steps passed: scan
shift through every chain (9,419 scan flops), the four-state reset
simulation, SLVT share 5.05%, power ratios 8.0% and 36.6%, and the M4 check
outside the SRAM abstract.

A second build at ``bc31d5c`` (the first two fixes and the guard below)
read SIGNOFF FAIL with 26 checks passed: ``electrical`` still found 7
``apb_paddr`` ports on logic, where a hold cell stands ahead of the input
buffer, and nets_rerouted was 980, now on its pending row. New cells now
read the end of the port's chain of hold cells and buffers (``e526247``).

Final build
===========

The fixes and a DRT-1231 guard of 4 um around the changed nets' cells,
in place of 10 um (a trial at 4 um routed without the error and took 433
nets off instead of 621), were built by ``make rev12`` in a clean checkout
of ``e526247`` with release 1.1's build folder copied. It took 33 min
(synthesis 80 s, ECO 737 s at 18.3 GB, extraction 58 s, one round, finish
152 s). The ECO stage and its round gave:

=======================================  ============  ===========
figure                                   ECO stage     round 1
=======================================  ============  ===========
cells added                              160           10
cells removed                            78            0
start cells moved                        0             0
start cells sized in place               0             3
nets changed                             389           25
nets taken off for the DRT-1231 guard    428           133
nets whose wires were taken off          657           148
router markers at the end                0             0
=======================================  ============  ===========

=====================  ================  =================  ========
judged at              ECO stage         round 1            target
=====================  ================  =================  ========
setup, SS              +19.3 ps          +20.6 ps           +10 ps
hold, SS, TT, FF       +13.7, +9.0,      +13.7, +11.0,      +3 ps
                       +3.2 ps           +6.0 ps
data slew              333.8 ps          294.3 ps           300 ps
clock slew, TT         54.8 ps           54.7 ps            55 ps
port skew, SS          42.7 ps           42.7 ps            55 ps
=====================  ================  =================  ========

``make signoff-rev12 SIGNOFF_ARGS=--record`` in the same checkout read::

    PASS  electrical   13 of 13 items passed, 203 s
    PASS  frozen       7 of 7 items passed, 254 s
            note: placement: frozen.except allows 78 changes
            note: clock_tree: frozen.except allows 2 changes
    OPEN  goals        7 of 8 items passed, 0 s
            fail nets_rerouted: 982 (at most 649) [open: the aim of 1% ...]
    SIGNOFF OPEN bajada_cm_rev12 (not signed off): 27 passed; open: drc, goals;
    not applicable: antenna, rebuilt, levels, faults, record

``drc`` is open on its ``tool:`` row, as for release 1.1, and ``goals`` on
the row of nets_rerouted in ``signoff/pending``: 982 nets rerouted against
the aim of 649, with 414 nets changed by the ECO and its round. Its figures
are in runs/signoff.csv under ``bajada_cm_rev12``: setup +20.6 ps at SS,
hold +6.0 ps at FF, clock slew 54.7 ps at TT, port skew 42.7 ps at SS,
170 cells added, 78 removed, 0 moved and 3 resized, 39.82 mW and 2.05% of
IR drop. The own steps passed (scan shift through every chain with 9,419
scan flops, the four-state reset simulation, SLVT share 5.05%, power ratios
8.0% and 36.6% of 30.11 mW, and no M4 marker outside the SRAM abstract).
The release run (``signoff run signoff/bajada_cm_rev12.toml --release``,
which allows nothing open) read SIGNOFF FAIL with 28 checks passed and
``drc`` and ``goals`` failed, since a release counts pending rows as
failures.

In the same checkout ``make rev12-views`` (4 min 49 s) and ``make
rev12-check-views`` ended with CHECK-VIEWS PASS, ``make rev12-power`` gave
10.71, 16.07 and 27.94 mW at idle, quarter and full load (release 1.1:
10.70, 16.06 and 27.93 mW), and ``make rev12-ir-margin`` IR-MARGIN PASS::

    VDD         1.712      12.00          2.140        3.0     PASS
    VSS         2.045      14.30          2.557        3.0     PASS

Before and after
================

The following table compares the revision with release 1.1's run of
record.

==============================  ===================  ===================
figure                          R14 (release 1.1)    R16 (release 1.2)
==============================  ===================  ===================
setup, SS                       +22.1 ps             +20.6 ps
hold, FF                        +3.2 ps              +6.0 ps
data slew, SS                   under 300 ps         294.3 ps
clock slew, TT                  under 55 ps          54.7 ps
port skew, SS                   under 55 ps          42.7 ps
sign-off power                  39.81 mW             39.82 mW
power at full load (TT)         27.93 mW             27.94 mW
static IR drop                  passed               2.05%
instances                       185,039              185,217
standard-cell area              9,194.9 um2          9,204.3 um2
cells added, removed, moved     none                 170, 78, 0
nets rerouted                   none                 982
==============================  ===================  ===================

What was not checked
====================

* The review rows F2, F5 and F7 stay covered in part, as in R15: no request
  is held in stage 1 across a floor write, ``presetn`` is not asserted at
  each ``pclk`` phase of a floor write, and the bench fabric answers every
  scope in 64 cycles.
* Two mutant survivors of the patched bench have no test (a training update
  accepted during the predictor clear, and the APB finish ignoring a core
  reset seen with the acknowledge), and the control-mode survivors of seeds
  3 to 8 were not analysed. ``python3 model/refmodel.py --check`` in the
  patched copy fails 3 of 17 on the three generated case files, which
  ``tests/regress.py --check`` covers instead.
* The ``drc`` row was tried again on release 1.1's GDS (``signoff run
  --only drc``, 290 s) and reads the same 8 M4.S.2 markers inside the
  ``fakeram_256x64`` abstract.
* The ECO's DRT-1231 guard is not proved to be enough: at 4 um no window
  stopped in this run, and a retry that moves no cell is not written.
