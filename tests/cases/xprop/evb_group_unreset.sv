// Partition stand-in whose walk_busy_valid flop has no reset, so it is unknown until the first header
module evb_group (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic [3:0]  src_valid,
  input  logic [31:0] src_data,
  output logic [3:0]  src_ready,
  input  logic        spill_open,
  input  logic        walk_req_valid,
  input  logic [15:0] walk_req_event,
  output logic        walk_req_ready,
  output logic        walk_sum_valid,
  output logic [3:0]  walk_sum_present,
  output logic [31:0] walk_sum_lines,
  output logic        walk_line_valid,
  output logic [63:0] walk_line_data,
  output logic        walk_line_last,
  input  logic        walk_line_ready,
  output logic [15:0] walk_last_event,
  output logic        walk_last_valid,
  output logic [15:0] walk_busy_event,
  output logic        walk_busy_valid,
  input  logic        csr_valid,
  input  logic        csr_write,
  input  logic [5:0]  csr_addr,
  input  logic [31:0] csr_wdata,
  output logic [31:0] csr_rdata,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  assign scan_out = scan_in;

  logic header_byte;
  assign header_byte = src_valid[0] && src_ready[0] && spill_open;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      src_ready        <= 4'd0;
      walk_req_ready   <= 1'b0;
      walk_sum_valid   <= 1'b0;
      walk_sum_present <= 4'd0;
      walk_sum_lines   <= 32'd0;
      walk_line_valid  <= 1'b0;
      walk_line_data   <= 64'd0;
      walk_line_last   <= 1'b0;
      walk_last_event  <= 16'd0;
      walk_last_valid  <= 1'b0;
      walk_busy_event  <= 16'd0;
      csr_rdata        <= 32'd0;
    end else begin
      src_ready      <= 4'hF;
      walk_req_ready <= 1'b1;
      walk_sum_valid <= walk_req_valid;
      if (walk_req_valid) begin
        walk_sum_present <= 4'b0001;
        walk_sum_lines   <= 32'd1;
        walk_line_valid  <= 1'b1;
        walk_line_last   <= 1'b1;
        walk_line_data   <= {walk_req_event, 48'd0};
      end else if (walk_line_ready) begin
        walk_line_valid <= 1'b0;
        walk_line_last  <= 1'b0;
      end
      if (header_byte) begin
        walk_last_event <= {src_data[7:0], src_data[7:0]};
        walk_last_valid <= 1'b1;
        walk_busy_event <= {src_data[7:0], src_data[7:0]};
      end
      if (csr_valid && !csr_write) begin
        csr_rdata <= {26'd0, csr_addr};
      end
    end
  end

  // The fault: no reset term
  always_ff @(posedge core_clk) begin
    if (header_byte) begin
      walk_busy_valid <= 1'b1;
    end else if (walk_sum_valid) begin
      walk_busy_valid <= 1'b0;
    end
  end

endmodule
