// ============================================================================
// tb_reset_x.v    power-up reset of the netlist from unknown state
// ============================================================================

`timescale 1ns/1ps

module tb_reset_x;

  parameter real    CLK_PERIOD  = 1.25;
  parameter real    PCLK_PERIOD = 10.0;
  parameter real    PCLK_PHASE  = 0.3;
  parameter integer RESET_PCLK  = 4;
  parameter integer PRESET_PCLK = 2;
  parameter integer CYCLES      = 400;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------

  reg clk     = 1'b0;
  reg pclk    = 1'b0;
  reg rst_n   = 1'b0;
  reg presetn = 1'b0;

  always #(CLK_PERIOD / 2.0) clk = !clk;

  // pclk is offset so that its edges never meet those of clk
  initial begin
    #(PCLK_PHASE);
    forever #(PCLK_PERIOD / 2.0) pclk = !pclk;
  end

  initial #(PRESET_PCLK * PCLK_PERIOD) presetn = 1'b1;
  initial #(RESET_PCLK * PCLK_PERIOD)  rst_n   = 1'b1;

  // --------------------------------------------------------------------------
  // Idle inputs
  // --------------------------------------------------------------------------

  reg         scan_en        = 1'b0;
  reg         test_mode      = 1'b0;
  reg [7:0]   scan_in        = 8'd0;
  reg         sl_req_valid   = 1'b0;
  reg [49:0]  sl_req_addr    = 50'd0;
  reg [2:0]   sl_req_cmd     = 3'd0;
  reg [7:0]   sl_req_tag     = 8'd0;
  reg         sl_wdat_valid  = 1'b0;
  reg [255:0] sl_wdat_data   = 256'd0;
  reg [7:0]   sl_wdat_tag    = 8'd0;
  reg [1:0]   sl_wdat_beat   = 2'd0;
  reg         sl_rdat_credit = 1'b0;
  reg         fb_cmd_ready   = 1'b0;
  reg         fb_snp_valid   = 1'b0;
  reg [42:0]  fb_snp_addr    = 43'd0;
  reg [2:0]   fb_snp_type    = 3'd0;
  reg [5:0]   fb_snp_id      = 6'd0;
  reg         fb_snp_own     = 1'b0;
  reg         fb_crsp_valid  = 1'b0;
  reg [5:0]   fb_crsp_id     = 6'd0;
  reg [1:0]   fb_crsp_resp   = 2'd0;
  reg [3:0]   fb_crsp_group  = 4'd0;
  reg         fb_wdat_credit = 1'b0;
  reg         fb_rdat_valid  = 1'b0;
  reg [255:0] fb_rdat_data   = 256'd0;
  reg [5:0]   fb_rdat_id     = 6'd0;
  reg [1:0]   fb_rdat_beat   = 2'd0;
  reg         apb_psel       = 1'b0;
  reg         apb_penable    = 1'b0;
  reg         apb_pwrite     = 1'b0;
  reg [11:0]  apb_paddr      = 12'd0;
  reg [31:0]  apb_pwdata     = 32'd0;

  // --------------------------------------------------------------------------
  // Netlist
  // --------------------------------------------------------------------------

  wire [7:0]   scan_out;
  wire         sl_req_ready;
  wire         sl_rsp_valid;
  wire [7:0]   sl_rsp_tag;
  wire [1:0]   sl_rsp_status;
  wire         sl_wdat_credit;
  wire         sl_rdat_valid;
  wire [255:0] sl_rdat_data;
  wire [7:0]   sl_rdat_tag;
  wire [1:0]   sl_rdat_beat;
  wire         fb_cmd_valid;
  wire [42:0]  fb_cmd_addr;
  wire [2:0]   fb_cmd_type;
  wire [1:0]   fb_cmd_scope;
  wire [3:0]   fb_cmd_group;
  wire [5:0]   fb_cmd_id;
  wire         fb_snp_ready;
  wire         fb_prsp_valid;
  wire [1:0]   fb_prsp_resp;
  wire [5:0]   fb_prsp_id;
  wire         fb_wdat_valid;
  wire [255:0] fb_wdat_data;
  wire [5:0]   fb_wdat_id;
  wire [1:0]   fb_wdat_beat;
  wire         fb_rdat_credit;
  wire [31:0]  apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;

  bajada_cm dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .pclk           (pclk),
    .presetn        (presetn),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .sl_req_valid   (sl_req_valid),
    .sl_req_ready   (sl_req_ready),
    .sl_req_addr    (sl_req_addr),
    .sl_req_cmd     (sl_req_cmd),
    .sl_req_tag     (sl_req_tag),
    .sl_rsp_valid   (sl_rsp_valid),
    .sl_rsp_tag     (sl_rsp_tag),
    .sl_rsp_status  (sl_rsp_status),
    .sl_wdat_valid  (sl_wdat_valid),
    .sl_wdat_data   (sl_wdat_data),
    .sl_wdat_tag    (sl_wdat_tag),
    .sl_wdat_beat   (sl_wdat_beat),
    .sl_wdat_credit (sl_wdat_credit),
    .sl_rdat_valid  (sl_rdat_valid),
    .sl_rdat_data   (sl_rdat_data),
    .sl_rdat_tag    (sl_rdat_tag),
    .sl_rdat_beat   (sl_rdat_beat),
    .sl_rdat_credit (sl_rdat_credit),
    .fb_cmd_valid   (fb_cmd_valid),
    .fb_cmd_ready   (fb_cmd_ready),
    .fb_cmd_addr    (fb_cmd_addr),
    .fb_cmd_type    (fb_cmd_type),
    .fb_cmd_scope   (fb_cmd_scope),
    .fb_cmd_group   (fb_cmd_group),
    .fb_cmd_id      (fb_cmd_id),
    .fb_snp_valid   (fb_snp_valid),
    .fb_snp_ready   (fb_snp_ready),
    .fb_snp_addr    (fb_snp_addr),
    .fb_snp_type    (fb_snp_type),
    .fb_snp_id      (fb_snp_id),
    .fb_snp_own     (fb_snp_own),
    .fb_prsp_valid  (fb_prsp_valid),
    .fb_prsp_resp   (fb_prsp_resp),
    .fb_prsp_id     (fb_prsp_id),
    .fb_crsp_valid  (fb_crsp_valid),
    .fb_crsp_id     (fb_crsp_id),
    .fb_crsp_resp   (fb_crsp_resp),
    .fb_crsp_group  (fb_crsp_group),
    .fb_wdat_valid  (fb_wdat_valid),
    .fb_wdat_data   (fb_wdat_data),
    .fb_wdat_id     (fb_wdat_id),
    .fb_wdat_beat   (fb_wdat_beat),
    .fb_wdat_credit (fb_wdat_credit),
    .fb_rdat_valid  (fb_rdat_valid),
    .fb_rdat_data   (fb_rdat_data),
    .fb_rdat_id     (fb_rdat_id),
    .fb_rdat_beat   (fb_rdat_beat),
    .fb_rdat_credit (fb_rdat_credit),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr)
  );

  // --------------------------------------------------------------------------
  // Output samples
  // --------------------------------------------------------------------------

  // One line a clk cycle, taken at the falling edge, with the cycle counted
  // from the first rising edge after rst_n rises
  integer cycle;

  initial begin
    cycle = -$rtoi(RESET_PCLK * PCLK_PERIOD / CLK_PERIOD);
    repeat (CYCLES) begin
      @(negedge clk);
      $display("SAMPLE %0d scan_out=%b sl_req_ready=%b sl_rsp_valid=%b sl_rsp_tag=%b sl_rsp_status=%b sl_wdat_credit=%b sl_rdat_valid=%b sl_rdat_data=%b sl_rdat_tag=%b sl_rdat_beat=%b fb_cmd_valid=%b fb_cmd_addr=%b fb_cmd_type=%b fb_cmd_scope=%b fb_cmd_group=%b fb_cmd_id=%b fb_snp_ready=%b fb_prsp_valid=%b fb_prsp_resp=%b fb_prsp_id=%b fb_wdat_valid=%b fb_wdat_data=%b fb_wdat_id=%b fb_wdat_beat=%b fb_rdat_credit=%b apb_prdata=%b apb_pready=%b apb_pslverr=%b",
               cycle, scan_out, sl_req_ready, sl_rsp_valid, sl_rsp_tag, sl_rsp_status,
               sl_wdat_credit, sl_rdat_valid, sl_rdat_data, sl_rdat_tag, sl_rdat_beat,
               fb_cmd_valid, fb_cmd_addr, fb_cmd_type, fb_cmd_scope, fb_cmd_group, fb_cmd_id,
               fb_snp_ready, fb_prsp_valid, fb_prsp_resp, fb_prsp_id,
               fb_wdat_valid, fb_wdat_data, fb_wdat_id, fb_wdat_beat, fb_rdat_credit,
               apb_prdata, apb_pready, apb_pslverr);
      cycle = cycle + 1;
    end

    // Register and predictor word census, written by the script for this netlist
    `include "flop_census.vh"

    $display("DONE");
    $finish;
  end

endmodule
