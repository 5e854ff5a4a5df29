.. ===========================================================================
.. runs/R13-release-candidate.rst    release candidate 1.1: later ECO rounds, run of record and second build
.. ===========================================================================

==========================================================================
R13: the release candidate of 1.1, its run of record and its second build
==========================================================================

R13 adds four repairs to the later ECO rounds (``flow/eco2.tcl``), each
from a miss that R12's last round left, tries them on R12's databases, and
then builds the release candidate twice from the sources: the run of
record (``make signoff SIGNOFF_ARGS=--record`` at the pinned 8 threads, 12
for detailed routing and the ECO stages) and a second build at 6 and 10
threads. The RTL is that of ``94aceb2``, as in R11 and R12.

What R12's last round left
==========================

R12's third round (runs/ record R12) was judged on its own routed and
extracted result with eight misses, and a fourth round of R12's script
would have changed nothing: its setup repair (sizing and threshold swaps)
left the worst endpoint where it was. The causes were read on that
database at SS with the sign-off derates:

* setup -1.4 ps, ``u_fabric_port.crsp_id[3]`` to
  ``u_tracker.g_entry[33].u_entry.count[5]``: every cell of the path is
  already of the SL flavour, and the launch clock arrives at 629.5 ps
  against 466.0 ps at the capture, behind 13 pads of the clock balance
  (about 260 ps) that the tree stage added on placement parasitics;
* port skew 61.8 ps at SS: the same register, late against the mean;
* data slew 392.3 ps at ``place17042/A``: a BUFx12 (``wire23578``) driving
  23 loads spread over 93 um, which no size mends;
* the next slews, 300 to 320 ps at SS, on port inputs whose hold delay
  cell (HB4xp67) stood 50 um from its pin and drove another 50 um of wire
  to the input buffer (``sl_wdat_data[41]``: port at y = 142.4 um, delay
  cell at 92.1 um, buffer at 42.1 um).

Changes to the later rounds
===========================

* Balance pads on late launch clocks: a port register more than 45 ps
  after the mean, and a register that launches a path under +10 ps of
  setup, loses pads of the clock balance on its own clock path, nearest
  first, where every endpoint clocked through the pad keeps 20 ps of setup
  after losing the pad's delay and no port register below it falls more
  than 45 ps early (``b38d5fd``, ``2a52de4``).
* Split slew nets: a driver that no size brings under 290 ps hands the
  farther half of its loads to a new BUFx4f at their centre, which is then
  sized like any driver (``b38d5fd``).
* Delay cells with their input buffer: the delay cells that hold repair put
  between a port and its input buffer move to the pin with the buffer
  (``b38d5fd``).
* Late port registers with no pad: the buffers of the register's clock
  path, nearest first and three at most, take the stronger cell of their
  function that clocks it earliest, under the same setup and port-skew
  conditions and with their loads' clock slew under 54 ps at SS (see
  below).

Trial rounds on R12's databases
===============================

Each trial ran ``flow/eco2.tcl`` as one more round on a database of R12,
in a build folder of its own, followed by the stage's extraction and its
judge at SS, TT and FF in both modes. Figures are the judge's (func, the
worse of the two modes where both are judged).

* Round 4 on R12's round-3 database, with the first three changes (the
  script of ``b38d5fd``, with its write of the database wrapped to print
  any error; no path had to be read after a pad went): 164 input
  buffers moved to their pins with their delay cells (144 of
  ``sl_wdat_data``, 20 of ``fb_rdat_data``), 17 drivers sized, 3 nets
  split, 2 pads taken out (``clock_balance_24521123`` on the clock path of
  ``u_fabric_port.crsp_group[0]`` and ``crsp_id[3]``, 21.2 ps, and
  ``clock_balance_34721225`` above ``u_fabric_port.snoop_line[0]``,
  21.5 ps), 359 cells changed, routed with no marker. Judged:

  ==============================  ========  ========  ========  ========
  item                            SS        TT        FF        target
  ==============================  ========  ========  ========  ========
  setup (ps)                      +13.2                         +10
  hold (ps)                       +13.5     +10.9     +4.1      +3
  data slew (ps)                  289.3     273.8     269.9     300
  clock slew (ps)                           54.4                55
  port-register skew (ps)         57.7      38.8      29.2      55
  router markers                  0                             0
  ==============================  ========  ========  ========  ========

  The one miss was the port skew of the read buffer's registers
  ``u_read_buffer.rdat_data[105..115]``, 57.7 ps after the mean at SS
  (mean 537.5 ps), behind no pad of the balance: the fourth change.
* Round 5 on that result, with the fourth change: 16 clock drivers of the
  read buffer (BUFx8 and BUFx12 to BUFx12f) brought its port registers 9
  to 10 ps nearer the mean in the session (from 45 to 55 ps after it to 35
  to 46 ps). The round was stopped in detailed routing and not judged,
  because with both builds of record in detailed routing the machine's 47 GB
  left no room for a third database (below).
* Round 1 on R12's first-ECO-stage database (the input of the run of
  record's first round): the first attempt stopped on an assertion of the
  timer, which read a path after a pad had gone; ``2a52de4`` reads the
  paths into database objects first. The second attempt changed 743 cells
  and was killed by the kernel for want of memory in detailed routing,
  beside the two builds of record.

A first attempt of round 4 stopped when writing its database, because its
script was edited while it ran: OpenROAD reads a script as it goes, so the
later trials ran from copies of the flow's files.

The run of record
=================

The run of record is ``make signoff SIGNOFF_ARGS=--record`` in a clean
clone of commit ``4cc73e2`` (the flow of ``c85eb85``; the commit after it
changes the run record only), from an empty build folder, at the pinned
8 threads and 12 for detailed routing and the ECO stages. It ran from
04:11 to about 07:05 UTC on a 15-core machine of the kind named in the
README, beside the second build below, and every stage ran in that one
pass. Up to the first ECO stage every figure repeats R12's to the last
digit: placement -59.7 / -4,452.9 ps, tree stage setup -3.6 ps and fast
hold -1.8 ps with 1,239 clock buffers and 9,094.9 um2, global routing
-16.1 / +1.8 ps, detailed routing in 31 passes down to the same 3 markers,
and the first ECO stage with 321 cells changed and 779 nets rerouted
(-90.3 ps setup and -15.8 ps hold at SS before its repairs).

The later rounds were judged as the following table shows (``func``, the
worse of the two modes where both are judged; ``eco2_N_judge.txt``).

==============================  ===============  ===============  ===============  ======
item                            round 1          round 2          round 3          target
==============================  ===============  ===============  ===============  ======
setup, SS (ps)                  -34.8            +12.8            +11.2            +10
hold, SS / TT / FF (ps)         -12.4 / -24.1    +14.6 / +11.8    +14.6 / +11.8    +3
                                / -33.7          / +4.5           / +6.0
data slew, SS / TT / FF (ps)    549.4 / 482.5    305.5 / 299.3    303.0 / 296.8    300
                                / 452.9          / 296.1          / 293.7
clock slew, TT (ps)             93.4             55.7             53.4             55
port skew, SS / TT / FF (ps)    54.3 / 36.4      53.6 / 35.8      53.6 / 35.8      55
                                / 28.4           / 28.4           / 28.4
router markers                  312              3                3                0
cells changed / nets rerouted   775 / 1,571      217 / 593        14 / 2
==============================  ===============  ===============  ===============  ======

Round 1 met DRT-1231 at ``u_write_buffer.hold_data3[85]/D`` as R12's
first round did, and its retry routed the whole block again (38,319
markers at its first pass, 312 at its last). It took out one pad
(``clock_balance_34721225`` above ``u_fabric_port.snoop_line[0]``,
21.2 ps) and sized the clock drivers of 30 late port registers. Round 2
routed the markers' nets from scratch, and round 3 left three misses: the
slew at ``output1044/A`` (303.0 ps at SS) and the 3 router markers, which
were the markers of detailed routing again. The third round's database
became the final database: setup +11.2 ps, hold +7.3 and +6.0 ps at SS
and FF (``final_summary.txt``), 184,931 instances, 9,188.9 um2 of cells,
3 router markers.

The sign-off run read **SIGNOFF FAIL** with 25 checks passed, ``routing``
and ``electrical`` failed and ``drc`` open on its ``tool:`` row:

* ``routing``: the 3 M2 spacing markers between
  ``u_write_buffer.u_wbuf_ram0`` and the nets
  ``u_write_buffer.ram_rdata0[241]`` and
  ``u_write_buffer.u_wbuf_ram0.wdata[58]``, at x = 22.24 um on the SRAM's
  west edge (y = 22.37, 32.59 and 32.67 um);
* ``electrical``: one pin over the slew limit of 320 ps in every corner
  and mode, the output port ``fb_wdat_data[21]`` at 384.7, 378.2 and
  374.6 ps at SS, TT and FF;
* ``drc``: the 8 markers of M4.S.2 inside the ``fakeram_256x64``
  abstract, as in R9 to R11, on its ``tool:`` row.

Setup and hold (``slack``, 42 of 42 items: setup +11.2 ps, hold +6.0 ps),
``clocks`` (16 of 16), ``lvs``, ``power``, ``ir``, ``gatesim``,
``mutants`` and the rest passed. Every own step of ``make signoff``
passed in its own folder: the floorplan check (53 passed), macro spacing,
reset X-check, scan shift, SLVT share, feed points, and the power ratios
(idle 8.0% and quarter load 36.7% of 18.72 mW). The run took 20 minutes
for the sign-off command once the GDS was written.

Figures of the run of record's final database
=============================================

Although the sign-off run failed, its other checks and the measurements
below were read on the run of record's final database, and they are the
latest figures of the new tree after routing.

``slack`` in ``func`` and ``shift``: setup +11.2 ps at SS
(``u_fabric_port.crsp_id[3]`` to ``u_tracker.g_entry[33].u_entry.count[5]``,
the path of R12's last miss), +172.7 and +256.5 ps at TT and FF; hold
+14.6, +11.8 and +6.0 ps at SS, TT and FF in both modes. ``clocks``: clock
slew 53.4 ps at TT with no pin over 60; port-register skew of ``clk``
53.6, 35.8 and 28.4 ps at SS, TT and FF against 62.5, with no register
over. ``ir``: 1.71% (VDD, 12 mV) and 2.06% (VSS, 14.4 mV) against 2.4%.
``power``: 39.81 mW on the workload at TT, of which 21.0 mW is the SRAMs'.

The gate-enable path of item 8, read again at SS with the sign-off derates
in its own session: ``u_intake.request_seen`` to
``u_predictor.u_bank_gate1.u_icg/ENA`` meets setup by +46.6 ps (R11:
+0.78 ps), and at FF ``sl_req_valid`` to ``u_intake.request_seen/D`` meets
hold by +27.4 ps (the rebuild of release 1.0: -3.37 ps).

``make clock-latency`` (one session a corner, extracted, ``func``; each
register's arrival midway between its early and late clock paths), with
R11 and R12 beside it; each cell holds the earliest, mean and latest
register arrival in ps.

=====  ======  ===============  ===============  ===============
clock  corner  R11              R12              R13
=====  ======  ===============  ===============  ===============
clk    SS      537 / 631 / 748  473 / 538 / 608  474 / 537 / 606
clk    TT      398 / 463 / 549  348 / 396 / 451  349 / 396 / 449
clk    FF      321 / 370 / 438  277 / 316 / 362  276 / 316 / 361
pclk   SS      159 / 175 / 212  95 / 134 / 171   96 / 134 / 171
pclk   TT      119 / 129 / 156  71 / 100 / 127   71 / 100 / 127
pclk   FF      96 / 104 / 125   57 / 80 / 103    57 / 80 / 103
=====  ======  ===============  ===============  ===============

At SS the spread of ``clk`` is 132 ps against the target of 120 ps and its
mean 537 ps against 480 ps: both targets of the tree are missed, by the
same margins as R12, since the later rounds took out one pad only.

``make hold-trace`` (530 s) counts 2,048 hold cells in 1,893 chains: port
input to register 1,011, scan path 667, register to register 293, SRAM pin
77 (R12: 1,034, 664, 209 and 74, in all 1,981; R11: 2,626). The ceiling of
1,000 is missed, and port inputs are still the largest class.

Why the rounds passed what sign-off failed
==========================================

Both misses were read on the final database at SS with the sign-off
derates.

* ``fb_wdat_data[21]`` is driven by ``output931``, which placement put at
  (134.1, 21.3) um beside the register that feeds it, 122 um from its pin
  at (142.3, 143.5) um. The port's net carries 40.5 fF of wire, and its
  resistance, not the driver, sets the slew: the rounds sized the buffer
  to BUFx16f and the port still read 381 ps. The judge of the rounds read
  the slew of cell pins alone and no port, so it saw the worst data slew
  at 303.0 ps and never this port. The slew repair did list the port, but
  a net of one sink was never split. ``fb_wdat_data[4]`` reads 309.8 ps
  the same way, and ``output1044/A`` (303.0 ps) is the input of an output
  buffer 120 um from its BUFx16f driver.
* The markers are vias of the two nets on the M3 track 27 nm from the
  SRAM's west edge: the M2 pad of each VIA23 ends 13 nm from the macro's
  M2 obstruction. Routing the nets again from scratch, in rounds 2 and 3,
  put the vias back on the same track. R12's second round ended clean
  only because its first round had routed the whole block again.

Changes after the run of record
===============================

* The judge counts every port but the clock ports as data. Run on the
  third round's database it reads 381.2 ps at ``fb_wdat_data[21]`` and a
  MISS, where it read 303.0 ps and judged the item by ``output1044/A``.
* A driver that no size brings under the bar and drives one sink, a pin
  or a port, gets a buffer midway to the sink on its own side, so that a
  port keeps its net.
* A router marker between a macro and a net gets a routing obstruction
  on its layer, 50 nm wide along the macro's edge and 0.6 um beyond the
  marker at each end, and the net is routed again; the obstruction stays.
* The count of input buffers moved, in each round's summary, was
  overwritten by the count of cells moved by a retry after DRT-1231
  (round 1 reads 1); the retry now counts in a name of its own.

Trial rounds with the changes
=============================

Each trial ran ``flow/eco2.tcl`` as a fourth round on the run of record's
third-round database (from copies of the flow's files, in build folders of
their own), with its extraction and the changed judge.

* Obstructions 0.6 um beyond each marker (``d596673``): the three slew
  nets were split (``fb_wdat_data[21]``, ``fb_wdat_data[4]`` and the input
  of ``output1044``), and the judge read data slew 293.0, 288.1 and
  288.6 ps at SS, TT and FF, ports included. The router moved the three
  vias along the same M3 track to just beyond the obstructions, so 3
  markers were left.
* Obstruction along the macro's whole west edge (``3caa36b``): the router
  ended with no marker (239, 15, 13, 0), and the judge passed every item
  but setup, which read 10.0 ps against the target of +10 ps (a miss by
  rounding): hold +14.6, +11.8 and +6.0 ps, data slew 293.0 ps at SS,
  clock slew 53.4 ps at TT, port skew 53.6 ps at SS, 0 markers. No
  sign-off run was made on that database, so this is a trial figure only.

The flow of ``3caa36b`` was started again from the second build's first
ECO stage (whose database equals the run of record's), at 6 and 10
threads, as a preview and not as a run of record. It was still in its first
round when the session's time ran out, and was stopped: it has no result.

State at this record's last change
==================================

Release 1.1 has no build that signs off. The run of record (flow of
``c85eb85``) read SIGNOFF FAIL on ``routing`` and ``electrical``; the
changes of ``d596673`` and ``3caa36b`` took both misses out in a trial
round on its database, but a run of record of that flow, from an empty
build folder, and its second build are still to be made. The second
build of ``c85eb85`` at 6 and 10 threads repeated the run of record to the
last digit through the first later round's judge (every summary of
placement, the tree, global routing, the 31 detailed-routing passes, the
first ECO stage and round 1), and was stopped in round 2 to free the
machine for the trials, so the two builds are compared up to there only.

``make clock-power`` on the run of record's final database (TT): the
clock network takes 1.344 mW of 2.540 mW at idle (tree 0.472, gates 0.012,
flop clock pins 0.407, clock nets 0.452) and 19.365 mW of 30.096 mW at full
load, of which 10.274 mW is the SRAMs' access energy that their Liberty
charges to the clock pin (R11: 1.62 of 2.81 mW and 19.74 of 30.35 mW).
``make power``: 10.71, 16.06 and 27.92 mW at idle, quarter and full load,
with 9.2 mW of SRAM as an estimate from fixed figures (R11: 10.98, 16.26
and 28.18). ``make ir-margin``: IR-MARGIN PASS. The views were not built
from this database.
