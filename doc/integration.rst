.. ===========================================================================
.. integration.rst    hand-off notes of bajada_cm for the chip
.. ===========================================================================

==========================================
Bajada-cm coherence master: integration
==========================================

1 Block
=======

Bajada-cm is the scope-predicting broadcast coherence master of one L3 slice.
It is one flat ASAP7 block with eight SRAM macros, clocked at 800 MHz on
``clk``, with an APB slave on a 100 MHz ``pclk`` that is asynchronous to it.
The slice abuts the west edge and the fabric the east edge. The APB, clock,
reset and test ports come from the top level on the north edge. The function,
ports and protocol rules are defined in *Bajada-cm coherence master:
specification* and *Bajada-cm coherence master: interface*, cited below as
"specification" and "interface" with a section number.

The layout handed off is release 1.4, the final database of run R22 (flow
``c6980fa``, RTL ``29a8e20``, with the mends of design review rows T9 to
T11; interface, sections 4.3, 5.3 and 9). Its sign-off verdict and the
commit that records it are given in the project's README. Only a line that
reads SIGNOFF PASS signs the block off.

A figure measured on a layout names its run. Rules, budgets, port counts, the
outline and the bump pattern do not depend on the layout, and each cites the
document section that sets it.

2 Outline
=========

The outline is frozen with the RTL (specification, section 9.1), and the
floorplan sets it directly. Its sizes are given in the following table.

=====  ===============  ==========
item   size (um)        area (um2)
=====  ===============  ==========
die    142.56 x 226.80  32,333
core   138.24 x 222.48  30,756
=====  ===============  ==========

The core is inset by 2.16 um on every side. The eight SRAM macros of
specification, section 8, block M1 to M4 where they stand. Signals use M1 to
M7, and M8 and M9 carry power only (specification, section 9.4). The LEF
abstract obstructs each layer that the block occupies over the whole outline,
and no top-level wire may cross the block.

3 Pins
======

The signal pins by port group are listed in the following table. The counts
are those of interface, section 2. The sides follow specification, section 9.2,
and the layers and spacing are set by the pin script of the floorplan
(``flow/pins.tcl``).

===============  ==================================  ===  ===  =====  =====  ==============
group            ports                               in   out  side   layer  spacing (um)
===============  ==================================  ===  ===  =====  =====  ==============
slice            ``sl_*``                            330  280  west   M4     0.336 or 0.384
fabric           ``fb_*``                            334  335  east   M4     0.288 or 0.336
APB              ``apb_*``                           47   34   north  M5     1.200 to 1.392
scan and test    ``scan_in``, ``scan_out``,          10   8    north  M5     1.200 or 1.248
                 ``scan_en``, ``test_mode``
clocks, resets   ``clk``, ``pclk``, ``rst_n``,       4    0    north  M5     1.200 or 1.248
                 ``presetn``
total                                                725  657
===============  ==================================  ===  ===  =====  =====  ==============

Pins stand on the die edge on the 48 nm track grid of their layer. West and
east pins are 0.240 um deep and 0.024 um wide, and north pins 0.024 um wide
and 0.240 um deep. Each side is filled from 5 um inside its corners. The bits
of a bus stand together in ascending order, and buses follow in name order,
from south to north on the west and east edges and from west to east on the
north edge. ``clk`` stands at the centre of the north edge (x = 71.28 um).
The north pins west of it (``apb_paddr`` to ``apb_pslverr``) are spaced 1.344
or 1.392 um apart, and those east of it (``apb_pwdata`` to ``test_mode``) 1.200
or 1.248 um apart. The supply pins are the M9 straps of section 4.2.

No stage after the floorplan moves a pin. Release 1.3's LEF holds 1,384
pins with 1,409 port shapes, each equal in place and shape to release 1.2's
(``make check-lef`` on R18). Release 1.4 keeps the floorplan's pin script
and outline; ``make check-lef`` was not run on its views, since release
1.2's LEF is not in R22's build folder.

4 Supply
========

4.1 Bumps
---------

Power enters from bumps at a pitch of 50 um, alternating VDD and VSS in both
directions and centred on the core (specification, section 9.4). Each pad is
taken as 20 um square. The outline holds 15 pads, eight of VDD and seven of
VSS. Their rails are given in the following table by the centre of each pad in
die coordinates, which the floorplan writes to ``bumps.txt``.

========  ==========  ==========  ===========
y (um)    x = 21.28   x = 71.28   x = 121.28
========  ==========  ==========  ===========
213.40    VDD         VSS         VDD
163.40    VSS         VDD         VSS
113.40    VDD         VSS         VDD
63.40     VSS         VDD         VSS
13.40     VDD         VSS         VDD
========  ==========  ==========  ===========

4.2 Straps
----------

The grid is built by ``flow/pdn.tcl`` from the straps of the following table.
From M5 up, each layer carries VDD and VSS straps in pairs.

=======  ==========  ==========  ==========  ==========================================
layer    direction   width (um)  pitch (um)  use
=======  ==========  ==========  ==========  ==========================================
M1, M2   horizontal  0.018       0.54        rails on the cell rows
M5       vertical    0.120       10.8        pairs, also over the SRAMs, joined to their
                                             M4 supply stripes
M6       horizontal  0.288       5.4         pairs
M7       vertical    0.544       10.8        pairs
M8       horizontal  1.6         10.0        pairs, 5 um from VDD to VSS
M9       vertical    1.6         10.0        pairs, 5 um from VDD to VSS, block supply
                                             pins
=======  ==========  ==========  ==========  ==========================================

In the final database of run R8 the M9 straps of VDD are centred at
x = 12.98 + 10k um (k = 0 to 12) and those of VSS at x = 7.98 + 10k um
(k = 0 to 13). The M9 rule of the floorplan script has not changed since that
run. Each pad covers two M9 straps of each rail, and the floorplan stops if a
pad covers no strap of its rail. Sign-off feeds each pad at eight points, four
along each of the two M9 straps of the pad's rail, which makes 120 feed points
in all (specification, section 9.4).

4.3 IR drop
-----------

Each rail may drop 3% of the supply at 1.25 times full-load power
(specification, section 1.4). The limit is checked at full-load power, and
static drop scales with current, so the limit there is 3% / 1.25 = 2.4% of the
supply on each rail (specification, section 9.4). The block is fed from the
bumps directly and has no level below it, so it takes the whole limit. None of
the 3% is left for the top level.

Sign-off measures the static drop at its full-load power figure, which was
39.89 mW in run R22, the release 1.4 database. ``make ir-margin`` scales the
drop of each rail by 1.25 and holds it against 3%. The results of run R22
are given in the following table.

=====  ======================  =====  =========================  =====
rail   drop at full load       limit  drop at 1.25 times power   limit
=====  ======================  =====  =========================  =====
VDD    1.91%                   2.4%   2.39%                      3%
VSS    2.22%                   2.4%   2.78%                      3%
=====  ======================  =====  =========================  =====

5 Power
=======

Power is taken by ``make power`` from the final netlist, database and extracted
parasitics at the typical corner (TT), the power corner of sign-off. The
activity is that of the three testbench windows of specification, section 7.4.
Standard-cell power includes the clock tree, and glitches are not counted.

Macro power is not measured. Each SRAM is given a fixed figure of 1.5 mW for a
64x256 ``fakeram7_64x256`` and 0.8 mW for a 256x64 ``fakeram_256x64``
(specification, section 8). The four of each give 9.2 mW in each window, and
the macro share and the totals are therefore estimates. The power of run R22,
the release 1.4 database, at the three loads is given in the following table
(``make power``). The idle and quarter-load ratios of sign-off are 10.2% and
36.2%.

============  =====================  ======================  ===================  =======================
window        requests per           std-cell (mW)           macros (mW),         total (mW)
              1,000 cycles                                   estimate
============  =====================  ======================  ===================  =======================
idle          0                      1.91                    9.2                  11.11
quarter load  131.0                  6.80                    9.2                  16.00
full load     523.6                  18.77                   9.2                  27.97
============  =====================  ======================  ===================  =======================

These windows were simulated with the project's models of both SRAMs, whose
write replaces the stored word.

The request rates are those of the window definitions (specification, section
7.4). ``make power`` also prints the power of the SRAMs' Liberty views, which
are typical views. That figure is shown for reference only and is not in the
total.

6 Clocks and port timing
========================

6.1 Clocks
----------

The two clocks are listed in the following table with their periods in each
mode (specification, section 6.1).

=========  ===========  ============  ======================================
clock      func period  shift period  domain
=========  ===========  ============  ======================================
``clk``    1.25 ns      10 ns         everything but the APB slave
``pclk``   10 ns        10 ns         APB slave and its side of the
                                      handshake
=========  ===========  ============  ======================================

The clocks are asynchronous. Each crossing between them inside the block goes
through a two-flop synchronizer or is a word that the handshake holds stable
(specification, section 10.3). The top level needs no phase relation between
them.

6.2 Clock latency
-----------------

The arrival of each clock at the register clock pins of the block, counted from
its clock port, is given in the following table for top-level balancing. The
figures are from the final database of run R22 with its extracted parasitics
in the ``func`` mode, given by ``make clock-latency`` in one session for each
corner. Each register's arrival is taken midway between its early and late
paths, as the constraints take it, and the SRAM clock pins are left out. The
mean is the reference of the port budgets of section 6.3, so a top level
balances ``clk`` to 543.0 ps at SS, 399.2 ps at TT and 317.2 ps at FF.

========  ======  ==========  ========  =========  ==========
clock     corner  registers   min (ps)  mean (ps)  max (ps)
========  ======  ==========  ========  =========  ==========
``clk``   SS      9,365       482.0     543.0      640.9
``clk``   TT      9,365       352.4     399.2      461.0
``clk``   FF      9,365       278.5     317.2      363.1
``pclk``  SS      60          95.8      136.1      174.3
``pclk``  TT      60          70.8      100.9      129.7
``pclk``  FF      60          56.8      81.2       104.4
========  ======  ==========  ========  =========  ==========

The Liberty models of section 10 carry ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs on ``clk`` and ``pclk``, which a top-level timer
reads directly.

6.3 Port budgets
----------------

Each slice and fabric port is registered beside its pin, with no logic between
the pin and the flop, except ``fb_cmd_ready``, which steers the command and
skid registers directly. The four valid pins that wake a region also reach its
enable register through an OR gate, within the same budget (specification,
sections 7.2 and 10.2). The outside delays that the block assumes are given in
the following table (specification, section 10.2). Each applies to the inputs
and the outputs of its group.

====================  ===========  ====================  =============  ==============
ports                 clock        outside delay,        inside budget  driver, load
                                   min to max
====================  ===========  ====================  =============  ==============
``sl_*``              ``clk``      0 to 500 ps           715 ps         BUFx2, 4 fF
``fb_*``              ``clk``      0 to 625 ps           590 ps         BUFx2, 4 fF
``apb_*``             ``pclk``     0 to 4.5 ns           5.465 ns       BUFx2, 8 fF
``scan_in``,          ``clk`` or   0 to 4 ns, shift      5.965 ns       BUFx2, 8 fF
``scan_out``          ``pclk``     mode
====================  ===========  ====================  =============  ==============

Each delay is counted from the clock edge at the register whose arrival is
nearest the mean of its clock (section 6.2). The top level must deliver each
input to its pin no earlier than the minimum and no later than the maximum
after that edge. For an output, the top level has the maximum for the path from
the pin to its capturing register, setup included. The inside budget is the
period less the outside delay and 35 ps of setup uncertainty. Hold is checked
with 10 ps of uncertainty, and on-chip variation is 5% (specification, section
10.1). The shift mode keeps the same outside delays on the functional ports.

The constraints take the clock ports as driven by a BUFx4. ``rst_n`` and
``presetn`` reach only the reset synchronizers, with a maximum delay of 1.25 ns,
clock latency ignored and no hold check (specification, section 10.3).
``scan_en`` and ``test_mode`` are constant in each mode (section 9).

7 Resets and credits
====================

7.1 Reset rules
---------------

Either domain can be reset alone (specification, section 6.3). Each reset pin
passes through a separate two-flop synchronizer, which asserts at once and
releases at the second edge of its domain's clock after the pin rises
(specification, section 6.2). The rules at the boundary are given in the
following table. Cycles are ``clk`` cycles.

=====================================  =================================  ========================
rule                                   value                              source
=====================================  =================================  ========================
``rst_n`` held low                     at least four ``pclk`` periods     interface 6.1,
                                                                          specification 6.4
``presetn`` held low                   at least two ``pclk`` periods      interface 6.3
release of slice, master and fabric    within 8 cycles of each other,     interface 6.2,
                                       in either order                    specification 6.4
first credit of each receiver          16 cycles after its reset          interface 6.2
                                       ends, then one a cycle
=====================================  =================================  ========================

Together the two cycle rules mean that the sender's counter has been out of
reset for at least 8 cycles when the first credit arrives, whichever side leaves
reset first (specification, section 6.4).

While the core domain is in reset, ``sl_req_ready``, ``fb_snp_ready``,
``fb_cmd_valid``, ``sl_rsp_valid``, ``fb_prsp_valid`` and both data valids are
0, and no credit is granted. After the reset the predictor clears its banks in
256 cycles, and lookups in that time miss (interface, section 6.1). A request
presented from the first cycle after ``rst_n`` rises is accepted once
``sl_req_ready`` rises (interface, section 6.4). An APB access during a core
reset completes with ``apb_pslverr`` = 1 and has no effect, and an APB reset
keeps the core registers (interface, sections 6.1 and 6.3).

Revision 1.2 adds the core register ``SCOPE_FLOOR`` at 0x020 (interface,
section 8), which raises the scope chosen when a request takes its entry:
0 leaves it, 1 sends group-scope choices at chip scope, and 2 and 3 send
every choice at system scope. The core reset returns it to 0, so software
that keeps group scope off writes it again after every core reset, within
the 256 cycles of the predictor clear, and reads it back after an APB reset
(interface, sections 6.1 and 6.3). Entries written before a floor write
keep their scope until they are released. The register changes no pin.

7.2 Credits after reset
-----------------------

The four credited channels start as in the following table after a core reset
(interface, sections 4.3, 4.4, 5.5 and 6.2).

===================  ======  ======  ================================================
channel              from    to      after reset
===================  ======  ======  ================================================
``sl_wdat_credit``   master  slice   128 credits, one a cycle, after the 16-cycle
                                     wait
``fb_rdat_credit``   master  fabric  128 credits, one a cycle, after the 16-cycle
                                     wait
``sl_rdat_credit``   slice   master  counter cleared, up to 128 credits from the
                                     slice after its 16-cycle wait
``fb_wdat_credit``   fabric  master  counter cleared, up to 128 credits from the
                                     fabric after its 16-cycle wait
===================  ======  ======  ================================================

The master then returns the four ``sl_wdat`` credits of a line slot when the
slot is freed, and one ``fb_rdat`` credit for each beat sent on ``sl_rdat``.
A credit that would take a counter past 128 is ignored and sets
``STATUS.SL_CREDIT_OVERFLOW`` or ``STATUS.FB_CREDIT_OVERFLOW``.

8 Obligations at the boundary
=============================

8.1 Fabric
----------

The block relies on the fabric for the following (specification, section 4.1,
and interface, sections 5.1, 5.4 and 5.5):

* one order for all commands of a line, across all scopes, delivered to every
  master in that order
* each command delivered on ``fb_snp`` to every master in its scope and to its
  originator, the originator's copy with ``fb_snp_own`` = 1 and ``fb_snp_id``
  equal to the entry number
* the partial responses combined in the order of precedence RETRY, LOST,
  SCOPE_TOO_SMALL, DONE
* the combined response returned to the originator only, with the line's home
  group on ``fb_crsp_group``
* read beats sent only under credits, in the cycle of the DONE or later
* reset released within 8 cycles of the master's, with the 16-cycle wait before
  its first credit

SCOPE_TOO_SMALL is due when the scope of a command did not reach one of the
following (interface, section 5.4, item 3):

* the line's home group
* a master that may hold a copy outside the home group, as the home records it
  (set by any DONE to such a master, cleared by a DONE for a system-scope
  READ_EXCL, CLAIM or KILL from a master inside the home group)
* a master outside the scope whose earlier command for the line has not had its
  combined response

The rule is judged when the later command is ordered, not when its partial
responses are combined. By the time of combining the earlier command may have
had its DONE, and both masters would then own the line (*Bajada-cm coherence
master: design review*, M2). The throughput of specification, section 5,
assumes a group-scope round trip of 64 cycles from the acceptance of
``fb_cmd`` to ``fb_crsp``.

8.2 Slice
---------

The slice must keep the following rules (specification, sections 4.2 and 4.3,
and interface, sections 4.1 to 4.4):

* hold a completion slot for every outstanding request, because ``sl_rsp`` has
  no flow control
* reuse a tag only after its completion has been seen on ``sl_rsp``
* send the first write beat of a WRITEBACK at least three cycles after the
  cycle of its transfer on ``sl_req`` (asserted in simulation only)
* return read-data credits, at most 128 outstanding
* keep a line that it writes back Modified and read-only until the WRITEBACK
  completes
* answer the fabric's snoops of the slice cache

9 Scan and test mode
====================

The block has two modes, set by the test pins as in the following table
(specification, section 6.1).

=========  ===========  =============  ======================================
mode       ``scan_en``  ``test_mode``  clocks
=========  ===========  =============  ======================================
func       0            0              ``clk`` at 800 MHz, ``pclk`` at 100 MHz
shift      1            1              both at 100 MHz
=========  ===========  =============  ======================================

The eight scan chains are listed in the following table (specification,
section 6.5).

=======  ===================================  ========  =================
chain    ports                                clock     scan flops
=======  ===================================  ========  =================
0 to 6   ``scan_in[0:6]``, ``scan_out[0:6]``  ``clk``   1,337 each
7        ``scan_in[7]``, ``scan_out[7]``      ``pclk``  58
=======  ===================================  ========  =================

No chain mixes the two clocks, and the chains have no lockup latches. Each clock
gate has its test enable on ``scan_en`` and is open during shift. The four flops
of the two reset synchronizers have no scan equivalent and stay off the chains.
With ``test_mode`` at 1 the reset pins reach the synchronized resets directly,
and the tester controls both resets in capture. The sign-off configuration of
the shift mode takes both resets as held inactive while the chains shift.

The order of each chain is written by the flow to ``scan_chains_ordered.txt``
in its build folder. It is not one of the views of section 10.
``make scan-shift`` checks the final netlist against it and shifts a random
pattern through every chain. On run R22 it gives SCAN-SHIFT PASS.

10 Views
========

10.1 Files
----------

``make views`` writes the views of the following table into ``build/views``
from the final database and GDS of the flow (``build/flow/final.odb`` and
``final.gds``).

==========================  ===========================================================
file                        contents
==========================  ===========================================================
``bajada_cm.gds``           layout, a copy of the flow's GDS, the SRAMs as their LEF
                            shapes because the kit has no SRAM layout
``bajada_cm.lef``           abstract with outline, signal pins, VDD and VSS pins on M9,
                            and every occupied layer obstructed
``bajada_cm.v``             gate netlist without taps, fillers and decaps
``bajada_cm.phys.v``        gate netlist with all cells and the VDD and VSS ports
``bajada_cm_SS.spef``,      parasitics, one extraction copied under each corner's name
``_TT.spef``, ``_FF.spef``  because the kit has one rule set
``bajada_cm_SS.lib``,       Liberty timing model of each corner from the ``func``
``_TT.lib``, ``_FF.lib``    constraints, with VDD and VSS as supply pins and each
                            port's driving cell replaced by the transition it gives
                            at that port
``bajada_cm.func.sdc``,     stand-alone constraints of each mode written by the timer,
``bajada_cm.shift.sdc``     each port's reference register named, read with all three
                            corners so that one reference register serves them all
==========================  ===========================================================

10.2 Rebuilding
---------------

The views and the measured figures of this document are rebuilt with the
commands of the following table. None of them runs the flow. Each reads the
flow's results in ``build/flow``.

======================  ==================================================  ================================
command                 action                                              result
======================  ==================================================  ================================
``make views``          writes all views, again whenever the checksum of    ``build/views/``
                        the final database or GDS changes
``make check-views``    reads the views back and compares the pins of the   ``build/views/check/check.txt``,
                        LEF, both netlists, the three models and the GDS    last line ``CHECK-VIEWS``
                        labels, the outline, supply pins, each SDC read
                        alone, and each model timed against the block on
                        four input and four output ports at each corner
                        (10 ps or 5%, whichever is larger)
``make clock-latency``  times the clock arrival at the register clock       standard output, one ``LATENCY``
                        pins of ``clk`` and ``pclk`` on the final database  line for each clock and corner
                        and the views' SPEF, one session for each corner
                        (the table of section 6.2)
``make power``          runs the three gate-level windows of                ``build/loads/power_table/power.txt``
                        ``make power-ratio`` on ``final.v`` and one power   and ``power.csv``, last line
                        session for each window                             ``POWER-TABLE``
``make ir-margin``      reads the report of the last whole sign-off run,    standard output, last line
                        which must be of the same ``final.odb``, checks     ``IR-MARGIN``
                        the 2.4% limit against 3% / 1.25, scales each
                        rail's drop by 1.25, and compares 1.25 times the
                        full-load total of ``make power`` with the power
                        of the sign-off report
======================  ==================================================  ================================

On the views of run R22, the release 1.4 database, ``make check-views``
ends with CHECK-VIEWS PASS.

Only the ports that it times are compared with the block, and the other arcs of
the models are not. ``make check-views-selftest`` runs the check on spoilt
copies of the views, each of which must fail its own item.

11 Estimates
============

The SRAM macros have a typical view only, which is read at all three corners,
and a fixed power figure. The figures that rest on them are estimates, as
listed in the following table.

=================================  ========  ================================================
figure                             section   reason
=================================  ========  ================================================
timing of paths into and out of    6         typical view at each corner (218 ps clock to
the SRAMs, in sign-off and in                output, 50 ps setup and hold), derated by 10% in
the Liberty models                           sign-off (specification, sections 8 and 10.1)
clock-tree delay near the SRAM     6.2       typical pin load at each corner
clock pins
macro power and every total        5         fixed figure whatever the window
IR drop                            4.3       the macros draw their fixed figure
                                             (specification, section 9.4)
SRAM Liberty power                 5         typical view, shown for reference only
SRAM shapes in the GDS             10.1      LEF shapes, no layout in the kit
=================================  ========  ================================================

The parasitics of all three corners come from one extraction (section 10.1),
and the corner models differ only in their cell libraries.
