.. ===========================================================================
.. interface.rst    ports, registers and protocol rules of bajada_cm
.. ===========================================================================

=========================================
Bajada-cm coherence master: interface
=========================================

1 Overview
==========

Bajada-cm connects one L3 slice to the coherent fabric. The slice side
(``sl_``) carries requests, completions and line data. The fabric side
(``fb_``) carries broadcast commands, snoops, partial and combined responses
and line data. An APB slave (``apb_``) on its own clock programs the windows,
the memory-domain table and the slice number, and reports status. The values
below hold for ``ENTRIES`` = 40.

All ``clk``-domain ports are sampled and driven on the rising edge of ``clk``.
Every output is driven from a register. A cycle is one ``clk`` period. A
valid/ready channel transfers in each cycle in which both are 1 at the rising
edge. A valid-only channel transfers in each cycle in which valid is 1.

2 Ports
=======

2.1 Clocks, resets and test
---------------------------

The clock, reset and test ports are listed in the following table. All are on
the north edge.

============  =====  =====  ====================================================
port          dir    width  description
============  =====  =====  ====================================================
clk           in     1      core clock, 800 MHz
rst_n         in     1      core reset, active low, asynchronous to ``clk``
pclk          in     1      APB clock, 100 MHz, asynchronous to ``clk``
presetn       in     1      APB reset, active low, asynchronous to ``pclk``
scan_en       in     1      scan shift enable, 0 in functional mode
test_mode     in     1      1 during scan test; reset pins then reach the
                            synchronized resets directly
scan_in       in     8      scan chain inputs; chains 0 to 6 in the ``clk``
                            domain, chain 7 in the ``pclk`` domain
scan_out      out    8      scan chain outputs, same order
============  =====  =====  ====================================================

2.2 Slice interface
-------------------

The slice ports are on the west edge. Their names and widths are given in the
following table.

==================  =====  =====  ==============================================
port                dir    width  description
==================  =====  =====  ==============================================
sl_req_valid        in     1      request valid
sl_req_ready        out    1      request accepted when 1
sl_req_addr         in     50     physical address; bits [6:0] are ignored
sl_req_cmd          in     3      command (table in 3.1)
sl_req_tag          in     8      slice's request tag
sl_rsp_valid        out    1      completion valid, one cycle per completion
sl_rsp_tag          out    8      tag of the completed request
sl_rsp_status       out    2      completion status (table in 3.3)
sl_wdat_valid       in     1      write-data beat valid
sl_wdat_data        in     256    beat data
sl_wdat_tag         in     8      tag of the WRITEBACK that the beat belongs to
sl_wdat_beat        in     2      beat number within the line
sl_wdat_credit      out    1      one write-data credit returned to the slice
sl_rdat_valid       out    1      read-data beat valid
sl_rdat_data        out    256    beat data
sl_rdat_tag         out    8      tag of the READ or READ_EXCL
sl_rdat_beat        out    2      beat number within the line
sl_rdat_credit      in     1      one read-data credit returned by the slice
==================  =====  =====  ==============================================

2.3 Fabric interface
--------------------

The fabric ports are on the east edge. A line address is PA[49:7]. An ``id``
on a command, a combined response and a data beat is the tracker entry number
(0 to 39).

==================  =====  =====  ==============================================
port                dir    width  description
==================  =====  =====  ==============================================
fb_cmd_valid        out    1      command valid
fb_cmd_ready        in     1      command accepted when 1
fb_cmd_addr         out    43     line address
fb_cmd_type         out    3      command (table in 3.1)
fb_cmd_scope        out    2      scope (table in 3.2)
fb_cmd_group        out    4      target group at group scope, else 0
fb_cmd_id           out    6      entry number
fb_snp_valid        in     1      snoop valid
fb_snp_ready        out    1      snoop accepted when 1
fb_snp_addr         in     43     line address
fb_snp_type         in     3      command of the snooped request
fb_snp_id           in     6      originator's entry number
fb_snp_own          in     1      1 when this master is the originator
fb_prsp_valid       out    1      partial response valid
fb_prsp_resp        out    2      partial response (table in 3.3)
fb_prsp_id          out    6      ``fb_snp_id`` of the snoop answered
fb_crsp_valid       in     1      combined response valid
fb_crsp_id          in     6      entry number
fb_crsp_resp        in     2      combined response (table in 3.3)
fb_crsp_group       in     4      home group of the line
fb_wdat_valid       out    1      write-data beat valid
fb_wdat_data        out    256    beat data
fb_wdat_id          out    6      entry number
fb_wdat_beat        out    2      beat number within the line
fb_wdat_credit      in     1      one write-data credit returned by the fabric
fb_rdat_valid       in     1      read-data beat valid
fb_rdat_data        in     256    beat data
fb_rdat_id          in     6      entry number
fb_rdat_beat        in     2      beat number within the line
fb_rdat_credit      out    1      one read-data credit returned to the fabric
==================  =====  =====  ==============================================

2.4 APB interface
-----------------

The APB ports are on the north edge and belong to the ``pclk`` domain. The
slave follows the AMBA APB protocol with wait states and error response.

==================  =====  =====  ==============================================
port                dir    width  description
==================  =====  =====  ==============================================
apb_psel            in     1      select
apb_penable         in     1      access phase
apb_pwrite          in     1      1 for a write
apb_paddr           in     12     byte address; bits [1:0] are ignored
apb_pwdata          in     32     write data
apb_prdata          out    32     read data, valid with ``apb_pready``
apb_pready          out    1      access complete
apb_pslverr         out    1      access failed, valid with ``apb_pready``
==================  =====  =====  ==============================================

3 Codes
=======

3.1 Commands
------------

The same 3-bit code is used on ``sl_req_cmd``, ``fb_cmd_type`` and
``fb_snp_type``. Codes 5 to 7 are illegal on ``sl_req_cmd`` and are never
broadcast.

====  ==========  ============  ==========================================
code  command     data          meaning
====  ==========  ============  ==========================================
0     READ        fabric→slice  shared copy of the line
1     READ_EXCL   fabric→slice  exclusive copy, read with intent to modify
2     CLAIM       none          upgrade of a held shared copy
3     KILL        none          invalidate all other copies
4     WRITEBACK   slice→fabric  modified line to memory
====  ==========  ============  ==========================================

A snoop of type READ_EXCL, CLAIM or KILL invalidates other copies. A snoop of
type READ or WRITEBACK does not.

3.2 Scopes
----------

====  ========  ==============================================
code  scope     masters reached
====  ========  ==============================================
0     group     the target group and the originator
1     chip      every master of the chip
2     system    every master of the system
====  ========  ==============================================

3.3 Responses and status
------------------------

The partial response, combined response and completion status codes are
listed in the following table.

====  ===================  =====================  ===========================
code  ``fb_prsp_resp``     ``fb_crsp_resp``       ``sl_rsp_status``
====  ===================  =====================  ===========================
0     NULL                 DONE                   OK
1     RETRY                RETRY                  LOST
2     LOST                 SCOPE_TOO_SMALL        ERROR
3     (not used)           LOST                   (not used)
====  ===================  =====================  ===========================

4 Slice protocol
================

4.1 Requests
------------

A request is transferred on ``sl_req`` when ``sl_req_valid`` and
``sl_req_ready`` are both 1. The slice holds ``sl_req_valid`` and the
request's fields until the transfer. ``sl_req_ready`` is driven from a register and
is 0 while the intake cannot take another request. A request that finds no
free entry, or no free line slot of the buffer that its command needs, waits
at the head of the intake and takes the first one released, in the cycle
after the release. No entry is held in reserve. A WRITEBACK takes its write
slot while it stands in the port register. The slice must not reuse a tag
until that tag's completion has been seen on ``sl_rsp``. The slice holds a
completion slot for every outstanding request, so ``sl_rsp`` has no flow
control.

An illegal command (codes 5 to 7) is accepted, takes no entry and no slot, is
never broadcast, completes with status ERROR and sets ``STATUS.ILLEGAL_CMD``.

4.2 Completions
---------------

Each accepted request completes exactly once on ``sl_rsp``. A READ or
READ_EXCL completes with OK in a cycle after its fourth beat has been sent on
``sl_rdat``. A WRITEBACK completes with OK in a cycle after its fourth beat
has been sent on ``fb_wdat``. CLAIM and KILL complete with OK after their
combined response DONE. A request whose combined response is LOST completes
with LOST and moves no data. A LOST WRITEBACK completes only once all four of
its beats have arrived from the slice and been discarded, so its tag cannot
be reused while a beat is still in flight. Completions of different requests
may be given in any order.

4.3 Write data
--------------

The slice sends the four beats of a WRITEBACK on ``sl_wdat`` with the
request's tag, only after the WRITEBACK has been transferred on ``sl_req``.
The first beat must be sent at least three cycles after the cycle of that
transfer. The master has no hardware check of this rule, and the RTL asserts
it at the port in simulation. Beats may come in any order,
and beats of different lines may interleave. A beat is matched by its tag
against the WRITEBACK in the request port register, in the two intake stages
and in the tracker. A WRITEBACK that waits in the port register for a write
slot has its early beats kept in a four-beat hold register of the write
buffer, which is written into the slot once the slot is taken. A beat whose
tag matches no WRITEBACK waiting for data is dropped, its credit is returned,
and ``STATUS.WDAT_NO_ENTRY`` is set.

The master grants the slice 128 write-data credits after its reset (section
6.2), one a cycle. It returns one credit for each beat sent on ``fb_wdat`` and
for each beat dropped, and the four credits of a LOST WRITEBACK once its beats
have been discarded.

4.4 Read data
-------------

The master sends the four beats of a READ or READ_EXCL on ``sl_rdat`` in
ascending beat order, one line at a time, a beat only while it holds a
credit. It starts a line once its beat 0 has arrived from the fabric, sends
each further beat once it has arrived, and starts the next line in the cycle
after the last beat of the previous one.
The slice grants up to 128 credits on ``sl_rdat_credit``, one a cycle. The
master's counter holds 0 to 128 credits. A credit that would take it past 128
is ignored and sets ``STATUS.SL_CREDIT_OVERFLOW``. A beat sent and a credit
returned in one cycle both count.

5 Fabric protocol
=================

5.1 Commands and snoops
-----------------------

The master sends each command on ``fb_cmd`` with its entry number as ``id``.
The fabric must:

* order every command of a line in one sequence, across all scopes, and
  deliver the commands of a line to every master in that same order;
* deliver each command on ``fb_snp`` to every master in its scope and to its
  originator, the originator's copy with ``fb_snp_own`` = 1 and ``fb_snp_id``
  equal to the entry number;
* return the combined response on ``fb_crsp`` to the originator only, with the
  line's home group on ``fb_crsp_group``.

``fb_snp_ready`` is 1 whenever the core domain is out of reset. The master
answers every snoop on ``fb_prsp``, with ``fb_prsp_id`` equal to the snoop's
``fb_snp_id``. The partial response register is loaded at the second rising
edge after the edge that transfers the snoop, so ``fb_prsp_valid`` is first
seen at the third.

Latencies in this document count the rising edges from the edge that
transfers an input to the edge that loads the output register. An
uncontended request (empty tracker, ``fb_cmd_ready`` = 1) is broadcast with a
latency of 5: ``fb_cmd_valid`` is first seen at the sixth edge after the
request's transfer. The snoop-to-response latency is 2.

5.2 Partial responses
---------------------

A tracker entry protects its line from the cycle after its own snoop (its
reflection) until the entry is released, except that a combined response of
RETRY or SCOPE_TOO_SMALL ends the protection and the next reflection sets it
again. The partial response is:

* for the master's own reflection: LOST if the entry has lost its line (5.3),
  else NULL;
* for a foreign snoop whose line is protected by a valid entry: RETRY;
* for any other foreign snoop: NULL.

A snoop that arrives in the cycle after a reflection of the same line sees the
protection set by that reflection.

5.3 Lost lines
--------------

A CLAIM or WRITEBACK has lost its line when a foreign snoop of an
invalidating type (READ_EXCL, CLAIM or KILL) for its line is transferred on
``fb_snp`` in the cycle of the request's transfer on ``sl_req`` or later,
while the request waits in the intake or its entry is valid and not
protected, and this master does not answer that snoop with RETRY. The line is
then owned by the other master, so the request's command must not take
effect. The flag stays set until the entry is released.

Note that a foreign command retried by a third master still marks the entry,
because the master sees no other master's response. Section 9 lists this.

5.4 Combined responses
----------------------

The fabric combines the partial responses of one command as follows, in this
order of precedence:

1. RETRY if any master answered RETRY;
2. LOST if the originator answered LOST;
3. SCOPE_TOO_SMALL if the scope did not reach the line's home group, every
   master that may hold the line, and every master outside it whose earlier
   command for the line has not had its combined response;
4. DONE.

The master acts on each combined response as follows.

================  =====================================================
response          action
================  =====================================================
DONE              data phase (5.5), then the window (5.6) and release
RETRY             protection ends; the entry is sent again at the same
                  scope after its backoff (5.7)
SCOPE_TOO_SMALL   protection ends; the entry is sent again at system
                  scope, without backoff
LOST              completes with LOST, no data phase; release as for
                  DONE
================  =====================================================

DONE and LOST are final and train the predictor (section 7).

5.5 Data phase
--------------

After DONE for a READ or READ_EXCL, the fabric sends the line's four beats on
``fb_rdat`` with the entry number as ``id``, each under a credit. A beat may
arrive in the same cycle as the DONE or later, in any beat order. A beat
whose id is no READ or READ_EXCL entry that has been granted to the command
path (ISSUED or DATA) is dropped, its credit is returned, and
``STATUS.RDAT_NO_ENTRY`` is set. Note that an entry granted while
``fb_cmd_ready`` is low is already ISSUED, so it accepts beats before its
command has left. The master
grants the fabric 128 read-data credits after its reset and returns one on
``fb_rdat_credit`` for each beat sent to the slice.

After DONE for a WRITEBACK, the master sends the four beats on ``fb_wdat`` in
ascending order, each under a credit from ``fb_wdat_credit``. A line is sent
only once all four of its beats have arrived from the slice. The credit counter
follows the rules of 4.4, with overflow in ``STATUS.FB_CREDIT_OVERFLOW``.

5.6 Window and release
----------------------

The window starts when the data phase ends (at DONE for CLAIM and KILL, at
the completion for LOST) and lasts the number of cycles in the
window register of the entry's final scope. The entry is released in the last
cycle of its window, but never before its completion has been loaded into
the ``sl_rsp`` register, so windows of 0, 1 and 2 cycles all release one cycle after the
window starts when the completion goes out at once. A released entry can be
taken again in the next cycle.

5.7 Retry backoff
-----------------

After RETRY an entry waits ``BACKOFF.BASE + 16 * retries + 4 * SLICE.NUMBER``
cycles before it may be sent again, where ``retries`` is the number of RETRY
responses that the entry has had so far, counted to 7. The reset value of
``BACKOFF.BASE`` (64) spans the group-scope round trip.

6 Clocks and resets
===================

6.1 Core reset
--------------

``rst_n`` is synchronized to ``clk``. It must be held low for at least four
``pclk`` periods. While the core domain is in reset, ``sl_req_ready``,
``fb_snp_ready``, ``fb_cmd_valid``, ``sl_rsp_valid``, ``fb_prsp_valid`` and both
data valids are 0, and no credit is granted. The core reset clears the
tracker, the buffers' free lists, the credit counters, the training queue and
every core register: windows, domain table, slice number, backoff, status and
(revision 1.2) the scope floor. Revision 1.2 is in the sources from
release 1.3, whose base it is.
After the reset the predictor clears its four banks, one word of each bank a
cycle, in 256 cycles. Lookups during the clear miss, and training updates are
dropped without being counted.

An APB access while the core domain is in reset completes with
``apb_pslverr`` = 1 and has no effect.

Revision 1.2: the core reset returns ``SCOPE_FLOOR`` to 0, and a floor write
that completes shortly before ``rst_n`` falls is lost. Software that keeps
group scope off writes the floor again after every core reset, before it
writes the domain table and within the 256 cycles of the predictor clear, and
repeats a write that ends with ``apb_pslverr``.

6.2 Credits after reset
-----------------------

The slice, the master and the fabric leave reset within 8 cycles of each
other. Every receiver waits 16 cycles after its own reset ends before it
grants its first credit, and then grants one credit a cycle. The master does
so on ``sl_wdat_credit`` and ``fb_rdat_credit``.

6.3 APB reset
-------------

``presetn`` resets the APB slave alone. It must be held low for at least two
``pclk`` periods. The core registers keep their values.
An APB reset in the middle of an access causes no write in the core domain,
provided the core has not yet taken the request. An access that starts while
the slave is leaving reset is held with ``apb_pready`` = 0 until the slave is
out of reset. Revision 1.2: an APB reset after the core has taken a write
leaves the written value in force although the access never completes, so
software reads ``SCOPE_FLOOR`` back after an APB reset.

6.4 First cycle after a reset
-----------------------------

A request presented on ``sl_req`` from the first cycle after ``rst_n`` rises is
accepted once ``sl_req_ready`` rises, exactly once. An APB access started in
the first ``pclk`` cycle after ``presetn`` rises completes normally.

7 Scope choice and training
===========================

Each request looks up the predictor and the domain table. The scope is:

1. group scope at the hinted group, for a predictor hit with a confidence of
   at least 2;
2. else group scope at the region's home group, for a domain-table hit;
3. else chip scope.

Revision 1.2: the choice is then raised to the floor held in ``SCOPE_FLOOR``
(section 8). Floor 0 keeps it. Floor 1 sends a group-scope choice at chip
scope, and floors 2 and 3 send every choice at system scope. A raised command
carries 0 on ``fb_cmd_group``. The floor is applied once, when the scope is
chosen in the cycle that writes the entry, and the entry stores the raised
scope. A request that waits at the head of the intake for a free entry takes
the floor in force when it gets one. Later broadcasts of the entry follow
section 5.4 and are not raised again: RETRY keeps the stored scope,
SCOPE_TOO_SMALL sends the entry at system scope, and the window is that of
the final scope. An entry written before a floor write therefore keeps its
scope through a wait for an older request of its line, through RETRY and
through backoff. Training does not depend on the floor, so the predictor is
trained when the floor is lowered again.

A predictor entry is 16 bits: valid (bit 15), a 9-bit partial tag (bits
[14:6]), a 2-bit confidence (bits [5:4]) and a 4-bit home-group hint (bits
[3:0]). The index is PA[18:7]: bits [1:0] of the index select the bank, bits
[9:2] the word and bits [11:10] the 16-bit lane. The partial tag is
PA[27:19] ^ PA[36:28] ^ PA[45:37] ^ {5'b0, PA[49:46]}.

Every final combined response trains the entry that its request looked up,
with the home group ``g`` from ``fb_crsp_group``:

===============================  =========================================
entry found                      new value
===============================  =========================================
not valid, or another tag        valid, tag, confidence 2, hint ``g``
tag matches, hint = ``g``        confidence + 1, saturating at 3
tag matches, hint ≠ ``g``,       confidence - 1
confidence at least 2
tag matches, hint ≠ ``g``,       confidence 2, hint ``g``
confidence below 2
===============================  =========================================

The word is written back only when its value changes. The training queue
holds four updates. An update that finds it full is dropped and counted in
``TRAIN_DROPS``.

A domain-table region r matches when its valid bit is 1 and
(PA[49:30] & MASK) = (BASE & MASK). The lowest-numbered matching region wins.

8 Registers
===========

Registers are 32 bits wide. Unlisted bits read 0 and ignore writes. An access
to an address not in the following table completes with ``apb_pslverr`` = 1,
reads 0 and has no effect.

=============  ================  ======  ==============  =========================
address        register          access  reset           fields
=============  ================  ======  ==============  =========================
0x000          ID                RO      0xBA7A0001      block identifier
0x004          SLICE             RW      0               [3:0] NUMBER
0x008          WINDOW_GROUP      RW      2               [7:0] cycles
0x00C          WINDOW_CHIP       RW      4               [7:0] cycles
0x010          WINDOW_SYSTEM     RW      8               [7:0] cycles
0x014          STATUS            W1C     0               see below
0x018          TRAIN_DROPS       RO, WC  0               [15:0] count, saturating;
                                                         any write clears it
0x01C          BACKOFF           RW      64              [7:0] BASE, cycles
0x020          SCOPE_FLOOR       RW      0               [1:0] SCOPE: 0 none,
               (revision 1.2)                            1 chip, 2 and 3 system
0x100 + 16r    REGION_BASE(r)    RW      0               [19:0] PA[49:30]
0x104 + 16r    REGION_MASK(r)    RW      0               [19:0] PA[49:30] mask
0x108 + 16r    REGION_CTRL(r)    RW      0               [31] VALID, [3:0] GROUP
=============  ================  ======  ==============  =========================

``r`` runs from 0 to 15. ``SCOPE_FLOOR`` reads back as written, 3 included,
and only ``rst_n`` resets it. In release 1.1 address 0x020 was unmapped and
completed with ``apb_pslverr`` = 1. ``ID`` is unchanged.

The sticky bits of ``STATUS`` are set by hardware and cleared by writing 1:

===  ======================  ================================================
bit  name                    set when
===  ======================  ================================================
0    ILLEGAL_CMD             an illegal command reached the head of the
                             intake (with its ERROR completion)
1    SL_CREDIT_OVERFLOW      a credit on ``sl_rdat_credit`` found 128 held
2    FB_CREDIT_OVERFLOW      a credit on ``fb_wdat_credit`` found 128 held
3    WDAT_NO_ENTRY           a write beat matched no WRITEBACK
4    RDAT_NO_ENTRY           a read beat's id was no READ or READ_EXCL entry
                             granted to the command path
5    CRSP_NO_ENTRY           a combined response's id was no entry waiting
                             for one
===  ======================  ================================================

An access to a core register crosses into the ``clk`` domain through a
request and acknowledge handshake and takes several ``pclk`` cycles, during
which ``apb_pready`` is 0.

9 Where requests meet
=====================

The outcome of requests that meet on one address or resource is given in the
following table.

=========================================  ====================================
case                                       outcome
=========================================  ====================================
two requests to one line                   both take entries; the younger is
                                           broadcast only after the older is
                                           released, so commands go out in
                                           acceptance order
request to a line released in the same     the release ends every wait on it,
cycle as the request's intake stage        the waits being loaded at that edge
                                           included; the request does not wait
                                           on it
snoop against a protected entry            RETRY
snoop against a request in the intake or  NULL; a CLAIM or WRITEBACK records
a valid, unprotected entry                 a lost line for an invalidating
                                           snoop transferred in the cycle of
                                           its transfer or later, and carries
                                           it into its entry
reflection, then a foreign snoop of the    RETRY: the protection is seen in
line in the next cycle                     the next cycle
combined response and a data beat of one   both take effect; beats are written
entry in one cycle                         by slot whatever the entry's state
combined responses of several entries in   one per cycle from the port; each is
flight                                     applied to its own entry
predictor lookup and a training write to   the lookup wins and reads the old
one bank in one cycle                      value; the write waits a cycle
two training updates to one word           applied in order; the second reads
                                           the result of the first
write and read of one buffer macro in one  the write wins, the read waits a
cycle                                      cycle; even beats are in the first
                                           macro, odd beats in the second
credit returned at 128 credits held        ignored, status bit set
credit returned and beat sent in one       both count
cycle
completions of several entries in one      sent one a cycle, order free
cycle
``SCOPE_FLOOR`` write and a request whose  either value; a request whose scope
scope is chosen while the write crosses    is chosen after ``apb_pready`` takes
into ``clk`` (revision 1.2)                the new value
``SCOPE_FLOOR`` write and an entry         the entry keeps its stored scope
written before it, waiting on an older     through the wait, RETRY and backoff
request, RETRY or backoff (revision 1.2)   until it is released
APB access during a core reset             ``apb_pslverr`` = 1, no effect
APB reset during an access                 no write in the core domain
overlapping domain-table regions           the lowest-numbered region wins
foreign invalidating snoop that a third    the CLAIM or WRITEBACK entry is
master retries, against an unprotected     marked lost although the foreign
entry                                      command had no effect (a known
                                           limit: the master sees no other
                                           master's response)
=========================================  ====================================
