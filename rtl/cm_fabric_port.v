// ----------------------------------------------------------------------------
// cm_fabric_port.v    fabric command, snoop and response registers
// ----------------------------------------------------------------------------

module cm_fabric_port #(
  parameter ENTRIES = 40
) (
  input  wire               clk,
  input  wire               rst,
  input  wire               reset_pin_n,

  output reg                fb_cmd_valid,
  input  wire               fb_cmd_ready,
  output reg  [42:0]        fb_cmd_addr,
  output reg  [2:0]         fb_cmd_type,
  output reg  [1:0]         fb_cmd_scope,
  output reg  [3:0]         fb_cmd_group,
  output reg  [5:0]         fb_cmd_id,

  output wire               grant_enable,
  input  wire [ENTRIES-1:0] grant,
  output reg  [ENTRIES-1:0] command_select,
  input  wire [42:0]        command_line,
  input  wire [2:0]         command_type,
  input  wire [1:0]         command_scope,
  input  wire [3:0]         command_group,

  input  wire               fb_snp_valid,
  output reg                fb_snp_ready,
  input  wire [42:0]        fb_snp_addr,
  input  wire [2:0]         fb_snp_type,
  input  wire [5:0]         fb_snp_id,
  input  wire               fb_snp_own,

  output reg  [42:0]        snoop_line,
  output wire               snoop_compare,
  output reg                snoop_own,
  output reg  [2:0]         snoop_type,
  output reg  [5:0]         snoop_id,
  input  wire               snoop_retry,
  input  wire               snoop_own_lost,

  output reg                fb_prsp_valid,
  output reg  [1:0]         fb_prsp_resp,
  output reg  [5:0]         fb_prsp_id,

  input  wire               fb_crsp_valid,
  input  wire [5:0]         fb_crsp_id,
  input  wire [1:0]         fb_crsp_resp,
  input  wire [3:0]         fb_crsp_group,
  output reg                crsp_valid,
  output reg  [5:0]         crsp_id,
  output reg  [1:0]         crsp_resp,
  output reg  [3:0]         crsp_group
);

  localparam [1:0] SCOPE_GROUP = 2'd0;

  localparam [1:0] PRSP_NULL  = 2'd0;
  localparam [1:0] PRSP_RETRY = 2'd1;
  localparam [1:0] PRSP_LOST  = 2'd2;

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
  // Commands
  // ==========================================================================

  // The grant register feeds the command register through a skid register,
  // so fb_cmd_ready steers only the last two and never reaches the arbiter.

  reg        select_valid;
  reg        skid_valid;
  reg [42:0] skid_addr;
  reg [2:0]  skid_type;
  reg [1:0]  skid_scope;
  reg [3:0]  skid_group;
  reg [5:0]  skid_id;

  assign grant_enable = !select_valid | !skid_valid;

  wire select_moves = select_valid & !skid_valid;
  wire output_takes = !fb_cmd_valid | fb_cmd_ready;
  wire [5:0] select_id = encode(command_select);

  // An entry raised by SCOPE_FLOOR keeps its group choice, which only a
  // group-scope command may carry
  wire [3:0] command_target = (command_scope == SCOPE_GROUP) ? command_group : 4'd0;

  // --------------------------------------------------------------------------
  // Grant register, cycle 4
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    if (rst) begin
      select_valid   <= 1'b0;
      command_select <= {ENTRIES{1'b0}};
    end else if (grant_enable) begin
      select_valid   <= (grant != {ENTRIES{1'b0}});
      command_select <= grant;
    end
  end

  // --------------------------------------------------------------------------
  // Command register, cycle 5
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    if (rst) begin
      fb_cmd_valid <= 1'b0;
    end else if (output_takes) begin
      fb_cmd_valid <= skid_valid | select_moves;
    end
  end

  always @(posedge clk) begin
    if (output_takes && skid_valid) begin
      fb_cmd_addr  <= skid_addr;
      fb_cmd_type  <= skid_type;
      fb_cmd_scope <= skid_scope;
      fb_cmd_group <= skid_group;
      fb_cmd_id    <= skid_id;
    end else if (output_takes && select_moves) begin
      fb_cmd_addr  <= command_line;
      fb_cmd_type  <= command_type;
      fb_cmd_scope <= command_scope;
      fb_cmd_group <= command_target;
      fb_cmd_id    <= select_id;
    end
  end

  // --------------------------------------------------------------------------
  // Skid register
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    if (rst) begin
      skid_valid <= 1'b0;
    end else if (skid_valid) begin
      skid_valid <= !output_takes;
    end else begin
      skid_valid <= select_moves & !output_takes;
    end
  end

  always @(posedge clk) begin
    if (select_moves && !output_takes) begin
      skid_addr  <= command_line;
      skid_type  <= command_type;
      skid_scope <= command_scope;
      skid_group <= command_target;
      skid_id    <= select_id;
    end
  end

  // ==========================================================================
  // Snoops
  // ==========================================================================

  reg snoop_seen;
  reg snoop_ready_shown;

  always @(posedge clk) begin
    if (rst) begin
      fb_snp_ready      <= 1'b0;
      snoop_seen        <= 1'b0;
      snoop_ready_shown <= 1'b0;
    end else begin
      fb_snp_ready      <= 1'b1;
      snoop_seen        <= fb_snp_valid;
      snoop_ready_shown <= fb_snp_ready;
    end
  end

  // The address is taken from every transfer, because a request that entered
  // the intake in the same cycle is compared with it in the next
  always @(posedge clk) begin
    if (fb_snp_valid) begin
      snoop_line <= fb_snp_addr;
      snoop_own  <= fb_snp_own;
      snoop_type <= fb_snp_type;
      snoop_id   <= fb_snp_id;
    end
  end

  assign snoop_compare = snoop_seen & snoop_ready_shown;

  // --------------------------------------------------------------------------
  // Partial response
  // --------------------------------------------------------------------------

  reg       answer_valid;
  reg [1:0] answer_resp;
  reg [5:0] answer_id;

  always @(posedge clk) begin
    if (rst) begin
      answer_valid <= 1'b0;
    end else begin
      answer_valid <= snoop_compare;
    end
  end

  always @(posedge clk) begin
    if (snoop_compare) begin
      answer_id <= snoop_id;
      if (snoop_own) begin
        answer_resp <= snoop_own_lost ? PRSP_LOST : PRSP_NULL;
      end else begin
        answer_resp <= snoop_retry ? PRSP_RETRY : PRSP_NULL;
      end
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      fb_prsp_valid <= 1'b0;
    end else begin
      fb_prsp_valid <= answer_valid;
    end
  end

  always @(posedge clk) begin
    if (answer_valid) begin
      fb_prsp_resp <= answer_resp;
      fb_prsp_id   <= answer_id;
    end
  end

  // ==========================================================================
  // Combined responses
  // ==========================================================================

  always @(posedge clk) begin
    if (rst) begin
      crsp_valid <= 1'b0;
    end else begin
      crsp_valid <= fb_crsp_valid;
    end
  end

  always @(posedge clk) begin
    if (fb_crsp_valid) begin
      crsp_id    <= fb_crsp_id;
      crsp_resp  <= fb_crsp_resp;
      crsp_group <= fb_crsp_group;
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    if (reset_pin_n && !rst) begin
      assert ((command_select & (command_select - {{(ENTRIES-1){1'b0}}, 1'b1})) == {ENTRIES{1'b0}});
      assert (select_valid == (command_select != {ENTRIES{1'b0}}));
      assert (!skid_valid || fb_cmd_valid);
      assert (!fb_cmd_valid || (fb_cmd_scope != 2'd3));
      assert (!fb_cmd_valid || (fb_cmd_scope == SCOPE_GROUP) || (fb_cmd_group == 4'd0));
    end
  end

endmodule
