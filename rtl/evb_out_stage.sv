// Output stage of the event stream.
// Each FIFO entry is sent as one or two 32-bit words from the output register, bits 63:32 first,
// and the entry is popped with its final word. When a core reset is seen while an event is open on
// the port, the word on the port is completed and one filler word 0x0000_0000 with evt_last follows.
module evb_out_stage (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_reset,
  input  logic        read_valid,
  input  logic [63:0] read_data,
  input  logic        read_last,
  input  logic        read_one_word,
  output logic        read_pop,
  output logic        evt_valid,
  output logic [31:0] evt_data,
  output logic        evt_last,
  input  logic        evt_ready
);

  logic        valid_q;
  logic [31:0] data_q;
  logic        last_q;
  logic        second_q;
  logic        open_q;
  logic        port_free;
  logic        filler;
  logic        final_word;
  logic        word_last;
  logic        send;

  assign port_free  = !valid_q || evt_ready;
  assign filler     = core_reset && open_q;
  assign final_word = read_one_word || second_q;
  assign word_last  = read_last && final_word;
  assign send       = port_free && !filler && read_valid;
  assign read_pop   = send && final_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q  <= 1'b0;
      data_q   <= '0;
      last_q   <= 1'b0;
      second_q <= 1'b0;
      open_q   <= 1'b0;
    end else begin
      if (core_reset) begin
        second_q <= 1'b0;
      end else if (send) begin
        second_q <= !final_word;
      end
      if (port_free) begin
        if (filler) begin
          valid_q <= 1'b1;
          data_q  <= 32'd0;
          last_q  <= 1'b1;
          open_q  <= 1'b0;
        end else if (read_valid) begin
          valid_q <= 1'b1;
          data_q  <= second_q ? read_data[31:0] : read_data[63:32];
          last_q  <= word_last;
          open_q  <= !word_last;
        end else begin
          valid_q <= 1'b0;
        end
      end
    end
  end

  assign evt_valid = valid_q;
  assign evt_data  = data_q;
  assign evt_last  = last_q;

endmodule
