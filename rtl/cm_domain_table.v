// ----------------------------------------------------------------------------
// cm_domain_table.v    memory-domain table of sixteen regions
// ----------------------------------------------------------------------------

module cm_domain_table (
  input  wire        clk,
  input  wire        rst,
  input  wire        scan_en,
  input  wire [19:0] lookup_pa,
  output wire        lookup_hit,
  output wire [3:0]  lookup_group,
  input  wire        reg_write,
  input  wire [5:0]  reg_index,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [31:0] reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [31:0] reg_rdata
);

  localparam FIELD_BASE = 2'd0;
  localparam FIELD_MASK = 2'd1;
  localparam FIELD_CTRL = 2'd2;

  wire [19:0] region_base  [0:15];
  wire [19:0] region_mask  [0:15];
  wire [3:0]  region_group [0:15];
  wire [15:0] region_valid;
  wire [15:0] region_match;

  // --------------------------------------------------------------------------
  // Table clock
  // --------------------------------------------------------------------------

  // Only reset and register writes change the table, so its clock runs for
  // those alone
  wire clk_table;

  cm_clock_gate u_table_gate (
    .clk_in  (clk),
    .enable  (rst | reg_write),
    .scan_en (scan_en),
    .clk_out (clk_table)
  );

  // --------------------------------------------------------------------------
  // Region registers
  // --------------------------------------------------------------------------

  genvar region;
  generate
    for (region = 0; region < 16; region = region + 1) begin : g_region
      reg  [19:0] base;
      reg  [19:0] mask;
      reg  [3:0]  group;
      reg         valid;
      wire        selected = reg_write & (reg_index[5:2] == region);

      always @(posedge clk_table) begin
        if (rst) begin
          base <= 20'd0;
        end else if (selected & (reg_index[1:0] == FIELD_BASE)) begin
          base <= reg_wdata[19:0];
        end
      end

      always @(posedge clk_table) begin
        if (rst) begin
          mask <= 20'd0;
        end else if (selected & (reg_index[1:0] == FIELD_MASK)) begin
          mask <= reg_wdata[19:0];
        end
      end

      always @(posedge clk_table) begin
        if (rst) begin
          valid <= 1'b0;
          group <= 4'd0;
        end else if (selected & (reg_index[1:0] == FIELD_CTRL)) begin
          valid <= reg_wdata[31];
          group <= reg_wdata[3:0];
        end
      end

      assign region_base[region]  = base;
      assign region_mask[region]  = mask;
      assign region_group[region] = group;
      assign region_valid[region] = valid;
      assign region_match[region] = valid & (((lookup_pa ^ base) & mask) == 20'd0);
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Lookup, lowest-numbered region first
  // --------------------------------------------------------------------------

  reg [3:0] match_group;
  integer   index;

  always @(*) begin
    match_group = 4'd0;
    for (index = 15; index >= 0; index = index - 1) begin
      if (region_match[index]) begin
        match_group = region_group[index];
      end
    end
  end

  assign lookup_hit   = |region_match;
  assign lookup_group = match_group;

  // --------------------------------------------------------------------------
  // Register read
  // --------------------------------------------------------------------------

  reg [31:0] read_value;

  always @(*) begin
    case (reg_index[1:0])
      FIELD_BASE: read_value = {12'd0, region_base[reg_index[5:2]]};
      FIELD_MASK: read_value = {12'd0, region_mask[reg_index[5:2]]};
      FIELD_CTRL: read_value = {region_valid[reg_index[5:2]], 27'd0, region_group[reg_index[5:2]]};
      default:    read_value = 32'd0;
    endcase
  end

  assign reg_rdata = read_value;

endmodule
