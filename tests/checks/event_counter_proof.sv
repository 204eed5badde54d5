// Proof that the CSR's event counter, split at bit 16, counts as one 32-bit counter
module event_counter_proof (
  input logic clk,
  input logic event_written,
  input logic timeout_issue
);

  logic        rst_n = 1'b0;
  logic [31:0] rdata;
  logic        event_q;
  logic [31:0] reference_q;

  always_ff @(posedge clk) begin
    rst_n <= 1'b1;
  end

  // The event count register is read in every cycle.
  evb_csr dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .access_valid  (1'b1),
    .access_write  (1'b0),
    .access_addr   (16'h0005),
    .access_wdata  (32'd0),
    .access_done   (),
    .access_rdata  (rdata),
    .walk_enable   (),
    .walk_delay    (),
    .walk_timeout  (),
    .walk_active   (1'b0),
    .next_known    (1'b0),
    .next_event    (16'd0),
    .event_written (event_written),
    .timeout_issue (timeout_issue),
    .csr_valid     (),
    .csr_write     (),
    .csr_addr      (),
    .csr_wdata     (),
    .csr_rdata     (128'd0)
  );

  // Reference counter
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_q     <= 1'b0;
      reference_q <= '0;
    end else begin
      event_q <= event_written;
      if (event_q) begin
        reference_q <= reference_q + 32'd1;
      end
    end
  end

  // The last three assertions are the invariants that make the first inductive.
  always_comb begin
    if (rst_n) begin
      assert (rdata == reference_q);
      assert (dut.event_written_q == event_q);
      assert (dut.part_wait_q == 4'd0);
      assert (dut.low_ones_q == (&dut.event_count_q[15:0]));
    end
  end

endmodule
