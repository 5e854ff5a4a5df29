.. ===========================================================================
.. runs/R10-second-eco.rst    second ECO round on extracted parasitics
.. ===========================================================================

===================================================================
R10: a second ECO round on the first round's extracted parasitics
===================================================================

R10 continues R9's routed and repaired database (``eco.odb``, flow of
commit 0b8a123, RTL of 94aceb2) with the new stage ``eco2`` of commit
d559f53, built by ``make`` at 12 threads (8 for the extraction and finish
stages). Everything up to ``eco.odb`` is R9's and was not run again. Two
trials of the stage came before the run of record, and both are recorded
below.

Causes
======

R9's sign-off run left five timing classes, each read again on its own
session of the extracted database before the stage was written:

* Setup at SS, -89.0 ps on 5 endpoints. The first ECO round put a BUFx2
  (``wire23563``) on 37 fF of the path from ``u_intake.request_line[9]``,
  sized on estimated wires, and a BUFx3 (``place19506``) drove 37 fF at
  240 ps of slew.
* Slew, 36 pins over 320 ps at SS. The worst are long wires behind weak
  drivers: the output port ``fb_wdat_data[44]`` is 137 um from its BUFx2
  (about 60 of the ``fb_wdat_data`` outputs are 90 to 144 um from their
  buffers, which sit by the write-buffer SRAMs), and ``net23588`` runs
  100 um from a BUFx2 that the first round inserted.
* Clock slew, 17 pins over 60 ps at TT, all on five leaf nets (``wire20750``
  at 70.8 ps). 60 ps at TT read 62 to 64 ps at SS on these leaves.
* Port skew, 3 registers more than 62.5 ps before the mean at SS, and four
  more within 5 ps of the bar. All are ``sl_`` and ``fb_`` control registers
  on short branches near the root.
* The input buffer of ``fb_rdat_valid`` sits 85 um from its pin, so the
  port carries 22.5 fF of route, which a Liberty model can only lump into
  its pin capacitance (the ``check-views`` miss of R9).

The stage
=========

``flow/eco2.tcl`` reads the SPEF of ``eco.odb`` (``flow/eco_extract.tcl``)
and changes the design mostly by sizing in place, so that every routed wire
keeps its extracted parasitics while each change is judged:

* input buffers more than 40 um from their pin are moved beside it and
  sized to BUFx6f (one: ``input313``);
* the driver of every pin over 310 ps at SS is sized to the smallest cell
  that brings its loads under 285 ps, or else the smallest within 3% of the
  best (29 drivers);
* setup is repaired by sizing and threshold swaps alone (29 cells);
* clock leaf buffers with a register over 60 ps at SS are sized for 57 ps,
  and a leaf that no size brings under 60 ps is split by a copy of its
  buffer, which drives the farther half (7 leaves sized, 3 split);
* port registers more than 45 ps before the mean arrival at SS get a buffer
  or delay cell at their clock pin, chosen for the arrival nearest the mean
  with the clock slew under 55 ps (7 registers, each an ``HB3xp67``);
* hold is repaired last (15 delay cells).

Trials
======

Trial 1 also put a BUFx8 halfway along each wire that no size brought under
315 ps, and offered BUFx24 to the sizing. Its in-session figures were
+10.5 ps of setup at SS and +5.0 ps of hold at FF. Routed and extracted, it
missed setup by 235.2 ps on 10 endpoints and hold by 13.4 ps at FF:

* The two halfway buffers landed in a chain on ``net19731``, the fan-out of
  ``u_intake.request_line[20]``, whose loads spread over about 160 um. The
  second drove 58 fF at 526 ps of slew, with 176 ps of wire delay.
* A leaf net rerouted to a BUFx24 (``clkbuf_3_6__f__51698_``) read 21.1 fF
  against 13.1 fF before, and 104 to 119 ps of clock slew at TT on its 10
  registers, which also broke hold at ``u_tracker.g_entry[5].u_entry.line[26]``.
* The new clock net of ``u_intake.request_seen`` was timed without a wire,
  and its port path missed hold by 11.9 ps at FF once routed.
* Port skew was within -43.7 and +50.9 ps at SS (``signoff run --only
  slack,clocks,electrical``).

Trial 2 repaired hold with a margin of 15 ps instead of 5 ps. It found 2,337
endpoints under that margin and was stopped before inserting cells. The run
of record leaves out the halfway buffers and BUFx24, and adds 15 ps of hold
uncertainty at the clock pins of the seven delayed port registers during
the repair alone.

Results
=======

The stage took 24.1 minutes on 12 threads (18.4 GB). It changed 81 cells,
and detailed routing was clean after six passes (2,862, 98, 29, 1, 1, 0).
Its log counts 0 nets whose wire it removed, against 159 in trial 1: the
global router's incremental mode had already taken the wires of the nets
whose cells moved, and the router routed them. The routing and LVS checks
of the sign-off run judge the result.

Figures of the extracted database (``finish.tcl``, and a session of
OpenSTA with the three corners, OCV and the SRAM derates of sign-off):

================================  ==============  ==============  ==============
figure                            R9 (first ECO)  trial 1         R10
================================  ==============  ==============  ==============
slow setup WNS (ps)               -89.0 (5)       -235.2 (10)     +3.2
hold WNS at SS / TT / FF (ps)     7.4 / - / 4.5   - / -6.2 /      7.2 / 8.4 /
                                                  -13.4           5.0
pins over 320 ps at SS            36              15              4
clock pins over 60 ps at TT       17              10              0
port registers over 62.5 ps, SS   3               0               0
router markers                    0               0               0
cell area (um2)                   9,193           9,200           9,200
================================  ==============  ==============  ==============

The four slew pins left are ``place17042/A`` (332.5 ps at SS) and inputs of
``_87969_``, ``_88453_`` and ``_89011_`` (331.8, 329.1 and 320.8 ps). Their
drivers were sized against the first round's parasitics without BUFx24, and
the rerouted wires read 20 to 35 ps above the estimate. The widest clock
slew at TT is 57.3 ps (``wire20749``), and port skew at SS runs from -43.7
to +50.9 ps. The in-house macro spacing check finds 140 M4 markers in the
die, all inside the four ``fakeram_256x64`` instances alone (the pending row
of ``drc``).

Sign-off run
============

``make signoff SIGNOFF_ARGS=--record`` in a clean checkout of d559f53, with
the build folder of the run above, rebuilt nothing and took 45 minutes. It
ends in SIGNOFF OPEN with 26 checks passed:

::

    PASS  slack        42 of 42 items passed, 440 s
    PASS  clocks       16 of 16 items passed, 1625 s
    OPEN  electrical   7 of 13 items passed, 432 s
    OPEN  drc          3 of 4 items passed, 1680 s
    SIGNOFF OPEN bajada_cm (not signed off): 26 passed; open: drc, electrical;
      not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures of the run are in ``runs/signoff.csv``: setup +3.19 ps at SS
(``u_intake.request_seen`` to the enable of ``u_predictor.u_bank_gate1``),
hold +4.97 ps at FF, clock slew 57.3 ps at TT, port skew 50.9 ps at SS, IR
drop 1.79% (VDD) and 2.08% (VSS), power 40.05 mW. The own scripts of
``make signoff`` all pass: scan shift, reset X-check, SLVT share (4.41%),
feed points, the floorplan check (53 items), the macro spacing check and
the power ratios (idle 9.4%, quarter load 37.2% of 18.97 mW). The target
fails, as it must on any verdict other than SIGNOFF PASS.

``drc`` again reads 8 markers of M4.S.2 at the pin edge of ``u_pred_bank1``.
Each lies between an M4 supply rail of the kit's ``fakeram_256x64`` abstract,
which ends 48 nm inside the macro's edge, and one of its 24 nm pins at the
edge, so the two are 24 nm apart against 40 nm. The window that the deck
read holds these shapes as drawn layer 40/0, and the routed wire to the pin
starts 12 nm inside it. The row of ``signoff/pending`` gives the reason,
starting with ``tool:``, and ``make check-macro-spacing`` stands in: it
finds 140 such markers in the final GDS, all of them inside the four
instances alone, and fails on a routed stub 30 nm from a rail end.

``make check-views`` on the views of this database ends in CHECK-VIEWS
PASS, every compared arc within 10.1 ps, and ``make power`` gives 10.98,
16.26 and 28.17 mW at idle, quarter and full load (9.2 mW of SRAM, an
estimate).

Not done
========

* The global-route setup margin was not set from the measured drift, since
  a new global route would discard the converged detailed route.
* The hold cells stay at 2,621 instances, far above the aim of a few
  hundred.
* The four slew pins were not taken out: allowing BUFx24 on data nets and a
  lower sizing target is the next step.
