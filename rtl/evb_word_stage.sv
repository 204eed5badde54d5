// Word stage on the read side of the event FIFO.
// Each FIFO entry is split into one or two 32-bit words, bits 63:32 first, and the entry is popped
// with its final word. Every word waits in the word register until the output stage takes it. The
// output stage sits at the north pins and its ready comes straight from a flop, so the wires between
// the band and the pins have a whole output cycle each way.
module evb_word_stage (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_reset,
  input  logic        read_valid,
  input  logic [63:0] read_data,
  input  logic        read_last,
  input  logic        read_one_word,
  output logic        read_pop,
  output logic        word_valid,
  output logic [31:0] word_data,
  output logic        word_last,
  input  logic        word_ready
);

  logic        valid_q;
  logic [31:0] data_q;
  logic        last_q;
  logic        second_q;
  logic        stage_free;
  logic        final_word;

  assign stage_free = !valid_q || word_ready;
  assign final_word = read_one_word || second_q;
  assign read_pop   = stage_free && read_valid && final_word;

  // A seen core reset drops the word of the cut event and restarts at the high half
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q  <= 1'b0;
      second_q <= 1'b0;
    end else if (core_reset) begin
      valid_q  <= 1'b0;
      second_q <= 1'b0;
    end else if (stage_free) begin
      valid_q <= read_valid;
      if (read_valid) begin
        second_q <= !final_word;
      end
    end
  end

  // Word register
  always_ff @(posedge clk) begin
    if (stage_free) begin
      data_q <= second_q ? read_data[31:0] : read_data[63:32];
      last_q <= read_last && final_word;
    end
  end

  assign word_valid = valid_q;
  assign word_data  = data_q;
  assign word_last  = last_q;

endmodule
