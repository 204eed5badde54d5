// Walk sequencer.
// After each fall of the spill gate it waits WALK_DELAY cycles and then requests the event counts
// one after the other, from the first count not yet built up to the walk end E, which follows the
// partitions' window bases while the gate is low. A count is held while any partition still appends
// that count or a lower one, until WALK_TIMEOUT cycles have passed. One request goes to all four
// partitions at once, and at most one event runs ahead of the one in the framer.
module evb_walk_seq (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        spill_open,
  input  logic        walk_enable,
  input  logic [15:0] walk_delay,
  input  logic [19:0] walk_timeout,
  input  logic [3:0]  walk_req_ready,
  input  logic [3:0]  walk_last_valid,
  input  logic [63:0] walk_last_event,
  input  logic [3:0]  walk_busy_valid,
  input  logic [63:0] walk_busy_event,
  input  logic        event_done,
  output logic        walk_req_valid,
  output logic [15:0] walk_req_event,
  output logic        walk_active,
  output logic        next_known,
  output logic [15:0] next_event,
  output logic        timeout_issue
);

  // a is below b modulo 65,536
  function automatic logic count_below(input logic [15:0] a, input logic [15:0] b);
    logic [15:0] distance;
    distance = b - a;
    return (distance != 16'd0) && (distance < 16'h8000);
  endfunction

  // a is at or below b modulo 65,536, also exactly 32,768 below it
  function automatic logic count_not_above(input logic [15:0] a, input logic [15:0] b);
    logic [15:0] distance;
    distance = b - a;
    return distance <= 16'h8000;
  endfunction

  // Partition inputs
  logic [3:0]  ready_q;
  logic [3:0]  last_valid_q;
  logic [15:0] last_event_q [4];
  logic [3:0]  busy_valid_q;
  logic [15:0] busy_event_q [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q      <= '0;
      last_valid_q <= '0;
      busy_valid_q <= '0;
      for (int g = 0; g < 4; g++) begin
        last_event_q[g] <= '0;
        busy_event_q[g] <= '0;
      end
    end else begin
      ready_q      <= walk_req_ready;
      last_valid_q <= walk_last_valid;
      busy_valid_q <= walk_busy_valid;
      for (int g = 0; g < 4; g++) begin
        last_event_q[g] <= walk_last_event[16*g +: 16];
        busy_event_q[g] <= walk_busy_event[16*g +: 16];
      end
    end
  end

  // Latest and lowest counts, pairwise
  logic        high_pair_valid [2];
  logic [15:0] high_pair_event [2];
  logic        low_pair_valid [2];
  logic [15:0] low_pair_event [2];
  logic        high_pair_valid_q [2];
  logic [15:0] high_pair_event_q [2];
  logic        low_pair_valid_q [2];
  logic [15:0] low_pair_event_q [2];

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      high_pair_valid[p] = last_valid_q[2*p] | last_valid_q[2*p+1];
      high_pair_event[p] = last_event_q[2*p];
      if (last_valid_q[2*p+1] && (!last_valid_q[2*p] || count_below(last_event_q[2*p], last_event_q[2*p+1]))) begin
        high_pair_event[p] = last_event_q[2*p+1];
      end
      low_pair_valid[p] = busy_valid_q[2*p] | busy_valid_q[2*p+1];
      low_pair_event[p] = busy_event_q[2*p];
      if (busy_valid_q[2*p+1] && (!busy_valid_q[2*p] || count_below(busy_event_q[2*p+1], busy_event_q[2*p]))) begin
        low_pair_event[p] = busy_event_q[2*p+1];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < 2; p++) begin
        high_pair_valid_q[p] <= 1'b0;
        high_pair_event_q[p] <= '0;
        low_pair_valid_q[p]  <= 1'b0;
        low_pair_event_q[p]  <= '0;
      end
    end else begin
      for (int p = 0; p < 2; p++) begin
        high_pair_valid_q[p] <= high_pair_valid[p];
        high_pair_event_q[p] <= high_pair_event[p];
        low_pair_valid_q[p]  <= low_pair_valid[p];
        low_pair_event_q[p]  <= low_pair_event[p];
      end
    end
  end

  // Latest and lowest counts of all four
  logic        high_valid_q;
  logic [15:0] high_event_q;
  logic        low_valid_q;
  logic [15:0] low_event_q;
  logic        take_high_second;
  logic        take_low_second;

  assign take_high_second = high_pair_valid_q[1] && (!high_pair_valid_q[0] || count_below(high_pair_event_q[0], high_pair_event_q[1]));
  assign take_low_second  = low_pair_valid_q[1] && (!low_pair_valid_q[0] || count_below(low_pair_event_q[1], low_pair_event_q[0]));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      high_valid_q <= 1'b0;
      high_event_q <= '0;
      low_valid_q  <= 1'b0;
      low_event_q  <= '0;
    end else begin
      high_valid_q <= high_pair_valid_q[0] | high_pair_valid_q[1];
      high_event_q <= take_high_second ? high_pair_event_q[1] : high_pair_event_q[0];
      low_valid_q  <= low_pair_valid_q[0] | low_pair_valid_q[1];
      low_event_q  <= take_low_second ? low_pair_event_q[1] : low_pair_event_q[0];
    end
  end

  // Walk end, frozen while the gate is high
  logic        end_valid_q;
  logic [15:0] end_event_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_valid_q <= 1'b0;
      end_event_q <= '0;
    end else if (!spill_open && high_valid_q) begin
      if (!end_valid_q || count_below(end_event_q, high_event_q)) begin
        end_valid_q <= 1'b1;
        end_event_q <= high_event_q;
      end
    end
  end

  // Delay after the fall of the gate
  logic        spill_last_q;
  logic        gate_fall;
  logic        delay_run_q;
  logic [15:0] delay_count_q;
  logic        active_q;
  logic        work_left;

  assign gate_fall = spill_last_q & ~spill_open;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spill_last_q  <= 1'b0;
      delay_run_q   <= 1'b0;
      delay_count_q <= '0;
      active_q      <= 1'b0;
    end else begin
      spill_last_q <= spill_open;
      if (gate_fall) begin
        delay_run_q   <= 1'b1;
        delay_count_q <= walk_delay;
        active_q      <= 1'b0;
      end else if (delay_run_q) begin
        if (delay_count_q == 16'd0) begin
          delay_run_q <= 1'b0;
          active_q    <= 1'b1;
        end else begin
          delay_count_q <= delay_count_q - 16'd1;
        end
      end else if (active_q && spill_open && !work_left) begin
        active_q <= 1'b0;
      end
    end
  end

  // Next count to build
  logic        started_q;
  logic        next_known_q;
  logic [15:0] next_event_q;
  logic        issue;

  assign work_left = end_valid_q && next_known_q && count_not_above(next_event_q, end_event_q);

  // Before the first request the start follows the lowest count reported busy since reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started_q    <= 1'b0;
      next_known_q <= 1'b0;
      next_event_q <= '0;
    end else if (issue) begin
      started_q    <= 1'b1;
      next_event_q <= next_event_q + 16'd1;
    end else if (!started_q && low_valid_q) begin
      if (!next_known_q || count_below(low_event_q, next_event_q)) begin
        next_known_q <= 1'b1;
        next_event_q <= low_event_q;
      end
    end
  end

  // Busy hold
  logic [3:0] busy_hold;
  logic       held;

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      busy_hold[g] = busy_valid_q[g] && count_not_above(busy_event_q[g], next_event_q);
    end
  end

  assign held = |busy_hold;

  // Issue
  logic [1:0]  outstanding_q;
  logic        candidate;
  logic        waiting_q;
  logic [19:0] wait_count_q;
  logic        timed_out;

  // A request is shown for one cycle only, when every partition was ready in the cycle before and
  // no request was shown in the two cycles before. A partition lowers ready only with both request
  // slots taken, so it always accepts the request, even if its ready follows one cycle late.
  logic req_shown_q;

  assign candidate = walk_enable && active_q && work_left && (outstanding_q != 2'd2) && (&ready_q) && !walk_req_valid && !req_shown_q;
  assign timed_out = waiting_q && (wait_count_q == 20'd0);
  assign issue     = candidate && (!held || timed_out);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting_q    <= 1'b0;
      wait_count_q <= '0;
    end else if (issue) begin
      waiting_q <= 1'b0;
    end else if (candidate && held && !waiting_q) begin
      waiting_q    <= 1'b1;
      wait_count_q <= walk_timeout;
    end else if (waiting_q && !timed_out) begin
      wait_count_q <= wait_count_q - 20'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding_q <= '0;
    end else if (issue && !event_done) begin
      outstanding_q <= outstanding_q + 2'd1;
    end else if (!issue && event_done) begin
      outstanding_q <= outstanding_q - 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_req_valid <= 1'b0;
      walk_req_event <= '0;
      req_shown_q    <= 1'b0;
      timeout_issue  <= 1'b0;
    end else begin
      walk_req_valid <= issue;
      req_shown_q    <= walk_req_valid;
      timeout_issue  <= issue && held;
      if (issue) begin
        walk_req_event <= next_event_q;
      end
    end
  end

  // Status
  assign walk_active = active_q;
  assign next_known  = next_known_q;
  assign next_event  = next_event_q;

endmodule
