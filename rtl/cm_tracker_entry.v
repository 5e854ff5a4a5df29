// ----------------------------------------------------------------------------
// cm_tracker_entry.v    tracker entry state, fields and compares
// ----------------------------------------------------------------------------

module cm_tracker_entry #(
  parameter ENTRIES = 40
) (
  input  wire               clk,
  input  wire               clk_group,
  input  wire               rst,
  input  wire               reset_pin_n,

  input  wire               alloc,
  input  wire [42:0]        alloc_line,
  input  wire [2:0]         alloc_cmd,
  input  wire [7:0]         alloc_tag,
  input  wire [4:0]         alloc_slot,
  input  wire [1:0]         alloc_scope,
  input  wire [3:0]         alloc_group,
  input  wire               alloc_wait_valid,
  input  wire [5:0]         alloc_wait,
  input  wire [3:0]         alloc_arrived,
  input  wire               alloc_lost,
  input  wire               tail_clear,
  input  wire [ENTRIES-1:0] release_all,

  input  wire [7:0]         window_group,
  input  wire [7:0]         window_chip,
  input  wire [7:0]         window_system,

  input  wire               grant,

  input  wire [42:0]        request_line,
  output wire               request_match,
  output reg                tail,

  input  wire [42:0]        snoop_line,
  input  wire               snoop_invalidate,
  input  wire               snoop_reflect,
  input  wire               snoop_answer_retry,
  output wire               snoop_retry,

  input  wire               crsp_valid,
  input  wire [1:0]         crsp_resp,
  input  wire [8:0]         backoff_cycles,

  input  wire [7:0]         wdat_tag,
  output wire               wdat_match,
  input  wire               read_arrive,
  input  wire               write_arrive,
  input  wire [1:0]         read_beat,
  input  wire [1:0]         write_beat,
  input  wire               read_pick,
  input  wire               write_pick,
  input  wire               send_done,
  input  wire               completion_pick,
  input  wire               completion_direct,

  output reg                valid,
  output reg                ready,
  output wire               waiting_crsp,
  output wire               read_accept,
  output wire               read_waiting,
  output wire               read_arriving,
  output wire               write_eligible,
  output reg  [3:0]         arrived,
  output reg                lost,
  output reg                discard,
  output reg                completion_pending,
  output reg                completion_lost,
  output wire               window_direct,
  output wire               release_now,
  output reg  [42:0]        line,
  output reg  [2:0]         cmd,
  output reg  [7:0]         tag,
  output reg  [4:0]         slot,
  output reg  [1:0]         scope,
  output reg  [3:0]         group,
  output reg  [2:0]         retries
);

  localparam [2:0] FREE   = 3'd0;
  localparam [2:0] QUEUED = 3'd1;
  localparam [2:0] ISSUED = 3'd2;
  localparam [2:0] DATA   = 3'd3;
  localparam [2:0] WINDOW = 3'd4;

  localparam [2:0] CMD_READ      = 3'd0;
  localparam [2:0] CMD_READ_EXCL = 3'd1;
  localparam [2:0] CMD_CLAIM     = 3'd2;
  localparam [2:0] CMD_WRITEBACK = 3'd4;

  localparam [1:0] SCOPE_GROUP  = 2'd0;
  localparam [1:0] SCOPE_CHIP   = 2'd1;
  localparam [1:0] SCOPE_SYSTEM = 2'd2;

  localparam [1:0] CRSP_DONE            = 2'd0;
  localparam [1:0] CRSP_RETRY           = 2'd1;
  localparam [1:0] CRSP_SCOPE_TOO_SMALL = 2'd2;
  localparam [1:0] CRSP_LOST            = 2'd3;

  function released;
    input [ENTRIES-1:0] vector;
    input [5:0]         index;
    reg   [ENTRIES-1:0] select;
    begin
      select   = {{(ENTRIES-1){1'b0}}, 1'b1} << index;
      released = ((vector & select) != {ENTRIES{1'b0}});
    end
  endfunction

  reg [2:0]         state;
  reg               protect;
  reg               picked;
  reg [8:0]         count;
  reg               wait_valid;
  reg [5:0]         wait_entry;

  // --------------------------------------------------------------------------
  // Command class
  // --------------------------------------------------------------------------

  wire is_read      = (cmd == CMD_READ) | (cmd == CMD_READ_EXCL);
  wire is_writeback = (cmd == CMD_WRITEBACK);
  wire can_lose     = (cmd == CMD_CLAIM) | is_writeback;

  // --------------------------------------------------------------------------
  // Compares
  // --------------------------------------------------------------------------

  assign request_match = valid & (line == request_line);

  // No line is lost to a snoop that this master answers RETRY
  wire snoop_hit = valid & (line == snoop_line);
  wire lose      = snoop_invalidate & snoop_hit & !protect & can_lose & !snoop_answer_retry;

  assign snoop_retry = snoop_hit & protect;

  assign wdat_match = valid & is_writeback & (arrived != 4'hF) & (tag == wdat_tag);

  // --------------------------------------------------------------------------
  // Wait for older requests to the line
  // --------------------------------------------------------------------------

  // Requests to one line are released in the order they were taken, so
  // waiting for the youngest older one waits for all of them
  wire waiting = wait_valid & !released(release_all, wait_entry);

  // --------------------------------------------------------------------------
  // Status toward the buffers and the fabric port
  // --------------------------------------------------------------------------

  wire crsp_take  = crsp_valid & (state == ISSUED);
  wire crsp_done  = crsp_take & (crsp_resp == CRSP_DONE);
  wire crsp_retry = crsp_take & (crsp_resp == CRSP_RETRY);
  wire crsp_small = crsp_take & (crsp_resp == CRSP_SCOPE_TOO_SMALL);
  wire crsp_lost  = crsp_take & (crsp_resp == CRSP_LOST);

  wire all_arrived = (arrived == 4'hF);

  assign waiting_crsp   = (state == ISSUED);
  assign read_accept    = is_read & ((state == ISSUED) | (state == DATA));

  // A line can be sent once its beat 0 is in the buffer, and the send engine
  // may pick it at the edge that writes that beat
  wire beat0_now = read_arrive & (read_beat == 2'd0);

  assign read_waiting   = is_read & !picked & (state == DATA) & arrived[0];
  assign read_arriving  = is_read & !picked & ((state == DATA) | crsp_done) & beat0_now;

  // A writeback is picked only once its four beats are in the buffer, from
  // the cycle its DONE is applied. The slice may have spent the credits of a
  // late line on the hold, so the engine must never wait on a missing beat.
  assign write_eligible = is_writeback & !picked & all_arrived & ((state == DATA) | crsp_done);

  // The completion must have been sent, so its tag is never lost
  assign release_now = (state == WINDOW) & (count[8:1] == 8'd0) & !completion_pending;

  // --------------------------------------------------------------------------
  // Next state
  // --------------------------------------------------------------------------

  wire [7:0] window_cycles = (scope == SCOPE_GROUP) ? window_group :
                             (scope == SCOPE_CHIP)  ? window_chip  :
                                                      window_system;

  // Both window counts are formed from registers alone, so the combined
  // response only selects between them and no subtraction follows its decode
  wire [8:0] window_count      = {1'b0, window_cycles};
  wire [8:0] window_count_less = {1'b0, window_cycles} - {8'd0, window_cycles != 8'd0};

  // A discarded writeback ends its data phase when the send engine picks it
  wire data_end = send_done | (write_pick & discard);

  reg  [2:0]         state_next;
  reg  [8:0]         count_next;
  reg                enter_window;
  reg                enter_window_lost;
  reg                window_from_response;

  always @(*) begin
    state_next           = state;
    count_next           = count;
    enter_window         = 1'b0;
    enter_window_lost    = 1'b0;
    window_from_response = 1'b0;

    case (state)
      QUEUED: begin
        if (grant) begin
          state_next = ISSUED;
        end
        if (count != 9'd0) begin
          count_next = count - 9'd1;
        end
      end

      ISSUED: begin
        if (crsp_retry) begin
          state_next = QUEUED;
          count_next = backoff_cycles;
        end else if (crsp_small) begin
          state_next = QUEUED;
          count_next = 9'd0;
        end else if (crsp_done & (is_read | is_writeback)) begin
          state_next = DATA;
        end else if (crsp_lost & is_writeback) begin
          state_next = DATA;
        end else if (crsp_done | crsp_lost) begin
          enter_window         = 1'b1;
          enter_window_lost    = crsp_lost;
          window_from_response = 1'b1;
        end
      end

      DATA: begin
        if (data_end) begin
          enter_window      = 1'b1;
          enter_window_lost = discard;
        end
      end

      WINDOW: begin
        if (release_now) begin
          state_next = FREE;
        end else if (count != 9'd0) begin
          count_next = count - 9'd1;
        end
      end

      default: begin
        state_next = state;
      end
    endcase

    // A window opened by a response counts the response cycle as its first
    if (enter_window) begin
      state_next = WINDOW;
      count_next = window_from_response ? window_count_less : window_count;
    end
  end

  // A completion that comes straight from a combined response goes out in
  // the response cycle, so it never holds back the release
  assign window_direct = enter_window & window_from_response;

  // A retry never leaves the entry ready, because its backoff is at least 16,
  // so the backoff sum stays off this path
  wire ready_next = ((state == QUEUED) & !grant & (count[8:1] == 8'd0) & !waiting) | crsp_small;

  // --------------------------------------------------------------------------
  // Valid bit, always on
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    if (rst) begin
      valid <= 1'b0;
    end else if (alloc) begin
      valid <= 1'b1;
    end else if (release_now) begin
      valid <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Control state, group clock
  // --------------------------------------------------------------------------

  always @(posedge clk_group) begin
    if (rst) begin
      state              <= FREE;
      ready              <= 1'b0;
      protect            <= 1'b0;
      lost               <= 1'b0;
      discard            <= 1'b0;
      picked             <= 1'b0;
      retries            <= 3'd0;
      count              <= 9'd0;
      arrived            <= 4'd0;
      completion_pending <= 1'b0;
      completion_lost    <= 1'b0;
      wait_valid         <= 1'b0;
      tail               <= 1'b0;
    end else if (alloc) begin
      state              <= QUEUED;
      ready              <= !alloc_wait_valid;
      protect            <= 1'b0;
      lost               <= alloc_lost;
      discard            <= 1'b0;
      picked             <= 1'b0;
      retries            <= 3'd0;
      count              <= 9'd0;
      arrived            <= alloc_arrived;
      completion_pending <= 1'b0;
      completion_lost    <= 1'b0;
      wait_valid         <= alloc_wait_valid;
      tail               <= 1'b1;
    end else if (valid) begin
      state      <= state_next;
      ready      <= ready_next;
      count      <= count_next;
      wait_valid <= waiting;

      if (tail_clear) begin
        tail <= 1'b0;
      end

      // A reflection wins over a response that ends the protection
      if (snoop_reflect) begin
        protect <= 1'b1;
      end else if (crsp_retry | crsp_small) begin
        protect <= 1'b0;
      end

      if (lose) begin
        lost <= 1'b1;
      end

      if (crsp_lost & is_writeback) begin
        discard <= 1'b1;
      end

      if (read_pick | write_pick) begin
        picked <= 1'b1;
      end

      if (crsp_retry && retries != 3'd7) begin
        retries <= retries + 3'd1;
      end

      if (read_arrive) begin
        arrived <= arrived | (4'd1 << read_beat);
      end else if (write_arrive) begin
        arrived <= arrived | (4'd1 << write_beat);
      end

      if (enter_window) begin
        completion_pending <= !completion_direct;
        completion_lost    <= enter_window_lost;
      end else if (completion_pick) begin
        completion_pending <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Fields, group clock
  // --------------------------------------------------------------------------

  always @(posedge clk_group) begin
    if (alloc) begin
      line       <= alloc_line;
      cmd        <= alloc_cmd;
      tag        <= alloc_tag;
      slot       <= alloc_slot;
      scope      <= alloc_scope;
      group      <= alloc_group;
      wait_entry <= alloc_wait;
    end else if (crsp_small) begin
      scope <= SCOPE_SYSTEM;
      group <= 4'd0;
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    if (reset_pin_n && !rst) begin
      assert (!(alloc && valid));
      assert (valid == (state != FREE));
      assert (!grant || ready);
      assert (!send_done || (state == DATA));
      assert (!completion_pick || completion_pending);
      assert (!completion_direct || window_direct);
      assert (!tail_clear || (valid && tail));
      assert (!crsp_retry || (backoff_cycles != 9'd0));
    end
  end

endmodule
