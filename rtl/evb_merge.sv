// Four-way merge of the partition walk outputs.
// Every partition output is registered on arrival. Lines go into a four-line buffer per partition,
// whose ready is registered and counts the line that may be on its way, and summaries go into a
// two-entry queue per partition beside a queue of the requested counts. The framer sees one
// descriptor once all four summaries of the oldest request are in, and reads lines by partition.
module evb_merge (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic [3:0]   walk_sum_valid,
  input  logic [15:0]  walk_sum_present,
  input  logic [127:0] walk_sum_lines,
  input  logic [3:0]   walk_line_valid,
  input  logic [255:0] walk_line_data,
  input  logic [3:0]   walk_line_last,
  output logic [3:0]   walk_line_ready,
  input  logic         count_push,
  input  logic [15:0]  count_event,
  output logic         desc_valid,
  output logic [15:0]  desc_event,
  output logic [15:0]  desc_present,
  output logic [39:0]  desc_lines,
  input  logic         desc_pop,
  input  logic [1:0]   line_select,
  output logic         line_valid,
  output logic [63:0]  line_data,
  output logic         line_last,
  input  logic         line_pop
);

  logic [3:0]  summary_ready;
  logic [3:0]  head_valid;
  logic [64:0] head_entry [4];

  for (genvar g = 0; g < 4; g++) begin : gen_part

    // Summary input
    logic       sum_valid_q;
    logic [3:0] sum_present_q;
    logic [7:0] sum_lines_q [4];
    logic [9:0] sum_total;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        sum_valid_q <= 1'b0;
      end else begin
        sum_valid_q <= walk_sum_valid[g];
      end
    end

    always_ff @(posedge clk) begin
      sum_present_q <= walk_sum_present[4*g +: 4];
      for (int k = 0; k < 4; k++) begin
        sum_lines_q[k] <= walk_sum_lines[32*g + 8*k +: 8];
      end
    end

    assign sum_total = 10'(sum_lines_q[0]) + 10'(sum_lines_q[1]) + 10'(sum_lines_q[2]) + 10'(sum_lines_q[3]);

    // Summary queue; the sequencer's credit keeps it from overflowing
    logic [3:0] queue_present_q [2];
    logic [9:0] queue_lines_q [2];
    logic       queue_write_q;
    logic       queue_read_q;
    logic [1:0] queue_count_q;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        queue_write_q <= 1'b0;
        queue_read_q  <= 1'b0;
        queue_count_q <= '0;
      end else begin
        if (sum_valid_q) begin
          queue_write_q <= ~queue_write_q;
        end
        if (desc_pop) begin
          queue_read_q <= ~queue_read_q;
        end
        if (sum_valid_q && !desc_pop) begin
          queue_count_q <= queue_count_q + 2'd1;
        end else if (!sum_valid_q && desc_pop) begin
          queue_count_q <= queue_count_q - 2'd1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (sum_valid_q) begin
        queue_present_q[queue_write_q] <= sum_present_q;
        queue_lines_q[queue_write_q]   <= sum_total;
      end
    end

    assign summary_ready[g]     = queue_count_q != 2'd0;
    assign desc_present[4*g +: 4] = queue_present_q[queue_read_q];
    assign desc_lines[10*g +: 10] = queue_lines_q[queue_read_q];

    // Line input; the valid is qualified with the ready that was on the pins beside it
    logic        line_valid_q;
    logic [63:0] line_data_q;
    logic        line_last_q;
    logic        ready_q;
    logic        ready_last_q;
    logic        push;
    logic        pop;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        line_valid_q <= 1'b0;
        ready_last_q <= 1'b0;
      end else begin
        line_valid_q <= walk_line_valid[g];
        ready_last_q <= ready_q;
      end
    end

    always_ff @(posedge clk) begin
      line_data_q <= walk_line_data[64*g +: 64];
      line_last_q <= walk_line_last[g];
    end

    assign push = line_valid_q & ready_last_q;
    assign pop  = line_pop && (line_select == 2'(g));

    // Line buffer
    logic [1:0]  write_index_q;
    logic [1:0]  read_index_q;
    logic [2:0]  fill_q;
    logic [2:0]  fill_next;
    logic        ready_next;
    logic [64:0] entry [4];

    always_comb begin
      fill_next = fill_q;
      if (push && !pop) begin
        fill_next = fill_q + 3'd1;
      end else if (!push && pop) begin
        fill_next = fill_q - 3'd1;
      end
    end

    assign ready_next = (fill_next + 3'(ready_q)) <= 3'd3;

    // Ready counts the line that may arrive in this cycle as well, so the buffer never overflows.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_index_q <= '0;
        read_index_q  <= '0;
        fill_q        <= '0;
        ready_q       <= 1'b0;
      end else begin
        fill_q  <= fill_next;
        ready_q <= ready_next;
        if (push) begin
          write_index_q <= write_index_q + 2'd1;
        end
        if (pop) begin
          read_index_q <= read_index_q + 2'd1;
        end
      end
    end

    for (genvar e = 0; e < 4; e++) begin : gen_entry
      logic        entry_clk;
      logic [64:0] stored_q;

      evb_clock_gate u_gate (
        .clk       (clk),
        .enable    (push && (write_index_q == 2'(e))),
        .test_mode (test_mode),
        .gated_clk (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        stored_q <= {line_last_q, line_data_q};
      end

      assign entry[e] = stored_q;
    end

    assign walk_line_ready[g] = ready_q;
    assign head_valid[g]      = fill_q != 3'd0;
    assign head_entry[g]      = entry[read_index_q];

  end

  // Requested counts
  logic [15:0] count_q [2];
  logic        count_write_q;
  logic        count_read_q;
  logic [1:0]  count_fill_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_write_q <= 1'b0;
      count_read_q  <= 1'b0;
      count_fill_q  <= '0;
    end else begin
      if (count_push) begin
        count_write_q <= ~count_write_q;
      end
      if (desc_pop) begin
        count_read_q <= ~count_read_q;
      end
      if (count_push && !desc_pop) begin
        count_fill_q <= count_fill_q + 2'd1;
      end else if (!count_push && desc_pop) begin
        count_fill_q <= count_fill_q - 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (count_push) begin
      count_q[count_write_q] <= count_event;
    end
  end

  // Framer side
  assign desc_valid = (&summary_ready) && (count_fill_q != 2'd0);
  assign desc_event = count_q[count_read_q];
  assign line_valid = head_valid[line_select];
  assign line_data  = head_entry[line_select][63:0];
  assign line_last  = head_entry[line_select][64];

endmodule
