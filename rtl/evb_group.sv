// Source-group partition: four source links, their fragment store and index
module evb_group #(
  parameter  int PAGES     = 64,
  localparam int PAGE_BITS = $clog2(PAGES),
  localparam int NEED_BITS = PAGE_BITS - 1,
  localparam int FREE_BITS = PAGE_BITS + 1
) (
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic [3:0]  src_valid,
  input  logic [31:0] src_data,
  output logic [3:0]  src_ready,
  input  logic        spill_open,

  input  logic        walk_req_valid,
  input  logic [15:0] walk_req_event,
  output logic        walk_req_ready,
  output logic        walk_sum_valid,
  output logic [3:0]  walk_sum_present,
  output logic [31:0] walk_sum_lines,
  output logic        walk_line_valid,
  output logic [63:0] walk_line_data,
  output logic        walk_line_last,
  input  logic        walk_line_ready,

  output logic [15:0] walk_last_event,
  output logic        walk_last_valid,
  output logic [15:0] walk_busy_event,
  output logic        walk_busy_valid,

  input  logic        csr_valid,
  input  logic        csr_write,
  input  logic [5:0]  csr_addr,
  input  logic [31:0] csr_wdata,
  output logic [31:0] csr_rdata,

  // Read only once scan is inserted
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  // Scan insertion rewires these chains, and reads scan_en then
  assign scan_out = scan_in;

  logic spill;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      spill <= 1'b0;
    end else begin
      spill <= spill_open;
    end
  end

  // Source ports and packers
  logic [3:0]             push_valid;
  logic [31:0]            push_data;
  logic [3:0]             push_start;
  logic [3:0]             push_end;
  logic [3:0]             push_pending;
  logic [3:0]             push_space;
  logic [3:0]             accept;
  logic [3:0]             discard;
  logic [3:0]             discard_partial;
  logic [3:0]             request;
  logic [63:0]            request_event;
  logic [4*NEED_BITS-1:0] request_pages;
  logic [3:0]             request_long;
  logic [3:0]             grant;
  logic                   verdict_valid;
  logic [1:0]             verdict_source;
  logic                   verdict_admit;
  logic                   verdict_window;
  logic                   verdict_stale;
  logic [15:0]            verdict_event;
  logic [3:0]             verdict;

  logic [3:0]             line_valid;
  logic [511:0]           line_data;
  logic [3:0]             line_drain;
  logic [11:0]            line_bytes;
  logic [3:0]             line_first;
  logic [3:0]             line_last;
  logic [3:0]             line_take;

  assign verdict = verdict_valid ? (4'd1 << verdict_source) : 4'd0;

  for (genvar source = 0; source < 4; source++) begin : g_source
    evb_src_port #(
      .PAGES (PAGES)
    ) u_port (
      .clk             (core_clk),
      .rst_n           (core_rst_n),
      .spill_open      (spill),
      .src_valid       (src_valid[source]),
      .src_data        (src_data[8*source +: 8]),
      .src_ready       (src_ready[source]),
      .push_valid      (push_valid[source]),
      .push_data       (push_data[8*source +: 8]),
      .push_start      (push_start[source]),
      .push_end        (push_end[source]),
      .push_pending    (push_pending[source]),
      .push_space      (push_space[source]),
      .accept          (accept[source]),
      .discard         (discard[source]),
      .discard_partial (discard_partial[source]),
      .request         (request[source]),
      .request_event   (request_event[16*source +: 16]),
      .request_pages   (request_pages[NEED_BITS*source +: NEED_BITS]),
      .request_long    (request_long[source]),
      .grant           (grant[source]),
      .verdict         (verdict[source]),
      .verdict_admit   (verdict_admit)
    );

    evb_line_packer u_packer (
      .clk             (core_clk),
      .rst_n           (core_rst_n),
      .test_mode       (test_mode),
      .push_valid      (push_valid[source]),
      .push_data       (push_data[8*source +: 8]),
      .push_start      (push_start[source]),
      .push_end        (push_end[source]),
      .push_pending    (push_pending[source]),
      .push_space      (push_space[source]),
      .accept          (accept[source]),
      .discard         (discard[source]),
      .discard_partial (discard_partial[source]),
      .line_valid      (line_valid[source]),
      .line_data       (line_data[128*source +: 128]),
      .line_drain      (line_drain[source]),
      .line_bytes      (line_bytes[3*source +: 3]),
      .line_first      (line_first[source]),
      .line_last       (line_last[source]),
      .line_take       (line_take[source])
    );
  end

  // Admission and pages
  logic [13:0]          window;
  logic                 compared_valid;
  logic [15:0]          compared_event;
  logic [3:0]           queue_full;
  logic [31:0]          queue_depth;
  logic [FREE_BITS-1:0] free_pages;
  logic                 page_valid;
  logic [PAGE_BITS-1:0] page;
  logic                 page_take;
  logic                 link_write;
  logic [PAGE_BITS-1:0] link_write_page;
  logic [PAGE_BITS-1:0] link_write_next;
  logic [PAGE_BITS-1:0] link_read_page;
  logic [PAGE_BITS-1:0] link_read_next;
  logic                 release_valid;
  logic [PAGE_BITS-1:0] release_page;

  evb_page_alloc #(
    .PAGES (PAGES)
  ) u_alloc (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .test_mode       (test_mode),
    .request         (request),
    .request_event   (request_event),
    .request_pages   (request_pages),
    .request_long    (request_long),
    .grant           (grant),
    .window          (window),
    .queue_full      (queue_full),
    .compared_valid  (compared_valid),
    .compared_event  (compared_event),
    .verdict_valid   (verdict_valid),
    .verdict_source  (verdict_source),
    .verdict_admit   (verdict_admit),
    .verdict_window  (verdict_window),
    .verdict_stale   (verdict_stale),
    .verdict_event   (verdict_event),
    .base_event      (walk_last_event),
    .base_valid      (walk_last_valid),
    .free_pages      (free_pages),
    .page_valid      (page_valid),
    .page            (page),
    .page_take       (page_take),
    .link_write      (link_write),
    .link_write_page (link_write_page),
    .link_write_next (link_write_next),
    .link_read_page  (link_read_page),
    .link_read_next  (link_read_next),
    .release_valid   (release_valid),
    .release_page    (release_page)
  );

  // Store
  logic        walk_slot;
  logic        append_valid;
  logic        append_last;
  logic [1:0]  append_source;
  logic [7:0]  append_first_page;
  logic [7:0]  append_lines;
  logic        read;
  logic [9:0]  read_address;
  logic        read_return;
  logic [63:0] read_data;

  evb_bank_arb #(
    .PAGES (PAGES)
  ) u_arb (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .test_mode         (test_mode),
    .walk_slot         (walk_slot),
    .line_valid        (line_valid),
    .line_data         (line_data),
    .line_drain        (line_drain),
    .line_bytes        (line_bytes),
    .line_first        (line_first),
    .line_last         (line_last),
    .line_take         (line_take),
    .page_valid        (page_valid),
    .page              (page),
    .page_take         (page_take),
    .link_write        (link_write),
    .link_write_page   (link_write_page),
    .link_write_next   (link_write_next),
    .append_valid      (append_valid),
    .append_last       (append_last),
    .append_source     (append_source),
    .append_first_page (append_first_page),
    .append_lines      (append_lines),
    .walk_read         (read),
    .walk_address      (read_address),
    .read_return       (read_return),
    .read_data         (read_data)
  );

  // Index
  logic [3:0]   head0_valid;
  logic [3:0]   head1_valid;
  logic [127:0] head0;
  logic [127:0] head1;
  logic [3:0]   head_loading;
  logic [3:0]   pop0;
  logic [3:0]   pop1;

  evb_index u_index (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .test_mode         (test_mode),
    .walk_slot         (walk_slot),
    .admit_valid       (verdict_valid && verdict_admit),
    .admit_source      (verdict_source),
    .admit_event       (verdict_event),
    .compared_valid    (compared_valid),
    .compared_event    (compared_event),
    .queue_full        (queue_full),
    .queue_depth       (queue_depth),
    .append_valid      (append_valid),
    .append_last       (append_last),
    .append_source     (append_source),
    .append_first_page (append_first_page),
    .append_lines      (append_lines),
    .head0_valid       (head0_valid),
    .head1_valid       (head1_valid),
    .head0             (head0),
    .head1             (head1),
    .head_loading      (head_loading),
    .pop0              (pop0),
    .pop1              (pop1),
    .walk_busy_event   (walk_busy_event),
    .walk_busy_valid   (walk_busy_valid)
  );

  // Walk
  logic [3:0] stale;

  evb_walk #(
    .PAGES (PAGES)
  ) u_walk (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .test_mode        (test_mode),
    .walk_slot        (walk_slot),
    .walk_req_valid   (walk_req_valid),
    .walk_req_event   (walk_req_event),
    .walk_req_ready   (walk_req_ready),
    .walk_sum_valid   (walk_sum_valid),
    .walk_sum_present (walk_sum_present),
    .walk_sum_lines   (walk_sum_lines),
    .walk_line_valid  (walk_line_valid),
    .walk_line_data   (walk_line_data),
    .walk_line_last   (walk_line_last),
    .walk_line_ready  (walk_line_ready),
    .head0_valid      (head0_valid),
    .head1_valid      (head1_valid),
    .head0            (head0),
    .head1            (head1),
    .head_loading     (head_loading),
    .pop0             (pop0),
    .pop1             (pop1),
    .read             (read),
    .read_address     (read_address),
    .read_return      (read_return),
    .read_data        (read_data),
    .link_read_page   (link_read_page),
    .link_read_next   (link_read_next),
    .release_valid    (release_valid),
    .release_page     (release_page),
    .stale            (stale),
    .compared_valid   (compared_valid),
    .compared_event   (compared_event)
  );

  // Registers
  logic [3:0] drop;
  logic [3:0] window_drop;
  logic [3:0] stale_drop;
  logic [3:0] stored;

  assign drop        = (verdict_valid && !verdict_admit && !verdict_stale) ? verdict : 4'd0;
  assign window_drop = (verdict_valid && verdict_window) ? verdict : 4'd0;
  assign stale_drop  = (verdict_valid && verdict_stale) ? verdict : 4'd0;
  assign stored      = (verdict_valid && verdict_admit) ? verdict : 4'd0;

  evb_group_csr #(
    .PAGES (PAGES)
  ) u_csr (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .test_mode   (test_mode),
    .csr_valid   (csr_valid),
    .csr_write   (csr_write),
    .csr_addr    (csr_addr),
    .csr_wdata   (csr_wdata),
    .csr_rdata   (csr_rdata),
    .window      (window),
    .drop        (drop),
    .window_drop (window_drop),
    .stored      (stored),
    .stale       (stale),
    .stale_drop  (stale_drop),
    .free_pages  (free_pages),
    .base_event  (walk_last_event),
    .base_valid  (walk_last_valid),
    .queue_depth (queue_depth)
  );

endmodule
