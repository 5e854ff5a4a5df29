// ----------------------------------------------------------------------------
// cm_write_buffer.v    slice-to-fabric line buffer and credits
// ----------------------------------------------------------------------------

module cm_write_buffer #(
  parameter ENTRIES = 40
) (
  input  wire               clk,
  input  wire               clk_buffer,
  input  wire               rst,
  input  wire               reset_pin_n,

  input  wire               sl_wdat_valid,
  input  wire [255:0]       sl_wdat_data,
  input  wire [7:0]         sl_wdat_tag,
  input  wire [1:0]         sl_wdat_beat,
  output reg                sl_wdat_credit,

  output reg                fb_wdat_valid,
  output reg  [255:0]       fb_wdat_data,
  output reg  [5:0]         fb_wdat_id,
  output reg  [1:0]         fb_wdat_beat,
  input  wire               fb_wdat_credit,

  output reg                wdat_lookup,
  output reg  [7:0]         wdat_tag,
  output reg  [1:0]         wdat_beat,
  input  wire               wdat_hit,
  input  wire [4:0]         wdat_slot,
  input  wire               wdat_hold,
  input  wire               hold_slot_valid,
  input  wire [4:0]         hold_slot,
  output wire               hold_pending,
  output wire               drain_valid,
  output wire [1:0]         drain_beat,

  output wire               arrive_valid,
  output wire [1:0]         arrive_beat,

  input  wire [ENTRIES-1:0] write_eligible,
  output wire [ENTRIES-1:0] write_pick,
  input  wire               write_pick_discard,
  output reg  [5:0]         lock_id,
  input  wire [4:0]         lock_slot,

  output wire               done_valid,
  output wire [5:0]         done_id,

  output reg                credit_overflow,
  output reg                no_entry,

  output wire               wake,
  output wire               write_active
);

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

  function [5:0] encode;
    input [ENTRIES-1:0] onehot;
    integer i;
    begin
      encode = 6'd0;
      for (i = 0; i < ENTRIES; i = i + 1) begin
        if (onehot[i]) begin
          encode = encode | i[5:0];
        end
      end
    end
  endfunction

  // ==========================================================================
  // Slice side
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Port register
  // --------------------------------------------------------------------------

  reg [255:0] wdat_data;

  always @(posedge clk) begin
    if (rst) begin
      wdat_lookup <= 1'b0;
    end else begin
      wdat_lookup <= sl_wdat_valid;
    end
  end

  always @(posedge clk) begin
    if (sl_wdat_valid) begin
      wdat_tag  <= sl_wdat_tag;
      wdat_beat <= sl_wdat_beat;
      wdat_data <= sl_wdat_data;
    end
  end

  // --------------------------------------------------------------------------
  // Tag match and macro write
  // --------------------------------------------------------------------------

  // A beat is written from the port register into the slot that its tag
  // matches in the cycle of its lookup, and counts as arrived at the same edge
  wire wdat_write = wdat_lookup & wdat_hit;

  assign arrive_valid = wdat_write;
  assign arrive_beat  = wdat_beat;

  always @(posedge clk) begin
    if (rst) begin
      no_entry <= 1'b0;
    end else begin
      no_entry <= wdat_lookup & !wdat_hit & !wdat_hold;
    end
  end

  // --------------------------------------------------------------------------
  // Hold for the writeback at the head of the intake
  // --------------------------------------------------------------------------

  // A writeback that waits in the port register for a line slot can have its
  // beats sent while the slice holds credits of a slot whose own beats are
  // late. Only that one request can be without a slot, so its beats are held
  // here and written into its slot, one a cycle with no beat at the port,
  // before it moves on.
  reg [3:0]   hold_valid;
  reg [255:0] hold_data0;
  reg [255:0] hold_data1;
  reg [255:0] hold_data2;
  reg [255:0] hold_data3;

  wire [3:0] hold_arrival = wdat_hold ? (4'd1 << wdat_beat) : 4'd0;
  wire [3:0] drain_ready  = (wdat_lookup | !hold_slot_valid) ? 4'd0 : hold_valid;
  wire [3:0] drain_first  = drain_ready & ~{drain_ready[2:0], 1'b0} & ~{drain_ready[1:0], 2'b0} & ~{drain_ready[0], 3'b0};

  assign hold_pending = (hold_valid != 4'd0);
  assign drain_valid  = (drain_ready != 4'd0);
  assign drain_beat   = {drain_first[2] | drain_first[3], drain_first[1] | drain_first[3]};

  always @(posedge clk) begin
    if (rst) begin
      hold_valid <= 4'd0;
    end else begin
      hold_valid <= (hold_valid | hold_arrival) & ~drain_first;
    end
  end

  always @(posedge clk_buffer) begin
    if (hold_arrival[0]) begin
      hold_data0 <= wdat_data;
    end
    if (hold_arrival[1]) begin
      hold_data1 <= wdat_data;
    end
    if (hold_arrival[2]) begin
      hold_data2 <= wdat_data;
    end
    if (hold_arrival[3]) begin
      hold_data3 <= wdat_data;
    end
  end

  reg [255:0] drain_data;

  always @(*) begin
    case (drain_beat)
      2'd0:    drain_data = hold_data0;
      2'd1:    drain_data = hold_data1;
      2'd2:    drain_data = hold_data2;
      default: drain_data = hold_data3;
    endcase
  end

  // ==========================================================================
  // Fabric side
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Fabric credits
  // --------------------------------------------------------------------------

  // The counter takes an issued beat off one cycle late, through load_valid,
  // so the send decision stays off its update path
  reg       fabric_credit_in;
  reg [7:0] fabric_credits;
  reg       load_valid;
  wire      issue;

  wire [7:0] credits_held   = fabric_credits - {7'd0, load_valid};
  wire       credit_held    = (credits_held != 8'd0);
  wire       credit_ignored = fabric_credit_in & (credits_held == 8'd128) & !issue;

  always @(posedge clk) begin
    if (rst) begin
      fabric_credit_in <= 1'b0;
      fabric_credits   <= 8'd0;
      credit_overflow  <= 1'b0;
    end else begin
      fabric_credit_in <= fb_wdat_credit;
      fabric_credits   <= credits_held + {7'd0, fabric_credit_in & !credit_ignored};
      credit_overflow  <= credit_ignored;
    end
  end

  // --------------------------------------------------------------------------
  // Send engine
  // --------------------------------------------------------------------------

  // The slot of the locked line is read from its entry by lock_id, which
  // keeps the entry muxes off the pick path. A line is picked with all four
  // beats in the buffer, so no beat is waited for.
  reg       lock_valid;
  reg [1:0] lock_beat;

  // A write and a read of one macro: the write wins, the read waits. The
  // lookup alone decides, to keep the tag match off the read path.
  wire macro_busy = (wdat_lookup & (wdat_beat[0] == lock_beat[0])) |
                    (drain_valid & (drain_beat[0] == lock_beat[0]));

  assign issue = lock_valid & credit_held & !macro_busy;

  wire lock_frees = !lock_valid | (issue & (lock_beat == 2'd3));

  wire [ENTRIES-1:0] eligible_first = lowest(write_eligible);

  assign write_pick = lock_frees ? eligible_first : {ENTRIES{1'b0}};

  wire pick_any     = (write_pick != {ENTRIES{1'b0}});
  wire pick_discard = pick_any & write_pick_discard;
  wire pick_send    = pick_any & !write_pick_discard;

  always @(posedge clk) begin
    if (rst) begin
      lock_valid <= 1'b0;
      lock_beat  <= 2'd0;
    end else if (pick_send) begin
      lock_valid <= 1'b1;
      lock_beat  <= 2'd0;
    end else if (issue) begin
      lock_valid <= (lock_beat != 2'd3);
      lock_beat  <= lock_beat + 2'd1;
    end
  end

  always @(posedge clk) begin
    if (pick_send) begin
      lock_id <= encode(write_pick);
    end
  end

  wire lock_next = pick_send | (lock_valid & !(issue & (lock_beat == 2'd3)));

  // --------------------------------------------------------------------------
  // Read pipeline: macro, output register, egress register
  // --------------------------------------------------------------------------

  reg       load_macro;
  reg [5:0] load_id;
  reg [1:0] load_beat;

  always @(posedge clk) begin
    if (rst) begin
      load_valid <= 1'b0;
    end else begin
      load_valid <= issue;
    end
  end

  always @(posedge clk) begin
    if (issue) begin
      load_macro <= lock_beat[0];
      load_id    <= lock_id;
      load_beat  <= lock_beat;
    end
  end

  wire [255:0] ram_rdata0;
  wire [255:0] ram_rdata1;

  reg         out_valid;
  reg [255:0] out_data;
  reg [5:0]   out_id;
  reg [1:0]   out_beat;

  always @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= load_valid;
    end
  end

  always @(posedge clk_buffer) begin
    if (load_valid) begin
      out_data <= load_macro ? ram_rdata1 : ram_rdata0;
      out_id   <= load_id;
      out_beat <= load_beat;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      fb_wdat_valid <= 1'b0;
    end else begin
      fb_wdat_valid <= out_valid;
    end
  end

  always @(posedge clk_buffer) begin
    if (out_valid) begin
      fb_wdat_data <= out_data;
      fb_wdat_id   <= out_id;
      fb_wdat_beat <= out_beat;
    end
  end

  assign done_valid = out_valid & (out_beat == 2'd3);
  assign done_id    = out_id;

  // --------------------------------------------------------------------------
  // Macros: even beats in ram0, odd beats in ram1
  // --------------------------------------------------------------------------

  wire         drain0     = drain_valid & !drain_beat[0];
  wire         drain1     = drain_valid & drain_beat[0];
  wire         write0     = (wdat_write & !wdat_beat[0]) | drain0;
  wire         write1     = (wdat_write & wdat_beat[0]) | drain1;
  wire         read0      = issue & !lock_beat[0];
  wire         read1      = issue & lock_beat[0];
  wire         port0      = wdat_lookup & !wdat_beat[0];
  wire         port1      = wdat_lookup & wdat_beat[0];
  wire [5:0]   write_addr = drain_valid ? {hold_slot, drain_beat[1]} : {wdat_slot, wdat_beat[1]};
  wire [5:0]   read_addr  = {lock_slot, lock_beat[1]};
  wire [255:0] write_data = drain_valid ? drain_data : wdat_data;

  cm_sram_64x256 u_wbuf_ram0 (
    .clk   (clk_buffer),
    .ce    (write0 | read0),
    .we    (write0),
    .addr  ((port0 | drain0) ? write_addr : read_addr),
    .wdata (write_data),
    .rdata (ram_rdata0)
  );

  cm_sram_64x256 u_wbuf_ram1 (
    .clk   (clk_buffer),
    .ce    (write1 | read1),
    .we    (write1),
    .addr  ((port1 | drain1) ? write_addr : read_addr),
    .wdata (write_data),
    .rdata (ram_rdata1)
  );

  // ==========================================================================
  // Slice credits
  // ==========================================================================

  // Reset leaves 128 credits to grant after a 16-cycle wait. Every beat that
  // leaves the buffer adds one more, the four of a discarded line a cycle
  // after the discard.
  reg [3:0] credit_wait;
  reg [7:0] credit_pending;
  reg       discard_done;

  always @(posedge clk) begin
    if (rst) begin
      discard_done <= 1'b0;
    end else begin
      discard_done <= pick_discard;
    end
  end

  wire       grant_credit  = (credit_wait == 4'd0) & (credit_pending != 8'd0);
  wire [2:0] credit_return = {2'd0, fb_wdat_valid} + {2'd0, no_entry} + {discard_done, 2'd0};

  always @(posedge clk) begin
    if (rst) begin
      credit_wait    <= 4'd15;
      credit_pending <= 8'd128;
      sl_wdat_credit <= 1'b0;
    end else begin
      credit_wait    <= credit_wait - {3'd0, credit_wait != 4'd0};
      credit_pending <= credit_pending + {5'd0, credit_return} - {7'd0, grant_credit};
      sl_wdat_credit <= grant_credit;
    end
  end

  // ==========================================================================
  // Region clock
  // ==========================================================================

  assign wake         = sl_wdat_valid | hold_pending | lock_next | issue | load_valid;
  assign write_active = wdat_write | wdat_hold | drain_valid | issue | load_valid | out_valid;

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    if (reset_pin_n && !rst) begin
      assert (credits_held <= 8'd128);
      assert (credit_pending <= 8'd128);
      assert (!(write0 && read0));
      assert (!(write1 && read1));
      assert ((hold_arrival & hold_valid) == 4'd0);
      assert (!(wdat_hold && wdat_hit));
    end
  end

endmodule
