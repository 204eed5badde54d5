// Reset synchronizer: asynchronous assertion, synchronous release
module evb_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic stage;
  logic held;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage <= 1'b0;
      held  <= 1'b0;
    end else begin
      stage <= 1'b1;
      held  <= stage;
    end
  end

  // Scan needs the reset straight from the pin
  assign rst_out_n = test_mode ? rst_in_n : held;

endmodule
