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
