.. ===========================================================================
.. spec.rst    specification of the bajada_cm coherence master
.. ===========================================================================

============================================
Bajada-cm coherence master: specification
============================================

1 Design
========

1.1 Function
------------

Bajada-cm is the broadcast coherence master of one L3 slice of the server
processor. Sixteen copies sit on the coherent fabric, one for each slice. The
master accepts the slice's requests, chooses a broadcast scope for each, sends
the command on the fabric, protects the line in a tracker entry until the
transfer is complete, and moves the line's data between the slice and the
fabric through two SRAM data buffers. A combined response of SCOPE_TOO_SMALL
sends the request out again at system scope.

The scope comes from a 4,096-entry scope predictor, trained by the combined
responses, and from a memory-domain table that maps address regions to their
home group. The block is one flat level, ``bajada_cm``, in ASAP7. Its ports,
codes, protocol rules and registers are defined in *Bajada-cm coherence
master: interface*, cited below as "interface" with a section number.

1.2 Units
---------

The RTL has one module per unit, each in its own file. SRAMs, clock gates and
synchronizers sit behind wrappers. The units are listed in the following
table.

=================  ====================  =========================================
unit               module                contents
=================  ====================  =========================================
request intake     ``cm_intake``         port register, line-slot choice and
                                         free lists, collision check, entry
                                         choice, write beats ahead of their
                                         entry
scope predictor    ``cm_predictor``      four 256x64 banks with leaf clock
                                         gates, lane select, tag compare,
                                         training queue and write-back buffer
domain table       ``cm_domain_table``   16 regions on PA[49:30]
tracker            ``cm_tracker``,       40 entries in 10 groups of 4, snoop
                   ``cm_tracker_entry``  compare, protection, windows, release,
                                         completion picker
age arbiter        ``cm_age_arbiter``    one age bit for each pair of entries,
                                         780 in all
fabric port        ``cm_fabric_port``    grant, command and skid registers,
                                         snoop and partial-response pipeline,
                                         combined-response register
write buffer       ``cm_write_buffer``   two 64x256 macros, slice to fabric,
                                         four-beat hold, send engine, credits
read buffer        ``cm_read_buffer``    two 64x256 macros, fabric to slice,
                                         send engine, credits
APB bridge         ``cm_apb_bridge``     APB slave on ``pclk``, handshake into
                                         the core domain, core registers
clock control      ``cm_clock_control``  region clock gates and their enable
                                         registers
=================  ====================  =========================================

1.3 Parameters
--------------

The main sizes are given in the following table. Section 5 derives the number
of tracker entries.

=====================  ================================================
parameter              value
=====================  ================================================
``ENTRIES``            40 tracker entries in 10 groups of 4
line                   128 bytes, four beats of 256 bits, PA[49:7]
buffer line slots      32 in each data buffer
predictor              4,096 entries of 16 bits in four banks
domain table           16 regions
scopes                 group, chip and system, 16 groups
=====================  ================================================

1.4 Targets
-----------

The block is built to the targets in the following table. Sign-off checks
most of them, and the project's own scripts check the rest (section 11.4).

=======================================  ========================================
target                                   value
=======================================  ========================================
core clock ``clk``                       800 MHz (1.25 ns) at SS, 0.63 V, 100 C
APB clock ``pclk``                       100 MHz, asynchronous to ``clk``
request to broadcast, uncontended        at most 6 cycles
snoop to partial response                at most 5 cycles
sustained rate, full-load workload       at least 500 requests per 1,000 cycles
standard-cell power, idle                at most 15% of full load
standard-cell power, quarter load        at most 40% of full load
static IR drop                           3% of the supply per rail at 1.25 times
                                         full-load power
starting utilization                     56%
outline                                  rectangle, 1.6 times as tall as wide
SLVT cells                               at most 28%
layers                                   M1 to M7 for signals, M8 and M9 for
                                         power
synthesized cells                        at most 96,000, twice the planned
                                         48,000 (section 9.1)
=======================================  ========================================

2 Normal operation
==================

2.1 Request pipeline
--------------------

A request transferred on ``sl_req`` at the end of cycle 0 is broadcast in the
steps of the following table. Each step is registered at the end of its cycle.

=====  ======================================================================
cycle  step
=====  ======================================================================
0      request registered at the port
1      line slot chosen for a READ, READ_EXCL or WRITEBACK, predictor bank
       address sampled by the macro, line compared with every entry and with
       intake stages 1 and 2, wait pointer and domain-table result registered
       in intake stage 1
2      lowest free entry chosen and registered in intake stage 2, enable
       register of its tracker group loaded, bank data (240 ps after the edge
       with derate), lane select, tag compare and confidence test registered
3      scope chosen, entry written, its age bits set
4      oldest ready entry granted into the grant register
5      command register loaded, ``fb_cmd_valid`` asserted
=====  ======================================================================

The latency is 5 by the counting of interface, section 5.1. The entry is
chosen in cycle 2, the latest cycle from which its group's gate still opens for
the write (section 7.3), so that each request holds its entry one cycle less
than a choice in cycle 1 would.

Every input port except ``fb_cmd_ready`` has a port register with no logic
between the pin and the flop (section 10.2). ``sl_req_valid`` and the ``sl_req_ready`` register are
each copied into a flop at every edge, and a request enters the port register
when both copies are 1.
The request's address, command and tag registers load when ``sl_req_valid``
and ``sl_req_ready`` are both 1. The snoop and data registers load on their
valid pins. Each of these banks sits behind a leaf clock gate.

The grant register, the command register and a skid register form the command
path. ``fb_cmd_ready`` steers only the command and skid registers, so it never
reaches the arbiter. The grant register takes a new grant whenever it or the
skid register is empty, and one command a cycle leaves once ``fb_cmd_ready``
returns.

The intake holds up to three requests, in the port register and stages 1 and
2, and moves them in order. A READ, READ_EXCL or WRITEBACK takes the lowest
free slot of its buffer in the port register and waits there while none is
free. CLAIM, KILL and illegal commands take no slot. Stage 1 is the head of
the intake. A request there waits for a free entry, and its predictor and
domain-table results wait with it. Stage 2 never stalls. An entry or a slot
released in one cycle is taken in the next, and no entry is held in reserve
(interface, section 4.1).

``sl_req_ready`` is a register. It is loaded with 1 in two cases:

* The port register will be empty at the next edge, because no request is
  transferred at this edge and the one in the port register moves on.
* A request transferred at this edge could move into stage 1 at the next
  edge, because stage 1 will be empty or moving on, and a read slot and a
  write slot are both free.

Entries and slots are counted for the next cycle, as those free now, less
those taken at this edge, plus those released in this cycle. A transfer is
assumed whenever ``sl_req_ready`` is 1, because the request pin does not reach
the ready register. Note that a request can therefore be taken while no slot
of its kind is free. It then waits in the port register, and ``sl_req_ready``
stays 0 until it moves on.

2.2 Requests to one line
------------------------

In cycle 1 a request compares its line with every valid entry and with the
requests in intake stages 1 and 2, and records in a wait pointer the youngest
older request of its line. That is the legal request in stage 1, else the
legal request in stage 2, else the entry that holds the tail of the line, each
named by its entry number. The request is still given an entry, but it is not ready until
the entry named by its pointer has been released. Requests to one line are
released in the order in which they were taken, so waiting for the youngest
older one waits for all of them, and the commands to one line leave in
acceptance order.

Each entry has a tail bit, which is set when the entry is written and cleared
when a younger entry of its line that waits for it is written. A release ends
every wait on the released entry, in intake stages 1 and 2, in the entry
written at the release edge and in every other entry. A request that matches
an entry in that entry's release cycle does not wait for it. The outcomes seen
at the ports are listed in interface, section 9.

2.3 Scope choice and training
-----------------------------

The scope is chosen in cycle 3 by the rule of interface, section 7, from the
predictor result of cycle 2 and the domain-table result of cycle 1. The
predictor result is held while the request waits at the head of the intake and
while the predictor clock is stopped, because no other lookup is made in that
time. A lookup during the clear after reset misses, and a result that is not
valid gives a hinted group of 0.

Revision 1.2 adds the scope floor (``SCOPE_FLOOR``, interface, sections 7 and
8). Release 1.2 carried it as an ECO on release 1.1's layout, and from
release 1.3 it is part of the sources, the base of release 1.3's build. The floor register is read directly by the cycle-3 select and is never
copied into the port register or stage 1, so a request that waits at the head
of the intake takes the floor in force when its entry is written. The floor
folds into the select instead of following it: group scope only for a
predictor or domain-table hit at floor 0, and system scope whenever floor bit
1 is set. This adds one gate to the cycle-3 path and no cycle, and the path
from the floor register is an ordinary ``clk`` path. The entry keeps the
group choice, and the fabric port sends group 0 for every command whose
scope is not group. Training does not depend on the floor.

A DONE or LOST that finds its entry waiting for a combined response pushes a
training update, with the entry's line and ``fb_crsp_group``, into an in-order
queue of four. The head update reads its bank word, the rule of interface,
section 7, is applied in the next cycle, and a changed word goes to a
write-back buffer of two words, from which it is written in a later cycle. The
pipeline keeps to the following rules:

* A read is issued only when a write-back buffer word is certain to be free
  when its result arrives.
* A read waits while an earlier update of the same word is between its read
  and its write, so two updates to one word are applied in order.
* A lookup wins its bank over a training read or write, which waits a cycle.
* A word is written back only when it changes, which is every case but a
  matching entry at confidence 3 with the same hint.
* An update is dropped and counted in ``TRAIN_DROPS`` when the queue holds
  four at the start of its cycle.

Updates during the clear after reset are dropped without being counted
(interface, section 6.1). A lookup every two cycles leaves the queue room to
drain. Random arrivals at that rate can hold the head update behind lookups to
its bank and drop about 1.5% of the updates, while a quarter load drops none.
At the sustained rate of section 5.2 the lookups follow the releases of
entries and come in short bursts. The full-load workload then drops 7 of its
4,400 updates (0.16%).

2.4 Tracker entries
-------------------

Each entry holds one request from intake to release. Its fields are listed in
the following table.

================  =====  ===================================================
field             bits   holds
================  =====  ===================================================
valid             1      entry in use (always-on region)
state             3      FREE, QUEUED, ISSUED, DATA or WINDOW
ready             1      candidate for the age arbiter
line              43     PA[49:7]
cmd               3      command
tag               8      slice's request tag
slot              5      line slot in the read or write buffer
scope, group      2, 4   current scope and target group
wait              7      valid bit and entry number of the youngest older
                         request of the same line
tail              1      youngest entry of its line
protect           1      line protected against foreign snoops
lost              1      line lost before the reflection (section 3.3)
retries           3      RETRY responses so far, saturating at 7
count             9      backoff or window cycles left
arrived           4      one bit for each beat written into the buffer
picked            1      line taken by its buffer's send engine
discard           1      beats of a LOST WRITEBACK to be dropped
completion        2      completion pending, and its status LOST
================  =====  ===================================================

The states of an entry and their exits are given in the following table.

========  ==========================================  ==========================
state     meaning                                     left when
========  ==========================================  ==========================
FREE      not in use                                  written at intake, to
                                                      QUEUED
QUEUED    waiting for the release of the entry that   granted, to ISSUED
          it waits for, for its backoff to run out,
          or for the grant
ISSUED    granted, waiting for its combined response  combined response
                                                      (section 2.6)
DATA      data phase                                  fourth beat in its egress
                                                      register, to WINDOW
WINDOW    counting the window                         released (section 2.7),
                                                      to FREE
========  ==========================================  ==========================

In QUEUED the ready bit is set when the entry waits for no other and the
count has run out, and SCOPE_TOO_SMALL sets it at once.

The age arbiter stores one bit for each pair of entries i < j, in the group of
entry i, which is 1 when entry j is older than entry i. The bit of the pair
(j, i) is its complement. When entry k is written, its bits take the current
valid vector, and the rows of the valid entries record k as younger. Entry i is
granted when it is ready and no older entry is ready. An entry that goes back
to QUEUED after a retry keeps its age.

2.5 Snoops and protection
-------------------------

A snoop transferred on ``fb_snp`` at the end of cycle s is answered in the
steps of the following table.

=====  ======================================================================
cycle  step
=====  ======================================================================
s      snoop registered at the port
s+1    line compared with all 40 entries, the answer registered, an
       own reflection sets protect on entry ``fb_snp_id``, a foreign
       invalidating snoop marks lost lines (section 3.3)
s+2    partial response loaded into the ``fb_prsp`` output register
=====  ======================================================================

The latency is 2. Protection and the partial responses follow interface,
section 5.2. The reflection sets protect at the compare edge, so a snoop in the
next cycle sees it. The RETRY answer and the lost flags come from the same
compare. The snoop address register is loaded only while an entry is valid or
a request is in the intake. Otherwise every snoop is answered NULL from its
valid and id registers alone.

2.6 Combined responses
----------------------

A combined response spends one cycle in the fabric port register and updates
its entry at the next edge. Combined responses arrive one a cycle at most and
each applies to its own entry. A combined response whose id is not an entry in
ISSUED is ignored and sets ``STATUS.CRSP_NO_ENTRY``. Only a DONE or LOST that
finds its entry in ISSUED trains the predictor. The actions are those of
interface, section 5.4, which the following table maps onto entry states.

================  =========================================================
response          next state
================  =========================================================
DONE              DATA for READ, READ_EXCL and WRITEBACK, WINDOW for CLAIM
                  and KILL
RETRY             QUEUED with the backoff of section 3.2, protection cleared
SCOPE_TOO_SMALL   QUEUED and ready at system scope, protection cleared
LOST              WINDOW, or DATA for a WRITEBACK until its beats have all
                  arrived (section 3.3)
================  =========================================================

A reflection in the cycle in which a RETRY or SCOPE_TOO_SMALL is applied sets
protect, and the response does not clear it.

2.7 Data phase, window and release
----------------------------------

The data phase of a READ or READ_EXCL ends when its fourth beat is loaded into
the ``sl_rdat`` egress register, and that of a WRITEBACK when its fourth beat
is loaded into the ``fb_wdat`` egress register. CLAIM and KILL have none. The
window follows interface, section 5.6, and its first cycle is:

* For READ, READ_EXCL and WRITEBACK, the cycle in which the fourth beat is on
  the wire.
* For CLAIM, KILL and a LOST response, the cycle in which the combined
  response is in the fabric port register and the completion is registered.
* For a LOST WRITEBACK, the cycle after its send engine drops its beats
  (section 3.3).

The window lasts the value of the window register of the entry's final scope.
The count is loaded when the window starts, so a write to a window register
changes only windows that start later.
The entry is released in the last window cycle, but never before its
completion has been chosen, so the ``sl_rsp`` register is loaded no later
than the release edge. With the completion picker free, a window
register of 0, 1 or 2 therefore gives the same release, in the cycle after the
window starts. A released entry can be taken again in the next cycle. The
window starts when the data phase ends, so the line stays protected until its
data has moved and the window has passed, however long credits hold the data
back.

2.8 Data buffers
----------------

Each data buffer holds 32 line slots in two ``fakeram7_64x256`` macros. Even
beats are kept in the first macro and odd beats in the second, at word
{slot[4:0], beat[1]}, so one beat can be written and another read in the same
cycle. A READ or READ_EXCL takes the lowest free read slot in the port
register, and a WRITEBACK the lowest free write slot. The slot is freed one
cycle after its entry is released, which keeps the completion picker and the
release out of the free-list path. Each macro's ``ce_in`` is asserted only for
a real read or write.

A write beat from the slice is registered at the port and matched by its tag
against every WRITEBACK that holds a write slot and lacks some of its beats.
The match covers the port register, intake stages 1 and 2 and the tracker
entries. The beat is written into that slot straight from the port register,
in the cycle of the match, and its arrival bit travels with the request into
the entry. A WRITEBACK that waits in the port register for a write slot can
receive beats before it has one, because the slice may spend the credits of a
slot whose own beats are late. Up to four such beats are kept in a hold
register. Once the slot is taken they are written into it, one a cycle in
cycles with no beat at the port, and the request moves on only when the hold
is empty. A beat that arrives in the cycle in which the slot is taken is
written straight into that slot, because ``sl_req_ready`` was loaded in the
cycle before on the assumption that the request moves on. A beat that matches nothing is dropped and sets
``STATUS.WDAT_NO_ENTRY``.

A read beat from the fabric is registered at the port and written straight
from the port register into the slot of entry ``fb_rdat_id`` when that entry is a READ or READ_EXCL in ISSUED
or DATA. Any other read beat is dropped and sets ``STATUS.RDAT_NO_ENTRY``.

Each buffer has one send engine, which sends one line at a time:

* The read engine sends a READ or READ_EXCL line cut-through. Lines already
  waiting, with their DONE applied and beat 0 written, go first, the
  lowest-numbered entry first. Otherwise the engine picks the line whose
  beat 0 is being written, at the edge that writes it, provided the DONE is
  applied at that edge or earlier, and reads beat 0 one cycle later. A line
  whose beat 0 arrives before its DONE waits and is picked from the cycle
  after the DONE is applied. The engine reads each beat from the cycle after
  it has been written, in ascending order (interface, section 4.4).
* The write engine picks the lowest-numbered WRITEBACK entry after DONE whose
  four beats have all arrived, from the cycle in which the DONE is applied,
  and reads its beats in ascending order. It never waits for a beat, because
  the hold may have spent the credits that a late line needs, and only a
  beat sent on ``fb_wdat`` returns one.
* Each engine reads a beat only while it holds a credit of its output
  channel, and picks its next line in the cycle in which it reads the
  previous line's fourth beat.
* A read of a macro that the port or the hold writes in the same cycle waits
  one cycle.

A beat read from a macro is registered beside the macros and again at the
egress edge. Between the two registers the data crosses the die on M6.

The credit counters of ``fb_wdat`` and ``sl_rdat`` and the credit-grant
sequencers of ``sl_wdat`` and ``fb_rdat`` are in the always-on region. Each
sequencer waits after reset (section 6.4) and grants 128 credits one a cycle.
The ``fb_rdat`` sequencer then returns one credit for each beat sent on
``sl_rdat`` and for each read beat dropped. The ``sl_wdat`` sequencer returns
one credit for each beat sent on ``fb_wdat`` and for each beat dropped, and
the four credits of a LOST WRITEBACK once its beats have been discarded.

2.9 Completions
---------------

A request completes on ``sl_rsp`` by the rules of interface, section 4.2. A
picker in the always-on region sends one completion a cycle through the
``sl_rsp`` output register, in the following order of priority:

1. The ERROR completion of an illegal command, from intake stage 1 in cycle
   2, because the intake holds it for one cycle only.
2. A completion taken straight from a combined response in the fabric port
   register, for CLAIM and KILL after DONE and for every LOST but a
   WRITEBACK's.
3. The lowest-numbered entry with a completion pending.

A completion of the second kind is taken in the response cycle. One that
meets an ERROR completion becomes pending. The choice is registered, and the
tag and status of the chosen completion are loaded into the ``sl_rsp`` output
register at the next edge. The order of completions between entries is free.

2.10 APB and the crossing
-------------------------

The APB slave runs on ``pclk``. The registers of interface, section 8, are in
the core domain, and every mapped address, ID included, crosses by a
four-phase handshake on levels. An access starts in its access phase
(``apb_psel`` and ``apb_penable`` both 1). The APB side then holds the address,
the write flag and the write data stable and raises a request. The core side
synchronizes the request through two flops, performs the access, holds the
read data and an error flag, and raises an acknowledge. The APB side
synchronizes the acknowledge, completes the access with ``apb_pready`` and
lowers the request. The core side sees the request fall and lowers the
acknowledge. A core-register access takes four wait states.

A core register is written at the edge at which the acknowledge rises, and
the acknowledge then passes two ``pclk`` synchronizer flops and the
``apb_pready`` register. A new ``SCOPE_FLOOR`` value (revision 1.2) is
therefore in its flop more than two ``pclk`` periods (16 cycles) before
``apb_pready``, and a request transferred after ``apb_pready`` reaches cycle 3
at least 3 cycles later. The two floor bits load at one edge, so a change from
1 to 2 never gives a request 0 or 3.

The APB side answers an unmapped address, and an access that starts while it
sees the core domain in reset, by itself with one wait state. Both complete
with ``apb_pslverr`` = 1 and have no effect.

The request level that the core synchronizes is the request register gated by
the APB reset, which asserts without a clock. The level therefore falls as
soon as ``presetn`` does, and an APB reset before the core has taken the
request causes no core write. The core acts only on a rise that it sees after
a settled low level. A level that is still high when the core leaves reset is
answered with an error and has no effect, so a core reset shorter than the
rule of section 6.4 cannot hang the bus.

Register events that meet in one cycle are resolved as in the following
table.

===============================================  ============================
events                                           outcome
===============================================  ============================
acknowledge and core reset seen together by the  ``apb_pslverr`` = 1
APB side
``STATUS`` bit set by hardware and a write of 1  the bit stays set
to it
drop counted and a write to ``TRAIN_DROPS``      the count is 1
write to ID                                      completes without error and
                                                 has no effect
===============================================  ============================

3 Special cases
===============

3.1 Scope too small
-------------------

A combined response of SCOPE_TOO_SMALL ends the entry's protection and makes it
ready at system scope in the next cycle, without backoff. The fabric gives this
response under interface, section 5.4, item 3, judged as section 4.1 states.

3.2 Retry backoff
-----------------

After RETRY an entry waits ``BACKOFF.BASE + 16 * retries + 4 * SLICE.NUMBER``
cycles (interface, section 5.7), in which ``retries`` counts the RETRY just
received and saturates at 7. The count is loaded at the end of the response
cycle, and the entry becomes ready that many cycles later than it would after
SCOPE_TOO_SMALL. The shortest wait is 16 cycles and the longest is
255 + 16 x 7 + 4 x 15 = 427 cycles, which the 9-bit count holds.

Revision 1.2: at a scope floor above 0 every first broadcast is at chip or
system scope, so ``BACKOFF.BASE`` should be set at least to the round trip of
the floor's scope, at most 255 cycles.

The backoff breaks a livelock between retried requests. An entry that lost an
exchange still protects its line from its reflection until its combined
response. Take a 64-cycle round trip, a reflection 20 cycles after acceptance,
and repeats accepted 4 cycles after RETRY. Owner A protects line X until cycle
60, B is accepted at 0 and C at 34, and A retries both. B then protects during
cycles 20 to 64 and C during 54 to 98. B's repeat is reflected at 88 and
retried by C, C's repeat is reflected at 122 and retried by B, and the pattern
repeats for as long as the fabric's timing stays fixed. The reset value of 64
cycles spans a round trip, so a repeat is not reflected until the protection
of an entry retried in the same exchange has ended. The terms in the retry
count and the slice number keep two masters from repeating in step.

3.3 Lost lines
--------------

A CLAIM or WRITEBACK loses its line under the rule of interface, section 5.3,
from its transfer on. The snoop's line is compared at the compare edge s+1
with every valid entry, with the request port register and with intake stages
1 and 2, the last being the entry written at that edge. A request in the
intake carries its lost flag from stage to stage into its entry. The flag is
set from the same compare that decides RETRY, so a foreign snoop that this
master answers RETRY, from any of its entries, marks nothing. The snoop
address register loads on every transfer, so a snoop in the cycle after a
request enters an empty intake is compared too. The flag stays set until
release. The entry's own
reflection is then answered LOST, the fabric combines LOST, and the request
completes with LOST and moves no data. A CLAIM that has lost its line would
otherwise be told that it owns a line that another master has modified, and a
WRITEBACK would write old data over the new owner's.

A foreign command that a third master retries still marks the entry, because
this master sees no other master's partial response. The request then
completes with LOST although the foreign command had no effect. This is the
known limit of interface, section 9.

A WRITEBACK whose combined response is LOST stays in DATA until all four of
its beats have arrived from the slice (interface, section 4.2). Its send
engine then picks it and drops the beats at once, the window starts and the
completion LOST is sent. The four credits are returned once its beats have
been discarded.

3.4 Errors
----------

An illegal command completes with ERROR and takes no entry and no slot. A
credit that would take a counter past 128, a write beat that matches no
WRITEBACK, a read beat whose id names no READ or READ_EXCL entry in ISSUED or
DATA, and a combined response whose id names no entry in ISSUED are ignored.
Each sets its bit in ``STATUS`` (interface, section 8), and a dropped beat
still returns its credit.

4 Obligations at the boundary
=============================

4.1 Fabric
----------

The block relies on the fabric for the following (interface, sections 5.1 and
5.4):

* one order for all commands of a line, across all scopes, delivered to every
  master in that order
* each command delivered on ``fb_snp`` to every master in its scope and to its
  originator, with ``fb_snp_own`` set and the entry number in ``fb_snp_id``
* the partial responses combined with the precedence of interface, section
  5.4
* SCOPE_TOO_SMALL by item 3 of that section, judged when the later command is
  ordered and not when its partial responses are combined
* a record at the line's home that a master outside the home group may hold a
  copy, set by any DONE to such a master and cleared by a DONE for a
  system-scope READ_EXCL, CLAIM or KILL from a master inside the home group,
  so that a command whose scope leaves out that master gets SCOPE_TOO_SMALL
* the combined response returned to the originator only, with the line's home
  group
* data sent only under credits, and reset released within 8 cycles of the
  master's (section 6.4)

The single order and the rule on earlier commands are needed because a
master's protection only acts on snoops that reach it, and only after its own
reflection. Two masters in one group that use different scopes could each see
the other's command before its own reflection, in opposite orders, and both
answer NULL. Two remote masters whose commands both reach only the home group
never see each other's commands. Only the fabric sees both, so it orders them
once and widens the later one.

The rule is judged at ordering because the earlier command may have had its
DONE by the time the later one is combined, and would then be missed. The
home's record is needed because a master outside the home group whose command
has completed holds the line where a group-scope command cannot reach it, and
nothing is outstanding for the rule on earlier commands to catch. The protocol
model shows both faults (*Bajada-cm coherence master: design review*, M2 and
M3).

The throughput of section 5 assumes a group-scope round trip of 64 cycles from
the acceptance of ``fb_cmd`` to ``fb_crsp``.

4.2 Slice
---------

The slice must hold a completion slot for every outstanding request, reuse a
tag only after its completion, return read-data credits, and send the beats of
a WRITEBACK no earlier than interface, section 4.3, allows. It must keep a line
that it writes back Modified and read-only until the WRITEBACK completes,
because the master protects the line only from its reflection and the slice's
own cache answers for the line until then.

4.3 Outside the block
---------------------

The block does not snoop the slice's cache. The slice answers the fabric's
snoops of its own cache, and whether a scope reaches every cache that may hold
a line is decided by the fabric through SCOPE_TOO_SMALL and the home's record
of section 4.1. Memory, the home groups and the ordering of the fabric are
outside the block.

5 Throughput
============

5.1 Entry lifetime
------------------

The sustained rate is the number of entries divided by the time each is held.
An entry is held from the cycle after intake stage 1 chooses it (cycle 3) to
its release, and a request waiting at the head of the intake chooses it in
the cycle after the release. Its command is accepted at the end of cycle 6 at
the earliest. The following table gives that time under the full-load mix of
section 7.4 at group scope, with every port register and the waiting for the
data buses counted. It assumes that every command gets DONE at its first
broadcast, and that the fabric sends each line's four read beats on
consecutive cycles, from the cycle of its DONE or once the line before it has
been sent, without interleaving lines.

============================================================  ======
part                                                          cycles
============================================================  ======
entry held to command accepted, cycles 3 to 6                    4
group-scope round trip, ``fb_cmd`` accepted to ``fb_crsp``      64
combined response in the fabric port register                    1
data phase, mix average                                        3.6
waiting for the slice read-data bus, mix average               1.6
waiting for the fabric write-data bus, mix average             0.1
window at the group reset value of 2, mix average              1.6
lifetime                                                      75.9
============================================================  ======

The data phase and the window of each command are given in the following
table, counted in cycles after the combined response's cycle in the fabric
port register.

=================  =====  ====  ======  ===========================================
command            share  data  window  made up of
=================  =====  ====  ======  ===========================================
READ, READ_EXCL    40%    6     2       four beats read as they arrive, macro
                                        read, two output registers
WRITEBACK          20%    6     2       picked in the DONE cycle, four beats
                                        read, macro read, two output registers
CLAIM, KILL        40%    0     1       the response cycle is the first window
                                        cycle
average                   3.6   1.6     0.6 x 6, and 0.6 x 2 + 0.4 x 1
=================  =====  ====  ======  ===========================================

Each send engine holds a line for four cycles. Reads load the slice read-data
bus with 0.5 x 0.4 x 4 = 0.8 beats a cycle. With reads falling at random among
requests that come every two cycles, the read engine sees an arrival in a
two-cycle slot with probability p = 0.4 and serves it in s = 2 slots. A line
then waits p x s x (s - 1) / (2 x (1 - p x s)) = 0.4 x 2 x 1 / (2 x 0.2) = 2
slots on average, which is 4 cycles, or 0.4 x 4 = 1.6 cycles for the average
request. Writebacks load ``fb_wdat`` with 0.4 beats a cycle, and p = 0.2 gives
0.33 slots, which is 0.67 cycles, or 0.1 cycles for the average request. Macro
conflicts (section 2.8) are not counted. With a fixed round trip the read
lines start an even number of cycles apart, and a line's reads then fall in
the other macro from the next line's writes.

Simulation of the RTL gives the lifetimes in the following table. The uncontended
figures match the budget above. With one request every two cycles the average
is 0.3 cycles above the estimate.

=================================  ======
case                               cycles
=================================  ======
READ, READ_EXCL, uncontended       77
WRITEBACK, uncontended             77
CLAIM, KILL, uncontended           70
average, a request every 2 cycles  76.2
=================================  ======

5.2 Result
----------

Forty entries held 76.2 cycles give 40 / 76.2 = 0.525 requests a cycle,
against the target of 0.5. The minimum is 0.5 x 76.2 = 38.1, or 39 entries,
so ``ENTRIES`` is 40, the top of the accepted range of 24 to 40. The margin is
80 - 76.2 = 3.8 cycles of lifetime. The requirement's 32 entries would give
32 / 76.2 = 0.42.

The sustained rate is measured by the testbench's workload run (section 11.3)
against the locked goal of 500 requests per 1,000 cycles. In the measured
window the slice keeps a request waiting at the port in every cycle, so the
rate is set by the master alone, against the fabric's fixed 64-cycle round
trip. The run accepts 4,100 requests in 7,830 cycles, which is 523.6 requests
per 1,000 cycles, 4.7% above the goal. By the rule above this is an average
lifetime of 40 / 0.5236 = 76.4 cycles.

5.3 Conditions
--------------

The lifetime above holds only if a released entry is taken again in the next
cycle while requests wait. The intake does this with no entry in reserve, since
a request waits at the head of the intake and takes the first entry released,
in the cycle after the release (section 2.1). ``sl_req_ready`` counts the
entries and slots free in the next cycle exactly, so it never holds back a
request that could move on. Retries and collisions lengthen
lifetimes as well, and the budget counts neither.

5.4 Throughput at a scope floor
-------------------------------

Revision 1.2. At floor 1 every first broadcast is at chip scope, and at floors
2 and 3 at system scope, with the window register of that scope at its reset
value. The lifetime of section 5.1 then changes in the round trip and in the
window term, which is W for READ, READ_EXCL and WRITEBACK and W - 1 for CLAIM
and KILL. This specification states no chip or system round trip, so the
following table takes the 64 cycles of the group scope for both, which is
also the testbench fabric's round trip at every scope (section 11.3). Every
lifetime includes the 0.3 cycles by which the simulated average exceeds the
estimate under load (section 5.1).

At floor 1 a line whose home group is on another chip is answered
SCOPE_TOO_SMALL and sent again at system scope, 4 cycles after the response
(section 11.3). Such a line adds 64 + 4 = 68 cycles and the difference between
the system and chip window terms, 7.6 - 3.6 = 4, so 72 cycles in all. With a
share h of the lines homed on another chip, the floor-1 lifetime is
78.2 + 72 h. The full-load workload of section 7.4 spreads its homes evenly
over the 16 groups of two chips, so h is 0.5 there.

=====  ==============  ===  ========================  ========  ================
floor  scope           W    window term               lifetime  per 1,000 cycles
=====  ==============  ===  ========================  ========  ================
0      group           2    0.6 x 2 + 0.4 x 1 = 1.6   76.2      525
1      chip, h = 0     4    0.6 x 4 + 0.4 x 3 = 3.6   78.2      511.5
1      chip, h = 0.5   4    as above                  114.2     350
2, 3   system          8    0.6 x 8 + 0.4 x 7 = 7.6   82.2      486.6
=====  ==============  ===  ========================  ========  ================

Each lifetime at h = 0 is 4 + 64 + 1 + 3.6 + 1.6 + 0.1 + 0.3 = 74.6 cycles
plus the window term, and the rate is 40 entries divided by the lifetime, for
instance 40 / 82.2 = 0.487 at floor 2. The goal of 500 requests per 1,000
cycles needs a lifetime of at most 80 cycles. Floor 1 meets it only while
the chip round trip is at most 80 - 10.6 - 3.6 = 65.8 cycles and h is below
(80 - 78.2) / 72 = 0.025. Floor 2 misses it by 13 per 1,000 cycles at a
64-cycle round trip, and meets it only with a system round trip of at most
80 - 10.6 - 7.6 = 61.8 cycles, or with 0.5 x 82.2 = 41.1, that is 42,
entries, above the top of the range of section 5.2. For a workload whose
lines are homed on both chips, floor 2 is therefore faster than floor 1. The
locked goal applies at floor 0.

The bus waits are taken at the rate of floor 0, and a lower rate shortens
them a little.

6 Clocks, resets and modes
==========================

6.1 Clocks and modes
--------------------

The block has two asynchronous clocks, listed in the following table with
their periods in each mode.

=========  ===========  ============  ===========================================
clock      func period  shift period  domain
=========  ===========  ============  ===========================================
``clk``    1.25 ns      10 ns         everything but the APB slave
``pclk``   10 ns        10 ns         APB slave and its side of the handshake
=========  ===========  ============  ===========================================

The block has two modes, set by the test pins as in the following table.

=========  ===========  =============  ======================================
mode       ``scan_en``  ``test_mode``  use
=========  ===========  =============  ======================================
func       0            0              normal operation
shift      1            1              scan shift, both clocks at 100 MHz
=========  ===========  =============  ======================================

6.2 Reset synchronizers
-----------------------

``rst_n`` resets the core domain and ``presetn`` the APB domain. Each passes
through a reset synchronizer (``cm_reset_sync``) that asserts at once and
releases at the second edge of its domain's clock after the pin rises. The two
flops of each synchronizer are the only asynchronous logic. Every other flop
resets synchronously, because the kit's scan flops have no asynchronous reset.
Registers that hold only data have no reset, and among them the output data,
tag and id registers are unknown until their first valid transfer. With
``test_mode`` at 1 the reset pins reach the synchronized resets directly, so
scan capture controls them.

While a domain is in reset, every clock gate of that domain is open. A
register behind a closed gate would otherwise see no edge during a synchronous
reset and keep its state.

6.3 Reset of one domain
-----------------------

Either domain can be reset alone. The effect of each reset is given in the
following table.

=======================  ================================  ========================
item                     ``rst_n`` (core domain)           ``presetn`` (APB domain)
=======================  ================================  ========================
shortest reset           four ``pclk`` periods             two ``pclk`` periods
slice and fabric ports   no transfer accepted, every       unaffected
                         valid 0, no credit granted
tracker and buffers      entries, free lists, training     unaffected
                         queue and credits cleared
core registers           reset values                      kept
predictor banks          cleared in 256 cycles after the   unaffected
                         reset (interface, section 6.1)
APB access               completes with ``apb_pslverr``    an access in progress
                         and has no effect                 causes no core write
clock gates              open in the core domain           open in the APB domain
=======================  ================================  ========================

The APB side sees the core reset through a synchronizer and ends a pending
access with ``apb_pslverr``. A request level that is still high when the core
leaves reset is answered with an error and has no effect (section 2.10).

6.4 Reset lengths and release order
-----------------------------------

``rst_n`` must be held low for at least four ``pclk`` periods, so that the
APB side's synchronizer sees every core reset and ends the access in progress
with ``apb_pslverr``. A shorter core reset that the APB side misses leaves its
request level up, and the core answers that level with an error, so the access
still ends. ``presetn`` must be held low for at least two ``pclk`` periods
(interface, section 6.3). An APB reset drops the request level at once, and
the core lowers its acknowledge within three ``clk`` cycles, long before the
APB side leaves reset, so the APB side never starts with a stale acknowledge.

The slice, the master and the fabric leave reset within 8 cycles of each
other, and every receiver waits 16 cycles after its own reset ends before it
grants its first credit (interface, section 6.2). Whichever side leaves reset
first, the sender's counter has been out of reset for at least 8 cycles when
the first credit arrives, so no credit is lost (*Bajada-cm coherence master:
design review*, S6). The master's sequencers of ``sl_wdat_credit`` and
``fb_rdat_credit`` follow the same wait.

6.5 Scan
--------

The block has eight scan chains. Chains 0 to 6 hold the ``clk`` domain, split
evenly, and chain 7 holds the ``pclk`` domain. No chain mixes the two domains,
so the chains need no lockup latches. The scan flops are swapped in at
placement and the chains are stitched after placement, so the RTL ties
``scan_out`` to 0 and leaves ``scan_in`` unread. Every clock gate, region or
leaf, has its test enable on ``scan_en`` and is open during shift.

The chains are stitched by location after global placement. Each ``clk``
chain takes one vertical stripe of the domain's flops, 1,337 each, and runs
down the stripe's left half and back up its right half, so both ends lie near
the north pins. Chain 7 holds the 58 ``pclk`` flops. The first stage of each
data synchronizer shifts straight into its own second stage, so no chain ends
on it and its output reaches no other flop. The four flops of the two reset
synchronizers keep their asynchronous reset, have no scan equivalent and stay
off the chains. In test mode the reset synchronizers are bypassed.

7 Clock gating and power
========================

7.1 Regions
-----------

An empty tracker stops the clock to everything but a small always-on part.
The region gates and the conditions loaded into their enable registers are
listed in the following table.

=====================  ===================================  ==================================
region                 clocks                               enable register loaded with
=====================  ===================================  ==================================
always on              port registers of valids and ids,    (no gate)
                       wake logic, entry valid bits,
                       credit counters, credit-grant
                       sequencers, send-engine control,
                       completion picker
intake                 slot registers of the port stage,    ``sl_req_valid``, or a request in
                       intake stages 1 and 2                the port register or in stage 1
tracker group 0 to 9   four entries each, with their age    a valid entry of the group, or an
                       bits                                 entry of the group chosen in stage
                                                            1 or held in stage 2
predictor              lookup and training pipeline,        ``sl_req_valid``, a request in the
                       four bank leaf gates                 port register, ``fb_crsp_valid``,
                                                            a combined response in the fabric
                                                            port register, or predictor busy
write buffer           macro clocks, hold and output data   ``sl_wdat_valid``, beats in the
                       registers                            hold, a line in the send engine,
                                                            or a beat being read
read buffer            macro clocks and output data         ``fb_rdat_valid``, a line in the
                       registers                            send engine, or a beat being read
APB                    ``pclk`` logic                       (no gate)
=====================  ===================================  ==================================

The predictor is busy while its training queue, its read or its write-back
buffer holds an update, or the clear after reset runs. Busy comes out of reset
at 1, so the clear starts at once.

Each region gate is a ``cm_clock_gate``, placed at the centre of the
registers and leaf gates that it clocks (section 9.5). Synthesis
adds leaf gates on every register bank with an enable, but not on a bank
whose synchronous reset takes priority over its enable. Each predictor bank
has a leaf gate of its own, enabled by the bank's ``ce_in`` alone. The domain
table has one as well, enabled by the core reset or a table register write,
because its registers reset synchronously and change at no other time. The
core registers of the APB bridge, ``SCOPE_FLOOR`` of revision 1.2 included,
reset with priority over their write enables, so they have no leaf gate and
are clocked by the ungated ``clk``. The banks
have no reset, so while the core domain is in reset every bank is enabled and
word 0 is written with zeros in every cycle. The clear after reset then writes
every word. Data at rest in a macro needs no clock.

7.2 Enables
-----------

Each enable register is loaded with the condition that its region will be
written at the next edge, and with 1 while the domain is in reset. A region
gate's clock edge comes earlier than the leaves' by the insertion delay of the
tree below it, so its enable is due earliest in the cycle. Every region-gate enable therefore comes from a
register. The valid pins ``sl_req_valid``, ``fb_crsp_valid``, ``sl_wdat_valid``
and ``fb_rdat_valid`` reach their enable registers through an OR gate, and are
the only inputs with logic in front of a flop. An enable taken straight from a
port drives only a leaf gate placed beside its port registers.

The enable register of tracker group g is loaded with the OR of three terms:

* a valid entry of group g
* the entry of group g that intake stage 1 chooses in this cycle (cycle 2)
* the entry of group g held in intake stage 2 (cycle 3)

The cycle-2 term opens the gate for the edge at the end of cycle 3, which
writes the entry. The cycle-3 term keeps it open for the edge at the end of
cycle 4, at which the new entry can already be granted, because its valid bit
reaches the enable register only at that edge. The valid term then holds the
gate open until the edge after the release. Without the cycle-3 term the edge
after the write finds the gate closed (*Bajada-cm coherence master: design
review*, M8).

The RTL asserts, for every region, that no register of the region is written
while the region's gate is closed.

7.3 Wake-up and light load
--------------------------

The gating follows the idea of *Hierarchical Power Management for Adaptive
Tightly-Coupled Processor Arrays* (Lari et al.), whose section 3 groups units
into common power domains switched by the protocol's own events, and whose
sections 3 and 4 weigh the size of a domain against the time spent switching
it. Bajada-cm does the same with clock gates. A tracker group is woken by an
allocation, when intake stage 1 chooses an entry in it, and sleeps after the
release of its last entry. Larger groups need fewer gates, while
smaller groups keep fewer idle entries clocked at light load.

No wake-up may lengthen a fixed latency. The entry is chosen in cycle 2 and
its group's enable register is loaded at the end of that cycle, so the gate
passes the edge at the end of cycle 3 that writes the entry. The predictor's
enable register is loaded from ``sl_req_valid`` at the edge that transfers the
request, so its gate passes the edge at the end of cycle 1 that samples the
bank address. A buffer's enable register is loaded from its valid pin at the
edge that registers a beat, one edge before the beat is written. Every enable
is set at least one edge before the write it serves.

The intake takes the lowest free entry, so a new entry's number is never above
the count of entries already live. At quarter load (section 7.4), one request
every 7.64 cycles, an entry is held between 70 cycles (CLAIM and KILL) and 77
cycles (READ, READ_EXCL and WRITEBACK) with little bus waiting (section 5.1),
74.2 cycles on average. About 9.7 entries are then live, and the quarter-load
run uses entries 0 to 10 only. These are in groups 0 to 2, so seven of the ten
groups stay gated.

7.4 Power runs and ratios
-------------------------

Three testbench runs give the power figures. Their windows are defined in the
following table. Every window carries a foreign snoop stream of one snoop
every four cycles at system scope, and the window registers stay at their
reset values.

=============  =============================================  ====================
window         requests                                       tracker
=============  =============================================  ====================
full load      a request waiting at the port in every cycle,  up to 40 entries
               at the sustained rate of section 5.2 (523.6
               per 1,000 cycles)
quarter load   a quarter of the full-load rate (130.9 per     up to 11 entries
               1,000 cycles), one request every 7 or 8
               cycles
idle           none                                           empty
=============  =============================================  ====================

In both loaded runs the predictor is first trained on 128 lines, and the
window's requests go to those lines at group scope, in the mix of 40% READ and
READ_EXCL, 20% WRITEBACK and 40% CLAIM and KILL, repeated in the fixed order
READ, READ_EXCL, WRITEBACK, CLAIM, READ, KILL, CLAIM, READ_EXCL, WRITEBACK,
KILL. Each window opens and
closes at a request's acceptance, or in the idle run at a fixed cycle, and the
run prints its start, its end, and its rates of accepted requests and foreign
snoops. The quarter-load run offers its requests at a fixed rate, taken from
the full-load figure, so a change of the sustained rate needs new case files.

Power is taken from the routed database with extracted parasitics at the
sign-off power corner, with the activity of each window. Standard-cell power is
total power less the macros' fixed power of section 8. The idle and
quarter-load figures are each divided by the full-load figure and held to the
targets of section 1.4. ``make power-ratio`` first checks the windows against
their definitions and fails on any of the following:

* a foreign snoop rate more than 2% away from 250 per 1,000 cycles
* an idle window that accepts a request
* a quarter-load rate more than 1% away from a quarter of the full-load rate

The full-load run fails by itself when the slice offers no request in some
cycle of its window.

The final netlist of release 1.4 (run R22), with its extracted parasitics,
gives the figures of the following table for these windows (``make
power-ratio`` in ``make signoff``, with the project's models of both SRAMs).

=============  ==================  ===========  ======  =====
window         requests per 1,000  std-cell mW  ratio   limit
               cycles
=============  ==================  ===========  ======  =====
full load      523.6               18.77        100%
quarter load   131.0               6.80         36.2%   40%
idle           0                   1.91         10.2%   15%
=============  ==================  ===========  ======  =====

7.5 Power by group
------------------

The standard-cell power of the idle and quarter-load windows is split by group
in the following table. The figures come from the routed netlist of an
earlier layout (``final.v`` with ``final.spef``, built before the domain-table
gate of section 7.1, not release 1.4's; the split has not been measured on
release 1.4) with the activity of each window. A group holds the
internal and switching power of its cells. A buffer of the ungated clock tree
is shared among the registers and leaf gates below it, and a buffer with a
region gate below it counts as trunk.

================================================  ===========  =============
group                                             idle mW      quarter mW
================================================  ===========  =============
domain table, 720 ungated flops and their leaves  1.10 (42%)   1.10 (15%)
other ungated flops (392) and their leaves        0.72 (28%)   0.73 (10%)
always-on leaf gates, their leaves and flops      0.41 (16%)   0.75 (10%)
clock trunk and region gates                      0.18 (7%)    0.20 (3%)
tracker groups 0 to 2                             0.00         1.50 (20%)
tracker groups 3 to 9                             0.00         0.05 (1%)
intake, predictor and data-buffer regions         0.00         0.93 (12%)
snoop-address compares                            0.01         0.42 (6%)
other logic and APB                               0.06 (2%)    1.79 (24%)
leakage                                           0.12 (5%)    0.10 (1%)
total                                             2.59         7.55
================================================  ===========  =============

The always-on part costs about the same in every window. The growth from idle
to quarter load comes from the gated regions and their logic. About ten
entries are live throughout the quarter-load window (section 7.3), so groups 0
to 2 never sleep and take about 0.5 mW each. Once an entry is live the snoop
address register is loaded at every snoop, and the compares of all 40 entries
toggle with it, those of the seven sleeping groups included (0.32 of the
0.42 mW). The rest of the logic is mostly the data paths of the buffers and
the intake and the port drivers.

The largest term in both windows was the domain table. Its registers reset
synchronously ahead of their write enable, so synthesis gave them no leaf gate
and they took every clock edge, although they change only in reset and at a
table register write. The leaf gate of section 7.1 now stops them between
those events. A table write reaches the registers at the same edge as before,
and no fixed latency changes. The synthesized netlist of the gated RTL has 392
flops on the ungated clock instead of 1,112. Taking the 1.10 mW out of every
window, full load included, gives the estimates of the following table. They
are not yet measured on a layout.

=============  =====================  =========================
window         ratio, current layout  ratio, domain table gated
=============  =====================  =========================
quarter load   39.96%                 about 36.3%
idle           13.7%                  about 8.4%
=============  =====================  =========================

The next largest term that the request stream controls is the compare of the
sleeping groups. Holding the snoop operand of a group at rest while the group
has no valid entry would save about a further 0.3 mW at quarter load.

8 Memories
==========

The block has eight single-port kit macros, listed in the following table.
The power figures are those that the power and IR analyses add for each
instance.

==================================  =================  =============  =====  ===================
instance                            kit cell           size (um)      mW     use
==================================  =================  =============  =====  ===================
``u_predictor/u_pred_bank0..3``     fakeram_256x64     16.72 x 42.00  0.8    predictor, 1,024
                                                                             entries each
``u_write_buffer/u_wbuf_ram0..1``   fakeram7_64x256    33.25 x 46.80  1.5    write buffer, even
                                                                             and odd beats
``u_read_buffer/u_rbuf_ram0..1``    fakeram7_64x256    33.25 x 46.80  1.5    read buffer, even
                                                                             and odd beats
total                                                  9,033 um2      9.2
==================================  =================  =============  =====  ===================

Inside each wrapper the kit macro is instance ``u_ram``. The macros have their
pins on one edge and a typical timing view only (218 ps clock to output, 50 ps
setup and hold), so sign-off derates them by 10% and timing figures that rest
on them are estimates. The kit ships no simulation model of
``fakeram7_64x256``, and its model of ``fakeram_256x64`` ORs each write into
the stored word, so a predictor bit once set never clears. The project
supplies its own model of both for the reset, scan shift, power and assertion
simulations.

9 Floorplan
===========

9.1 Outline
-----------

The block is flat. Its cells and eight macros fit one run, and a partition
boundary would cut the one-cycle snoop compare and the data buses. The core
area is

   core area = (standard-cell area after scan + 9,033 um2 of macros) / 0.56

and the core is 1.6 times as tall as it is wide. The tall shape gives the west
and east edges to the 610 slice and 669 fabric pins, and the data buses cross
the short side.

The first synthesis (first synthesis, runs/ record R1) gives 58,215 cells with
7,874.5 um2 of standard cells, and 8,621 um2 once the scan flops are swapped
in. The core area is then (8,621 + 9,033) / 0.56 = 31,525 um2, which is
140.4 um wide and 224.6 um tall. The plan's estimate of 48,000 instances is
corrected to the 58,215 cells of that run, which stay below the ceiling of
96,000.

The second-round RTL (second round, runs/ record R3) synthesizes to 55,180
cells, with 9,421 flops and 135 clock gates. The same rule then gives a core
138.2 um wide and 222.5 um tall. Placed, it reaches a slow-corner setup WNS
of -36.2 ps with ideal clocks.

The RTL is frozen at that second round, and the outline with it. The
floorplan script sets the die and core of the following table directly, so
that a later netlist cannot move them, and ``make check-floorplan`` fails on
any other die (``make check-floorplan-selftest`` shows it failing on a die
one row taller). The die area of 32,333 um2 is the specification's ceiling.

=================  =======================  ===========
item               size (um)                area (um2)
=================  =======================  ===========
die                142.56 x 226.80          32,333
core               138.24 x 222.48          30,756
=================  =======================  ===========

In the layout of run R9 the standard cells take 9,193 um2. Placement
spreads them at a target density of 0.55, with one free site each side of
every cell, because the denser placement of run R8 (0.62, no padding) left
the corners beside the buffer SRAMs nearly empty and 50,314 router markers
in a dense band through the centre, most of them on M2 and M3 pin access.

9.2 Pins
--------

The pins of each side, counted from interface, section 2, are given in the
following table with the edge length for each pin on the outline of section
9.1.

=====  ===========================================  =====  ========  ==========
side   ports                                        pins   edge um   um a pin
=====  ===========================================  =====  ========  ==========
west   ``sl_*``                                     610    222.5     0.36
east   ``fb_*``                                     669    222.5     0.33
north  ``apb_*`` (81), clocks, resets and test      103    138.2     1.34
       (22)
south  none                                         0      138.2
=====  ===========================================  =====  ========  ==========

At 0.33 um a pin the east edge still has six full M4 tracks (48 nm pitch) for
each pin. Each bus keeps its bits together and in order, and ``clk`` is at the
north centre.

9.3 Placement
-------------

The south half is the data plane. The write-buffer macros stand one above the
other near the west edge, facing west towards the slice write-data pins. The
read-buffer macros stand near the east edge in MY, facing east towards the
fabric read-data pins. Each buffer's output is registered beside its macros and
crosses the die on M6, over the macros, to a second register at its egress
edge. Only M5 and above pass over a macro, because the macros block M1 to M4.

The north half is the control plane. The predictor banks form a 2 x 2 block
in the north-west, the two columns facing each other across a channel that
holds the lane select and tag compare, with the intake between the block and
the slice request pins. The tracker, its compare array and the age arbiter sit
in the centre, where the request address arrives from the west and the snoop
address from the east. The fabric command, snoop and response logic lies along
the north-east, and the APB bridge, the synchronizers and the domain table
under the APB pins.

Macros are placed in R0 or MY only, with halos of 2 um and soft blockages in
channels under 10 um. The channel on a buffer's pin side is at least 20 um
wide, because the write data fans out to both macros, their outputs meet in a
2:1 multiplexer, and about five hold buffers stand on each macro input. The
fit on the outline of section 9.1 is shown in the following table.

=================================  ===================================================
item                               fit
=================================  ===================================================
buffer stacks, south half          two stacks 33.25 um wide and 93.6 um tall in a
                                   111.3 um half, each with its 20 um channel,
                                   leave 138.2 - 2 x (20 + 33.25) = 31.7 um
                                   between them
predictor block, north half        2 x 16.72 + 20 = 53.4 um wide and 84 um tall in a
                                   111.3 um half
buffer outputs over the macros     512 wires of the two output buses against about
                                   1,740 M6 tracks (64 nm pitch) in the south half
=================================  ===================================================

9.4 Power grid and IR drop
--------------------------

Signals use M1 to M7. The grid has M1 and M2 rails, M5 and M6 straps that
also cross the macros' M4 supply stripes, and M7, M8 and M9 straps. The M5
straps run at 10.8 um, twice the M6 pitch, because every M2 rail stacks a via
to each M5 strap it crosses, and the stacks take M3 and M4 tracks from the
pin access below. The first routing pass of run R8, with M5 at 5.4 um, left
three times the average router markers under the straps.

The limit of 3% at 1.25 times full-load power is checked at full-load power.
Static drop scales with current, so the limit there is 3% / 1.25 = 2.4% of
the supply on each rail. The block is fed from the bumps directly and has no
level below it, so it takes the whole limit.

Power enters from bumps at a 50 um pitch, alternating VDD and VSS, so each
bump of a rail serves about 5,000 um2. Each bump has a pad taken as 20 um
square, and an M9 strap of its own rail runs under every pad. Sign-off takes
its feed points spread over those straps under each pad, because one feed
point a bump forces all of the bump's current through one point and overstates
the drop by about a factor of two (design review, R10). The macros draw the
fixed power of section 8.

9.5 Clock tree
--------------

The clock enters at the north centre, and the tree is routed on M4 to M7.
The plan put its trunk on M5 and M6, but clock nets held to those two layers
overflowed global routing, because every leaf stacks vias through the M5
straps (runs/ record R5). Wire parasitics of the tree are estimated for M5.

Every register lies behind at most two clock gates: a region gate (section
7.1) and a leaf gate that synthesis inferred. The registers of one gate are
not placed together, because the data paths are laid out bit by bit across
the entries. A tracker group's registers span the die's height, and an
entry's leaf gate drives 65 registers spread over about 100 by 120 um. Each
gate therefore drives a subtree of its own, which the tree builder roots at
the centre of the gate's loads. Global placement still holds the region gates
beside the clock pin, where release 1.0 left them, and the tree stage moves
them. The tree is built as follows.

1. Every clock gate with two or more loads is placed at the centre of the
   bounding box of its registers and child gates, where its subtree starts.
   A region gate's enable comes from a register clocked by the leaves and
   has the cycle less the gate's earlier edge. A leaf gate's enable comes
   through logic from registers, and for the banks fed by a valid pin from
   that pin. The clock-gating setup and hold checks of sign-off time every
   enable against the gate's own clock edge.
2. Each gate is an ICG of the L flavour, x4 where more than 100 registers
   lie below it and x2 elsewhere. The synthesized ICGx1 of the R flavour
   took 30 to 65 ps to drive its subtree.
3. The builder clusters the leaves, up to 20 registers within 40 um each
   driven by a BUFx8, and builds an H-tree for the port and for each gate
   from BUFx4, BUFx8 and BUFx12. Every clock wire longer than 50 um is
   buffered. Its own latency balance is not used: it padded the root
   branches with up to 16 BUFx12 to the latency that it predicted for the
   gated subtrees, and left the latest registers no earlier.
4. Early subtrees are padded from the arrivals measured at SS on placement
   parasitics. Only register clock pins count, SRAM and gate clock pins do
   not. The tree is walked from the clock port, and a subtree whose earliest
   register lies more than 95 ps before the latest register of its clock
   gets BUFx2 buffers ahead of its input, as many as its own latest register
   allows, before its children are looked at. Registers that share a leaf
   net with a later subtree get a chain of their own. A first pass keeps one
   buffer delay inside the window at both ends, and a second fills it.
5. Every SRAM hangs on a clock gate and gets a buffer at its clock pin and
   one every 40 um back to its gate, because the predictor's bank gates drove
   their SRAMs at up to 406 ps of slew in run R8. An early SRAM gets enough
   buffers to arrive 100 ps ahead of the median register, a lead that its
   clock-to-output time covers at the fast corner.

The pads of step 4 are set on placement parasitics, and routing moves the
arrivals. After routing, each later ECO round may therefore change the tree
in two ways, each judged again on its own routed result. A port register
more than 45 ps after the mean, or a register that launches a path under
+10 ps of setup, loses pads on its own clock path, nearest first, where
every register clocked through the pad keeps 20 ps of setup and no port
register below it falls more than 45 ps before the mean. A late port
register with no pad to lose has up to three buffers of its clock path
sized to the stronger cell of their function that clocks it earliest,
under the same conditions and with the clock slew of their loads under
54 ps at SS.

With leaves of 30 registers within 60 um on BUFx4 (run R8), 1,309 of 9,421
clock pins were over the 60 ps slew limit at TT. The root nets carry no
double-spacing rule, because global routing overflowed on them and dropped
the rule one net at a time.

Within each leaf net the scan chain runs from the latest clock to the
earliest, so that no shift step needs a hold repair, and the buffers that the
reordering leaves without a load are removed. Hold repair may use the
``HB*xp67`` delay cells.

The targets of the tree, at SS on extracted parasitics in ``func``, are a
spread of ``clk`` arrival over the register clock pins of at most 120 ps and
a mean of at most 480 ps, with the clock slew under 55 ps at TT and the port
registers within 62.5 ps of the mean at SS.

9.6 Hold and tree recovery of release 1.3
-----------------------------------------

Release 1.1 (run R14) closed with 2,098 hold cells and 2,156 clock-tree
buffers besides its 136 clock gates, and ``clk`` reached its registers at SS
between 475 and 609 ps (spread 133 ps, mean 538 ps). Release 1.3 is a new
build of the same outline, pins, grid and macro places with the same clock
period, uncertainty, derates and port budgets, and this section gives the
causes of those cells and what the build changes.

**Port input registers.** A slice or fabric input has a minimum input delay of
0 at the mean register arrival ``a_m`` (section 10.2). Its register at ``a_r``
then needs a data delay ``d`` of at least

``1.05 a_r - 0.95 a_m + 10 ps + t_hold``

where the mean enters through the input delay's reference pin, the register
nearest the mean, so that both terms are clock paths derated by 5% below
their common point and the common part cancels. With ``a_r = a_m = 538 ps``
at SS and no common part this is 53.8 + 10 ps plus the flop's hold time (4
ps at FF in the tree-stage reports), about 60 ps against the 10 to 25 ps of
the input buffer and wire, so each of the 657 registered input bits took
1.55 delay cells on average in R14. Each picosecond by
which the register is clocked after the mean adds 1.05 ps to the need and
each picosecond before it removes as much, down to the 45 ps that the
port-skew aim of 55 ps leaves. In R14's tree the registers of the read and
write data captures sat behind leaf gates whose subtrees spanned the die, up
to 67 ps after the mean. Release 1.3 moves every clock gate that clocks registers, all of which
sample slice or fabric inputs, up the tree, one driver at a time, until its
registers' mean lies 25 ps before the clock mean, never letting one fall
more than 45 ps before it (``flow/port_clock.tcl``). The move runs after the
balance of section 9.5, steps 4 and 5, which does not run again, and a gate
that clocks no register (the predictor's bank gates) is never moved. A gate
whose registers spread over more than 20 ps cannot reach the aim and stops
at the limit. The inside budgets of
715 and 590 ps lose at most those 45 ps, and at the tree stage of release 1.1
the worst path from an input had 137.8 ps of setup slack.

**Scan steps.** A shift step from a flop on an early leaf to one on a later
leaf needs the difference in arrival plus the derates of both branches below
their common point, and with chains of about 1,337 flops there were 1,262
leaf-net crossings in the seven ``clk`` chains (section 6.5). At the tree
stage every one of the 589 scan hold cells
stood on a crossing between leaves of different parents, and none on a step
within a leaf or between leaves of one parent. Release 1.3 takes each chain's
leaf nets in a walk of the clock tree, the latest subtree first at every
branch, and the flops of a leaf from the latest to the earliest. A crossing
then mostly joins two leaves of one parent, whose common point is deep, and
sibling leaves lie close together. An order of all leaf nets by arrival was
tried first (run R17): it left 228 scan hold cells at the tree stage but
lengthened the chains from 52.8 to 89.8 mm of flop-to-flop distance, where
the walk leaves 92 cells and 75.3 mm on the same placement. A lockup latch at
the remaining crossings was not needed for the count below.

**Register paths and SRAM pins.** These keep release 1.1's causes, the skew
within the balance window of 95 ps and the SRAMs' early clocks (section 9.5,
step 5), and no change is made to them.

The hold cells of each class are given in the following table. The tree-stage
counts are those of the tree's own hold repair on placement parasitics for
the folded RTL, and the expected final count scales each class by its ratio
of final to tree-stage count in R14, whose tree stage held 757 port-input,
580 scan and 246 other hold cells (1.35, 1.16 and 1.64).

====================  =========  ================  ================  ==============
class                 R14 final  tree stage,       tree stage,       expected final
                                 release 1.1 flow  release 1.3 flow  release 1.3
====================  =========  ================  ================  ==============
port inputs           1,019      706               485               about 650
scan shift steps      670        597               228               about 265
register paths, SRAM  408        324               427               about 700
total                 2,098      1,627             1,140             about 1,600
====================  =========  ================  ================  ==============

The register class grows because the port registers that now clock early
launch their own paths earlier. The expected total stays above the target of
1,000 cells.

Release 1.3's run of record (R18) was built with the tree walk of the scan
chains above and a tracker whose response decode no longer feeds an adder.
Its tree stage held 1,345 hold cells (port inputs 497, scan 106, the rest
742), and ``make hold-trace`` on its final database counts 1,896: port inputs
811, register paths 576, scan paths 199 and SRAM pins 310. The register and
SRAM classes came out above the expectation, mostly at the read and write
buffers' data registers, whose port gates the tree stage moves early.

**Tree cells.** The buffers of R14's final tree by kind are given in the
following table, with the count expected from release 1.3, whose tree stage
keeps release 1.1's builder settings and balance (1,227 builder buffers at
the tree stage in both flows).

=============================================  ======  ========================
kind                                           R14     release 1.3, expected
=============================================  ======  ========================
leaf buffers (BUFx8, up to 20 sinks)           764     about 760
branch buffers (BUFx12)                        480     about 480
balance pads (BUFx2, section 9.5 step 4)       693     about 690
wire and length repeaters of the repair        206     about 200
SRAM clock buffers                             10      10
splits by the later rounds                     3       a few
clock gates                                    136     136
=============================================  ======  ========================

**Gates whose subtrees span the die.** The latest registers sit behind a
region gate and a leaf gate, each with a subtree of three or four buffer
levels, because the data paths are laid out bit by bit (run R12). Two ways
of cutting that depth were built to the tree stage of the folded RTL and
are not used:

* A copy of a gate for each region of at most 60 um a side, each driving
  the loads of its region from the same enable (216 to 240 copies). The
  latest register before the balance came from 640 to 577 ps, but the
  builder gave each copy a subtree of its own: 1,713 builder buffers against
  1,227, and 250 um2 more cell area. Regions of 40 and 50 um gave 2,189 to
  2,719 builder buffers.
* Gates at the leaves, a copy for every 16 loads within 24 um that drives
  them with no tree (1,024 copies). The latest register came to 500 ps and
  the builder made only 423 buffers, but the copies added 280 um2 of cell
  area, the tree stage's hold repair used 2,110 cells (536 of them at SRAM
  pins, whose clocks then came early), and every copy's clock pin (2.27 fF)
  switches in idle, about 0.9 mW more at 800 MHz and 0.7 V. At the tree stage
  the worst enable of a copy had 336 ps of setup slack, and the enable of
  ``u_predictor.u_bank_gate1`` 12.3 ps against 14.1 ps without copies.

The targets of section 9.5 (spread 120 ps, mean 480 ps) therefore stay
missed in release 1.3, with a mean of about 540 ps and a spread of about
130 ps expected from the unchanged builder and balance. R18's final tree
holds 2,218 buffers (leaf 754, branch 503, balance pads 695, SRAM 10, repair
194, splits by the later rounds 62) and 136 clock gates.

10 Timing constraints
=====================

10.1 Clocks
-----------

Setup is checked with 35 ps of uncertainty and hold with 10 ps, on both
clocks and in both modes. On-chip variation is 5% (derates of 0.95 and 1.05),
and the macros are derated by 10% because they have a typical view only.
Timing is signed off at the slow and fast corners with extracted parasitics.
``scan_en`` and ``test_mode`` are constant in each mode (section 6.1).

10.2 Interfaces
---------------

The outside delay of each interface and the budget that it leaves inside the
block are given in the following table. The shift mode keeps the same outside
delays on the functional ports.

================  ======  ==================  ===============================
interface         clock   outside delay       inside budget
================  ======  ==================  ===============================
slice ``sl_*``    clk     500 ps              1,250 - 500 - 35 = 715 ps
fabric ``fb_*``   clk     625 ps              1,250 - 625 - 35 = 590 ps
APB ``apb_*``     pclk    4.5 ns              10 - 4.5 - 0.035 = 5.465 ns
scan, shift mode  both    40% of the period   10 - 4 - 0.035 = 5.965 ns
================  ======  ==================  ===============================

Every slice and fabric port is registered beside its pin, with no logic
between the pin and the flop or between the flop and the pin, except
``fb_cmd_ready``, which steers the command and skid registers directly
(section 2.1). The four valid pins that also wake a region reach its enable register through an OR gate
(section 7.2), within the same budget. The 590 ps of a fabric path must carry
the wire from the pin, the skew at the port register and its setup, and
sign-off checks the budgets and the skew at the port registers.

The outside delays count from the mean clock arrival at the registers, taken
from the built tree at each corner, and the minimum input and output delays
are 0. A port register clocked later than that mean therefore needs the
difference as hold delay on its input path, and a port register must lie
within 62.5 ps of the mean at every corner (5% of the period). From release 1.3 the clock gates
whose registers all sample inputs are clocked up to 45 ps before the mean
(section 9.6), which the input budgets of 715 and 590 ps carry, and every
output register keeps its place in the tree, because an output register
clocked early would need the lead as hold delay on its output path.

10.3 Exceptions
---------------

The timing exceptions and their reasons are listed in the following table.

======================  ============================  ================================
paths                   exception                     reason
======================  ============================  ================================
``clk`` and ``pclk``    maximum delay of 1.25 ns,     every crossing goes through a
                        clock latency ignored         two-flop synchronizer or is a
                                                      word that the handshake holds
                                                      stable while its level is up,
                                                      and one ``clk`` period bounds
                                                      the skew between them
``clk`` and ``pclk``    no hold check                 hold has no meaning between
                                                      asynchronous clocks, and the
                                                      maximum delay stays
``rst_n``, ``presetn``  maximum delay of 1.25 ns, no  both pins reach only the reset
                        hold check                    synchronizers, and the bound
                                                      keeps the release within one
                                                      core cycle
======================  ============================  ================================

11 Verification
===============

11.1 Protocol models
--------------------

Two Murphi models check the protocol at the smallest sizes at which requests
collide. ``make model`` runs three configurations with rumur on four threads,
outside CI, each under a time limit within five minutes. ``make model-faults``
runs ten fault configurations on one thread, and each must stop with its
expected error. Each fault configuration reverses one rule, and its
counterexample is listed in *Bajada-cm coherence master: design review*,
section 3. The passing configurations are given in the following table.

==============  ===============  ========================================  =========  ==================
run             model            configuration                             states     time
==============  ===============  ========================================  =========  ==================
message-pair    ``cm_message``   two home masters with two entries each,   26,457     3 s
                                 one line
message-scopes  ``cm_message``   two home masters with one entry each and  2,253,377  221 s on three
                                 a remote master outside the home group               threads (60 s
                                 on the home chip (revision 1.2)                      search, 161 s
                                                                                      liveness)
pipeline        ``cm_pipeline``  three entries, two lines, cycle by cycle  382,770    146 s, two threads
                                                                                      (29 s search,
                                                                                      117 s liveness)
==============  ===============  ========================================  =========  ==================

The message model holds each master's slice copy of the line (Invalid, Shared
or Modified, with one of three values), its tracker entries and memory. Its
fabric orders the commands of the line in one sequence, reflects each to every
master in its scope, combines the partial responses by interface, section 5.4,
and carries read and write data as messages that can be held back for any
time. A message that a state does not expect is an error. The model checks the
following properties:

* at most one owner, an owner being a Modified copy or a READ_EXCL whose data
  is on its way
* an owner excludes every other copy
* every copy holds the latest value
* memory holds the latest value while no slice holds the line Modified
* one slice's requests leave in acceptance order
* a read returns the latest value
* a combined response for an entry that is not waiting for one is an error
* a CLAIM is never granted without a copy to upgrade
* a WRITEBACK is never dropped while its slice holds the line
* no deadlock, and from every state a state with every entry free can be
  reached (rumur liveness)

The message model leaves out timing and backoff, so the livelock of section
3.2 is left to the testbench. Credit counters are unbounded delays and a line
moves as one message, without beats. Illegal commands, resets and training
are left out. With the remote master the home masters have one entry
each, and the remote master issues READ and READ_EXCL only. A configuration
with two entries on each home master beside the remote master explored 12.9
million states in 400 s without an error and without finishing, and was cut
back. A second master outside the home group is not modelled, so the case of
two remote masters in design review row S2 is not run.

Revision 1.2 settles whether the scope floor only removes behaviour from the
message model. The model chooses every first broadcast's scope freely. A home
master chooses group or system scope, and the remote master its own group or
system scope. Floors 2 and 3 keep only the system-scope choices, which the
model already explores. Chip scope was left out, so floor 1 needed an
extension. With the remote master on another chip, chip scope reaches what
group scope reaches for every modelled master and is judged the same by the
fabric. With the remote master on the home group's chip, chip scope reaches
every master like system scope, but a chip-scope DONE does not clear the
home's record of copies outside the home group (section 4.1). The model now
places the remote master on the home chip and lets a home master's
invalidating command also choose chip scope. Its other commands, and the
remote master's, act at chip scope exactly as at system scope and are left to
that choice. The message-scopes run below is that of revision 1.2. Release
1.1's model explored 1,256,821 states in 105 s on three threads.

The message model settles the following rules, which this specification
adopts:

* the slice answers the fabric's snoops of its own cache, and a snoop changes
  the slice's copy only when this master answers NULL (section 4.3)
* a line being written back stays Modified and read-only in the slice until
  the WRITEBACK completes (section 4.2)
* SCOPE_TOO_SMALL is judged when the later command is ordered, and the home
  records copies outside the home group (section 4.1)
* a line is lost only to a snoop that this master answers NULL (section 3.3)

The pipeline model runs one rule for each ``clk`` edge with three entries, each
a tracker group of its own. It holds the request port register, intake stages
1 and 2 with their wait pointers, the free-entry register, the entries with
valid, state, ready, protection, wait pointer and tail bit, the age matrix, the
grant and command registers, the snoop compare and partial-response stages,
the combined-response port register, the window and release, ``sl_req_ready``
and the group enable registers. As in the RTL, stage 1 chooses the entry in
cycle 2 and holds its request while no entry is free. At each edge the
environment chooses a request to one of the two lines, a foreign snoop or the
next reflection, a combined response and the end of a data phase. The model
checks the following properties:

* at most one valid entry of a line waits for no other
* grants to one line follow acceptance order, and no entry is granted while
  it waits
* no wait pointer names a released entry or an entry of another line
* a new entry waits only for the tail of its line, and a line has one tail
* no tracker group is written while its gate is closed
* a foreign snoop ordered after an unreleased reflection of its line gets
  RETRY
* the free-entry register matches the entries, so stage 1 moves on only with
  a free entry, and no request is taken while the port register holds one
* the pipeline drains (rumur liveness), and nothing deadlocks

The pipeline model leaves out ``fb_cmd_ready`` back-pressure, backoff,
SCOPE_TOO_SMALL and LOST, lost flags, line slots, data, the buffers and the
predictor, and its foreign snoops are to one line only. Without line slots a
request leaves the port register whenever stage 1 is empty or moving on, so
the only stall in the model is the wait of stage 1 for a free entry (section
2.1). A retried entry is ready again one edge after its RETRY, as with a
backoff count of 1. The fault configuration pipeline-r6-review keeps only the
valid term of the group enable, since no entry is chosen in cycle 1, and the
write of the new entry then finds its gate closed, as in *Bajada-cm coherence
master: design review*, M9.

11.2 Reference model
--------------------

The reference model (``model/refmodel.py``) is a transaction-level model
written from this specification and the interface document. It covers scope
choice with the predictor and its training, the domain table, completion
status, the data moved, the order for each line, lost lines and the fabric's
combining rules. Where the interface leaves a result open, such as the scope
of a request whose lookup and entry fall in different cycles, it expects
either outcome. Revision 1.2 adds the scope floor. A request pushed before a
``SCOPE_FLOOR`` write whose entry is written while the write may be crossing
expects either floor, and a request pushed after the write expects the new
one. It generates each run's stimulus and expected results into
``tests/cases/`` from a fixed seed, and ``--check`` regenerates them and
compares.

11.3 Testbench
--------------

The self-checking testbench ``bajada_cm_tb`` is written from the documents,
not from the RTL. It contains a fabric that orders commands, reflects them,
returns each combined response exactly 64 cycles after the command's
acceptance and holds a memory of lines, a slice, an APB master and the
checkers. Every run checks that each request completes exactly once with the
expected status, that read and writeback data are right, that commands to one
line leave in acceptance order and at the expected scope, that no two masters
own a line at once, that no port transfers while its logic is in reset, and
that credits are conserved. A command answered SCOPE_TOO_SMALL must be sent
again at system scope and transferred on ``fb_cmd`` exactly 4 cycles after the
response (section 3.1). Each other command transferred in between may delay it
by one cycle more. The runs are listed in the following table. All runs
together must take under 40 seconds.

=====================  =======================================================
run                    covers
=====================  =======================================================
``+test=workload``     after training 128 lines, 4,400 requests one every
                       two cycles with ``TRAIN_DROPS`` read as 0, then the
                       full load of section 7.4, which prints
                       ``FIGURE requests_per_kcycle``, its power window and
                       ``FIGURE train_drops``, and fails if the slice offers
                       no request in a cycle of the window
``+test=quarter``      quarter load of section 7.4, power window,
                       ``TRAIN_DROPS`` read as 0
``+test=idle``         idle window of section 7.4
``+test=latency``      uncontended latencies, prints
                       ``FIGURE request_to_broadcast_cycles`` and
                       ``FIGURE snoop_to_response_cycles``
``+test=collisions``   requests to one line in a row, two lines interleaved
                       with shuffled and late write data, a release in each
                       cycle of a colliding request's intake with windows of
                       0 and 2, then ``hold_credits``: the credits of a late
                       line spent on a WRITEBACK in the hold, with every
                       WRITEBACK completing
``+test=race``         write data held by fabric credits and late read data
                       with the line snooped, retry and SCOPE_TOO_SMALL
                       ending protection, two masters racing for one line,
                       the livelock case of section 3.2 with fixed fabric
                       timing, backoff and retry counting, lost CLAIM and
                       WRITEBACK, a WRITEBACK waiting behind a protecting
                       entry, a lost WRITEBACK with late beats and its tag
                       reused, scope widening against an earlier command
                       and against a copy on the other chip, the known limit
                       of section 3.3, then ``intake_snoop``: a CLAIM or
                       WRITEBACK meeting a foreign invalidating snoop in the
                       intake, from one cycle before its transfer to three
                       after it and at the head of a full intake
``+test=credits``      back-pressure on ``fb_cmd_ready`` and on every credit
                       channel, read beats far apart, out of order and
                       interleaved, the first request after idle into a
                       sleeping group, 40 entries or 32 slots of either
                       buffer taken with requests waiting in the intake, a
                       WRITEBACK waiting for a slot while the slice holds a
                       late line's credits, both orders of reset release,
                       then ``slot_beat``: a waiting WRITEBACK's beat 0 in
                       the cycle it takes the slot, with a CLAIM behind it
``+test=resets``       each reset alone in mid-traffic, a request from the
                       first cycle after the core reset, a core reset and an
                       APB reset during an APB write
``+test=apb``          reset values, every register, W1C, unmapped
                       addresses, the domain table's effect on scope, region
                       9 with group 10 read back and looked up after three
                       writes to region 15
``+test=scope``        training table rows, chip scope for an unknown line
                       and group scope after training, another tag at the
                       same index, SCOPE_TOO_SMALL and the repeat at system
                       scope, a lookup and a training write in one bank, two
                       updates to one word, training at the quarter-load
                       rate, the queue overrun by 40 updates to one word
``+test=errors``       illegal commands, credit overflows, a write beat with
                       no WRITEBACK, a combined response for no entry
``+test=entries``      requests that fill the 40 entries in order, then in
                       every entry a lost CLAIM with windows of 0, two
                       retries and the second backoff, stray read beats to
                       queued and released reads, 32 slots of each
                       buffer reused, and SCOPE_TOO_SMALL in every entry
                       with no other command near its repeat
=====================  =======================================================

11.4 Assertions and scripts
---------------------------

The RTL asserts that no register of a region is written while the region's
gate is closed (section 7.2). Each unit also asserts its own invariants, among
them one grant at a time, credit counts within 128, free lists that match
their entries, and no read and write of one macro in one cycle. Every
assertion is qualified with the raw reset pin of its domain (``rst_n`` or
``presetn``) and the synchronized reset, so none is checked while the domain
is in reset.

The rule on the first write beat (interface, section 4.3) is asserted at the
port as ``wdat_first_beat``. A beat fails it when its tag is that of a
WRITEBACK transferred in the same cycle or in one of the two cycles before.
The testbench's slice sends the first beat exactly three cycles after the
transfer, so every run of section 11.3 meets the rule at its limit. Synthesis
reads the RTL without assertions, and the synthesized netlist is the same
with and without this one.

The project's own scripts are listed in the following table.

========================  ======================================================
script                    checks
========================  ======================================================
``make reset-xcheck``     four-state simulation of the netlist (Icarus) from
                          unknown registers through the shortest resets; no
                          control output is unknown in cycles 300 to 399 after
                          release, each data output is known while its valid
                          is high, and every word of the four predictor banks
                          is known after the clear
``make scan-shift``       chain file against the netlist (clock of each chain,
                          SI links, every scan flop on one chain), then a random
                          pattern shifted through every chain with the polarity
                          traced from the cells
``make check-floorplan``  placed design against the floorplan and scan targets
                          (utilization, keep-outs, pin sides, macro orientation,
                          chains traced port to port, routing layers), in CI
``make check-sources``    IR feed points of the sign-off configuration against
                          the floorplan's pads and M9 straps
``make power-ratio``      idle and quarter-load standard-cell power against full
                          load (section 7.4)
``make vt-share``         SLVT share of the standard cells by count, with their
                          area share for information
``make assert-cases``     the bench case ``wdat_early``, whose slice sends the
                          write beats of its second WRITEBACK two cycles after
                          the transfer, must be stopped by ``wdat_first_beat``
                          with no earlier failure, and a run that ends with
                          ``BENCH PASS`` fails
========================  ======================================================

Each was seen to fail once on a bad input (``make netsim-selftest`` repeats
those of the two simulations). ``make assert-cases`` fails on a bench built
without assertions and on a case that keeps the rule. Its case is not one of
the runs of section 11.3, because sign-off counts a run that fires an
assertion as failing and takes twelve runs at most.

11.5 Coverage and mutants
-------------------------

From the first landing whose testbench passes, the runs must catch 26 of 30
mutants drawn over all modules and 14 of 20 in control logic. From RTL freeze
on, all runs together must reach 90% of the RTL's lines and of its branches.
The results of ``make test`` with the twelve runs of section 11.3 are given in
the following table. The bench, coverage and mutant items all pass, and the
gate-level and physical items were not run.

==========================  ==========  ===============================
item                        required    result
==========================  ==========  ===============================
mutants, all modules        26 of 30    29 of 30, 1 more proved
                                        equivalent
mutants, control logic      14 of 20    20 of 20
lines                       90%         100% (1,062)
branches                    90%         100% (455)
==========================  ==========  ===============================

The one survivor is listed in the following table.

=============================================  ==============================
change                                         effect
=============================================  ==============================
``cm_clock_control``, ``entry_valid[10]``      the clock of group 2 runs in
held at 1 in the wake term of group 2          every cycle, power only
=============================================  ==============================

Every register on a group clock loads only on reset, on a write into its entry
or while its entry is valid, and the RTL asserts that the gate is open for
each of these (section 11.4). A gate that opens more often than needed
therefore changes no output in any cycle, and no run can see it at the ports.
The testbench must not probe inside the design, so it cannot check the enable
register either. The proof of equivalence did not finish in its time limit,
so the mutant is counted as a survivor.
