// Page allocator of one source group
//
// A completed header is admitted or dropped in two cycles, one header in every
// two cycles: the window, the last count compared by the walk, the length
// limit, the source's index queue and the count of unreserved pages decide, and
// an admitted fragment reserves its pages as a count. The pages themselves come
// from a free bitmap through a registered find-first encoder as lines are
// appended, and each fragment's chain is kept in a link table of flops whose
// rows are clock gated.
module evb_page_alloc #(
  parameter  int PAGES       = 128,
  localparam int PAGE_BITS   = $clog2(PAGES),
  localparam int NEED_BITS   = PAGE_BITS - 1,
  localparam int FREE_BITS   = PAGE_BITS + 1
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,

  input  logic [3:0]             request,
  input  logic [63:0]            request_event,
  input  logic [4*NEED_BITS-1:0] request_pages,
  input  logic [3:0]             request_long,
  output logic [3:0]             grant,
  input  logic [13:0]            window,
  input  logic [3:0]             queue_full,
  input  logic                   compared_valid,
  input  logic [15:0]            compared_event,

  output logic                   verdict_valid,
  output logic [1:0]             verdict_source,
  output logic                   verdict_admit,
  output logic                   verdict_window,
  output logic                   verdict_stale,
  output logic [15:0]            verdict_event,

  output logic [15:0]            base_event,
  output logic                   base_valid,
  output logic [FREE_BITS-1:0]   free_pages,

  output logic                   page_valid,
  output logic [PAGE_BITS-1:0]   page,
  input  logic                   page_take,

  input  logic                   link_write,
  input  logic [PAGE_BITS-1:0]   link_write_page,
  input  logic [PAGE_BITS-1:0]   link_write_next,
  input  logic [PAGE_BITS-1:0]   link_read_page,
  output logic [PAGE_BITS-1:0]   link_read_next,

  input  logic                   release_valid,
  input  logic [PAGE_BITS-1:0]   release_page
);

  // Round-robin pick of a completed header
  logic [1:0] last_grant;
  logic [2:0] rotated;
  logic [1:0] pick_offset;
  logic [1:0] pick;
  logic       pick_any;
  logic       check_valid;

  assign rotated = 3'(8'({request, request}) >> (last_grant + 2'd1));

  always_comb begin
    pick_offset = 2'd3;
    if (rotated[0]) begin
      pick_offset = 2'd0;
    end else if (rotated[1]) begin
      pick_offset = 2'd1;
    end else if (rotated[2]) begin
      pick_offset = 2'd2;
    end
  end

  assign pick_any = (request != 4'd0) && !check_valid;
  assign pick     = last_grant + 2'd1 + pick_offset;
  assign grant    = pick_any ? (4'd1 << pick) : 4'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_grant <= 2'd3;
    end else if (pick_any) begin
      last_grant <= pick;
    end
  end

  // Distances to the window base
  logic [15:0]          pick_event;
  logic [1:0]           check_source;
  logic [15:0]          check_event;
  logic [NEED_BITS-1:0] check_pages;
  logic                 check_long;
  logic [15:0]          check_ahead;
  logic [15:0]          check_behind;

  assign pick_event = request_event[16*pick +: 16];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_valid  <= 1'b0;
      check_source <= 2'd0;
      check_event  <= 16'd0;
      check_pages  <= '0;
      check_long   <= 1'b0;
      check_ahead  <= 16'd0;
      check_behind <= 16'd0;
    end else begin
      check_valid <= pick_any;
      if (pick_any) begin
        check_source <= pick;
        check_event  <= pick_event;
        check_pages  <= request_pages[NEED_BITS*pick +: NEED_BITS];
        check_long   <= request_long[pick];
        check_ahead  <= pick_event - base_event;
        check_behind <= base_event - pick_event;
      end
    end
  end

  // Admission decision. An in-window header at or below the last count
  // compared is stale rather than dropped, whatever the length, queue or pages.
  // Once a walk request has been compared, the window also ends SPAN counts
  // above the last count compared: a header 16,384 to 32,767 counts above it
  // is outside the window, so it is a window drop and does not move R. Such a
  // header inside the window of R and above it sets the span hold, which
  // opens the window's upper side within the span until a header moves R.
  localparam logic [15:0] SPAN = 16'd16383;

  logic        window_hit;
  logic        beyond_span;
  logic        span_hold;
  logic        in_window;
  logic        advance;
  logic [15:0] past_compared;
  logic        late;
  logic        fits;
  logic        admit;

  assign window_hit    = !base_valid || (check_ahead <= {2'b00, window}) || (check_behind <= {2'b00, window});
  assign advance       = !base_valid || ((check_ahead != 16'd0) && !check_ahead[15]);
  assign past_compared = check_event - compared_event;
  assign late          = compared_valid && ((past_compared == 16'd0) || past_compared[15]);
  assign beyond_span   = compared_valid && !past_compared[15] && (past_compared > SPAN);
  assign in_window     = (window_hit || (span_hold && advance && !late)) && !beyond_span;
  assign fits          = FREE_BITS'(check_pages) <= free_pages;
  assign admit         = in_window && !late && !check_long && !queue_full[check_source] && fits;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      verdict_valid  <= 1'b0;
      verdict_source <= 2'd0;
      verdict_admit  <= 1'b0;
      verdict_window <= 1'b0;
      verdict_stale  <= 1'b0;
      verdict_event  <= 16'd0;
    end else begin
      verdict_valid <= check_valid;
      if (check_valid) begin
        verdict_source <= check_source;
        verdict_admit  <= admit;
        verdict_window <= !in_window;
        verdict_stale  <= in_window && late;
        verdict_event  <= check_event;
      end
    end
  end

  // Window base follows every in-window header above it, admitted or not,
  // stale ones included, but once a request has been compared a stale header
  // no longer sets an unset R
  logic move_base;

  assign move_base = check_valid && in_window && advance && !(late && !base_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      base_event <= 16'd0;
      base_valid <= 1'b0;
    end else if (move_base) begin
      base_event <= check_event;
      base_valid <= 1'b1;
    end
  end

  // Span hold: set by a header refused for the span that R's window would
  // have taken above R, cleared by the next header that moves R
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      span_hold <= 1'b0;
    end else if (check_valid && advance && beyond_span && window_hit) begin
      span_hold <= 1'b1;
    end else if (move_base) begin
      span_hold <= 1'b0;
    end
  end

  // Unreserved pages
  logic [FREE_BITS-1:0] reserve;

  assign reserve = admit && check_valid ? FREE_BITS'(check_pages) : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_pages <= FREE_BITS'(PAGES);
    end else begin
      free_pages <= free_pages + FREE_BITS'(release_valid) - reserve;
    end
  end

  // Free bitmap
  logic [PAGES-1:0] free_map;
  logic [PAGES-1:0] release_mask;
  logic [PAGES-1:0] take_mask;

  assign release_mask = release_valid ? (PAGES'(1) << release_page) : '0;
  assign take_mask    = page_take ? (PAGES'(1) << page) : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_map <= '1;
    end else begin
      free_map <= (free_map | release_mask) & ~take_mask;
    end
  end

  // Find-first tree over the bitmap, lowest page first
  for (genvar level = 0; level <= PAGE_BITS; level++) begin : g_find
    localparam int NODES = PAGES >> level;
    logic [NODES-1:0]                any;
    logic [NODES-1:0][PAGE_BITS-1:0] index;

    if (level == 0) begin : g_leaf
      assign any   = free_map;
      assign index = '0;
    end else begin : g_node
      for (genvar node = 0; node < NODES; node++) begin : g_pair
        logic low_any;
        logic high_any;

        assign low_any     = g_find[level-1].any[2*node];
        assign high_any    = g_find[level-1].any[2*node+1];
        assign any[node]   = low_any || high_any;
        assign index[node] = low_any ? g_find[level-1].index[2*node]
                                     : (g_find[level-1].index[2*node+1] | PAGE_BITS'(1 << (level - 1)));
      end
    end
  end

  // The encoder result is registered, so a page taken at one edge is seen as
  // taken from the second edge on. Appends come every second cycle at most.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      page_valid <= 1'b0;
      page       <= '0;
    end else begin
      page_valid <= g_find[PAGE_BITS].any[0];
      page       <= g_find[PAGE_BITS].index[0];
    end
  end

  // Link table, one gated row per page
  logic [PAGES-1:0][PAGE_BITS-1:0] link;

  for (genvar row = 0; row < PAGES; row++) begin : g_link
    logic                 row_clk;
    logic [PAGE_BITS-1:0] value;

    evb_clock_gate u_gate (
      .clk       (clk),
      .enable    (link_write && (link_write_page == PAGE_BITS'(row))),
      .test_mode (test_mode),
      .gated_clk (row_clk)
    );

    always_ff @(posedge row_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= link_write_next;
      end
    end

    assign link[row] = value;
  end

  assign link_read_next = link[link_read_page];

endmodule
