// Logic that the span limit adds to the routed partition of release 1.1
//
// The same expressions as the change to evb_page_alloc in eco/span/rtl.patch,
// written against the nets that the release's netlist already has (the ECO
// points, which eco/span/find_point.py finds and proves):
//
//   window_hit  the release's window test of the header being judged
//   ahead_up    the header lies above R (check_ahead not zero, bit 15 clear)
//   late_n      low when the header is at or below the last compared count
//   move_old_n  low when the release would move R
//   valid_old_d the data input of the register that says R is set
//
// The new window test takes over the loads of window_hit, move_base_n the
// loads of move_old_n, and valid_d the register's data input. The ECO stage synthesizes this module alone and puts
// its cells and its one register (the span hold) into the routed partition.
module span_logic (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] check_event,
  input  logic [15:0] compared_event,
  input  logic        compared_valid,
  input  logic        check_valid,
  input  logic        base_valid,
  input  logic        window_hit,
  input  logic        ahead_up,
  input  logic        late_n,
  input  logic        move_old_n,
  input  logic        valid_old_d,
  output logic        in_window,
  output logic        move_base_n,
  output logic        valid_d
);

  localparam logic [15:0] SPAN = 16'd16383;

  logic [15:0] past_compared;
  logic        beyond_span;
  logic        advance;
  logic        late;
  logic        span_hold;

  assign past_compared = check_event - compared_event;
  assign beyond_span   = compared_valid && !past_compared[15] && (past_compared > SPAN);
  assign advance       = !base_valid || ahead_up;
  assign late          = !late_n;
  assign in_window     = (window_hit || (span_hold && advance && !late)) && !beyond_span;
  assign move_base_n   = move_old_n || (late && !base_valid);
  assign valid_d       = valid_old_d && !(late && !base_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      span_hold <= 1'b0;
    end else if (check_valid && advance && beyond_span && window_hit) begin
      span_hold <= 1'b1;
    end else if (!move_base_n) begin
      span_hold <= 1'b0;
    end
  end

endmodule
