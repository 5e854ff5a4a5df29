.. ===========================================================================
.. R15-revision-1-2.rst    revision 1.2: SCOPE_FLOOR as an ECO on release 1.1
.. ===========================================================================

================================================
R15: revision 1.2, SCOPE_FLOOR on release 1.1
================================================

Release 1.1's database again
============================

The build folder of run R14 was not on this machine, so release 1.1's
database was built again by its unchanged flow: ``make final`` at the pinned
8 threads and 12 for detailed routing and the ECO stages, in a clean clone of
``4c9de7d`` (the flow and RTL of ``56d3101``), from an empty build folder.
Its final summary equals R14's to the last digit (setup +22.1 ps at SS, hold
+8.3 ps at SS and +3.2 ps at FF, 185,039 instances, 9,194.9 um2), and so do
its three later ECO rounds' judges (round 1: hold -36.5 ps at FF, data slew
600.1 ps, clock slew 85.4 ps, 345 markers; round 3: no miss). This is the
third build of release 1.1 to give the same figures.

==============  =========  ===========
stage           time       peak memory
==============  =========  ===========
synthesis       67 s       0.4 GB
global place    301 s      1.8 GB
tree            523 s      1.9 GB
global route    474 s      2.8 GB
detailed route  1,427 s    16.1 GB
first ECO       686 s      17.7 GB
later rounds    4,352 s    18.6 GB
finish          141 s      2.7 GB
==============  =========  ===========

DRT-1231 in release 1.1's first later round
===========================================

Round 1 of the later ECO rounds stopped in the router's second
optimization pass, as in R12, R13 and R14::

    [INFO DRT-0195] Start 2nd optimization iteration.
        Completing 70% with 417 violations.
    [ERROR DRT-1231] Pin u_write_buffer.hold_data3\[85\]$_DFF_P_/D does not have access point

The pin access step of that same call had found no pin without an access
point (``#stdCellPinNoAp = 0``). The error comes from a routing window, not
from pin access: a window takes a pin into its net when the net's wires in
the window touch the pin, and then keeps only the access points that lie
inside the window's box. The round's database was written just before the
router ran (a copy of ``flow/eco2.tcl`` cut before ``detailed_route``, in a
scratch folder) and read:

* the D pin of ``SDFHx1`` is an M2 bar from x = 13.082 to 13.234 um, and its
  one preferred access point is at x = 13.113 um;
* the net ``u_write_buffer.wdat_data[85]`` reaches it along M2 from the west,
  covering the bar from 13.082 um to the access point;
* a gcell line lies at x = 13.110 um (23 gcells of 0.570 um).

A window whose box ends on that line holds the wire on the pin but not the
access point 3 nm beyond it, and stops with DRT-1231 as soon as a marker
nearby makes it route. The router has no such window in a clean region,
which is why the same wire passed detailed routing and the first ECO stage.
Neither the flop nor its net was touched by the round. The retry of
``flow/eco2.tcl`` then reran the router in the same session, which routed
the whole block again.

``eco/pin_straddle.py`` finds every such pin: a wired pin whose access
point and the wire's entry into the pin shape lie on two sides of a gcell
line. On the round's database it flags 369 pins in the block, the named pin
among them, and 19 within 10 um of its net (a run with that net as the
changed net). It is written for the revision's ECO route: run on the placed
database before routing, over the region of the changed nets, it names the
nets that lose their wires, so that the router draws them again from their
access points inside its windows.

Gate-enable path
================

``scripts/gate_enable.tcl`` reads the setup path into
``u_predictor.u_bank_gate1.u_icg/ENA`` at SS in ``func``, one corner in the
session, with the sign-off derates, on the final database and SPEF of
release 1.1 (this build, equal to R14's): slack +30.8 ps (R13: +46.6 ps,
R11: +0.78 ps). Its start point is now ``u_write_buffer.wdat_tag[6]``
(R13: ``u_intake.request_seen``)::

    Startpoint: u_write_buffer.wdat_tag[6]$_DFF_P_
    Endpoint: u_predictor.u_bank_gate1.u_icg
      1639.9   data arrival time
      1670.7   data required time
        30.8   slack (MET)
