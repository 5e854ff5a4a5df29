// ----------------------------------------------------------------------------
// cm_intake.v    request port, collision check, entry and slot choice
// ----------------------------------------------------------------------------

module cm_intake #(
  parameter ENTRIES = 40
) (
  input  wire               clk,
  input  wire               clk_intake,
  input  wire               rst,
  input  wire               reset_pin_n,

  input  wire               sl_req_valid,
  output reg                sl_req_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [49:0]        sl_req_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire [2:0]         sl_req_cmd,
  input  wire [7:0]         sl_req_tag,

  output wire               request_valid,
  output wire               lookup_valid,
  output reg  [42:0]        request_line,
  input  wire [ENTRIES-1:0] request_tail,
  input  wire               region_hit,
  input  wire [3:0]         region_group,
  input  wire               pred_hit,
  input  wire [3:0]         pred_group,
  input  wire [1:0]         scope_floor,

  input  wire [ENTRIES-1:0] entry_valid,
  input  wire [ENTRIES-1:0] entry_release,
  input  wire [31:0]        read_slot_release,
  input  wire [31:0]        write_slot_release,

  output wire [ENTRIES-1:0] alloc,
  output wire [42:0]        alloc_line,
  output wire [2:0]         alloc_cmd,
  output wire [7:0]         alloc_tag,
  output wire [4:0]         alloc_slot,
  output wire [1:0]         alloc_scope,
  output wire [3:0]         alloc_group,
  output wire               alloc_wait_valid,
  output wire [5:0]         alloc_wait,
  output wire [3:0]         alloc_arrived,
  output wire               alloc_lost,

  output wire               error_valid,
  output wire [7:0]         error_tag,

  output reg                stage1_valid,
  output reg                stage2_valid,
  output wire [ENTRIES-1:0] choice_entry,
  output reg  [ENTRIES-1:0] stage2_entry,

  input  wire               wdat_lookup,
  input  wire [7:0]         wdat_tag,
  input  wire [1:0]         wdat_beat,
  output wire               wdat_hit,
  output wire [4:0]         wdat_slot,
  output wire               wdat_hold,
  output reg                request_slot_valid,
  output reg  [4:0]         request_slot,
  input  wire               hold_pending,
  input  wire               drain_valid,
  input  wire [1:0]         drain_beat,

  input  wire [42:0]        snoop_line,
  input  wire               snoop_lose
);

  localparam [2:0] CMD_READ      = 3'd0;
  localparam [2:0] CMD_READ_EXCL = 3'd1;
  localparam [2:0] CMD_CLAIM     = 3'd2;
  localparam [2:0] CMD_WRITEBACK = 3'd4;

  localparam [1:0] SCOPE_GROUP  = 2'd0;
  localparam [1:0] SCOPE_CHIP   = 2'd1;
  localparam [1:0] SCOPE_SYSTEM = 2'd2;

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

  function [31:0] lowest_slot;
    input [31:0] request;
    reg   [31:0] below;
    integer shift;
    begin
      below = request << 1;
      for (shift = 1; shift < 32; shift = shift * 2) begin
        below = below | (below << shift);
      end
      lowest_slot = request & ~below;
    end
  endfunction

  function [4:0] encode_slot;
    input [31:0] onehot;
    integer i;
    begin
      encode_slot = 5'd0;
      for (i = 0; i < 32; i = i + 1) begin
        if (onehot[i]) begin
          encode_slot = encode_slot | i[4:0];
        end
      end
    end
  endfunction

  // At least two bits set, through a balanced tree
  function two_set;
    input [63:0] request;
    reg   [63:0] any;
    reg   [63:0] two;
    integer step;
    integer i;
    begin
      any = request;
      two = 64'd0;
      for (step = 1; step < 64; step = step * 2) begin
        for (i = 0; i + step < 64; i = i + 2 * step) begin
          two[i] = two[i] | two[i + step] | (any[i] & any[i + step]);
          any[i] = any[i] | any[i + step];
        end
      end
      two_set = two[0];
    end
  endfunction

  function [5:0] encode_entry;
    input [ENTRIES-1:0] onehot;
    integer i;
    begin
      encode_entry = 6'd0;
      for (i = 0; i < ENTRIES; i = i + 1) begin
        if (onehot[i]) begin
          encode_entry = encode_entry | i[5:0];
        end
      end
    end
  endfunction

  function released;
    input [ENTRIES-1:0] vector;
    input [5:0]         index;
    reg   [ENTRIES-1:0] select;
    begin
      select   = {{(ENTRIES-1){1'b0}}, 1'b1} << index;
      released = ((vector & select) != {ENTRIES{1'b0}});
    end
  endfunction

  function [3:0] beat_bit;
    input [1:0] beat;
    begin
      beat_bit = 4'd1 << beat;
    end
  endfunction

  // --------------------------------------------------------------------------
  // Intake stages
  // --------------------------------------------------------------------------

  reg [2:0]         request_cmd;
  reg [7:0]         request_tag;
  reg [3:0]         request_arrived;
  reg               request_lost;

  reg               stage1_legal;
  reg [42:0]        stage1_line;
  reg [2:0]         stage1_cmd;
  reg [7:0]         stage1_tag;
  reg [4:0]         stage1_slot;
  reg               stage1_region_hit;
  reg [3:0]         stage1_region_group;
  reg               stage1_wait_valid;
  reg [5:0]         stage1_wait;
  reg [3:0]         stage1_arrived;
  reg               stage1_lost;

  reg               stage2_legal;
  reg [42:0]        stage2_line;
  reg [2:0]         stage2_cmd;
  reg [7:0]         stage2_tag;
  reg [4:0]         stage2_slot;
  reg               stage2_region_hit;
  reg [3:0]         stage2_region_group;
  reg               stage2_wait_valid;
  reg [5:0]         stage2_wait;
  reg [5:0]         stage2_index;
  reg [3:0]         stage2_arrived;
  reg               stage2_lost;

  wire              request_moves;
  wire              stage1_moves;

  // --------------------------------------------------------------------------
  // Port register
  // --------------------------------------------------------------------------

  reg request_seen;
  reg ready_shown;
  reg request_held;

  // The pin and the ready register are sampled apart, so that no logic stands
  // in front of either flop
  always @(posedge clk) begin
    if (rst) begin
      request_seen <= 1'b0;
      ready_shown  <= 1'b0;
      request_held <= 1'b0;
    end else begin
      request_seen <= sl_req_valid;
      ready_shown  <= sl_req_ready;
      request_held <= request_valid & !request_moves;
    end
  end

  always @(posedge clk) begin
    if (sl_req_valid && sl_req_ready) begin
      request_line <= sl_req_addr[49:7];
      request_cmd  <= sl_req_cmd;
      request_tag  <= sl_req_tag;
    end
  end

  assign request_valid = (request_seen & ready_shown) | request_held;

  wire request_legal  = (request_cmd <= CMD_WRITEBACK);
  wire request_reads  = (request_cmd == CMD_READ) | (request_cmd == CMD_READ_EXCL);
  wire request_writes = (request_cmd == CMD_WRITEBACK);
  wire request_needs  = request_reads | request_writes;

  // --------------------------------------------------------------------------
  // Line slots, chosen in the port register
  // --------------------------------------------------------------------------

  reg [31:0] read_slot_busy;
  reg [31:0] write_slot_busy;
  reg        read_any;
  reg        write_any;
  reg        entry_any;

  wire [31:0] read_free   = ~read_slot_busy;
  wire [31:0] write_free  = ~write_slot_busy;
  wire [31:0] read_first  = lowest_slot(read_free);
  wire [31:0] write_first = lowest_slot(write_free);

  wire        slot_wanted = request_valid & request_needs & !request_slot_valid;
  wire [31:0] read_taken  = (slot_wanted & request_reads) ? read_first : 32'd0;
  wire [31:0] write_taken = (slot_wanted & request_writes) ? write_first : 32'd0;
  wire        slot_taken  = slot_wanted & (request_reads ? read_any : write_any);
  wire [4:0]  slot_now    = request_slot_valid ? request_slot : encode_slot(read_taken | write_taken);
  wire        slot_ready  = !request_needs | request_slot_valid | slot_taken;

  // A writeback whose early beats sit in the write buffer's hold stays until
  // they are written into its slot
  wire        hold_busy   = hold_pending | wdat_hold;

  always @(posedge clk) begin
    if (rst) begin
      read_slot_busy  <= 32'd0;
      write_slot_busy <= 32'd0;
    end else begin
      read_slot_busy  <= (read_slot_busy | read_taken) & ~read_slot_release;
      write_slot_busy <= (write_slot_busy | write_taken) & ~write_slot_release;
    end
  end

  // --------------------------------------------------------------------------
  // Lines lost ahead of the entry
  // --------------------------------------------------------------------------

  // A CLAIM or WRITEBACK loses its line to a foreign invalidating snoop from
  // its transfer on, as an entry does, and carries the flag into its entry
  wire request_can_lose = (request_cmd == CMD_CLAIM) | request_writes;
  wire stage1_can_lose  = (stage1_cmd == CMD_CLAIM) | (stage1_cmd == CMD_WRITEBACK);
  wire stage2_can_lose  = (stage2_cmd == CMD_CLAIM) | (stage2_cmd == CMD_WRITEBACK);

  wire request_loses = snoop_lose & request_valid & request_can_lose & (request_line == snoop_line);
  wire stage1_loses  = snoop_lose & stage1_valid & stage1_can_lose & (stage1_line == snoop_line);
  wire stage2_loses  = snoop_lose & stage2_valid & stage2_can_lose & (stage2_line == snoop_line);

  wire request_lost_now = request_lost | request_loses;
  wire stage1_lost_now  = stage1_lost | stage1_loses;
  wire stage2_lost_now  = stage2_lost | stage2_loses;

  // --------------------------------------------------------------------------
  // Writeback beats ahead of their entry
  // --------------------------------------------------------------------------

  // A beat of a writeback still in the intake is written into the slot chosen
  // for it, and its arrival travels on with the request. A beat that comes in
  // the cycle the slot is taken goes straight into that slot, because the
  // ready register has already counted on the request moving on.
  wire request_has_slot = request_slot_valid | slot_taken;
  wire request_beat = wdat_lookup & request_valid & request_writes & request_has_slot &
                      (request_arrived != 4'hF) & (request_tag == wdat_tag);
  wire stage1_beat  = wdat_lookup & stage1_valid & stage1_legal & (stage1_cmd == CMD_WRITEBACK) &
                      (stage1_arrived != 4'hF) & (stage1_tag == wdat_tag);
  wire stage2_beat  = wdat_lookup & stage2_valid & stage2_legal & (stage2_cmd == CMD_WRITEBACK) &
                      (stage2_arrived != 4'hF) & (stage2_tag == wdat_tag);

  assign wdat_hit  = request_beat | stage1_beat | stage2_beat;
  assign wdat_slot = ({5{request_beat}} & slot_now)     |
                     ({5{stage1_beat}}  & stage1_slot)  |
                     ({5{stage2_beat}}  & stage2_slot);
  assign wdat_hold = wdat_lookup & request_valid & request_writes & !request_has_slot &
                     (request_tag == wdat_tag);

  wire [3:0] beat_arrival = beat_bit(wdat_beat);
  wire [3:0] drain_arrival = drain_valid ? beat_bit(drain_beat) : 4'd0;

  wire [3:0] request_arrived_now = request_arrived | (request_beat ? beat_arrival : 4'd0) | drain_arrival;
  wire [3:0] stage1_arrived_now  = stage1_arrived  | (stage1_beat  ? beat_arrival : 4'd0);
  wire [3:0] stage2_arrived_now  = stage2_arrived  | (stage2_beat  ? beat_arrival : 4'd0);

  always @(posedge clk_intake) begin
    if (rst) begin
      request_slot_valid <= 1'b0;
      request_arrived    <= 4'd0;
      request_lost       <= 1'b0;
    end else if (request_moves) begin
      request_slot_valid <= 1'b0;
      request_arrived    <= 4'd0;
      request_lost       <= 1'b0;
    end else if (request_valid) begin
      request_slot_valid <= request_slot_valid | slot_taken;
      request_arrived    <= request_arrived_now;
      request_lost       <= request_lost_now;
    end
  end

  always @(posedge clk_intake) begin
    if (slot_taken) begin
      request_slot <= slot_now;
    end
  end

  // --------------------------------------------------------------------------
  // Entry choice, cycle 2
  // --------------------------------------------------------------------------

  wire [ENTRIES-1:0] entry_free  = ~entry_valid & ~stage2_entry;
  wire [ENTRIES-1:0] entry_first = lowest(entry_free);

  // Stage 1 is the head of the intake and waits there for a free entry
  assign stage1_moves  = stage1_valid & (!stage1_legal | entry_any);
  assign choice_entry  = (stage1_valid & stage1_legal) ? entry_first : {ENTRIES{1'b0}};
  assign request_moves = request_valid & slot_ready & !hold_busy & (!stage1_valid | stage1_moves);
  assign lookup_valid  = request_moves & request_legal;

  // --------------------------------------------------------------------------
  // Ready
  // --------------------------------------------------------------------------

  // Resources are counted exactly for the next cycle: free now, less taken at
  // this edge, plus released in this cycle. A resource taken now leaves one
  // free only if two were free, which keeps the choice off this path. The
  // same sums are registered, so that the moves and the predictor lookup need
  // no wide reduction. A transfer is assumed whenever ready is shown, because
  // the request pin may not reach the ready register.
  wire entry_takes = stage1_valid & stage1_legal & entry_any;
  wire read_takes  = slot_wanted & request_reads & read_any;
  wire write_takes = slot_wanted & request_writes & write_any;

  wire entry_next = (entry_release != {ENTRIES{1'b0}}) |
                    (entry_takes ? two_set({{(64-ENTRIES){1'b0}}, entry_free}) : entry_any);
  wire read_next  = (read_slot_release != 32'd0) | (read_takes ? two_set({32'd0, read_free}) : read_any);
  wire write_next = (write_slot_release != 32'd0) | (write_takes ? two_set({32'd0, write_free}) : write_any);

  always @(posedge clk) begin
    if (rst) begin
      entry_any <= 1'b1;
      read_any  <= 1'b1;
      write_any <= 1'b1;
    end else begin
      entry_any <= entry_next;
      read_any  <= read_next;
      write_any <= write_next;
    end
  end

  wire request_stays      = request_valid & !request_moves;
  wire request_next_empty = !sl_req_ready & !request_stays;
  wire stage1_next_valid  = request_moves | (stage1_valid & !stage1_moves);
  wire stage1_next_legal  = request_moves ? request_legal : stage1_legal;
  wire stage1_next_moves  = !stage1_next_valid | !stage1_next_legal | entry_next;
  wire request_next_slot  = !request_stays ? (read_next & write_next) :
                            (!hold_busy & (!request_needs | request_slot_valid | slot_taken |
                                           (request_reads ? read_next : write_next)));

  always @(posedge clk) begin
    if (rst) begin
      sl_req_ready <= 1'b0;
    end else begin
      sl_req_ready <= request_next_empty | (request_next_slot & stage1_next_moves);
    end
  end

  // --------------------------------------------------------------------------
  // Collision check
  // --------------------------------------------------------------------------

  // Requests to one line are released in the order they were taken, so a
  // request waits only for the youngest older one: the request in stage 1 or
  // stage 2, else the entry at the tail of the line. Stage 1 always moves on
  // when the port register does, so its choice is the entry to wait for.
  wire stage1_same = stage1_valid & stage1_legal & (stage1_line == request_line);
  wire stage2_same = stage2_valid & stage2_legal & (stage2_line == request_line);

  wire [5:0] choice_index = encode_entry(choice_entry);

  // An entry in its release cycle is not waited for
  wire [ENTRIES-1:0] tail_match = request_tail & ~entry_release;

  wire       request_wait_valid = stage1_same | stage2_same | (tail_match != {ENTRIES{1'b0}});
  wire [5:0] request_wait       = stage1_same ? choice_index :
                                  stage2_same ? stage2_index :
                                                encode_entry(tail_match);

  wire stage1_waiting = stage1_wait_valid & !released(entry_release, stage1_wait);
  wire stage2_waiting = stage2_wait_valid & !released(entry_release, stage2_wait);

  // --------------------------------------------------------------------------
  // Stage 1
  // --------------------------------------------------------------------------

  always @(posedge clk_intake) begin
    if (rst) begin
      stage1_valid      <= 1'b0;
      stage1_legal      <= 1'b0;
      stage1_wait_valid <= 1'b0;
      stage1_arrived    <= 4'd0;
      stage1_lost       <= 1'b0;
    end else if (request_moves) begin
      stage1_valid      <= 1'b1;
      stage1_legal      <= request_legal;
      stage1_wait_valid <= request_legal & request_wait_valid;
      stage1_arrived    <= request_arrived_now;
      stage1_lost       <= request_lost_now;
    end else if (stage1_moves) begin
      stage1_valid      <= 1'b0;
      stage1_legal      <= 1'b0;
      stage1_wait_valid <= 1'b0;
      stage1_arrived    <= 4'd0;
      stage1_lost       <= 1'b0;
    end else if (stage1_valid) begin
      stage1_wait_valid <= stage1_waiting;
      stage1_arrived    <= stage1_arrived_now;
      stage1_lost       <= stage1_lost_now;
    end
  end

  always @(posedge clk_intake) begin
    if (request_moves) begin
      stage1_line         <= request_line;
      stage1_wait         <= request_wait;
      stage1_cmd          <= request_cmd;
      stage1_tag          <= request_tag;
      stage1_slot         <= slot_now;
      stage1_region_hit   <= region_hit;
      stage1_region_group <= region_group;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 2
  // --------------------------------------------------------------------------

  always @(posedge clk_intake) begin
    if (rst) begin
      stage2_valid      <= 1'b0;
      stage2_legal      <= 1'b0;
      stage2_entry      <= {ENTRIES{1'b0}};
      stage2_wait_valid <= 1'b0;
      stage2_arrived    <= 4'd0;
      stage2_lost       <= 1'b0;
    end else if (stage1_valid | stage2_valid) begin
      stage2_valid      <= stage1_moves;
      stage2_legal      <= stage1_moves & stage1_legal;
      stage2_entry      <= choice_entry;
      stage2_wait_valid <= stage1_moves & stage1_waiting;
      stage2_arrived    <= stage1_moves ? stage1_arrived_now : 4'd0;
      stage2_lost       <= stage1_moves & stage1_lost_now;
    end
  end

  always @(posedge clk_intake) begin
    if (stage1_moves) begin
      stage2_line         <= stage1_line;
      stage2_wait         <= stage1_wait;
      stage2_index        <= choice_index;
      stage2_cmd          <= stage1_cmd;
      stage2_tag          <= stage1_tag;
      stage2_slot         <= stage1_slot;
      stage2_region_hit   <= stage1_region_hit;
      stage2_region_group <= stage1_region_group;
    end
  end

  // --------------------------------------------------------------------------
  // Entry write, cycle 3
  // --------------------------------------------------------------------------

  assign alloc           = stage2_entry;
  assign alloc_line      = stage2_line;
  assign alloc_cmd       = stage2_cmd;
  assign alloc_tag       = stage2_tag;
  assign alloc_slot      = stage2_slot;
  assign alloc_wait_valid = stage2_waiting;
  assign alloc_wait       = stage2_wait;
  assign alloc_arrived   = stage2_arrived_now;
  assign alloc_lost      = stage2_lost_now;

  // The floor is read here and nowhere earlier, so a request that waited in
  // stage 1 across a floor write takes the new value. It folds into the
  // select instead of following it, so this path gains one gate.
  wire group_allowed = (scope_floor == 2'd0);
  wire group_choice  = (pred_hit | stage2_region_hit) & group_allowed;

  assign alloc_scope = scope_floor[1] ? SCOPE_SYSTEM :
                       group_choice   ? SCOPE_GROUP  :
                                        SCOPE_CHIP;
  assign alloc_group = pred_hit          ? pred_group          :
                       stage2_region_hit ? stage2_region_group :
                                           4'd0;

  // --------------------------------------------------------------------------
  // Illegal commands
  // --------------------------------------------------------------------------

  assign error_valid = stage1_valid & !stage1_legal;
  assign error_tag   = stage1_tag;

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    if (reset_pin_n && !rst) begin
      assert (!(request_held && ready_shown));
      assert (!request_moves || slot_ready);
      assert ((tail_match & (tail_match - {{(ENTRIES-1){1'b0}}, 1'b1})) == {ENTRIES{1'b0}});
      assert (entry_any == (entry_free != {ENTRIES{1'b0}}));
      assert (read_any == (read_free != 32'd0));
      assert (write_any == (write_free != 32'd0));
      assert ((read_slot_busy & read_slot_release) == read_slot_release);
      assert ((write_slot_busy & write_slot_release) == write_slot_release);
      assert ((alloc & entry_valid) == {ENTRIES{1'b0}});
      assert (stage2_valid || (stage2_entry == {ENTRIES{1'b0}}));
      assert (!(stage2_valid && stage2_legal) || (stage2_entry != {ENTRIES{1'b0}}));
      assert ({2'd0, request_beat} + {2'd0, stage1_beat} + {2'd0, stage2_beat} <= 3'd1);
      assert (alloc_scope != 2'd3);
    end
  end

endmodule
