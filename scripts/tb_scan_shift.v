// ============================================================================
// tb_scan_shift.v    scan shift of every chain of the netlist
// ============================================================================

`timescale 1ns/1ps

module tb_scan_shift;

  parameter real    PERIOD  = 10.0;
  parameter integer SHIFTS  = 100;
  parameter         PATTERN = "scan_pattern.txt";

  reg [7:0] pattern [0:SHIFTS-1];
  integer   shift;

  // Both clocks shift at 100 MHz, in phase
  reg clk  = 1'b0;
  reg pclk = 1'b0;

  reg [7:0] scan_in = 8'd0;
  wire [7:0] scan_out;

  bajada_cm dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .pclk           (pclk),
    .presetn        (1'b1),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .sl_req_valid   (1'b0),
    .sl_req_ready   (),
    .sl_req_addr    (50'd0),
    .sl_req_cmd     (3'd0),
    .sl_req_tag     (8'd0),
    .sl_rsp_valid   (),
    .sl_rsp_tag     (),
    .sl_rsp_status  (),
    .sl_wdat_valid  (1'b0),
    .sl_wdat_data   (256'd0),
    .sl_wdat_tag    (8'd0),
    .sl_wdat_beat   (2'd0),
    .sl_wdat_credit (),
    .sl_rdat_valid  (),
    .sl_rdat_data   (),
    .sl_rdat_tag    (),
    .sl_rdat_beat   (),
    .sl_rdat_credit (1'b0),
    .fb_cmd_valid   (),
    .fb_cmd_ready   (1'b0),
    .fb_cmd_addr    (),
    .fb_cmd_type    (),
    .fb_cmd_scope   (),
    .fb_cmd_group   (),
    .fb_cmd_id      (),
    .fb_snp_valid   (1'b0),
    .fb_snp_ready   (),
    .fb_snp_addr    (43'd0),
    .fb_snp_type    (3'd0),
    .fb_snp_id      (6'd0),
    .fb_snp_own     (1'b0),
    .fb_prsp_valid  (),
    .fb_prsp_resp   (),
    .fb_prsp_id     (),
    .fb_crsp_valid  (1'b0),
    .fb_crsp_id     (6'd0),
    .fb_crsp_resp   (2'd0),
    .fb_crsp_group  (4'd0),
    .fb_wdat_valid  (),
    .fb_wdat_data   (),
    .fb_wdat_id     (),
    .fb_wdat_beat   (),
    .fb_wdat_credit (1'b0),
    .fb_rdat_valid  (1'b0),
    .fb_rdat_data   (256'd0),
    .fb_rdat_id     (6'd0),
    .fb_rdat_beat   (2'd0),
    .fb_rdat_credit (),
    .apb_psel       (1'b0),
    .apb_penable    (1'b0),
    .apb_pwrite     (1'b0),
    .apb_paddr      (12'd0),
    .apb_pwdata     (32'd0),
    .apb_prdata     (),
    .apb_pready     (),
    .apb_pslverr    ()
  );

  // --------------------------------------------------------------------------
  // Shift
  // --------------------------------------------------------------------------

  // scan_in changes with both clocks low and scan_out is strobed in the high
  // phase, so the line of shift n shows the outputs after n + 1 rising edges
  initial begin
    $readmemb(PATTERN, pattern);
    for (shift = 0; shift < SHIFTS; shift = shift + 1) begin
      scan_in = pattern[shift];
      #(PERIOD / 2.0);
      clk  = 1'b1;
      pclk = 1'b1;
      #(PERIOD / 4.0);
      $display("SHIFT %0d %b", shift, scan_out);
      #(PERIOD / 4.0);
      clk  = 1'b0;
      pclk = 1'b0;
    end
    $display("DONE");
    $finish;
  end

endmodule
