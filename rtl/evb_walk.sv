// Walk engine of one source group
//
// A request is compared with the two head entries of every source in the cycle
// after it is registered; the summary and the first line address are
// registered together and the lines then stream at one read per walk slot,
// sources in order, following each page chain through the link table. A second
// request waits behind the one in progress and is compared as soon as the last
// line of the first has been read. Heads below the request being compared, or
// at or below the last count compared, are freed page by page in the
// background, and the pages of walked fragments return to the free list as
// their last line is read.
module evb_walk #(
  parameter  int PAGES       = 128,
  localparam int PAGE_BITS   = $clog2(PAGES),
  localparam int OFFSET_BITS = 10 - PAGE_BITS,
  localparam int NEED_BITS   = PAGE_BITS - 1
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,
  input  logic                 walk_slot,

  input  logic                 walk_req_valid,
  input  logic [15:0]          walk_req_event,
  output logic                 walk_req_ready,

  output logic                 walk_sum_valid,
  output logic [3:0]           walk_sum_present,
  output logic [31:0]          walk_sum_lines,

  output logic                 walk_line_valid,
  output logic [63:0]          walk_line_data,
  output logic                 walk_line_last,
  input  logic                 walk_line_ready,

  input  logic [3:0]           head0_valid,
  input  logic [3:0]           head1_valid,
  // Entries carry an 8-bit page number, wider than PAGE_BITS below 256 pages
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0]         head0,
  input  logic [127:0]         head1,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0]           head_loading,
  output logic [3:0]           pop0,
  output logic [3:0]           pop1,

  output logic                 read,
  output logic [9:0]           read_address,
  input  logic                 read_return,
  input  logic [63:0]          read_data,

  output logic [PAGE_BITS-1:0] link_read_page,
  input  logic [PAGE_BITS-1:0] link_read_next,
  output logic                 release_valid,
  output logic [PAGE_BITS-1:0] release_page,
  output logic [3:0]           stale,
  output logic                 compared_valid,
  output logic [15:0]          compared_event
);

  localparam int                     PAGE_LINES = 1 << OFFSET_BITS;
  localparam logic [OFFSET_BITS-1:0] PAGE_END   = '1;

  function automatic logic behind(input logic [15:0] count, input logic [15:0] reference);
    logic [15:0] distance;
    distance = reference - count;
    return (distance != 16'd0) && (distance < 16'h8000);
  endfunction

  // Not above the reference: a zero distance or one of 32,768 or more
  function automatic logic settled(input logic [15:0] count, input logic [15:0] reference);
    logic [15:0] distance;
    distance = count - reference;
    return (distance == 16'd0) || distance[15];
  endfunction

  function automatic logic [1:0] lowest(input logic [2:0] mask);
    if (mask[0]) begin
      return 2'd0;
    end else if (mask[1]) begin
      return 2'd1;
    end else if (mask[2]) begin
      return 2'd2;
    end else begin
      return 2'd3;
    end
  endfunction

  // Request in progress and request waiting
  logic        request_valid;
  logic        request_compared;
  logic [15:0] request_event;
  logic        waiting_valid;
  logic [15:0] waiting_event;
  logic        threshold_valid;
  logic        request_done;
  logic        request_free;
  logic        arrive;
  logic        compare;
  logic        compare_done;
  logic        compare_found;

  // Issue state
  logic                      have_line;
  logic                      go;
  logic [PAGE_BITS-1:0]      page;
  logic [OFFSET_BITS-1:0]    offset;
  logic [7:0]                left;
  logic [3:0]                rest;
  logic                      last;
  logic [PAGE_BITS-1:0]      next_page;
  logic [3:0][PAGE_BITS-1:0] first_page;
  logic                      consume;

  // A request with no line is done at its compare, so the next one is
  // compared in the following cycle
  assign consume      = walk_slot && go;
  assign request_done = (request_compared && (!have_line || (consume && last))) || (compare_done && !compare_found);
  assign request_free = !request_valid || request_done;
  assign arrive       = walk_req_valid && walk_req_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid    <= 1'b0;
      request_event    <= 16'd0;
      waiting_valid    <= 1'b0;
      waiting_event    <= 16'd0;
      threshold_valid  <= 1'b0;
      walk_req_ready   <= 1'b0;
    end else begin
      if (request_free) begin
        if (waiting_valid) begin
          request_valid <= 1'b1;
          request_event <= waiting_event;
          waiting_valid <= arrive;
          waiting_event <= walk_req_event;
          walk_req_ready <= !arrive;
        end else begin
          request_valid <= arrive;
          if (arrive) begin
            request_event <= walk_req_event;
          end
          walk_req_ready <= 1'b1;
        end
      end else if (arrive) begin
        waiting_valid  <= 1'b1;
        waiting_event  <= walk_req_event;
        walk_req_ready <= 1'b0;
      end else begin
        walk_req_ready <= !waiting_valid;
      end
      if (request_valid) begin
        threshold_valid <= 1'b1;
      end
    end
  end

  // Compare with the heads
  logic [3:0]                decided;
  logic [3:0]                found;
  logic [3:0]                found_second;
  logic [3:0]                stale_head;
  logic [3:0]                marked;
  logic [3:0][PAGE_BITS-1:0] found_page;
  logic [3:0][7:0]           found_lines;
  logic [1:0]                compare_first;

  for (genvar index = 0; index < 4; index++) begin : g_compare
    logic [15:0] event0;
    logic [15:0] event1;
    logic        behind0;
    logic        behind1;
    logic        use0;
    logic        use1;
    logic        none;
    logic        settled0;
    logic        settled1;
    logic        stale0;
    logic        stale1;

    assign event0  = head0[32*index+16 +: 16];
    assign event1  = head1[32*index+16 +: 16];
    assign behind0 = behind(event0, request_event);
    assign behind1 = behind(event1, request_event);
    // A head at or below the last compared count is stale in every cycle,
    // also while the next request is compared, and a first head once found
    // stale stays so until it is freed. The background release frees one
    // chain at a time, so such a head may still wait for it while the last
    // compared count moves on, and then reads as above it.
    assign settled0 = compared_valid && settled(event0, compared_event);
    assign settled1 = compared_valid && settled(event1, compared_event);
    assign stale0   = behind0 || settled0 || marked[index];
    assign stale1   = behind1 || settled1;
    assign use0     = head0_valid[index] && !stale0;
    assign use1     = head0_valid[index] && stale0 && head1_valid[index] && !stale1;
    assign none     = !head_loading[index] && (!head0_valid[index] || (stale0 && !head1_valid[index]));

    assign decided[index]      = use0 || use1 || none;
    assign found[index]        = (use0 && (event0 == request_event)) || (use1 && (event1 == request_event));
    assign found_second[index] = use1;
    assign found_page[index]   = use1 ? head1[32*index+8 +: PAGE_BITS] : head0[32*index+8 +: PAGE_BITS];
    assign found_lines[index]  = use1 ? head1[32*index +: 8] : head0[32*index +: 8];
    assign stale_head[index]   = head0_valid[index] && ((threshold_valid && behind0) || settled0 || marked[index]);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      marked <= 4'd0;
    end else begin
      marked <= head0_valid & ~pop0 & (marked | stale_head);
    end
  end

  assign compare       = request_valid && !request_compared;
  assign compare_done  = compare && (decided == 4'hF);
  assign compare_found = compare_done && (found != 4'd0);
  assign compare_first = lowest(found[2:0]);

  // Last count compared, which admission and the busy report use
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compared_valid <= 1'b0;
      compared_event <= 16'd0;
    end else if (compare_done) begin
      compared_valid <= 1'b1;
      compared_event <= request_event;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_compared <= 1'b0;
      walk_sum_valid   <= 1'b0;
      walk_sum_present <= 4'd0;
      walk_sum_lines   <= 32'd0;
      first_page       <= '0;
    end else begin
      if (request_free) begin
        request_compared <= 1'b0;
      end else if (compare_done) begin
        request_compared <= 1'b1;
      end
      walk_sum_valid <= compare_done;
      if (compare_done) begin
        walk_sum_present <= found;
        first_page       <= found_page;
        for (int index = 0; index < 4; index++) begin
          walk_sum_lines[8*index +: 8] <= found[index] ? found_lines[index] : 8'd0;
        end
      end
    end
  end

  // Background release of stale heads, one chain at a time
  logic                 cleaner_active;
  logic [PAGE_BITS-1:0] cleaner_page;
  logic [NEED_BITS-1:0] cleaner_left;
  logic                 cleaner_start;
  logic [1:0]           cleaner_source;
  logic                 cleaner_step;
  logic                 walk_link;
  logic                 walk_release;
  logic [8:0]           cleaner_sum;

  assign cleaner_start  = !cleaner_active && (stale_head != 4'd0);
  assign cleaner_source = lowest(stale_head[2:0]);
  assign cleaner_sum    = {1'b0, head0[32*cleaner_source +: 8]} + 9'(PAGE_LINES - 1);

  // A fragment only needs its next page when it runs past the current one
  assign walk_link      = have_line && (offset == '0) && (left > 8'(PAGE_LINES));
  assign walk_release   = consume && ((offset == PAGE_END) || (left == 8'd1));
  assign cleaner_step   = cleaner_active && !walk_link && !walk_release;
  assign link_read_page = walk_link ? page : cleaner_page;

  assign pop0 = (compare_done ? (found & ~found_second) : 4'd0) | (cleaner_start ? (4'd1 << cleaner_source) : 4'd0);
  assign pop1 = compare_done ? (found & found_second) : 4'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cleaner_active <= 1'b0;
      cleaner_page   <= '0;
      cleaner_left   <= '0;
      stale          <= 4'd0;
    end else begin
      stale <= cleaner_start ? (4'd1 << cleaner_source) : 4'd0;
      if (cleaner_start) begin
        cleaner_active <= 1'b1;
        cleaner_page   <= head0[32*cleaner_source+8 +: PAGE_BITS];
        cleaner_left   <= NEED_BITS'(cleaner_sum >> OFFSET_BITS);
      end else if (cleaner_step) begin
        cleaner_page <= link_read_next;
        cleaner_left <= cleaner_left - 1'b1;
        if (cleaner_left == NEED_BITS'(1)) begin
          cleaner_active <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_valid <= 1'b0;
      release_page  <= '0;
    end else begin
      release_valid <= walk_release || cleaner_step;
      release_page  <= walk_release ? page : cleaner_page;
    end
  end

  // Line issue
  logic [1:0] credits;
  logic [1:0] credits_next;
  logic       taken;
  logic       have_next;
  logic [1:0] next_source;

  assign next_source  = lowest(rest[2:0]);
  assign credits_next = credits + 2'(consume) - 2'(taken);

  always_comb begin
    have_next = have_line;
    if (compare_found) begin
      have_next = 1'b1;
    end else if (consume && (left == 8'd1) && (rest == 4'd0)) begin
      have_next = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      have_line <= 1'b0;
      go        <= 1'b0;
      page      <= '0;
      offset    <= '0;
      left      <= 8'd0;
      rest      <= 4'd0;
      last      <= 1'b0;
      next_page <= '0;
      credits   <= 2'd0;
      taken     <= 1'b0;
    end else begin
      have_line <= have_next;
      go        <= !walk_slot && have_next && (credits_next != 2'd3);
      credits   <= credits_next;
      taken     <= walk_line_valid && walk_line_ready;
      if (walk_link) begin
        next_page <= link_read_next;
      end
      if (compare_found) begin
        page   <= found_page[compare_first];
        offset <= '0;
        left   <= found_lines[compare_first];
        rest   <= found & ~(4'd1 << compare_first);
        last   <= (found_lines[compare_first] == 8'd1) && ((found & ~(4'd1 << compare_first)) == 4'd0);
      end else if (consume) begin
        if (left == 8'd1) begin
          page   <= first_page[next_source];
          offset <= '0;
          left   <= walk_sum_lines[8*next_source +: 8];
          rest   <= rest & ~(4'd1 << next_source);
          last   <= (walk_sum_lines[8*next_source +: 8] == 8'd1) && ((rest & ~(4'd1 << next_source)) == 4'd0);
        end else begin
          if (offset == PAGE_END) begin
            page   <= next_page;
            offset <= '0;
          end else begin
            offset <= offset + 1'b1;
          end
          left <= left - 8'd1;
          last <= (left == 8'd2) && (rest == 4'd0);
        end
      end
    end
  end

  assign read         = go;
  assign read_address = {page, offset};

  // Output register with a skid entry and the capture register behind it.
  // walk_line_ready only decides whether the output register moves; reads are
  // issued against three credits that come back one cycle after each transfer.
  logic        capture_valid;
  logic        capture_last;
  logic        return_last;
  logic        skid_valid;
  logic        skid_last;
  logic [63:0] skid_data;
  logic        out_free;
  logic        out_load;
  logic        skid_load;
  logic        out_clk;
  logic        skid_clk;

  assign out_free  = !walk_line_valid || walk_line_ready;
  assign out_load  = out_free && (skid_valid || capture_valid);
  assign skid_load = capture_valid && (skid_valid ? out_free : !out_free);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_last     <= 1'b0;
      capture_valid   <= 1'b0;
      capture_last    <= 1'b0;
      skid_valid      <= 1'b0;
      walk_line_valid <= 1'b0;
    end else begin
      return_last   <= last;
      capture_valid <= read_return || (capture_valid && skid_valid && !out_free);
      if (read_return) begin
        capture_last <= return_last;
      end
      if (skid_valid) begin
        skid_valid <= !out_free || capture_valid;
      end else begin
        skid_valid <= capture_valid && !out_free;
      end
      if (out_free) begin
        walk_line_valid <= skid_valid || capture_valid;
      end
    end
  end

  evb_clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (skid_load),
    .test_mode (test_mode),
    .gated_clk (skid_clk)
  );

  evb_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (out_load),
    .test_mode (test_mode),
    .gated_clk (out_clk)
  );

  always_ff @(posedge skid_clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_data <= 64'd0;
      skid_last <= 1'b0;
    end else begin
      skid_data <= read_data;
      skid_last <= capture_last;
    end
  end

  always_ff @(posedge out_clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_line_data <= 64'd0;
      walk_line_last <= 1'b0;
    end else begin
      walk_line_data <= skid_valid ? skid_data : read_data;
      walk_line_last <= skid_valid ? skid_last : capture_last;
    end
  end

endmodule
