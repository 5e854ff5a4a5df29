.. ===========================================================================
.. design_review.rst    faults found in the bajada_cm architecture
.. ===========================================================================

============================================
Bajada-cm coherence master: design review
============================================

1 Review
========

The architecture of bajada_cm was reviewed twice, the first time before any
design work, by reading it against its requirements and working concrete cases
through it step by step. The cases covered ordinary operation, limits, errors,
resets and mode changes, and the budgets were recomputed. Only faults that
could be shown with a failing case are listed. Rows R1 to R12 come from the
first review and rows S1 to S6 from the second. Rows M1 to M10 are the
counterexamples of the protocol models, and rows T1 to T8 are faults and gaps found
later by the testbench, the models and the sign-off mutant flow. Rows F1 to
F15 review the scope floor of revision 1.2 and rows G1 to G10 the hold and
tree recovery plan of release 1.3. Every fix is
part of *Bajada-cm coherence master: specification* and *Bajada-cm coherence
master: interface*. Section numbers in the tables refer to the specification
unless the interface is named.

High marks a fault that loses data, ownership or forward progress, or that
makes the throughput target unreachable. Medium marks a fault that costs
power, bandwidth or margin, or that needs a rare timing or a sequence that the
architecture left open.

The last column names the tests that cover each row. All twelve testbench runs
pass on the current RTL, and in run R8, the whole sign-off run, they also pass
on the synthesized and final netlists. The three model configurations pass, and
each of the ten fault configurations stops with its expected error. A row says
so where its test does not exist yet or has not been run. Runs R4 to R8 are the
implementation runs of the same names in the run records, not rows of this
table.

2 Findings
==========

The findings of the two reviews, their fixes and the tests that cover them are
listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 34 9 28 24

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - R1
     - The fabric orders A1 before B1 for one line. A1 gets DONE and B1 gets
       RETRY, but B keeps its protection and retries A's next request A2,
       while A, protecting A2, retries B1's repeat. The two masters retry
       each other for ever. Two group-scope commands that both get
       SCOPE_TOO_SMALL do the same at system scope.
     - high
     - RETRY and SCOPE_TOO_SMALL end the protection, and the next reflection
       sets it again (2.6, interface 5.2).
     - Liveness of the message-pair model, fault run message-r1 (M5).
       ``+test=race`` with retry and SCOPE_TOO_SMALL ending protection. All
       pass.
   * - R2
     - A WRITEBACK gets DONE at cycle c and its beats wait for fabric credits
       until c+30. A 16-cycle window started at DONE ends at c+16, a foreign
       READ reflected at c+20 gets NULL and reads the old line from memory.
       A late READ_EXCL gives two owners in the same way.
     - high
     - The entry protects its line until release, and the window starts
       when the data phase ends (2.7).
     - Owner and data checks of the message-pair model with data held back,
       fault run message-r2 (M6). ``+test=race`` with writeback data held by
       fabric credits and late read data, the line snooped. All pass.
   * - R3
     - Entry 0 holds line L. A second request to L is accepted and records
       {0}. Entry 0 is released two cycles later, but the request is written
       into entry 1 a cycle after that with bit 0 still set. A third request
       to L takes entry 0 and records {1}, and the two wait on each other.
     - high
     - A release ends every wait on the released entry, including the waits
       loaded at its edge and that of the entry being written (2.2).
     - Pipeline model check that no entry waits on a released entry, fault
       run pipeline-r3 (M7), on wait pointers as in the RTL (11.1).
       ``+test=collisions`` with
       a release in each cycle of a colliding request's intake. All pass.
   * - R4
     - With the master's own cycles counted, a READ lives about
       2 + 64 + 10 + window + 1 cycles, so 32 entries sustain about 0.42
       requests a cycle. The goal of 500 per 1,000 cycles was only reachable
       with a fabric that answers in about 50 cycles.
     - high
     - The round trip is defined as 64 cycles from ``fb_cmd`` acceptance to
       ``fb_crsp``, and ``ENTRIES`` is 40. The budget was counted again
       under S4 and for the pipeline as built (5).
     - ``+test=workload`` passes the goal of 500 requests per 1,000 cycles.
       The run offers exactly that rate, so it shows no margin (T6).
   * - R5
     - After a core reset the read buffer is empty, so its region gate stays
       closed and the grant of 128 credits to the fabric never runs. The
       first READ's data never arrives. At light load, slice credits
       returned after the region has closed are lost.
     - high
     - Credit counters and credit-grant sequencers are in the always-on
       region (2.8, 7.1).
     - ``+test=credits`` with a read after reset and the master released
       first, and the credit-conservation check of every run. All pass.
   * - R6
     - The chosen entry is registered at the end of cycle 1, and its group
       is clocked for the edge at the end of cycle 2 only. The entry is
       written at the end of cycle 3 with the gate closed, keeps its last
       occupant's line, and the command goes out for the wrong line.
     - high
     - A region's enable register is loaded with every stage that writes
       into the region at the next edge. A tracker group's enable holds its
       valid entries, the entry chosen in cycle 2 and the entry in intake
       stage 2 (7.2).
     - RTL assertion on region writes in every run, gate check of the
       pipeline model, fault runs pipeline-r6 and pipeline-r6-review (M8,
       M9), ``+test=credits`` with the first request after a long idle. All
       pass.
   * - R7
     - A READ's lookup ends by cycle 3 and the predictor gate closes. Its
       final combined response arrives about 60 cycles later and finds the
       gate closed, so the training update is lost without being counted.
       At quarter load about five updates in eight are lost.
     - medium
     - ``fb_crsp_valid`` and a final combined response in the fabric port
       register wake the predictor region (7.1).
     - RTL assertion on region writes, ``+test=scope`` with training at the
       quarter-load rate, ``+test=quarter`` reading ``TRAIN_DROPS`` as 0.
       All pass.
   * - R8
     - An APB write raises its request at 0 ns and ``rst_n`` is low from 3
       to 12 ns. The core leaves reset at 13.75 ns, sees the request still
       high and writes. The APB side has seen the reset and ends the access
       with ``apb_pslverr`` although the write took effect.
     - medium
     - ``rst_n`` is held low for at least four ``pclk`` periods, the APB
       side ends a pending access with an error when it sees the core reset,
       and the core answers a request level still high after its reset with
       an error and no effect (2.10, 6.4).
     - ``+test=resets`` with a core reset during an APB write, the register
       value checked against the response. Passes.
   * - R9
     - At one request every eight cycles about ten entries are live. Groups
       of eight kept two groups clocked, the write buffer stayed clocked
       while data rested in its macros, and the intake and age matrix ran on
       the free clock.
     - medium
     - Groups of four, buffer regions clocked only while a beat moves, waits
       in the hold or is read, and gates on the intake stages and on the age
       bits with their entries (7.1, 7.3).
     - ``make power-ratio`` on the quarter-load and idle runs, against 40%
       and 15% of full load. On the final netlist and its extracted
       parasitics (run R8), quarter load was 39.5% and idle 13.9% of
       18.64 mW, at the typical corner, on a first-pass route. With the
       domain table gated and the windows of specification, section 7.4,
       the routed and extracted layout of run R9, which has no router
       marker, gives 37.2% and 9.3% of 18.96 mW, after the second ECO
       round of run R10, 37.2% and 9.4% of 18.97 mW, and on the release
       layout of run R11, 37.2% and 9.4% of 18.98 mW.
   * - R10
     - With VDD and VSS bumps alternating at 50 um, each bump of a rail
       feeds 5,000 um2. At about 0.74 W/mm2, one feed point a bump gives a
       drop of about 2.7% against 2.4%.
     - medium
     - A 20 um pad is taken for each bump, an M9 strap of its own rail runs
       under each pad, and sign-off takes feed points spread over those
       straps (9.4).
     - Sign-off ir on the routed database, fed at 120 points on the straps
       under the 15 pads. In run R8, ``make check-sources`` found the feed
       points to be the floorplan's, and ir passed with a static drop of
       1.35% (9.5 mV) at 39.2 mW, against 2.4%, on a first-pass route with
       shorts. On the clean route of run R9, with M5 straps at 10.8 um, ir
       passed at 1.79% (VDD) and 2.08% (VSS) at 40.0 mW, and LVS found no
       short. Run R10 gives the same drops at 40.05 mW, with LVS clean, and
       run R11 1.79% and 2.08% at 40.06 mW, 2.24% and 2.60% at 1.25 times
       that load (``make ir-margin``).
   * - R11
     - The write data goes to both macros of a buffer and their outputs meet
       in a multiplexer, so about 512 wires run beside the stack, with about
       five hold buffers on each macro input. A 15 um channel leaves about
       700 usable tracks.
     - medium
     - The channel on a buffer's pin side is at least 20 um wide (9.3).
     - CI floorplan check, and global-route overflow at the buffer channels.
       Global routing had no overflow on any layer, the channels included,
       in runs R5, R6, R8 and R9. In run R9 detailed routing ended with no
       marker and sign-off's routing check passed, the channels included,
       as it did again after the second ECO rounds of runs R10 and R11.
   * - R12
     - Tracker group 3 is gated after its entries are released, and then
       ``rst_n`` is asserted. The resets are synchronous, so the group's
       registers see no edge during the reset and keep their state and
       protection bits, which the next allocation can read before it
       rewrites them.
     - high
     - Every clock gate of a domain is open while the domain is in reset
       (6.2).
     - ``+test=resets`` with a core reset in mid-traffic passes. The
       four-state reset simulation (``make reset-xcheck``) passes on the
       synthesized netlist, passes on the final netlist in run R8, and fails
       with tracker group 0's gate enable tied low.
   * - S1
     - Slices A and B share line X and both send CLAIM. A is ordered first,
       retries B, kills B's copy and then modifies X. After A's window, B's
       repeat finds X unprotected and gets DONE, so A's modified copy is
       killed for a line that B no longer holds. A WRITEBACK whose line is
       taken by a foreign READ_EXCL ordered before its reflection writes old
       data to memory in the same way.
     - high
     - An entry whose line is taken before its reflection answers that
       reflection LOST, the combined response is LOST, the request completes
       with LOST and its write data is dropped (3.3, interface 4.2, 5.3,
       5.4).
     - Owner, data and writeback checks of the message-pair model.
       ``+test=race`` with a CLAIM and a WRITEBACK that lose their lines.
       All pass.
   * - S2
     - A and B in group 5 both send READ_EXCL for X, A at group scope and B
       at chip scope after a predictor miss. With an order kept only within
       each scope, each sees the other's snoop before its own reflection,
       both answer NULL and both get DONE. C in group 3 and D in group 4
       both broadcast to home group 5, and neither command reaches the
       other master.
     - high
     - Settled as a fabric obligation (4.1). The fabric keeps one order per
       line across all scopes, and answers SCOPE_TOO_SMALL by interface
       5.4, item 3, judged when the later command is ordered.
     - The message-scopes model passes, and the fault runs message-outside
       and message-outside-late fail as they must (M1, M2). The case of two
       remote masters, C and D, is not modelled. The rule is the fabric's,
       so ``+test=race`` covers only the master's repeat at system scope.
   * - S3
     - Owner A protects X until cycle 60. B is accepted at 0 and C at 34,
       each reflected 20 cycles after acceptance and repeated 4 cycles after
       RETRY. B protects during 20 to 64 and C during 54 to 98, so B's
       repeat, reflected at 88, is retried by C, and C's repeat, reflected at
       122, is retried by B, without end.
     - high, because the livelock stops two requests for good and a fabric
       with fixed latencies repeats it exactly
     - A retry waits ``BACKOFF.BASE + 16 * retries + 4 * SLICE.NUMBER``
       cycles, with a base of 64 that spans a round trip (3.2, interface
       5.7).
     - ``+test=race`` with fixed fabric timing and the offsets of this case,
       with a backoff of base 20 and slice number 3, and with retries
       counted to seven. All pass. An untimed model cannot show it.
   * - S4
     - With every port register counted, an entry lives
       5 + 64 + 1 + 5.2 + 4 + 1 = 80.2 cycles, and read-bus waiting adds 1.6.
       Forty entries then give 40 / 81.8 = 0.489 requests a cycle against
       0.5, and 40 is the largest accepted size.
     - high
     - The group window's reset value is 2, the release falls in the
       window's last cycle, and read lines are sent cut-through from beat 0.
       The average lifetime of the RTL at full load is 76.2 cycles, which
       gives 0.525 (5).
     - ``+test=workload`` passes the goal of 500 requests per 1,000 cycles,
       without showing the margin (T6).
   * - S5
     - The tracker is full and ``sl_req_ready`` is 0, while the slice holds
       write credits. It presents a WRITEBACK and sends the four beats at
       once on ``sl_wdat``. The tag maps to no slot until the command is
       accepted, and a credited channel cannot be stalled, so the beats are
       dropped or written to a wrong slot. A beat sent in the cycle of
       acceptance has the same fault.
     - medium
     - The first write beat comes at least three cycles after the
       WRITEBACK's transfer. A beat is matched against the port register and
       intake stages 1 and 2 as well as the tracker, and a WRITEBACK waiting
       in the port register without a slot keeps its beats in a four-beat
       hold (2.8, 4.2, interface 4.3).
     - No RTL assertion checks the rule at the port. The testbench's slice
       keeps it, ``+test=collisions`` sends late and shuffled write data,
       and ``+test=credits`` covers the hold with writebacks waiting for
       slots. All pass.
   * - S6
     - The slice leaves reset two cycles before the master and grants its
       eight read credits one a cycle at once. The master's counter, still
       in reset, misses two, and nothing restores them, so bandwidth is lost
       until the next reset and a two-beat buffer would hang. Every credited
       channel has the fault in either direction.
     - medium
     - The slice, the master and the fabric leave reset within 8 cycles of
       each other, and every receiver waits 16 cycles after its own reset
       before its first credit (6.4, interface 6.2).
     - ``+test=credits`` with both orders of reset release. Passes.

3 Protocol-model findings
=========================

Each counterexample of the message model and the pipeline model
(specification, section 11.1) is listed in the following table. The model
settings that bring back each fault are fault configurations run by ``make
model-faults``, and each must stop with its expected error.

.. list-table::
   :header-rows: 1
   :widths: 5 34 9 28 24

   * - id
     - failing case
     - severity
     - fix, and the fault run that takes it out
     - covered by
   * - M1
     - Home master 1 sends READ_EXCL at group scope and remote master 2
       sends READ_EXCL at system scope, and master 2's command is ordered
       first. Master 1 has not been reflected yet, so it answers NULL. Both
       get DONE, and the line has two owners.
     - high
     - SCOPE_TOO_SMALL for a command whose scope leaves out a master with an
       earlier command for the line that has not had its combined response
       (4.1, interface 5.4). Fault run message-outside switches the rule off.
     - message-scopes passes and message-outside fails. ``+test=race`` with
       scope widening against an earlier command from the other chip.
   * - M2
     - The trace of M1, with the rule judged when master 1's partial
       responses are combined. Master 2's DONE has arrived by then, nothing
       is outstanding, and both get DONE.
     - high
     - The rule is judged when the later command is ordered (4.1). Fault run
       message-outside-late judges it at combining.
     - message-scopes passes and message-outside-late fails. The rule is the
       fabric's, so no testbench run of this block covers it.
   * - M3
     - Remote master 2's system-scope READ_EXCL completes. Home master 1's
       group-scope READ_EXCL is then ordered with nothing outstanding, does
       not reach master 2, and gets DONE. The line has two owners.
     - high
     - The home records that a master outside the home group may hold a
       copy, and a command that leaves such a master out gets
       SCOPE_TOO_SMALL (4.1). Fault run message-remote-copy drops the
       record.
     - message-scopes passes and message-remote-copy fails. ``+test=race``
       with a group-scope READ widened to system scope because a master on
       the other chip holds the line.
   * - M4
     - Master 0's KILL is in its window and its WRITEBACK for the same line
       waits behind it. Master 1's READ_EXCL gets RETRY from the KILL's
       entry, but the WRITEBACK entry is marked lost and completes LOST, so
       the dirty data is thrown away while no other master owns the line.
     - high
     - No line is lost to a snoop that this master answers RETRY (3.3,
       interface 5.3). Fault run message-lost marks the line on any
       unprotected hit.
     - message-pair passes and message-lost fails. ``+test=race`` with a
       WRITEBACK waiting behind a protecting entry, which must complete OK.
   * - M5
     - The case of R1. An entry keeps its protection after RETRY, and two
       WRITEBACKs retry each other for ever.
     - high
     - As R1. Fault run message-r1 keeps the protection after RETRY.
     - message-pair liveness passes and message-r1 fails it.
       ``+test=race`` as for R1.
   * - M6
     - The case of R2. The window ends the protection before the data has
       moved, and a late READ_EXCL gives two owners.
     - high
     - As R2. Fault run message-r2 starts the window at DONE.
     - message-pair passes and message-r2 fails. ``+test=race`` as for R2.
   * - M7
     - The case of R3. A release does not end the waits loaded at its edge,
       and a wait pointer to the released entry remains. Without the
       invariant, a later entry waits for ever on the released entry and the
       pipeline does not drain.
     - high
     - As R3. Fault run pipeline-r3 leaves the released entry in the waits
       loaded at that edge.
     - pipeline passes and pipeline-r3 fails. ``+test=collisions`` as for
       R3.
   * - M8
     - The case of R6 with the enable one cycle short, without the term of
       the entry being written. The edge after the write, at which the new
       entry is granted, finds its group's gate closed.
     - high
     - The enable register holds the entry being written for one more edge
       (7.2). Fault run pipeline-r6 drops that term.
     - pipeline passes and pipeline-r6 fails. RTL assertion on region
       writes, ``+test=credits`` with the first request after a long idle.
   * - M9
     - The case of R6 as the first review found it. The enable holds only the
       choice, for one edge, and the entry write finds the gate closed.
     - high
     - As R6. The RTL chooses no entry in the port register's cycle, so the
       fault run pipeline-r6-review now keeps only the valid term, and the
       entry write finds the gate closed in the same way.
     - pipeline passes and pipeline-r6-review fails. RTL assertion on
       region writes.
   * - M10
     - Protection is set one edge after the compare. A foreign snoop in the
       cycle after a reflection of its line is answered NULL, and the
       foreign master takes a line that this master is about to own.
     - high
     - The reflection sets protect at the compare edge, so the next snoop
       sees it (2.5, interface 5.2). Fault run pipeline-protect sets it one
       edge late.
     - pipeline passes and pipeline-protect fails. ``+test=race`` with a
       foreign command ordered one cycle after this master's.

4 Later findings
================

Faults found after the reviews by the testbench, the protocol models and the
sign-off mutant flow are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 34 9 28 24

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - T1
     - The lost-line rule marked a CLAIM or WRITEBACK entry on every
       unprotected invalidating hit, even when another entry of this master
       answered the snoop RETRY. The testbench found the case of M4 in its
       race run, a WRITEBACK completing LOST with its dirty data dropped.
     - high
     - The RETRY answer and the lost flags come from the same compare, and
       a snoop answered RETRY marks nothing (3.3, interface 5.3).
     - As M4. ``+test=race`` passes.
   * - T2
     - SCOPE_TOO_SMALL was defined by an earlier, unreleased command from a
       master outside the scope. The fabric cannot see a release, and a
       remote command that has completed is not outstanding at all, so the
       traces of M2 and M3 give two owners under that wording.
     - high
     - Interface 5.4, item 3, names every master that may hold the line and
       every master outside the scope whose earlier command has not had its
       combined response. The rule is judged at ordering, and the home keeps
       its record of copies outside the home group (4.1).
     - message-scopes passes, message-outside-late and message-remote-copy
       fail. ``+test=race`` with both widening cases.
   * - T3
     - All 32 write slots are held and one holder's beats are late, so the
       slice still holds that slot's four credits. A WRITEBACK is accepted
       and waits in the intake for a slot. The slice sends its beats three
       cycles after the transfer, as the three-cycle rule allows, and no
       slot is recorded for its tag, so the beats are lost and the WRITEBACK
       never completes.
     - high
     - A WRITEBACK waiting in the port register is the only request that
       can be without a slot. Its early beats are kept in a four-beat hold
       and written into its slot once taken, and the request moves on only
       when the hold is empty (2.8). The master returns one credit for
       each beat sent on ``fb_wdat`` and for each beat dropped, and the four
       credits of a LOST WRITEBACK once its beats have been discarded. The
       write engine picks only a line whose four beats have arrived, so the
       credits that the hold spends never leave it waiting.
     - ``+test=credits`` with 32 write slots taken and one holder's beats
       late. Passes.
   * - T4
     - ``presetn`` falls in the setup phase of an APB write. The bridge had
       raised its request in that phase, the core saw the level and wrote
       the register, and the access never completed on the APB side.
     - medium
     - The request is raised in the access phase, and the level seen by the
       core is gated by the APB reset, which asserts without a clock, so it
       falls at once (2.10).
     - ``+test=resets`` with an APB reset during an APB write. Passes.
   * - T5
     - The mutant flow reads the RTL with Yosys. A variable part-select in
       the predictor's training write was read as a shift by a negative
       amount, so lines in lanes 1 to 3 never trained and the unmutated runs
       failed, which blocked the mutant check.
     - medium
     - The training write uses a constant part-select for each lane.
     - ``+test=scope`` training cases pass on the RTL. In run R8, the whole
       sign-off run, the mutant check passed, and gate simulation passed
       all 24 runs, the twelve testbench runs on each of the synthesized and
       final netlists.
   * - T6
     - The workload run offers exactly one request every two cycles, so it
       measures 500.0 requests per 1,000 cycles whatever the capacity above
       that rate. A change that cut the margin of section 5 to nothing would
       still pass it.
     - medium
     - None in the runs. A copy of the workload case that keeps a request
       waiting at the port measured 523.8 requests per 1,000 cycles and an
       average entry lifetime of 76.2 cycles (5.2).
     - The saturating copy is not one of the testbench runs, so no run checks
       the margin above 500.
   * - T7
     - A request that waits at the head of the intake across a write that
       lowers ``SCOPE_FLOOR`` takes the lower floor when its entry is
       written (interface 7). The testbench dates each request's cycle 3
       from its acceptance and holds it to the floor in force then. A
       scratch case with a write from 2 to 0 therefore failed on the RTL's
       correct group scope, with "broadcast at scope 0 with SCOPE_FLOOR 2".
     - medium
     - None in the held testbench. The intake run raises the floor only,
       where the testbench's check and the cycle-3 rule agree.
     - Not covered. No run lowers the floor under a waiting request.
   * - T8
     - Two mutants survived the testbench of release 1.2: a training update
       let into the queue during the predictor clear, and the APB finish
       ignoring a core reset seen together with the acknowledge.
     - medium
     - The clear run trains every word of bank 0 before a core reset and
       lines of the same bank during the clear. An update let in takes the
       clear's turn at a word, whose old entry then gives group scope after
       the clear. The second mutant changes only ``apb_prdata`` of a read
       that ends with ``apb_pslverr``, when ``rst_n`` falls within about
       0.2 ns before the ``pclk`` edge that samples the acknowledge. No
       case-file operation resets the core during a read, and the
       documents give no read data for that error.
     - ``+test=resets,clear`` fails on a copy of the RTL with the first
       mutant and passes on the RTL. The second is not covered.
   * - T9
     - A WRITEBACK waiting in the port register for a write slot takes the
       slot freed by a release in the cycle in which its beat 0 reaches the
       write-data port register. The beat went to the hold, the hold stopped
       the request, and the next request, transferred under the ready
       loaded a cycle earlier, overwrote it. The WRITEBACK never completed.
     - high
     - A beat that arrives in the cycle in which the slot is taken is
       written straight into that slot (2.8), so the request moves on as
       the ready register assumed.
     - ``slot_beat`` in ``+test=credits,slot_beat``, which fails on the
       earlier RTL with the assertion ``!(request_held && ready_shown)``
       of ``cm_intake``. Its beat delays sweep 157 to 161 cycles around
       the one that meets the slot, because a beat can only be timed from
       its own transfer.
   * - T10
     - The slice spends the credits of a late line on the beats of a
       WRITEBACK that waits in the hold. The write engine picked the late
       line at its DONE and waited for its beat 0, which no credit could
       bring, so the write path hung.
     - high
     - The write engine picks only a line whose four beats have all
       arrived (2.8). The workload's lifetimes and rate are unchanged.
     - ``hold_credits`` in ``+test=collisions,hold_credits``, which ends
       on the earlier RTL with 33 WRITEBACKs not completed and no credit
       held. The fabric model's 64-cycle round trip stands in for the late
       DONEs, made with two RETRYs of a protecting master.
   * - T11
     - A CLAIM or WRITEBACK met a foreign invalidating snoop answered NULL
       while it was still in the intake, from its transfer to the write of
       its entry, and later completed OK.
     - high
     - The snoop is compared with the request port register and intake
       stages 1 and 2, the flag travels into the entry, and the snoop
       address loads on every transfer (3.3, interface 5.3 and 9).
     - ``intake_snoop`` in ``+test=race,intake_snoop``, with snoops one
       cycle before to three cycles after the transfer into an empty
       intake and 20 or 200 cycles after it at the head of a full intake.
       It fails on the earlier RTL with 14 requests completing OK where
       LOST is expected. The bench infers LOST from the combined response
       and the completion, because it does not read the partial response
       of an own reflection.

5 Clock tree of release 1.1
===========================

The clocking plan of release 1.1 (sections 7.1, 7.2 and 9.5) was reviewed
before its runs by reading it against the specification and the interface
alone. Each finding, what was done about it and the run that covers it are
listed in the following table. Runs R12 and R13 are the implementation runs
of those names in the run records. R12's final database missed setup by
1.4 ps and no sign-off run was made on it. R13's run of record made the
whole sign-off run on its final database: it read SIGNOFF FAIL on
``routing`` (three M2 spacing markers at an SRAM edge) and ``electrical``
(one output port at 384.7 ps of slew), while ``slack`` (42 of 42 items,
setup +11.2 ps, hold +6.0 ps), ``clocks`` (16 of 16), ``power``,
``gatesim`` and the own steps passed. The rows below cite those checks of
that run where they are the cover.

.. list-table::
   :header-rows: 1
   :widths: 5 34 9 28 24

   * - id
     - finding
     - severity
     - fix or reason for none
     - covered by
   * - C1
     - Padding only delays registers, so nothing holds the mean arrival
       or keeps port registers near it.
     - risk
     - The window counts down from the latest register, which the moved
       and upsized gates made earlier. Port registers off the mean get a
       clock-pin buffer in the later ECO rounds, which are judged on port
       skew at every corner.
     - R12 and R13: latency at the tree stage and from ``make
       clock-latency`` on the final database (R13: ``clk`` at 474 to
       606 ps at SS, mean 537 ps), and the sign-off ``clocks`` check, which
       passed in R13 (port skew within 62.5 ps at every corner).
   * - C2
     - Arrivals measured on placement parasitics may not hold once the
       tree is routed, and the spread at FF may differ from that at SS.
     - risk
     - None in the tree stage. The spread is measured again on the routed
       and extracted database at SS, TT and FF, and no second padding is
       made after routing.
     - R12 and R13: ``make clock-latency`` at three corners (R13, SS, TT
       and FF: spread 132, 100 and 84 ps).
   * - C3
     - The reference of the port delays (mean register arrival, minimum
       delays of 0) was deleted with the old tree text.
     - fault
     - Restated in section 10.2.
     - Text only.
   * - C4
     - Gates moved away from the root turn their feed into ungated trunk,
       and padding buffers toggle in every window, against the power-ratio
       limits of section 7.4.
     - risk
     - The ratios are measured on the routed, extracted database, and the
       clock network's power is reported by part (``make clock-power``).
     - R12 and R13: the power-ratio step of ``make signoff`` (R13: idle
       8.0%, quarter load 36.7%, passed) and ``make clock-power``.
   * - C5
     - Neighbouring gated and ungated registers now split at the root, so
       hold and setup between them carry the spread and its OCV.
     - risk
     - Sign-off times every path in both modes at SS, TT and FF, and
       ``make hold-trace`` gives the hold cells by class.
     - R13: sign-off ``slack`` (passed) and ``make hold-trace`` (2,048
       hold cells).
   * - C6
     - The SRAM lead of 100 ps counts from the median register, which the
       padding moves, and it is not said whether SRAMs count in the spread.
     - risk
     - SRAM clock pins are outside the padding and the spread, which count
       register clock pins only (section 9.5). Their lead is set after the
       padding from the median then measured.
     - R13: sign-off ``slack`` at FF, which passed.
   * - C7
     - Step 1 said every moved gate's enable comes from a register, which
       holds for region gates only.
     - fault
     - Corrected in section 9.5. Sign-off's clock-gating checks time every
       enable against its gate's own edge.
     - R13: sign-off ``slack`` (gating checks), which passed.
   * - C8
     - Global placement still holds the region gates at the clock pin and
       draws their enable logic there, and a centre may fall in a channel.
     - risk
     - Left as in release 1.0, since a change there reruns placement. Each
       gate is legalised by the detailed placer, and its enable is timed.
     - Open: the gates are not placed at their centres before placement.
   * - C9
     - Mixed flavours on the clock path, and models for the new gates.
     - note
     - Every clock buffer and gate is of the L flavour. The netlist
       simulations take the L models of every ICG size.
     - R13: scan shift and reset X-check on the final netlist, which
       passed.
   * - C10
     - Population, reference and passes of the padding were not defined.
     - note
     - Section 9.5 now names them: register clock pins of one clock,
       latest register of that clock, two passes.
     - Text only.
   * - C11
     - ``scan_en`` to the gates' SE pins is constant in both modes and never
       timed.
     - note
     - None. No capture mode is defined, as before.
     - Open.
   * - C12
     - Other sections still assumed gates near the root.
     - note
     - Section 7.3 corrected. The power figures of sections 7.4 and 7.5
       remain those of release 1.0.
     - Text only.

6 Scope floor of revision 1.2
=============================

The ``SCOPE_FLOOR`` change of revision 1.2 was reviewed before its RTL by
reading the change's text against the specification and the interface
alone, working concrete cases through it: a floor write racing a request in
cycle 3, a floor raised while entries wait on RETRY backoff or on an older
request, a core reset in mid-traffic, and the timing of the new register
into the cycle-3 scope logic. Each finding, what was done about it and what
covers it are listed in the following table. The floor run is the
``floor`` case file of the revision's bench, and the intake run is the
``intake`` case file of release 1.3. Both are played in the run
``+test=latency,floor,intake`` because the bench holds at most twelve runs.
Run R15 is the revision's implementation run in the run records.

.. list-table::
   :header-rows: 1
   :widths: 5 34 9 28 24

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - F1
     - A request races a floor write. The core loads the floor at least one
       ``pclk`` period before ``apb_pready``, so a request taken in the
       first cycle after ``apb_pready`` reaches cycle 3 with the new floor,
       but interface section 9 gave no row for the race.
     - medium
     - The floor is a ``clk`` register loaded at the single core-side
       access edge and read only in cycle 3. Interface section 9 has the
       row: either value during the crossing, the new value after
       ``apb_pready``.
     - Floor run: a request every cycle across writes from 0 to 2 and from
       2 to 0. Requests whose scope is chosen after ``apb_pready`` take the
       new floor, earlier ones the old, those between either.
   * - F2
     - A request waits at the head of the intake for a free entry across
       the write. A floor sampled in the port register or stage 1 would be
       stale when the request finally takes an entry.
     - medium
     - The floor is read in cycle 3 and nowhere earlier (section 2.3).
     - Intake run: a read held in intake stage 1 and a claim in the port
       register across writes from 0 to 2, 0 to 1 and 1 to 2 take the new
       floor. A copy of the RTL that carries the floor through stage 1
       fails it and passes the floor run. A lowered floor is not tested
       (T7).
   * - F3
     - An entry written before the write waits for an older request of its
       line and is first broadcast after ``apb_pready``. The change's text
       ("every first broadcast") and the cycle-3 rule disagree for it.
     - medium
     - The floor is applied once, when the entry is written, and the entry
       stores the raised scope (interface section 7 and a row of section 9).
     - Floor run: a group-scope entry waiting behind an older one keeps
       group scope across a write from 0 to 2.
   * - F4
     - An entry retried before the write is sent again at its old scope
       after ``apb_pready``, so group-scope commands can still leave until
       the old entries are released.
     - note
     - RETRY keeps the stored scope, as the change requires. Interface
       section 9 says so.
     - Floor run: a group-scope entry in backoff across a write from 0 to 2
       is sent again at group scope, and a chip-scope entry retried at floor
       1 at chip scope.
   * - F5
     - ``BACKOFF.BASE`` of 64 spans the group round trip only. The documents
       give no chip or system round trip, so the livelock argument of
       section 3.2 is not shown at floors 1 and 2.
     - medium
     - Section 3.2 says to set ``BACKOFF.BASE`` to at least the round trip
       of the floor's scope. The round trips themselves are left to the
       fabric's owner.
     - Open: the bench fabric answers every scope in 64 cycles and cannot
       show it. No case-file operation changes its round trip.
   * - F6
     - A core reset in mid-traffic clears the floor, and a write during the
       reset ends in an error, so group scope is possible after every core
       reset until software writes the floor again.
     - medium
     - Interface section 6.1: software writes the floor first after a core
       reset, within the 256 cycles of the predictor clear.
     - Floor run: ``rst_n`` alone at floor 2 in mid-traffic, the floor reads
       0 and requests from the first cycle after the reset go at chip scope.
   * - F7
     - ``presetn`` during a floor write, after the core has taken the
       request, leaves the new floor in force for an access that never
       completed.
     - note
     - Interface section 6.3: software reads the floor back after an APB
       reset.
     - Floor run: ``presetn`` alone at floor 2 in mid-traffic keeps the
       floor. An APB reset at each ``pclk`` phase of a floor write is not
       tested. The case files cannot place one, because the bench's APB
       resets inside an access write ``WINDOW_SYSTEM`` at two fixed phases,
       both before the core takes the request, and a floor write cannot be
       chosen.
   * - F8
     - The floor adds logic to the cycle-3 scope select, whose slack the
       documents do not give. A stage of its own would make the latency 6.
     - medium
     - The floor folds into the select, one gate deep, with no stage and no
       timing exception. The path is an ordinary ``clk`` path.
     - Floor run: request to broadcast 5 and snoop to response 2 cycles at
       floors 0 to 3. The path's slack: ``slack`` of the revision's sign-off
       run (R15).
   * - F9
     - "The register file's clock gate" is not defined. Release 1.1 puts the
       core registers on the free ``clk``, since their synchronous reset
       overrides the enable, and two more flops change the even scan split.
     - note
     - The floor's two flops are on the free ``clk`` like the other core
       registers (section 7.1), and are stitched into the nearest ``clk``
       chain by the ECO.
     - Scan shift and power ratios of the revision (R15).
   * - F10
     - At floor 2 every command reaches the home group, so SCOPE_TOO_SMALL
       must never come, but no fabric obligation says so and a faulty
       fabric would loop without backoff.
     - note
     - None in the RTL. The bench fabric fails itself if it answers
       SCOPE_TOO_SMALL to a system-scope command. A status bit is left to
       the block's owner.
     - Floor run: no SCOPE_TOO_SMALL at any floor-2 point; windows of the
       raised scope seen as RETRY to a foreign snoop.
   * - F11
     - The predictor must stay trained while the floor is raised, so that
       group scope returns when it is lowered.
     - note
     - Training does not depend on the floor (section 2.3).
     - Floor run: lines first requested at floor 2 go at group scope to
       their home once the floor is back at 0.
   * - F12
     - Throughput at floors 1 and 2 from 40 entries over each scope's
       lifetime, with the 64-cycle round trip of section 4.1 at every
       scope: about 512 and 487 per 1,000 cycles.
     - note
     - Section 5.4 gives the rates by floor. Floor 2 lies below 500, which
       binds only at floor 0.
     - Bench figures ``floor1_requests_per_kcycle`` and
       ``floor2_requests_per_kcycle`` (509.2 and 485.1 on the patched RTL).
   * - F13
     - Value 3, read-back of the upper bits and the group field of a raised
       command were not defined.
     - note
     - 3 reads back as 3 and acts as 2. Bits [31:2] read 0. A raised
       command carries group 0, set in the fabric port.
     - Floor run read-back. Two fabric-port assertions: scope 3 never sent,
       group 0 off group scope.
   * - F14
     - Wording of the change: the section of the scope choice, "first
       broadcast", and the name of the throughput figure.
     - note
     - Interface section 7 states the rule in the documents' own terms.
     - Text only.
   * - F15
     - Section 11.1 left chip scope out of the message model, so floor 1
       was not covered by it.
     - medium
     - The message model's scope choice was already free, so floors 2 and 3
       only remove behaviour. A home master's invalidating command may now
       also choose chip scope.
     - ``make model`` on the patched copy: message-scopes 2,253,377 states
       in 221 s, all three
       configurations and ten fault runs as expected.

7 Recovery plan of release 1.3
==============================

The hold and tree recovery plan of release 1.3 (specification, section 9.6,
and its addition to section 10.2) was reviewed before the build by reading
it against the specification and the interface alone. Concrete cases were
worked through it: a port input register clocked early against its setup
budget, a port output register against its output hold at FF, a shift step
between two leaves, an enable of a copied gate from a fabric pin, idle power
with copied gates, and the enable of ``u_predictor.u_bank_gate1``. Each
finding, what was done about it and what covers it are listed in the
following table. Run R17 is release 1.3's build in the run records.

.. list-table::
   :header-rows: 1
   :widths: 5 45 8 24 18

   * - row
     - finding
     - severity
     - resolution in the documents
     - cover
   * - G1
     - The hold need of a port input register was written with both clock
       paths derated in full, while the text said that only the parts below
       their common point are derated. It gave 63.8 ps before the flop's
       hold time, so the stated 60 ps needs a hold time near -4 ps, which
       was not given.
     - medium
     - Section 9.6 states that the mean enters through the input delay's
       reference pin, a real clock path, so both paths are derated below
       their common point, and gives the hold time (4 ps at FF).
     - Text. The classes of ``make hold-trace`` on R17's final database.
   * - G2
     - A port register 45 ps before the mean keeps 493.5 ps (fabric) and
       618.5 ps (slice) after the derates, not 545 and 670 ps. A moved
       gate's enable loses the whole move, up to 87 ps for a gate 67 ps
       late that moves to 25 ps early.
     - medium
     - Section 10.2 bounds the lead at 45 ps, and only gates that clock
       registers move, so no enable from logic is timed against a moved
       edge except the gate's own.
     - R17 sign-off ``slack`` (setup at SS in ``func``) and the flow's
       gating checks, which time every enable against its gate's edge.
   * - G3
     - At the aim of 25 ps the need is still about 34 ps, so each input bit
       keeps about one delay cell. A gate whose registers spread over 60 ps
       stops at the limit with its latest register after the mean.
     - medium
     - Section 9.6 states the spread limit (20 ps). Copies of the port gates
       by part of the edge were built to the tree stage: 8 copies, and the
       latest register before the balance rose from 640 to 717 ps, so they
       are not used.
     - The ``port gate`` lines of the tree stage's log in R17 give each
       gate's window.
   * - G4
     - A balance run after the gate move would pad the moved gates back to
       its window and undo the move. The plan did not state the order.
     - high
     - Section 9.6 states that the move runs after steps 4 and 5 of
       section 9.5 and that the balance does not run again.
     - ``flow/cts.tcl`` sources ``port_clock.tcl`` after
       ``clock_balance.tcl``. The later rounds remove pads only for late
       port registers (section 9.5).
   * - G5
     - The later rounds can still take pads out above an output register,
       and a port register may then fall up to 45 ps before the mean. Each
       picosecond of lead adds 0.95 ps to the output's hold need, and no
       hold cell may stand between an output flop and its pin.
     - high
     - Open in the text. The rounds bound the lead at 45 ps and judge hold
       at FF on every routed result.
     - R17 sign-off ``slack`` (output hold at SS, TT and FF, both modes)
       and the rounds' judges.
   * - G6
     - Ordering a chain's leaf nets by arrival leaves the derates below the
       common point, up to 63.8 ps at SS for two leaves that part at the
       root, and the order taken at SS on placement parasitics can flip at
       FF. A walk of the tree, latest child first, would keep deep common
       points and shorter chains, and a lockup latch would remove the need.
       The order by arrival lengthens the scan wire.
     - medium
     - Done in release 1.3 (``2d02d68``): each chain takes its leaf nets
       in a walk of the tree, latest subtree first. No lockup latch was
       added.
     - R17 (order by arrival): 228 scan hold cells at the tree stage,
       89.8 mm of chain distance, 1,251 mm of global-route wire. R18 (tree
       walk): 106 at the tree stage, 199 by ``make hold-trace`` on the final
       database, 74.0 mm, 1,192.7 mm; shift-mode hold passes in sign-off
       and ``make scan-shift`` passes.
   * - G7
     - Enable timing does not argue against copied gates. A copy fed from
       ``fb_rdat_valid`` keeps about 450 ps of its 590 ps budget, and
       copies of the four port gates alone would cost about 37 uW in idle.
     - medium
     - Accepted. The reason against copies is the builder's buffers, the
       area and the hold cells at SRAM pins, and copies of the port gates
       alone were tried (row G3).
     - Tree-stage trials recorded in section 9.6 of the specification.
   * - G8
     - The idle cost of 0.9 mW for 1,024 copies counts only their clock
       pins. It leaves out their internal power and the tree that reaches
       them, and it holds only for copies on the ungated clock.
     - low
     - Section 9.6 calls it the clock pins' power. No copies are used.
     - Text only.
   * - G9
     - The enable of ``u_predictor.u_bank_gate1`` had 14.1 ps of setup slack
       at the tree stage. Read literally, the move rule would take that gate,
       which clocks no register, and a pad taken out above it by a later
       round moves its edge too.
     - high
     - Section 9.6 states that a gate that clocks no register is never
       moved. The rounds' pad removal is bounded by the setup of the
       registers below the pad, not by gating checks.
     - ``scripts/gate_enable.tcl`` on R17's final database, and sign-off's
       gating checks.
   * - G10
     - The scaling ratios of the expected hold counts were not derived, and
       the table's own columns gave 1,490 cells, not 1,600. The scan
       paragraph named eight chains of 1,338 flops where section 6.5 has
       seven ``clk`` chains and one ``pclk`` chain.
     - medium
     - Section 9.6 gives R14's tree-stage counts (757, 580 and 246) behind
       the ratios, and names the seven ``clk`` chains.
     - Text only.
