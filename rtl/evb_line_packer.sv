// Line packer of one source
//
// Bytes are shifted into one of two gated line buffers, so a buffer needs no
// hold multiplexer, and a line closes after eight bytes or at the end of its
// fragment. The bank arbiter aligns a short line when it takes it. Lines of a
// fragment whose admission is still open are held back, and a drop verdict
// discards them together with a partly filled line of the same fragment.
module evb_line_packer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  input  logic         push_valid,
  input  logic [7:0]   push_data,
  input  logic         push_start,
  input  logic         push_end,
  input  logic         push_pending,
  output logic         push_space,
  input  logic         accept,
  input  logic         discard,
  input  logic         discard_partial,

  output logic         line_valid,
  output logic [127:0] line_data,
  output logic         line_drain,
  output logic [2:0]   line_bytes,
  output logic         line_first,
  output logic         line_last,
  input  logic         line_take
);

  logic       drain;
  logic [1:0] full;
  logic [1:0] pending;
  logic [1:0] first;
  logic [1:0] last;
  logic [1:0][2:0] bytes;
  logic [2:0] position;
  logic       line_starts_fragment;

  // Fill buffer follows the drain buffer
  logic fill;
  logic close;
  logic [1:0] closing;
  logic [1:0] dropped;

  assign fill       = full[drain] ? !drain : drain;
  assign push_space = !full[fill];
  assign close      = push_valid && ((position == 3'd7) || push_end);
  assign closing    = close ? (2'b01 << fill) : 2'b00;
  assign dropped    = discard ? (full & pending) : 2'b00;

  // Byte buffers
  for (genvar index = 0; index < 2; index++) begin : g_buffer
    logic        buffer_clk;
    logic [63:0] buffer;

    evb_clock_gate u_gate (
      .clk       (clk),
      .enable    (push_valid && (fill == 1'(index))),
      .test_mode (test_mode),
      .gated_clk (buffer_clk)
    );

    always_ff @(posedge buffer_clk or negedge rst_n) begin
      if (!rst_n) begin
        buffer <= 64'd0;
      end else begin
        buffer <= {buffer[55:0], push_data};
      end
    end

    assign line_data[64*index +: 64] = buffer;
  end

  // Line state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      full                 <= 2'b00;
      pending              <= 2'b00;
      first                <= 2'b00;
      last                 <= 2'b00;
      bytes                <= '0;
      position             <= 3'd0;
      line_starts_fragment <= 1'b0;
    end else begin
      full <= (full & ~dropped & ~(line_take ? (2'b01 << drain) : 2'b00)) | closing;

      for (int index = 0; index < 2; index++) begin
        if (closing[index]) begin
          pending[index] <= push_pending;
          first[index]   <= line_starts_fragment || push_start;
          last[index]    <= push_end;
          bytes[index]   <= position + 3'd1;
        end else if (accept) begin
          pending[index] <= 1'b0;
        end
      end

      if (close || (discard && discard_partial)) begin
        position <= 3'd0;
      end else if (push_valid) begin
        position <= position + 3'd1;
      end

      if (close) begin
        line_starts_fragment <= 1'b0;
      end else if (push_valid && push_start) begin
        line_starts_fragment <= 1'b1;
      end
    end
  end

  // Drain order moves on after a take, or past a discarded oldest line
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain <= 1'b0;
    end else if (line_take || (dropped[drain] && !dropped[!drain])) begin
      drain <= !drain;
    end
  end

  assign line_valid = full[drain] && !pending[drain];
  assign line_drain = drain;
  assign line_bytes = bytes[drain];
  assign line_first = first[drain];
  assign line_last  = last[drain];

endmodule
