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

``eco/pin_straddle.py`` finds every such pin: a wired pin with a shape on a
routing layer that the net's wire overlaps, where a gcell line separates
that overlap from the pin's access point. The same failure came back in a
trial of the revision's ECO route (on a small test patch, not the
revision's), on ``u_tracker.g_entry[12].u_entry.arrived[3]/D``: its access
point is a via down to the M1 shape at x = 65.097 um, and the wire meets
the pin's M2 bar from the west across the gcell line at x = 64.980 um. The
script's first version looked only at the access point's own layer and
missed that pin; the version committed flags both named pins. It flags
1,571 pins (1,263 nets) on round 1's database and 1,605 pins (1,297 nets)
on release 1.1's final database, which routed clean through them because
no marker brought a window there. It is written for the revision's ECO
route: run on the placed database before routing, over the region of the
changed nets, it names the nets that lose their wires, so that the router
draws them again from their access points inside its windows.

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

The change and its function
===========================

``eco/scope_floor.patch`` changes, in the copy under ``build/rev12/src/``:

* ``cm_apb_bridge``: the register ``scope_floor_state[1:0]`` on the free
  ``clk`` with the other core registers, written through the existing
  request and acknowledge crossing; 0x020 decoded as a core register and
  read back as ``{30'd0, floor}``;
* ``cm_intake``: the floor folded into the cycle-3 scope select (group scope
  only for a hit at floor 0, system scope for floor bit 1), one gate deep;
* ``cm_fabric_port``: group 0 on a command that is not at group scope, with
  two assertions;
* the reference model, the message model (chip scope for a home master's
  invalidating command), the bench (the case-file folder as the define
  ``BAJADA_CM_CASES``, the unmapped test address moved from 0x020 to 0x024,
  request arrays of 16,384, the new ``floor`` case file played in the run
  ``+test=latency,floor``) and ``tests/cases/apb.txt``.

The bench holds at most twelve runs, so the floor's case file runs after
``latency`` in one run. The patched RTL synthesized by release 1.1's script
has 55,629 cells (release 1.1: 55,842), 9,423 flops (9,421) and the same 136
clock gates. Figures of the whole function group on the patched RTL
(``signoff run signoff/bajada_cm_rev12.toml --only
lock,design,bench,mutants,coverage``):

=====================================  =============  ===============
figure                                 release 1.1    revision 1.2
=====================================  =============  ===============
bench runs                             12 of 12       12 of 12
``bench_requests_per_kcycle``          523.6          523.6
``bench_floor1_requests_per_kcycle``   none           509.2
``bench_floor2_requests_per_kcycle``   none           485.1
request to broadcast, floors 0 to 3    5              5
snoop to response, floors 0 to 3       2              2
coverage, lines and branches           100%, 100%     100% of 1,074, 100% of 464
mutants (default draw)                 29/30, 20/20   29/30, 20/20
=====================================  =============  ===============

The bench also passes its twelve runs on the synthesized patched netlist
(``gatesim``, 12 of 12 on ``files.synth``; the final netlist did not exist
then). The default draw of mutants held none in the new logic, so further
draws were run with ``--seed 1`` to ``--seed 8``. Seed 6 drew two mutants
in the new logic, both caught: the floor's write enable with
``region_access`` stuck at 1 (run ``apb``) and the 0x000 to 0x01C decode
stuck at 1 (run ``resets``). Those draws also show a weakness of the bench
that release 1.1 shares: of the 30 mutants drawn over all modules it caught
23, 21, 25, 24, 23, 25, 26 and 20 for seeds 1 to 8, against the bar of 26,
so only the default draw and seed 7 meet it. The survivors lie in unchanged
logic (tracker entries, age arbiter, APB finish, domain table), and no
better test was written for them in this run.

The ECO on release 1.1's final database
=======================================

``eco/scope_floor_eco.tcl`` reads release 1.1's final database, its
synthesized netlist and the synthesized patched netlist. Registers, ports,
macro outputs and gated clocks are cut points named alike in both netlists.
Nets are matched by structure and by 4,096 random patterns, a match by
patterns alone is proved by SAT sweeping, and the registers whose next-state
function differs, with the new ones, are the endpoints to change. The cells
of the patched netlist that feed them and have no proved twin in the
database are copied in under new names, the old gates left without a load
are swept, the new cells are placed in free sites with every start cell
LOCKED, the two new flops hang on the leaf net of their neighbouring core
registers and join the ``clk`` chain nearest them, and the changed nets are
routed after ``eco/pin_straddle.py``'s nets have lost their wires. The first
whole run of it on the patch (build folder of its own, 8 threads) gave:

==============================================  =========================
figure                                          value
==============================================  =========================
endpoints whose next state changed or new       112
cells added (321 gates, 2 flops)                323
cells removed (dead gates of the old cones)     218
cells moved                                     0
nets changed                                    1,584
nets taken off for a pin across a gcell line    736
router markers after passes 0, 1, 2, 3, end     13,767, 953, 539, 31, 0
detailed route                                  11 min 42 s, 16.5 GB
==============================================  =========================

The router passed the second optimization pass, where release 1.1's first
later round had stopped, without DRT-1231. ``signoff run`` with the
revision's configuration pointed at that routed database, ``--only
frozen,goals``::

    PASS  frozen       7 of 7 items passed, 106 s
            note: placement: frozen.except allows 218 changes
            note: clock_tree: frozen.except allows 2 changes
            fail cells_added: 323 (at most 200)
            fail nets_rerouted: 2134 (at most 649)

The goals on the bench's figures and the die area fail there only because
that run measured none of them. cells_moved (0) and cells_removed (218) met
their goals. cells_added misses the ceiling of 200, since the proved plan
needs 321 gates, and nets_rerouted (2,134, 3.3% of the 64,906 signal nets)
misses the aim of 1%, as estimated: the 1,584 changed nets, the 736 nets at
pins across a gcell line, and neighbours that the router moved. The script
stopped after writing that database on an error in its own last lines, so
the run's database was removed by make and the stage was started again; the
extraction, the judged rounds, the finish stage, the whole sign-off run in
``func`` and ``shift``, its release run, the own steps and the views of the
revision were not reached in this session.

What was not checked
====================

* No sign-off run of the revision beyond ``frozen`` and ``goals`` above, so
  ``equiv``, ``rtl``, slack, slew, power, IR drop, DRC and LVS of the ECO's
  layout are not known, nor the bench on its netlist.
* The floor run does not hold a request in stage 1 across a floor write
  (review row F2), does not reset ``presetn`` at each ``pclk`` phase of a
  floor write (F7), and the bench fabric answers every scope in 64 cycles
  (F5).
* Release 1.1's own later rounds keep their retry after DRT-1231; only the
  revision's ECO route takes the straddling nets' wires off beforehand.
