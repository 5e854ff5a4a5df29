// ----------------------------------------------------------------------------
// bajada_cm.v    coherence master of one L3 slice, top level
// ----------------------------------------------------------------------------

module bajada_cm #(
  // A multiple of 4, at most 64 (entry numbers are 6 bits)
  parameter ENTRIES = 40
) (
  // Both reset pins also hold the assertions off until the reset has acted
  /* verilator lint_off SYNCASYNCNET */
  input  wire         clk,
  input  wire         rst_n,
  input  wire         pclk,
  input  wire         presetn,
  /* verilator lint_on SYNCASYNCNET */
  input  wire         scan_en,
  input  wire         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [7:0]   scan_out,

  input  wire         sl_req_valid,
  output wire         sl_req_ready,
  input  wire [49:0]  sl_req_addr,
  input  wire [2:0]   sl_req_cmd,
  input  wire [7:0]   sl_req_tag,
  output wire         sl_rsp_valid,
  output wire [7:0]   sl_rsp_tag,
  output wire [1:0]   sl_rsp_status,
  input  wire         sl_wdat_valid,
  input  wire [255:0] sl_wdat_data,
  input  wire [7:0]   sl_wdat_tag,
  input  wire [1:0]   sl_wdat_beat,
  output wire         sl_wdat_credit,
  output wire         sl_rdat_valid,
  output wire [255:0] sl_rdat_data,
  output wire [7:0]   sl_rdat_tag,
  output wire [1:0]   sl_rdat_beat,
  input  wire         sl_rdat_credit,

  output wire         fb_cmd_valid,
  input  wire         fb_cmd_ready,
  output wire [42:0]  fb_cmd_addr,
  output wire [2:0]   fb_cmd_type,
  output wire [1:0]   fb_cmd_scope,
  output wire [3:0]   fb_cmd_group,
  output wire [5:0]   fb_cmd_id,
  input  wire         fb_snp_valid,
  output wire         fb_snp_ready,
  input  wire [42:0]  fb_snp_addr,
  input  wire [2:0]   fb_snp_type,
  input  wire [5:0]   fb_snp_id,
  input  wire         fb_snp_own,
  output wire         fb_prsp_valid,
  output wire [1:0]   fb_prsp_resp,
  output wire [5:0]   fb_prsp_id,
  input  wire         fb_crsp_valid,
  input  wire [5:0]   fb_crsp_id,
  input  wire [1:0]   fb_crsp_resp,
  input  wire [3:0]   fb_crsp_group,
  output wire         fb_wdat_valid,
  output wire [255:0] fb_wdat_data,
  output wire [5:0]   fb_wdat_id,
  output wire [1:0]   fb_wdat_beat,
  input  wire         fb_wdat_credit,
  input  wire         fb_rdat_valid,
  input  wire [255:0] fb_rdat_data,
  input  wire [5:0]   fb_rdat_id,
  input  wire [1:0]   fb_rdat_beat,
  output wire         fb_rdat_credit,

  input  wire         apb_psel,
  input  wire         apb_penable,
  input  wire         apb_pwrite,
  input  wire [11:0]  apb_paddr,
  input  wire [31:0]  apb_pwdata,
  output wire [31:0]  apb_prdata,
  output wire         apb_pready,
  output wire         apb_pslverr
);

  localparam GROUPS = ENTRIES / 4;
  localparam [2:0] CMD_WRITEBACK = 3'd4;

  // Chains are stitched after placement
  assign scan_out = 8'd0;

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  wire rst;
  wire prst;

  cm_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst       (rst)
  );

  cm_reset_sync u_apb_reset (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .test_mode (test_mode),
    .rst       (prst)
  );

  // --------------------------------------------------------------------------
  // Nets
  // --------------------------------------------------------------------------

  wire              clk_intake;
  wire [GROUPS-1:0] clk_group;
  wire              clk_predictor;
  wire              clk_write_buffer;
  wire              clk_read_buffer;

  wire [3:0]        slice_number;
  wire [7:0]        window_group;
  wire [7:0]        window_chip;
  wire [7:0]        window_system;
  wire [7:0]        backoff_base;
  wire [1:0]        scope_floor;
  wire              dt_write;
  wire [5:0]        dt_index;
  wire [31:0]       dt_wdata;
  wire [31:0]       dt_rdata;
  wire              train_drop;

  wire              request_valid;
  wire              lookup_valid;
  wire [42:0]       request_line;
  wire [ENTRIES-1:0] request_tail;
  wire              region_hit;
  wire [3:0]        region_group;
  wire              pred_hit;
  wire [3:0]        pred_group;
  wire              pred_pending;
  wire              predictor_busy;

  wire [ENTRIES-1:0] entry_valid;
  wire [ENTRIES-1:0] entry_release;
  wire [31:0]        read_slot_release;
  wire [31:0]        write_slot_release;

  wire [ENTRIES-1:0] alloc;
  wire [42:0]        alloc_line;
  wire [2:0]         alloc_cmd;
  wire [7:0]         alloc_tag;
  wire [4:0]         alloc_slot;
  wire [1:0]         alloc_scope;
  wire [3:0]         alloc_group;
  wire               alloc_wait_valid;
  wire [5:0]         alloc_wait;
  wire [3:0]         alloc_arrived;
  wire               alloc_lost;

  wire               error_valid;
  wire [7:0]         error_tag;
  wire               stage1_valid;
  wire               stage2_valid;
  wire [ENTRIES-1:0] choice_entry;
  wire [ENTRIES-1:0] stage2_entry;

  wire               grant_enable;
  wire [ENTRIES-1:0] grant;
  wire [ENTRIES-1:0] command_select;
  wire [42:0]        command_line;
  wire [2:0]         command_type;
  wire [1:0]         command_scope;
  // Revision 1.2: kept as a net of its own, so that synthesis of the patch
  // does not merge the fabric port's group qualifier into the entry select
  // and the ECO can reuse release 1.1's select (cm_fabric_port, command_target)
  (* keep *)
  wire [3:0]         command_group;

  wire [42:0]        snoop_line;
  wire               snoop_compare;
  wire               snoop_own;
  wire [2:0]         snoop_type;
  wire [5:0]         snoop_id;
  wire               snoop_retry;
  wire               snoop_own_lost;
  wire               snoop_lose;

  wire               crsp_valid;
  wire [5:0]         crsp_id;
  wire [1:0]         crsp_resp;
  wire [3:0]         crsp_group;
  wire               train_valid;
  wire [42:0]        train_line;
  wire [3:0]         train_group;
  wire               crsp_no_entry;

  wire [5:0]         rdat_id;
  wire               rdat_accept;
  wire [4:0]         rdat_slot;
  wire               read_arrive_valid;
  wire [1:0]         read_arrive_beat;
  wire [ENTRIES-1:0] read_waiting;
  wire [ENTRIES-1:0] read_arriving;
  wire [ENTRIES-1:0] read_pick;
  wire [4:0]         read_lock_slot;
  wire [7:0]         read_lock_tag;
  wire [5:0]         read_lock_id;
  wire [3:0]         read_lock_arrived;
  wire               read_done_valid;
  wire [5:0]         read_done_id;
  wire               read_credit_overflow;
  wire               read_no_entry;
  wire               read_wake;
  wire               read_write_active;

  wire               wdat_lookup;
  wire [7:0]         wdat_tag;
  wire [1:0]         wdat_beat;
  wire               entry_wdat_hit;
  wire [4:0]         entry_wdat_slot;
  wire               intake_wdat_hit;
  wire [4:0]         intake_wdat_slot;
  wire               wdat_hold;
  wire               request_slot_valid;
  wire [4:0]         request_slot;
  wire               hold_pending;
  wire               drain_valid;
  wire [1:0]         drain_beat;
  wire               write_arrive_valid;
  wire [1:0]         write_arrive_beat;
  wire [ENTRIES-1:0] write_eligible;
  wire [ENTRIES-1:0] write_pick;
  wire [4:0]         write_lock_slot;
  wire               write_pick_discard;
  wire [5:0]         write_lock_id;
  wire               write_done_valid;
  wire [5:0]         write_done_id;
  wire               write_credit_overflow;
  wire               write_no_entry;
  wire               write_wake;
  wire               write_write_active;

  // --------------------------------------------------------------------------
  // Clock control
  // --------------------------------------------------------------------------

  cm_clock_control #(
    .ENTRIES (ENTRIES)
  ) u_clock_control (
    .clk                (clk),
    .rst                (rst),
    .reset_pin_n        (rst_n),
    .scan_en            (scan_en),
    .wake_intake        (sl_req_valid | request_valid | stage1_valid),
    .write_intake       (request_valid | stage1_valid | stage2_valid),
    .entry_valid        (entry_valid),
    .choice_entry       (choice_entry),
    .stage2_entry       (stage2_entry),
    .alloc              (alloc),
    .wake_predictor     (sl_req_valid | request_valid | fb_crsp_valid | crsp_valid | predictor_busy),
    .write_predictor    (lookup_valid | pred_pending | train_valid),
    .wake_write_buffer  (write_wake),
    .write_write_buffer (write_write_active),
    .wake_read_buffer   (read_wake),
    .write_read_buffer  (read_write_active),
    .clk_intake         (clk_intake),
    .clk_group          (clk_group),
    .clk_predictor      (clk_predictor),
    .clk_write_buffer   (clk_write_buffer),
    .clk_read_buffer    (clk_read_buffer)
  );

  // --------------------------------------------------------------------------
  // Request intake
  // --------------------------------------------------------------------------

  cm_intake #(
    .ENTRIES (ENTRIES)
  ) u_intake (
    .clk                (clk),
    .clk_intake         (clk_intake),
    .rst                (rst),
    .reset_pin_n        (rst_n),
    .sl_req_valid       (sl_req_valid),
    .sl_req_ready       (sl_req_ready),
    .sl_req_addr        (sl_req_addr),
    .sl_req_cmd         (sl_req_cmd),
    .sl_req_tag         (sl_req_tag),
    .request_valid      (request_valid),
    .lookup_valid       (lookup_valid),
    .request_line       (request_line),
    .request_tail       (request_tail),
    .region_hit         (region_hit),
    .region_group       (region_group),
    .pred_hit           (pred_hit),
    .pred_group         (pred_group),
    .scope_floor        (scope_floor),
    .entry_valid        (entry_valid),
    .entry_release      (entry_release),
    .read_slot_release  (read_slot_release),
    .write_slot_release (write_slot_release),
    .alloc              (alloc),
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
    .error_valid        (error_valid),
    .error_tag          (error_tag),
    .stage1_valid       (stage1_valid),
    .stage2_valid       (stage2_valid),
    .choice_entry       (choice_entry),
    .stage2_entry       (stage2_entry),
    .wdat_lookup        (wdat_lookup),
    .wdat_tag           (wdat_tag),
    .wdat_beat          (wdat_beat),
    .wdat_hit           (intake_wdat_hit),
    .wdat_slot          (intake_wdat_slot),
    .wdat_hold          (wdat_hold),
    .request_slot_valid (request_slot_valid),
    .request_slot       (request_slot),
    .hold_pending       (hold_pending),
    .drain_valid        (drain_valid),
    .drain_beat         (drain_beat),
    .snoop_line         (snoop_line),
    .snoop_lose         (snoop_lose)
  );

  // --------------------------------------------------------------------------
  // Scope predictor and domain table
  // --------------------------------------------------------------------------

  cm_predictor u_predictor (
    .clk            (clk_predictor),
    .rst            (rst),
    .reset_pin_n    (rst_n),
    .scan_en        (scan_en),
    .lookup_valid   (lookup_valid),
    .lookup_line    (request_line),
    .pred_hit       (pred_hit),
    .pred_group     (pred_group),
    .train_valid    (train_valid),
    .train_line     (train_line),
    .train_group    (train_group),
    .result_pending (pred_pending),
    .busy           (predictor_busy),
    .train_drop     (train_drop)
  );

  cm_domain_table u_domain_table (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .lookup_pa    (request_line[42:23]),
    .lookup_hit   (region_hit),
    .lookup_group (region_group),
    .reg_write    (dt_write),
    .reg_index    (dt_index),
    .reg_wdata    (dt_wdata),
    .reg_rdata    (dt_rdata)
  );

  // --------------------------------------------------------------------------
  // Tracker
  // --------------------------------------------------------------------------

  cm_tracker #(
    .ENTRIES (ENTRIES)
  ) u_tracker (
    .clk                (clk),
    .clk_group          (clk_group),
    .rst                (rst),
    .reset_pin_n        (rst_n),
    .alloc              (alloc),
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
    .request_line       (request_line),
    .request_tail       (request_tail),
    .entry_valid        (entry_valid),
    .entry_release      (entry_release),
    .read_slot_release  (read_slot_release),
    .write_slot_release (write_slot_release),
    .window_group       (window_group),
    .window_chip        (window_chip),
    .window_system      (window_system),
    .backoff_base       (backoff_base),
    .slice_number       (slice_number),
    .grant_enable       (grant_enable),
    .grant              (grant),
    .command_select     (command_select),
    .command_line       (command_line),
    .command_type       (command_type),
    .command_scope      (command_scope),
    .command_group      (command_group),
    .snoop_line         (snoop_line),
    .snoop_compare      (snoop_compare),
    .snoop_own          (snoop_own),
    .snoop_type         (snoop_type),
    .snoop_id           (snoop_id),
    .snoop_retry        (snoop_retry),
    .snoop_own_lost     (snoop_own_lost),
    .snoop_lose         (snoop_lose),
    .crsp_valid         (crsp_valid),
    .crsp_id            (crsp_id),
    .crsp_resp          (crsp_resp),
    .crsp_group         (crsp_group),
    .train_valid        (train_valid),
    .train_line         (train_line),
    .train_group        (train_group),
    .crsp_no_entry      (crsp_no_entry),
    .rdat_id            (rdat_id),
    .rdat_accept        (rdat_accept),
    .rdat_slot          (rdat_slot),
    .read_arrive_valid  (read_arrive_valid),
    .read_arrive_beat   (read_arrive_beat),
    .read_waiting       (read_waiting),
    .read_arriving      (read_arriving),
    .read_pick          (read_pick),
    .read_lock_id       (read_lock_id),
    .read_lock_slot     (read_lock_slot),
    .read_lock_tag      (read_lock_tag),
    .read_lock_arrived  (read_lock_arrived),
    .read_done_valid    (read_done_valid),
    .read_done_id       (read_done_id),
    .wdat_tag           (wdat_tag),
    .wdat_hit           (entry_wdat_hit),
    .wdat_slot          (entry_wdat_slot),
    .write_arrive_valid (write_arrive_valid),
    .write_arrive_beat  (write_arrive_beat),
    .write_eligible     (write_eligible),
    .write_pick         (write_pick),
    .write_pick_discard (write_pick_discard),
    .write_lock_id      (write_lock_id),
    .write_lock_slot    (write_lock_slot),
    .write_done_valid   (write_done_valid),
    .write_done_id      (write_done_id),
    .error_valid        (error_valid),
    .error_tag          (error_tag),
    .sl_rsp_valid       (sl_rsp_valid),
    .sl_rsp_tag         (sl_rsp_tag),
    .sl_rsp_status      (sl_rsp_status)
  );

  // --------------------------------------------------------------------------
  // Fabric port
  // --------------------------------------------------------------------------

  cm_fabric_port #(
    .ENTRIES (ENTRIES)
  ) u_fabric_port (
    .clk            (clk),
    .rst            (rst),
    .reset_pin_n    (rst_n),
    .fb_cmd_valid   (fb_cmd_valid),
    .fb_cmd_ready   (fb_cmd_ready),
    .fb_cmd_addr    (fb_cmd_addr),
    .fb_cmd_type    (fb_cmd_type),
    .fb_cmd_scope   (fb_cmd_scope),
    .fb_cmd_group   (fb_cmd_group),
    .fb_cmd_id      (fb_cmd_id),
    .grant_enable   (grant_enable),
    .grant          (grant),
    .command_select (command_select),
    .command_line   (command_line),
    .command_type   (command_type),
    .command_scope  (command_scope),
    .command_group  (command_group),
    .fb_snp_valid   (fb_snp_valid),
    .fb_snp_ready   (fb_snp_ready),
    .fb_snp_addr    (fb_snp_addr),
    .fb_snp_type    (fb_snp_type),
    .fb_snp_id      (fb_snp_id),
    .fb_snp_own     (fb_snp_own),
    .snoop_line     (snoop_line),
    .snoop_compare  (snoop_compare),
    .snoop_own      (snoop_own),
    .snoop_type     (snoop_type),
    .snoop_id       (snoop_id),
    .snoop_retry    (snoop_retry),
    .snoop_own_lost (snoop_own_lost),
    .fb_prsp_valid  (fb_prsp_valid),
    .fb_prsp_resp   (fb_prsp_resp),
    .fb_prsp_id     (fb_prsp_id),
    .fb_crsp_valid  (fb_crsp_valid),
    .fb_crsp_id     (fb_crsp_id),
    .fb_crsp_resp   (fb_crsp_resp),
    .fb_crsp_group  (fb_crsp_group),
    .crsp_valid     (crsp_valid),
    .crsp_id        (crsp_id),
    .crsp_resp      (crsp_resp),
    .crsp_group     (crsp_group)
  );

  // --------------------------------------------------------------------------
  // Data buffers
  // --------------------------------------------------------------------------

  cm_write_buffer #(
    .ENTRIES (ENTRIES)
  ) u_write_buffer (
    .clk                (clk),
    .clk_buffer         (clk_write_buffer),
    .rst                (rst),
    .reset_pin_n        (rst_n),
    .sl_wdat_valid      (sl_wdat_valid),
    .sl_wdat_data       (sl_wdat_data),
    .sl_wdat_tag        (sl_wdat_tag),
    .sl_wdat_beat       (sl_wdat_beat),
    .sl_wdat_credit     (sl_wdat_credit),
    .fb_wdat_valid      (fb_wdat_valid),
    .fb_wdat_data       (fb_wdat_data),
    .fb_wdat_id         (fb_wdat_id),
    .fb_wdat_beat       (fb_wdat_beat),
    .fb_wdat_credit     (fb_wdat_credit),
    .wdat_lookup        (wdat_lookup),
    .wdat_tag           (wdat_tag),
    .wdat_beat          (wdat_beat),
    .wdat_hit           (entry_wdat_hit | intake_wdat_hit),
    .wdat_slot          (entry_wdat_slot | intake_wdat_slot),
    .wdat_hold          (wdat_hold),
    .hold_slot_valid    (request_slot_valid),
    .hold_slot          (request_slot),
    .hold_pending       (hold_pending),
    .drain_valid        (drain_valid),
    .drain_beat         (drain_beat),
    .arrive_valid       (write_arrive_valid),
    .arrive_beat        (write_arrive_beat),
    .write_eligible     (write_eligible),
    .write_pick         (write_pick),
    .write_pick_discard (write_pick_discard),
    .lock_id            (write_lock_id),
    .lock_slot          (write_lock_slot),
    .done_valid         (write_done_valid),
    .done_id            (write_done_id),
    .credit_overflow    (write_credit_overflow),
    .no_entry           (write_no_entry),
    .wake               (write_wake),
    .write_active       (write_write_active)
  );

  cm_read_buffer #(
    .ENTRIES (ENTRIES)
  ) u_read_buffer (
    .clk             (clk),
    .clk_buffer      (clk_read_buffer),
    .rst             (rst),
    .reset_pin_n     (rst_n),
    .fb_rdat_valid   (fb_rdat_valid),
    .fb_rdat_data    (fb_rdat_data),
    .fb_rdat_id      (fb_rdat_id),
    .fb_rdat_beat    (fb_rdat_beat),
    .fb_rdat_credit  (fb_rdat_credit),
    .sl_rdat_valid   (sl_rdat_valid),
    .sl_rdat_data    (sl_rdat_data),
    .sl_rdat_tag     (sl_rdat_tag),
    .sl_rdat_beat    (sl_rdat_beat),
    .sl_rdat_credit  (sl_rdat_credit),
    .rdat_id         (rdat_id),
    .rdat_accept     (rdat_accept),
    .rdat_slot       (rdat_slot),
    .arrive_valid    (read_arrive_valid),
    .arrive_beat     (read_arrive_beat),
    .read_waiting    (read_waiting),
    .read_arriving   (read_arriving),
    .read_pick       (read_pick),
    .lock_id         (read_lock_id),
    .lock_slot       (read_lock_slot),
    .lock_tag        (read_lock_tag),
    .lock_arrived    (read_lock_arrived),
    .done_valid      (read_done_valid),
    .done_id         (read_done_id),
    .credit_overflow (read_credit_overflow),
    .no_entry        (read_no_entry),
    .wake            (read_wake),
    .write_active    (read_write_active)
  );

  // --------------------------------------------------------------------------
  // APB bridge and core registers
  // --------------------------------------------------------------------------

  wire [5:0] status_set = {crsp_no_entry,
                           read_no_entry,
                           write_no_entry,
                           write_credit_overflow,
                           read_credit_overflow,
                           error_valid};

  cm_apb_bridge u_apb_bridge (
    .pclk          (pclk),
    .prst          (prst),
    .preset_pin_n  (presetn),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .clk           (clk),
    .rst           (rst),
    .reset_pin_n   (rst_n),
    .slice_number  (slice_number),
    .window_group  (window_group),
    .window_chip   (window_chip),
    .window_system (window_system),
    .backoff_base  (backoff_base),
    .scope_floor   (scope_floor),
    .status_set    (status_set),
    .train_drop    (train_drop),
    .dt_write      (dt_write),
    .dt_index      (dt_index),
    .dt_wdata      (dt_wdata),
    .dt_rdata      (dt_rdata)
  );

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  // The reset pin holds the checks off until the reset has acted, and
  // synthesis drops it with them
  always @(posedge clk) begin
    if (rst_n && !rst) begin
      assert (!(entry_wdat_hit && intake_wdat_hit));

      // First write beat three cycles after its WRITEBACK at the earliest
      wdat_first_beat: assert (!(sl_wdat_valid &&
        ((sl_req_valid && sl_req_ready && sl_req_cmd == CMD_WRITEBACK &&
          sl_req_tag == sl_wdat_tag) ||
         ($past(sl_req_valid && sl_req_ready && sl_req_cmd == CMD_WRITEBACK, 1) &&
          $past(sl_req_tag, 1) == sl_wdat_tag) ||
         ($past(sl_req_valid && sl_req_ready && sl_req_cmd == CMD_WRITEBACK, 2) &&
          $past(sl_req_tag, 2) == sl_wdat_tag))));
    end
  end

endmodule
