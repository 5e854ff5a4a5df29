-- ============================================================================
-- cm_pipeline.m    cycle-level intake and tracker model of bajada_cm
-- ============================================================================

-- Scope of the model
--
-- One rule is one rising edge of clk. Each edge the environment chooses a
-- request on sl_req (none, line A or line B), a snoop on fb_snp (none, a
-- foreign snoop of line A, or the reflection of the oldest command not
-- reflected yet), a combined response (DONE or RETRY for an entry whose
-- reflection has been answered) and the end of one entry's data phase.
--
-- The design part follows Bajada-cm coherence master: specification,
-- sections 2.1 to 2.7 and 7.2, with three tracker entries. It holds the
-- request port register, intake stages 1 and 2 with their wait pointers, the
-- free-entry register, the tracker entries with valid, state, ready,
-- protect, wait pointer and tail bit, the age matrix, the grant and command
-- registers, the snoop compare and partial-response stages, the
-- combined-response port register, the window and release, the sl_req_ready
-- register and the tracker-group clock-gate enable registers. Each entry is
-- a tracker group of its own, so every enable is checked without help from a
-- neighbour's valid entry.
--
-- Left out
--
-- * fb_cmd_ready is always 1, so the grant register never stalls and the
--   skid register stays empty.
-- * Retry backoff. A retried entry is ready one edge after its RETRY is
--   applied, as with a backoff count of 1.
-- * SCOPE_TOO_SMALL and LOST are not sent. Both behave as RETRY and DONE do
--   for the pipeline.
-- * Line slots and the write-data hold. A request leaves the port register
--   whenever stage 1 is empty or moving on, so the only stall of the intake
--   is the wait of stage 1 for a free entry.
-- * Scope choice, the predictor, the domain table, data beats and credits.
--   The data phase is a delay that the environment ends, and every command
--   has one, so CLAIM and KILL are not told apart.
-- * Illegal commands, lost-line flags and partial-response values other than
--   RETRY and NULL.
-- * Foreign snoops of line B. Requests to line B still wait and are granted,
--   but only line A is checked against foreign snoops.
-- * Reset, the APB side and every region gate other than the tracker groups.
--
-- Decisions
--
-- * The port register is intake cycle 1, where the line compare loads the
--   wait pointer into stage 1. Stage 1 chooses the lowest free entry in
--   cycle 2 and holds the request while no entry is free. Stage 2 never
--   stalls and writes the entry at the end of cycle 3.
-- * The wait pointer names the request in stage 1, else the request in
--   stage 2, else the valid entry of the line whose tail bit is set. An entry
--   in its release cycle is not waited for, and a release ends every wait on
--   it in stages 1 and 2, in the entry written at that edge and in the other
--   entries.
-- * The free-entry register and sl_req_ready are loaded from the counts of
--   the next cycle as the RTL forms them. The model checks the register
--   against the free entries, and checks that no request is taken while the
--   port register holds one.
-- * The enable register of a tracker group is loaded with the OR of the
--   group's valid bit, the entry that stage 1 chooses (cycle 2) and the
--   entry held in stage 2 (cycle 3). A group counts as written at every edge
--   at which it holds a valid entry or is being written, as the RTL
--   assertion counts it.
-- * An age bit toward a released entry is cleared at the release, and the
--   entry number of a wait that has ended is dropped. The RTL keeps both
--   until they are written again, but neither has an effect before then, so
--   the model only merges states that the design cannot tell apart.
-- * The protected-hit result of a foreign snoop is registered at the compare
--   edge, and a reflection sets protect at that same edge. The compare result
--   is held in the snoop pipeline, outside the tracker groups.
-- * The window is WINDOW_CYCLES long, and the release is in its last cycle.
-- * Liveness is checked as a Rumur liveness property: from every reachable
--   state an idle pipeline can be reached.

-- ============================================================================
-- Configuration
-- ============================================================================

-- The passing configuration is the one below. Each other setting reproduces a
-- fault that the model is expected to find. GATE_WAKE_STAGES is the last
-- intake cycle whose entry loads a group enable. No entry is chosen in cycle
-- 1, so a setting of 1 leaves only the valid term.
const
  RELEASE_CLEARS_WRITE : true;    -- R3, false keeps the entry in loaded waits
  GATE_WAKE_STAGES     : 3;       -- R6, 2 is one cycle short, 1 the review case
  PROTECT_AT_COMPARE   : true;    -- false sets protect one edge late
  WINDOW_CYCLES        : 1;

-- ============================================================================
-- Types and state
-- ============================================================================

type
  entry_t  : 0..2;
  count_t  : 0..3;
  window_t : 0..WINDOW_CYCLES;
  line_t   : enum { LINE_A, LINE_B };
  state_t  : enum { QUEUED, ISSUED, DATA, WINDOW };
  vector_t : array [entry_t] of boolean;

  pointer_rec : record
    valid : boolean;
    entry : entry_t;
  end;

  port_rec : record
    valid : boolean;
    line  : line_t;
  end;

  stage1_rec : record
    valid : boolean;
    line  : line_t;
    wait  : pointer_rec;
  end;

  stage2_rec : record
    valid : boolean;
    line  : line_t;
    entry : entry_t;
    wait  : pointer_rec;
  end;

  entry_rec : record
    valid   : boolean;
    line    : line_t;
    state   : state_t;
    ready   : boolean;
    protect : boolean;
    wait    : pointer_rec;
    tail    : boolean;
    window  : window_t;
  end;

  snoop_rec : record
    valid : boolean;
    own   : boolean;
    id    : entry_t;
    line  : line_t;
    must  : boolean;     -- checker: ordered after an unreleased reflection
  end;

  compare_rec : record
    valid : boolean;
    own   : boolean;
    id    : entry_t;
    retry : boolean;
    must  : boolean;
  end;

  crsp_rec : record
    valid : boolean;
    id    : entry_t;
    retry : boolean;
  end;

  design_rec : record
    ready     : boolean;
    free      : boolean;
    port      : port_rec;
    stage1    : stage1_rec;
    stage2    : stage2_rec;
    tracker   : array [entry_t] of entry_rec;
    age       : array [entry_t] of vector_t;    -- age[i][j]: j is older than i
    grant     : pointer_rec;
    command   : pointer_rec;
    snoop     : snoop_rec;
    compare   : compare_rec;
    crsp      : crsp_rec;
    enable    : vector_t;
  end;

  fabric_rec : record
    pending   : array [entry_t] of entry_t;      -- ordered, not yet reflected
    count     : count_t;
    combining : vector_t;
  end;

  checker_rec : record
    older     : array [entry_t] of vector_t;
    reflected : vector_t;
  end;

var
  dut     : design_rec;
  fabric  : fabric_rec;
  checker : checker_rec;

-- ============================================================================
-- Helpers
-- ============================================================================

function free_entries(d : design_rec) : count_t;
var n : count_t;
begin
  n := 0;
  for e : entry_t do
    if !d.tracker[e].valid & !(d.stage2.valid & d.stage2.entry = e) then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function idle() : boolean;
begin
  return !dut.port.valid & !dut.stage1.valid & !dut.stage2.valid
       & !dut.grant.valid & !dut.command.valid
       & !dut.snoop.valid & !dut.compare.valid & !dut.crsp.valid
       & fabric.count = 0
       & forall e : entry_t do !dut.tracker[e].valid & !fabric.combining[e] end;
end;

procedure clear_pointer(var p : pointer_rec);
begin
  p.valid := false;
  undefine p.entry;
end;

procedure clear_entry(var t : entry_rec);
begin
  t.valid := false;
  undefine t.line;
  undefine t.state;
  undefine t.ready;
  undefine t.protect;
  clear_pointer(t.wait);
  undefine t.tail;
  undefine t.window;
end;

procedure clear_stage1(var s : stage1_rec);
begin
  s.valid := false;
  undefine s.line;
  clear_pointer(s.wait);
end;

procedure clear_stage2(var s : stage2_rec);
begin
  s.valid := false;
  undefine s.line;
  undefine s.entry;
  clear_pointer(s.wait);
end;

-- ============================================================================
-- Clock edge
-- ============================================================================

-- request   0 none, 1 line A, 2 line B
-- snoop     0 none, 1 foreign snoop of line A, 2 oldest reflection
-- response  entry answered on fb_crsp, 3 for none
-- finished  entry whose data phase ends, 3 for none
ruleset request : 0..2; snoop : 0..2; response : 0..3; retry : boolean;
        finished : 0..3 do

rule "clk"
  (request = 0 | dut.ready)
  & (snoop != 2 | fabric.count > 0)
  & (response = 3 | fabric.combining[response])
  & (response != 3 | !retry)
  & (finished = 3 | (dut.tracker[finished].valid & dut.tracker[finished].state = DATA))
==>
var now       : design_rec;
    release   : vector_t;
    keep      : vector_t;     -- release mask for waits loaded at this edge
    waiting   : vector_t;
    found     : boolean;
    granted   : entry_t;
    chosen    : entry_t;
    written   : entry_t;
    stage1_moves  : boolean;
    request_moves : boolean;
    request_stays : boolean;
    stage1_next   : boolean;
    free_next     : boolean;
    head      : entry_t;
    line      : line_t;
    tails     : count_t;
begin
  now := dut;

  -- releases at this edge
  for e : entry_t do
    release[e] := now.tracker[e].valid
                & ((now.tracker[e].state = WINDOW & now.tracker[e].window = 1)
                   | (WINDOW_CYCLES = 0 & finished = e));
    keep[e] := !(release[e] & RELEASE_CLEARS_WRITE);
  endfor;

  -- waits that end at this edge
  for e : entry_t do
    waiting[e] := now.tracker[e].valid & now.tracker[e].wait.valid
                & !release[now.tracker[e].wait.entry];
  endfor;

  -- intake moves
  stage1_moves := now.stage1.valid & now.free;
  request_moves := now.port.valid & (!now.stage1.valid | stage1_moves);
  request_stays := now.port.valid & !request_moves;
  if stage1_moves then
    found := false;
    for e : entry_t do
      if !found & !now.tracker[e].valid & !(now.stage2.valid & now.stage2.entry = e) then
        found := true;
        chosen := e;
      endif;
    endfor;
    assert found "intake stage 1 moved without a free entry";
  endif;

  -- --------------------------------------------------------------------------
  -- Age arbiter, grant and command registers
  -- --------------------------------------------------------------------------

  found := false;
  for e : entry_t do
    if now.tracker[e].valid then
      if now.tracker[e].ready
         & !exists j : entry_t do
              now.tracker[j].valid & now.age[e][j] & now.tracker[j].ready
            end then
        assert !found "two entries granted at one edge";
        found := true;
        granted := e;
      endif;
    endif;
  endfor;
  dut.grant.valid := found;
  if found then
    assert now.tracker[granted].state = QUEUED & !now.tracker[granted].wait.valid
      "entry granted while it waits";
    assert !exists j : entry_t do
      now.tracker[j].valid & j != granted & checker.older[granted][j]
      & now.tracker[j].line = now.tracker[granted].line
    end "request granted ahead of an older request to its line";
    dut.grant.entry := granted;
  else
    undefine dut.grant.entry;
  endif;

  dut.command := now.grant;

  -- --------------------------------------------------------------------------
  -- Tracker entries
  -- --------------------------------------------------------------------------

  for e : entry_t do
    if now.tracker[e].valid then

      -- ready and wait registers
      dut.tracker[e].ready := now.tracker[e].state = QUEUED
                            & !(found & granted = e) & !waiting[e];
      if !waiting[e] then
        clear_pointer(dut.tracker[e].wait);
      endif;

      -- grant
      if found & granted = e then
        dut.tracker[e].state := ISSUED;
      endif;

      -- combined response, taken from the port register
      if now.crsp.valid & now.crsp.id = e then
        if now.tracker[e].state != ISSUED then
          error "combined response for an entry that is not waiting for one";
        endif;
        if now.crsp.retry then
          dut.tracker[e].state := QUEUED;
          dut.tracker[e].protect := false;
          checker.reflected[e] := false;
        else
          dut.tracker[e].state := DATA;
        endif;
      endif;

      -- data phase end, then the window
      if finished = e & WINDOW_CYCLES > 0 then
        dut.tracker[e].state := WINDOW;
        dut.tracker[e].window := WINDOW_CYCLES;
      endif;
      if now.tracker[e].state = WINDOW & now.tracker[e].window > 1 then
        dut.tracker[e].window := now.tracker[e].window - 1;
      endif;

    endif;
  endfor;

  -- reflection protects from the compare edge
  if now.snoop.valid & now.snoop.own & PROTECT_AT_COMPARE then
    dut.tracker[now.snoop.id].protect := true;
  endif;
  if now.compare.valid & now.compare.own & !PROTECT_AT_COMPARE then
    dut.tracker[now.compare.id].protect := true;
  endif;

  -- release in the last cycle of the window
  for e : entry_t do
    if release[e] then
      clear_entry(dut.tracker[e]);
      undefine dut.age[e];
      undefine checker.older[e];
      checker.reflected[e] := false;
    endif;
  endfor;

  -- age bits toward released entries
  for e : entry_t do
    if dut.tracker[e].valid then
      for j : entry_t do
        if release[j] then
          dut.age[e][j] := false;
          checker.older[e][j] := false;
        endif;
      endfor;
    endif;
  endfor;

  -- --------------------------------------------------------------------------
  -- Intake
  -- --------------------------------------------------------------------------

  -- stage 2 writes its entry, cycle 3
  if now.stage2.valid then
    written := now.stage2.entry;
    assert !now.tracker[written].valid "intake wrote an entry that is in use";
    dut.tracker[written].valid := true;
    dut.tracker[written].line := now.stage2.line;
    dut.tracker[written].state := QUEUED;
    dut.tracker[written].protect := false;
    dut.tracker[written].tail := true;
    undefine dut.tracker[written].window;
    if now.stage2.wait.valid & keep[now.stage2.wait.entry] then
      dut.tracker[written].wait := now.stage2.wait;
      head := now.stage2.wait.entry;
      assert now.tracker[head].valid & now.tracker[head].tail
        "new entry waits on an entry that is not the tail of its line";
      dut.tracker[head].tail := false;
    else
      clear_pointer(dut.tracker[written].wait);
    endif;
    dut.tracker[written].ready := !dut.tracker[written].wait.valid;
    for j : entry_t do
      dut.age[written][j] := now.tracker[j].valid & !release[j];
      checker.older[written][j] := now.tracker[j].valid & !release[j];
      if now.tracker[j].valid & !release[j] then
        dut.age[j][written] := false;
        checker.older[j][written] := false;
      endif;
    endfor;
  endif;

  -- stage 1 to stage 2, entry chosen in cycle 2
  if stage1_moves then
    dut.stage2.valid := true;
    dut.stage2.line := now.stage1.line;
    dut.stage2.entry := chosen;
    if now.stage1.wait.valid & keep[now.stage1.wait.entry] then
      dut.stage2.wait := now.stage1.wait;
    else
      clear_pointer(dut.stage2.wait);
    endif;
  else
    clear_stage2(dut.stage2);
  endif;

  -- line compare on the port register, cycle 1
  if request_moves then
    line := now.port.line;
    dut.stage1.valid := true;
    dut.stage1.line := line;
    dut.stage1.wait.valid := true;
    if now.stage1.valid & now.stage1.line = line then
      dut.stage1.wait.entry := chosen;
    elsif now.stage2.valid & now.stage2.line = line then
      dut.stage1.wait.entry := now.stage2.entry;
    else
      tails := 0;
      for e : entry_t do
        if now.tracker[e].valid & now.tracker[e].line = line
           & now.tracker[e].tail & keep[e] then
          tails := tails + 1;
          dut.stage1.wait.entry := e;
        endif;
      endfor;
      assert tails <= 1 "two entries hold the tail of one line";
      if tails = 0 then
        clear_pointer(dut.stage1.wait);
      endif;
    endif;
  elsif stage1_moves then
    clear_stage1(dut.stage1);
  elsif now.stage1.valid then
    if now.stage1.wait.valid & release[now.stage1.wait.entry] then
      clear_pointer(dut.stage1.wait);
    endif;
  endif;

  -- port register
  assert !(request_stays & request != 0)
    "request taken while the port register holds one";
  if request != 0 then
    dut.port.valid := true;
    if request = 1 then
      dut.port.line := LINE_A;
    else
      dut.port.line := LINE_B;
    endif;
  elsif !request_stays then
    dut.port.valid := false;
    undefine dut.port.line;
  endif;

  -- free-entry register and sl_req_ready, counted for the next cycle
  assert now.free = (free_entries(now) > 0)
    "free-entry register disagrees with the tracker";
  if stage1_moves then
    free_next := exists e : entry_t do release[e] end | free_entries(now) >= 2;
  else
    free_next := exists e : entry_t do release[e] end | now.free;
  endif;
  dut.free := free_next;
  stage1_next := request_moves | (now.stage1.valid & !stage1_moves);
  dut.ready := (!now.ready & !request_stays) | !stage1_next | free_next;

  -- --------------------------------------------------------------------------
  -- Tracker-group clock-gate enables
  -- --------------------------------------------------------------------------

  for g : entry_t do
    if now.tracker[g].valid | (now.stage2.valid & now.stage2.entry = g) then
      assert now.enable[g] "tracker group written while its gate is closed";
    endif;
  endfor;

  for g : entry_t do
    dut.enable[g] := now.tracker[g].valid
                   | (GATE_WAKE_STAGES >= 2 & stage1_moves & chosen = g)
                   | (GATE_WAKE_STAGES >= 3 & now.stage2.valid & now.stage2.entry = g);
  endfor;

  -- --------------------------------------------------------------------------
  -- Snoop compare and partial response
  -- --------------------------------------------------------------------------

  if now.compare.valid then
    if now.compare.own then
      fabric.combining[now.compare.id] := true;
    else
      assert !now.compare.must | now.compare.retry
        "snoop ordered after a reflection answered without RETRY";
    endif;
  endif;

  if now.snoop.valid then
    undefine dut.compare;
    dut.compare.valid := true;
    dut.compare.own := now.snoop.own;
    if now.snoop.own then
      dut.compare.id := now.snoop.id;
    else
      dut.compare.must := now.snoop.must;
      dut.compare.retry := exists e : entry_t do
        now.tracker[e].valid & now.tracker[e].line = now.snoop.line
        & now.tracker[e].protect
      end;
    endif;
  else
    undefine dut.compare;
    dut.compare.valid := false;
  endif;

  -- --------------------------------------------------------------------------
  -- Fabric
  -- --------------------------------------------------------------------------

  -- fb_cmd_ready is 1, so a valid command is ordered at this edge
  if now.command.valid then
    fabric.pending[fabric.count] := now.command.entry;
    fabric.count := fabric.count + 1;
  endif;

  undefine dut.snoop;
  dut.snoop.valid := false;
  if snoop = 2 then
    head := fabric.pending[0];
    for i : entry_t do
      if i + 1 < fabric.count then
        fabric.pending[i] := fabric.pending[i + 1];
      endif;
    endfor;
    fabric.count := fabric.count - 1;
    undefine fabric.pending[fabric.count];
    dut.snoop.valid := true;
    dut.snoop.own := true;
    dut.snoop.id := head;
    dut.snoop.line := dut.tracker[head].line;
    checker.reflected[head] := true;
  elsif snoop = 1 then
    line := LINE_A;
    dut.snoop.valid := true;
    dut.snoop.own := false;
    dut.snoop.line := line;
    dut.snoop.must := exists e : entry_t do
      checker.reflected[e] & dut.tracker[e].valid & dut.tracker[e].line = line
    end;
  endif;

  undefine dut.crsp;
  dut.crsp.valid := false;
  if response != 3 then
    fabric.combining[response] := false;
    dut.crsp.valid := true;
    dut.crsp.id := response;
    dut.crsp.retry := retry;
  endif;
end;

end;

-- ============================================================================
-- Reset state
-- ============================================================================

startstate "reset"
begin
  dut.ready := true;
  dut.free := true;
  dut.port.valid := false;
  undefine dut.port.line;
  clear_stage1(dut.stage1);
  clear_stage2(dut.stage2);
  for e : entry_t do
    clear_entry(dut.tracker[e]);
    dut.enable[e] := false;
    undefine dut.age[e];
    undefine checker.older[e];
    checker.reflected[e] := false;
    fabric.combining[e] := false;
  endfor;
  clear_pointer(dut.grant);
  clear_pointer(dut.command);
  undefine dut.snoop;
  dut.snoop.valid := false;
  undefine dut.compare;
  dut.compare.valid := false;
  undefine dut.crsp;
  dut.crsp.valid := false;
  undefine fabric.pending;
  fabric.count := 0;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "one line has at most one entry that waits for none"
  forall x : entry_t do
    forall y : entry_t do
      x = y | !dut.tracker[x].valid | !dut.tracker[y].valid
      | dut.tracker[x].line != dut.tracker[y].line
      | dut.tracker[x].wait.valid | dut.tracker[y].wait.valid
    end
  end;

invariant "no entry waits on a released entry"
  forall x : entry_t do
    (!dut.tracker[x].valid | !dut.tracker[x].wait.valid
     | (dut.tracker[dut.tracker[x].wait.entry].valid
        & checker.older[x][dut.tracker[x].wait.entry]
        & dut.tracker[dut.tracker[x].wait.entry].line = dut.tracker[x].line))
  end
  & (!dut.stage2.valid | !dut.stage2.wait.valid
     | (dut.tracker[dut.stage2.wait.entry].valid
        & dut.tracker[dut.stage2.wait.entry].line = dut.stage2.line))
  & (!dut.stage1.valid | !dut.stage1.wait.valid
     | (dut.tracker[dut.stage1.wait.entry].valid
        & dut.tracker[dut.stage1.wait.entry].line = dut.stage1.line)
     | (dut.stage2.valid & dut.stage2.entry = dut.stage1.wait.entry
        & dut.stage2.line = dut.stage1.line));

liveness "the pipeline drains"
  idle();
