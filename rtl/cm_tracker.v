// ----------------------------------------------------------------------------
// cm_tracker.v    tracker entries, compares, muxes and completions
// ----------------------------------------------------------------------------

module cm_tracker #(
  parameter ENTRIES = 40
) (
  input  wire                 clk,
  input  wire [ENTRIES/4-1:0] clk_group,
  input  wire                 rst,
  input  wire                 reset_pin_n,

  input  wire [ENTRIES-1:0]   alloc,
  input  wire [42:0]          alloc_line,
  input  wire [2:0]           alloc_cmd,
  input  wire [7:0]           alloc_tag,
  input  wire [4:0]           alloc_slot,
  input  wire [1:0]           alloc_scope,
  input  wire [3:0]           alloc_group,
  input  wire                 alloc_wait_valid,
  input  wire [5:0]           alloc_wait,
  input  wire [3:0]           alloc_arrived,
  input  wire                 alloc_lost,

  input  wire [42:0]          request_line,
  output wire [ENTRIES-1:0]   request_tail,

  output wire [ENTRIES-1:0]   entry_valid,
  output wire [ENTRIES-1:0]   entry_release,
  output reg  [31:0]          read_slot_release,
  output reg  [31:0]          write_slot_release,

  input  wire [7:0]           window_group,
  input  wire [7:0]           window_chip,
  input  wire [7:0]           window_system,
  input  wire [7:0]           backoff_base,
  input  wire [3:0]           slice_number,

  input  wire                 grant_enable,
  output wire [ENTRIES-1:0]   grant,
  input  wire [ENTRIES-1:0]   command_select,
  output reg  [42:0]          command_line,
  output reg  [2:0]           command_type,
  output reg  [1:0]           command_scope,
  output reg  [3:0]           command_group,

  input  wire [42:0]          snoop_line,
  input  wire                 snoop_compare,
  input  wire                 snoop_own,
  input  wire [2:0]           snoop_type,
  input  wire [5:0]           snoop_id,
  output wire                 snoop_retry,
  output wire                 snoop_own_lost,
  output wire                 snoop_lose,

  input  wire                 crsp_valid,
  input  wire [5:0]           crsp_id,
  input  wire [1:0]           crsp_resp,
  input  wire [3:0]           crsp_group,
  output wire                 train_valid,
  output reg  [42:0]          train_line,
  output wire [3:0]           train_group,
  output reg                  crsp_no_entry,

  input  wire [5:0]           rdat_id,
  output wire                 rdat_accept,
  output reg  [4:0]           rdat_slot,
  input  wire                 read_arrive_valid,
  input  wire [1:0]           read_arrive_beat,
  output wire [ENTRIES-1:0]   read_waiting,
  output wire [ENTRIES-1:0]   read_arriving,
  input  wire [ENTRIES-1:0]   read_pick,
  input  wire [5:0]           read_lock_id,
  output reg  [4:0]           read_lock_slot,
  output reg  [7:0]           read_lock_tag,
  output reg  [3:0]           read_lock_arrived,
  input  wire                 read_done_valid,
  input  wire [5:0]           read_done_id,

  input  wire [7:0]           wdat_tag,
  output wire                 wdat_hit,
  output reg  [4:0]           wdat_slot,
  input  wire                 write_arrive_valid,
  input  wire [1:0]           write_arrive_beat,
  output wire [ENTRIES-1:0]   write_eligible,
  input  wire [ENTRIES-1:0]   write_pick,
  output wire                 write_pick_discard,
  input  wire [5:0]           write_lock_id,
  output reg  [4:0]           write_lock_slot,
  input  wire                 write_done_valid,
  input  wire [5:0]           write_done_id,

  input  wire                 error_valid,
  input  wire [7:0]           error_tag,
  output reg                  sl_rsp_valid,
  output reg  [7:0]           sl_rsp_tag,
  output reg  [1:0]           sl_rsp_status
);

  localparam [2:0] CMD_READ      = 3'd0;
  localparam [2:0] CMD_READ_EXCL = 3'd1;
  localparam [2:0] CMD_CLAIM     = 3'd2;
  localparam [2:0] CMD_KILL      = 3'd3;
  localparam [2:0] CMD_WRITEBACK = 3'd4;

  localparam [1:0] CRSP_DONE = 2'd0;
  localparam [1:0] CRSP_LOST = 2'd3;

  localparam [1:0] STATUS_OK    = 2'd0;
  localparam [1:0] STATUS_LOST  = 2'd1;
  localparam [1:0] STATUS_ERROR = 2'd2;

  localparam [ENTRIES-1:0] ONE = {{(ENTRIES-1){1'b0}}, 1'b1};

  // Lowest set bit, through a log-depth prefix OR
  function [ENTRIES-1:0] lowest;
    input [ENTRIES-1:0] request;
    reg   [ENTRIES-1:0] below;
    integer shift;
    begin
      below = request << 1;
      for (shift = 1; shift < ENTRIES; shift = shift * 2) begin
        below = below | (below << shift);
      end
      lowest = request & ~below;
    end
  endfunction

  function [ENTRIES-1:0] decode;
    input [5:0] id;
    begin
      decode = (id < ENTRIES) ? (ONE << id) : {ENTRIES{1'b0}};
    end
  endfunction

  // --------------------------------------------------------------------------
  // Entry outputs
  // --------------------------------------------------------------------------

  wire [ENTRIES-1:0]    ready;
  wire [ENTRIES-1:0]    waiting_crsp;
  wire [ENTRIES-1:0]    read_accept;
  wire [ENTRIES-1:0]    lost;
  wire [ENTRIES-1:0]    discard;
  wire [ENTRIES-1:0]    completion_pending;
  wire [ENTRIES-1:0]    completion_lost;
  wire [ENTRIES-1:0]    window_direct;
  wire [ENTRIES-1:0]    snoop_retry_entry;
  wire [ENTRIES-1:0]    wdat_match;
  wire [ENTRIES*4-1:0]  arrived;
  wire [ENTRIES*43-1:0] line;
  wire [ENTRIES*3-1:0]  cmd;
  wire [ENTRIES*8-1:0]  tag;
  wire [ENTRIES*5-1:0]  slot;
  wire [ENTRIES*2-1:0]  scope;
  wire [ENTRIES*4-1:0]  group;
  wire [ENTRIES*3-1:0]  retries;
  wire [ENTRIES-1:0]    request_match;
  wire [ENTRIES-1:0]    tail;

  // --------------------------------------------------------------------------
  // Decoded events
  // --------------------------------------------------------------------------

  wire [ENTRIES-1:0] snoop_reflect    = (snoop_compare & snoop_own) ? decode(snoop_id) : {ENTRIES{1'b0}};
  wire [ENTRIES-1:0] crsp_select      = crsp_valid ? decode(crsp_id) : {ENTRIES{1'b0}};
  wire [ENTRIES-1:0] rdat_select      = decode(rdat_id);
  wire [ENTRIES-1:0] read_arrive      = read_arrive_valid ? rdat_select : {ENTRIES{1'b0}};
  wire [ENTRIES-1:0] write_arrive     = write_arrive_valid ? wdat_match : {ENTRIES{1'b0}};
  wire [ENTRIES-1:0] read_done        = read_done_valid ? decode(read_done_id) : {ENTRIES{1'b0}};
  wire [ENTRIES-1:0] write_done       = write_done_valid ? decode(write_done_id) : {ENTRIES{1'b0}};
  wire [ENTRIES-1:0] completion_pick;
  wire [ENTRIES-1:0] completion_direct;

  // A new entry takes over the tail of its line from the entry it waits for
  wire [ENTRIES-1:0] tail_clear = ((alloc != {ENTRIES{1'b0}}) & alloc_wait_valid) ? decode(alloc_wait) : {ENTRIES{1'b0}};

  // READ_EXCL, CLAIM and KILL invalidate other copies
  wire snoop_invalidate = snoop_compare & !snoop_own &
                          ((snoop_type == CMD_READ_EXCL) | (snoop_type == CMD_CLAIM) | (snoop_type == CMD_KILL));

  // --------------------------------------------------------------------------
  // Retry backoff of the entry that the combined response names
  // --------------------------------------------------------------------------

  reg [2:0] crsp_retries;
  integer   r;

  always @(*) begin
    crsp_retries = 3'd0;
    for (r = 0; r < ENTRIES; r = r + 1) begin
      crsp_retries = crsp_retries | ({3{crsp_select[r]}} & retries[r*3 +: 3]);
    end
  end

  // The register terms are summed apart, and so is each of the eight sums
  // with the next retry count at bit 4, so the response's retry count only
  // selects one of them and no adder follows its decode
  wire [8:0] backoff_fixed  = {1'b0, backoff_base} + {3'd0, slice_number, 2'd0};
  reg  [4:0] backoff_high [0:7];
  integer    k;

  always @(*) begin
    for (k = 0; k < 8; k = k + 1) begin
      backoff_high[k] = backoff_fixed[8:4] + ((k == 7) ? 5'd7 : k[4:0] + 5'd1);
    end
  end

  wire [8:0] backoff_cycles = {backoff_high[crsp_retries], backoff_fixed[3:0]};

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------

  genvar e;

  generate
    for (e = 0; e < ENTRIES; e = e + 1) begin : g_entry
      cm_tracker_entry #(
        .ENTRIES (ENTRIES)
      ) u_entry (
        .clk                (clk),
        .clk_group          (clk_group[e/4]),
        .rst                (rst),
        .reset_pin_n        (reset_pin_n),
        .alloc              (alloc[e]),
        .alloc_line         (alloc_line),
        .alloc_cmd          (alloc_cmd),
        .alloc_tag          (alloc_tag),
        .alloc_slot         (alloc_slot),
        .alloc_scope        (alloc_scope),
        .alloc_group        (alloc_group),
        .alloc_wait_valid   (alloc_wait_valid),
        .alloc_wait         (alloc_wait),
        .alloc_arrived      (alloc_arrived),
        .alloc_lost         (alloc_lost),
        .tail_clear         (tail_clear[e]),
        .release_all        (entry_release),
        .window_group       (window_group),
        .window_chip        (window_chip),
        .window_system      (window_system),
        .grant              (grant[e]),
        .request_line       (request_line),
        .request_match      (request_match[e]),
        .tail               (tail[e]),
        .snoop_line         (snoop_line),
        .snoop_invalidate   (snoop_invalidate),
        .snoop_reflect      (snoop_reflect[e]),
        .snoop_answer_retry (snoop_retry),
        .snoop_retry        (snoop_retry_entry[e]),
        .crsp_valid         (crsp_select[e]),
        .crsp_resp          (crsp_resp),
        .backoff_cycles     (backoff_cycles),
        .wdat_tag           (wdat_tag),
        .wdat_match         (wdat_match[e]),
        .read_arrive        (read_arrive[e]),
        .write_arrive       (write_arrive[e]),
        .read_beat          (read_arrive_beat),
        .write_beat         (write_arrive_beat),
        .read_pick          (read_pick[e]),
        .write_pick         (write_pick[e]),
        .send_done          (read_done[e] | write_done[e]),
        .completion_pick    (completion_pick[e]),
        .completion_direct  (completion_direct[e]),
        .valid              (entry_valid[e]),
        .ready              (ready[e]),
        .waiting_crsp       (waiting_crsp[e]),
        .read_accept        (read_accept[e]),
        .read_waiting       (read_waiting[e]),
        .read_arriving      (read_arriving[e]),
        .write_eligible     (write_eligible[e]),
        .arrived            (arrived[e*4 +: 4]),
        .lost               (lost[e]),
        .discard            (discard[e]),
        .completion_pending (completion_pending[e]),
        .completion_lost    (completion_lost[e]),
        .window_direct      (window_direct[e]),
        .release_now        (entry_release[e]),
        .line               (line[e*43 +: 43]),
        .cmd                (cmd[e*3 +: 3]),
        .tag                (tag[e*8 +: 8]),
        .slot               (slot[e*5 +: 5]),
        .scope              (scope[e*2 +: 2]),
        .group              (group[e*4 +: 4]),
        .retries            (retries[e*3 +: 3])
      );
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Age arbiter
  // --------------------------------------------------------------------------

  cm_age_arbiter #(
    .ENTRIES (ENTRIES)
  ) u_age_arbiter (
    .clk         (clk),
    .clk_group   (clk_group),
    .rst         (rst),
    .reset_pin_n (reset_pin_n),
    .valid       (entry_valid),
    .alloc       (alloc),
    .ready       (ready),
    .enable      (grant_enable),
    .grant       (grant)
  );

  // --------------------------------------------------------------------------
  // Field muxes
  // --------------------------------------------------------------------------

  wire [ENTRIES-1:0] read_lock_select  = decode(read_lock_id);
  wire [ENTRIES-1:0] write_lock_select = decode(write_lock_id);

  integer m;

  always @(*) begin
    command_line       = 43'd0;
    command_type       = 3'd0;
    command_scope      = 2'd0;
    command_group      = 4'd0;
    train_line         = 43'd0;
    rdat_slot          = 5'd0;
    read_lock_slot     = 5'd0;
    read_lock_tag      = 8'd0;
    wdat_slot          = 5'd0;
    write_lock_slot    = 5'd0;
    read_lock_arrived  = 4'd0;
    for (m = 0; m < ENTRIES; m = m + 1) begin
      command_line       = command_line       | ({43{command_select[m]}}    & line[m*43 +: 43]);
      command_type       = command_type       | ({3{command_select[m]}}     & cmd[m*3 +: 3]);
      command_scope      = command_scope      | ({2{command_select[m]}}     & scope[m*2 +: 2]);
      command_group      = command_group      | ({4{command_select[m]}}     & group[m*4 +: 4]);
      train_line         = train_line         | ({43{crsp_select[m]}}       & line[m*43 +: 43]);
      rdat_slot          = rdat_slot          | ({5{rdat_select[m]}}        & slot[m*5 +: 5]);
      read_lock_slot     = read_lock_slot     | ({5{read_lock_select[m]}}   & slot[m*5 +: 5]);
      read_lock_tag      = read_lock_tag      | ({8{read_lock_select[m]}}   & tag[m*8 +: 8]);
      wdat_slot          = wdat_slot          | ({5{wdat_match[m]}}         & slot[m*5 +: 5]);
      write_lock_slot    = write_lock_slot    | ({5{write_lock_select[m]}}  & slot[m*5 +: 5]);
      read_lock_arrived  = read_lock_arrived  | ({4{read_lock_select[m]}}   & arrived[m*4 +: 4]);
    end
  end

  // --------------------------------------------------------------------------
  // Snoop, combined response and data lookups
  // --------------------------------------------------------------------------

  assign request_tail   = request_match & tail;
  assign snoop_retry    = |snoop_retry_entry;
  assign snoop_own_lost = |(lost & entry_valid & decode(snoop_id));

  // A snoop answered RETRY changes no copy, so it takes no line from the intake
  assign snoop_lose     = snoop_invalidate & !snoop_retry;

  wire crsp_waiting = |(waiting_crsp & crsp_select);
  wire crsp_final   = (crsp_resp == CRSP_DONE) | (crsp_resp == CRSP_LOST);

  assign train_valid = crsp_valid & crsp_final & crsp_waiting;
  assign train_group = crsp_group;

  always @(posedge clk) begin
    if (rst) begin
      crsp_no_entry <= 1'b0;
    end else begin
      crsp_no_entry <= crsp_valid & !crsp_waiting;
    end
  end

  assign rdat_accept        = |(read_accept & rdat_select);
  assign wdat_hit           = |wdat_match;
  assign write_pick_discard = |(discard & write_pick);

  // --------------------------------------------------------------------------
  // Slot release
  // --------------------------------------------------------------------------

  // Slots are freed one cycle after their entry, which keeps the release out
  // of the free-list path. A released entry keeps its fields until it is
  // written again, at the end of the second cycle after its release.
  reg [ENTRIES-1:0] released;

  always @(posedge clk) begin
    if (rst) begin
      released <= {ENTRIES{1'b0}};
    end else begin
      released <= entry_release;
    end
  end

  integer s;

  always @(*) begin
    read_slot_release  = 32'd0;
    write_slot_release = 32'd0;
    for (s = 0; s < ENTRIES; s = s + 1) begin
      if (released[s] && ((cmd[s*3 +: 3] == CMD_READ) || (cmd[s*3 +: 3] == CMD_READ_EXCL))) begin
        read_slot_release = read_slot_release | (32'd1 << slot[s*5 +: 5]);
      end
      if (released[s] && (cmd[s*3 +: 3] == CMD_WRITEBACK)) begin
        write_slot_release = write_slot_release | (32'd1 << slot[s*5 +: 5]);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Completion picker
  // --------------------------------------------------------------------------

  // Illegal commands go first because the intake holds them for one cycle
  // only, then a completion straight from the combined response in the port
  // register, then the lowest pending entry
  wire direct_any = (window_direct != {ENTRIES{1'b0}});

  wire [ENTRIES-1:0] pending_lowest = lowest(completion_pending);

  assign completion_direct = error_valid ? {ENTRIES{1'b0}} : window_direct;
  assign completion_pick   = (error_valid | direct_any) ? {ENTRIES{1'b0}} : pending_lowest;

  // The choice is registered and its tag and status muxed in the next cycle,
  // so the lowest-first search never meets the mux. The entry keeps both
  // then, because it is written again at the earliest two cycles after its
  // release.
  reg               chosen_error;
  reg [7:0]         chosen_tag;
  reg [ENTRIES-1:0] chosen;

  always @(posedge clk) begin
    if (rst) begin
      chosen_error <= 1'b0;
      chosen       <= {ENTRIES{1'b0}};
    end else begin
      chosen_error <= error_valid;
      chosen       <= completion_direct | completion_pick;
    end
  end

  always @(posedge clk) begin
    if (error_valid) begin
      chosen_tag <= error_tag;
    end
  end

  reg [7:0] chosen_entry_tag;
  reg       chosen_entry_lost;
  integer   c;

  always @(*) begin
    chosen_entry_tag  = 8'd0;
    chosen_entry_lost = 1'b0;
    for (c = 0; c < ENTRIES; c = c + 1) begin
      chosen_entry_tag  = chosen_entry_tag  | ({8{chosen[c]}} & tag[c*8 +: 8]);
      chosen_entry_lost = chosen_entry_lost | (chosen[c] & completion_lost[c]);
    end
  end

  wire chosen_any = chosen_error | (chosen != {ENTRIES{1'b0}});

  always @(posedge clk) begin
    if (rst) begin
      sl_rsp_valid <= 1'b0;
    end else begin
      sl_rsp_valid <= chosen_any;
    end
  end

  always @(posedge clk) begin
    if (chosen_error) begin
      sl_rsp_tag    <= chosen_tag;
      sl_rsp_status <= STATUS_ERROR;
    end else if (chosen_any) begin
      sl_rsp_tag    <= chosen_entry_tag;
      sl_rsp_status <= chosen_entry_lost ? STATUS_LOST : STATUS_OK;
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    if (reset_pin_n && !rst) begin
      assert ((wdat_match & (wdat_match - ONE)) == {ENTRIES{1'b0}});
      assert ((window_direct & (window_direct - ONE)) == {ENTRIES{1'b0}});
      assert ((read_pick & ~(read_waiting | read_arriving)) == {ENTRIES{1'b0}});
      assert ((read_arriving & (read_arriving - ONE)) == {ENTRIES{1'b0}});
      assert ((write_pick & ~write_eligible) == {ENTRIES{1'b0}});
      assert ((read_pick & write_pick) == {ENTRIES{1'b0}});
      assert ((released & (alloc | entry_valid)) == {ENTRIES{1'b0}});
      assert ((chosen & (chosen - ONE)) == {ENTRIES{1'b0}});
      assert (!(chosen_error && (chosen != {ENTRIES{1'b0}})));
    end
  end

endmodule
