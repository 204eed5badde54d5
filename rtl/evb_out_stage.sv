// Output stage of the event stream, beside the evt_* pins.
// Words from the word stage go into the output register, which drives evt_valid, evt_data and
// evt_last, or into one skid entry while the port is stalled. The ready sent back is the skid entry
// being empty, so it comes from a flop and the stream still runs at one word a cycle. When a core
// reset is seen while an event is open on the port, the word on the port is completed and one filler
// word 0x0000_0000 with evt_last follows, however long the port stalls, and no later word goes out
// before it. A word of the cut event in the skid entry is dropped.
module evb_out_stage (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_reset,
  input  logic        word_valid,
  input  logic [31:0] word_data,
  input  logic        word_last,
  output logic        word_ready,
  output logic        evt_valid,
  output logic [31:0] evt_data,
  output logic        evt_last,
  input  logic        evt_ready
);

  logic        valid_q;
  logic [31:0] data_q;
  logic        last_q;
  logic        open_q;
  logic        cut_q;
  logic        skid_valid_q;
  logic [31:0] skid_data_q;
  logic        skid_last_q;
  logic        port_free;
  logic        filler;
  logic        next_valid;
  logic [31:0] next_data;
  logic        next_last;

  assign port_free  = !valid_q || evt_ready;
  assign filler     = (core_reset || cut_q) && open_q;
  assign word_ready = !skid_valid_q;

  // The skid entry goes out ahead of the word stage
  assign next_valid = (skid_valid_q || word_valid) && !core_reset;
  assign next_data  = skid_valid_q ? skid_data_q : word_data;
  assign next_last  = skid_valid_q ? skid_last_q : word_last;

  // A filler owed to a stalled port stays owed after the core reset ends
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cut_q <= 1'b0;
    end else if (port_free) begin
      cut_q <= 1'b0;
    end else if (filler) begin
      cut_q <= 1'b1;
    end
  end

  // Skid entry
  // It empties into the output register only when no filler takes the port.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid_q <= 1'b0;
    end else if (core_reset) begin
      skid_valid_q <= 1'b0;
    end else if (port_free && !filler) begin
      skid_valid_q <= 1'b0;
    end else if (word_valid && word_ready) begin
      skid_valid_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (word_ready) begin
      skid_data_q <= word_data;
      skid_last_q <= word_last;
    end
  end

  // Output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      data_q  <= '0;
      last_q  <= 1'b0;
      open_q  <= 1'b0;
    end else if (port_free) begin
      if (filler) begin
        valid_q <= 1'b1;
        data_q  <= 32'd0;
        last_q  <= 1'b1;
        open_q  <= 1'b0;
      end else begin
        valid_q <= next_valid;
        if (next_valid) begin
          data_q <= next_data;
          last_q <= next_last;
          open_q <= !next_last;
        end
      end
    end
  end

  assign evt_valid = valid_q;
  assign evt_data  = data_q;
  assign evt_last  = last_q;

endmodule
