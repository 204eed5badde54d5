// Shilka-EVB spill event builder, top level.
// Four source-group partitions store the fragments of sixteen links. Between spills the walk
// sequencer requests each event count of all four, the merge and framer build the event with its
// CRC, and the event FIFO carries it to the output clock. The register port reaches the register
// file in the core domain and, through it, every partition.
module shilka_evb (
  input  logic         core_clk,
  input  logic         out_clk,
  input  logic         reg_clk,
  input  logic         core_rst_n,
  input  logic         out_rst_n,
  input  logic         reg_rst_n,

  input  logic [15:0]  src_valid,
  input  logic [127:0] src_data,
  output logic [15:0]  src_ready,
  input  logic         spill_gate,

  output logic         evt_valid,
  output logic [31:0]  evt_data,
  output logic         evt_last,
  input  logic         evt_ready,

  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out
);

  // Resets of the own domains
  logic core_rst_sync_n;
  logic out_rst_sync_n;
  logic reg_rst_sync_n;

  evb_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_sync_n)
  );

  evb_reset_sync u_out_reset_sync (
    .clk       (out_clk),
    .rst_in_n  (out_rst_n),
    .test_mode (test_mode),
    .rst_out_n (out_rst_sync_n)
  );

  evb_reset_sync u_reg_reset_sync (
    .clk       (reg_clk),
    .rst_in_n  (reg_rst_n),
    .test_mode (test_mode),
    .rst_out_n (reg_rst_sync_n)
  );

  // Each domain shows that it is out of reset from a flop of its own.
  logic core_up_q;
  logic out_up_q;
  logic reg_up_q;

  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      core_up_q <= 1'b0;
    end else begin
      core_up_q <= 1'b1;
    end
  end

  always_ff @(posedge out_clk or negedge out_rst_sync_n) begin
    if (!out_rst_sync_n) begin
      out_up_q <= 1'b0;
    end else begin
      out_up_q <= 1'b1;
    end
  end

  always_ff @(posedge reg_clk or negedge reg_rst_sync_n) begin
    if (!reg_rst_sync_n) begin
      reg_up_q <= 1'b0;
    end else begin
      reg_up_q <= 1'b1;
    end
  end

  // Foreign resets, synchronized for assertion and release alike
  logic out_up_core;
  logic reg_up_core;
  logic core_up_out;
  logic core_up_reg;

  evb_sync u_out_reset_to_core (
    .clk   (core_clk),
    .rst_n (core_rst_sync_n),
    .d     (out_up_q),
    .q     (out_up_core)
  );

  evb_sync u_reg_reset_to_core (
    .clk   (core_clk),
    .rst_n (core_rst_sync_n),
    .d     (reg_up_q),
    .q     (reg_up_core)
  );

  evb_sync u_core_reset_to_out (
    .clk   (out_clk),
    .rst_n (out_rst_sync_n),
    .d     (core_up_q),
    .q     (core_up_out)
  );

  evb_sync u_core_reset_to_reg (
    .clk   (reg_clk),
    .rst_n (reg_rst_sync_n),
    .d     (core_up_q),
    .q     (core_up_reg)
  );

  // Spill gate
  logic spill_open;

  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      spill_open <= 1'b0;
    end else begin
      spill_open <= spill_gate;
    end
  end

  // Partition signals
  logic         walk_req_valid;
  logic [15:0]  walk_req_event;
  logic [3:0]   walk_req_ready;
  logic [3:0]   walk_sum_valid;
  logic [15:0]  walk_sum_present;
  logic [127:0] walk_sum_lines;
  logic [3:0]   walk_line_valid;
  logic [255:0] walk_line_data;
  logic [3:0]   walk_line_last;
  logic [3:0]   walk_line_ready;
  logic [63:0]  walk_last_event;
  logic [3:0]   walk_last_valid;
  logic [63:0]  walk_busy_event;
  logic [3:0]   walk_busy_valid;
  logic [3:0]   csr_valid;
  logic         csr_write;
  logic [5:0]   csr_addr;
  logic [31:0]  csr_wdata;
  logic [127:0] csr_rdata;

  // Walk sequencer
  logic        walk_enable;
  logic [15:0] walk_delay;
  logic [19:0] walk_timeout;
  logic        walk_active;
  logic        next_known;
  logic [15:0] next_event;
  logic        timeout_issue;
  logic        event_done;

  evb_walk_seq u_walk_seq (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .spill_open      (spill_open),
    .walk_enable     (walk_enable),
    .walk_delay      (walk_delay),
    .walk_timeout    (walk_timeout),
    .walk_req_ready  (walk_req_ready),
    .walk_last_valid (walk_last_valid),
    .walk_last_event (walk_last_event),
    .walk_busy_valid (walk_busy_valid),
    .walk_busy_event (walk_busy_event),
    .event_done      (event_done),
    .walk_req_valid  (walk_req_valid),
    .walk_req_event  (walk_req_event),
    .walk_active     (walk_active),
    .next_known      (next_known),
    .next_event      (next_event),
    .timeout_issue   (timeout_issue)
  );

  // Merge
  logic        desc_valid;
  logic [15:0] desc_event;
  logic [15:0] desc_present;
  logic [39:0] desc_lines;
  logic        desc_pop;
  logic [1:0]  line_select;
  logic        line_valid;
  logic [63:0] line_data;
  logic        line_last;
  logic        line_pop;

  evb_merge u_merge (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .test_mode        (test_mode),
    .walk_sum_valid   (walk_sum_valid),
    .walk_sum_present (walk_sum_present),
    .walk_sum_lines   (walk_sum_lines),
    .walk_line_valid  (walk_line_valid),
    .walk_line_data   (walk_line_data),
    .walk_line_last   (walk_line_last),
    .walk_line_ready  (walk_line_ready),
    .count_push       (walk_req_valid),
    .count_event      (walk_req_event),
    .desc_valid       (desc_valid),
    .desc_event       (desc_event),
    .desc_present     (desc_present),
    .desc_lines       (desc_lines),
    .desc_pop         (desc_pop),
    .line_select      (line_select),
    .line_valid       (line_valid),
    .line_data        (line_data),
    .line_last        (line_last),
    .line_pop         (line_pop)
  );

  // Framer
  logic        entry_valid;
  logic [63:0] entry_data;
  logic        entry_last;
  logic        entry_one_word;
  logic        entry_ready;
  logic        event_written;

  evb_framer u_framer (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .flush          (!out_up_core),
    .desc_valid     (desc_valid),
    .desc_event     (desc_event),
    .desc_present   (desc_present),
    .desc_lines     (desc_lines),
    .desc_pop       (desc_pop),
    .line_select    (line_select),
    .line_valid     (line_valid),
    .line_data      (line_data),
    .line_last      (line_last),
    .line_pop       (line_pop),
    .entry_valid    (entry_valid),
    .entry_data     (entry_data),
    .entry_last     (entry_last),
    .entry_one_word (entry_one_word),
    .entry_ready    (entry_ready),
    .event_done     (event_done),
    .event_written  (event_written)
  );

  // Event FIFO, word stage and output stage
  logic        read_valid;
  logic [63:0] read_data;
  logic        read_last;
  logic        read_one_word;
  logic        read_pop;
  logic        word_valid;
  logic [31:0] word_data;
  logic        word_last;
  logic        word_ready;

  evb_event_fifo u_event_fifo (
    .test_mode      (test_mode),
    .write_clk      (core_clk),
    .write_rst_n    (core_rst_sync_n),
    .write_clear    (!out_up_core),
    .write_valid    (entry_valid),
    .write_ready    (entry_ready),
    .write_data     (entry_data),
    .write_last     (entry_last),
    .write_one_word (entry_one_word),
    .read_clk       (out_clk),
    .read_rst_n     (out_rst_sync_n),
    .read_clear     (!core_up_out),
    .read_valid     (read_valid),
    .read_data      (read_data),
    .read_last      (read_last),
    .read_one_word  (read_one_word),
    .read_pop       (read_pop)
  );

  // The word stage sits in the band beside the FIFO storage and the output stage beside the north
  // pins. Every signal between them runs from a flop to a flop.
  evb_word_stage u_word_stage (
    .clk           (out_clk),
    .rst_n         (out_rst_sync_n),
    .core_reset    (!core_up_out),
    .read_valid    (read_valid),
    .read_data     (read_data),
    .read_last     (read_last),
    .read_one_word (read_one_word),
    .read_pop      (read_pop),
    .word_valid    (word_valid),
    .word_data     (word_data),
    .word_last     (word_last),
    .word_ready    (word_ready)
  );

  evb_out_stage u_out_stage (
    .clk        (out_clk),
    .rst_n      (out_rst_sync_n),
    .core_reset (!core_up_out),
    .word_valid (word_valid),
    .word_data  (word_data),
    .word_last  (word_last),
    .word_ready (word_ready),
    .evt_valid  (evt_valid),
    .evt_data   (evt_data),
    .evt_last   (evt_last),
    .evt_ready  (evt_ready)
  );

  // Register port and register file
  logic        access_valid;
  logic        access_write;
  logic [15:0] access_addr;
  logic [31:0] access_wdata;
  logic        access_done;
  logic [31:0] access_rdata;

  evb_reg_port u_reg_port (
    .reg_clk         (reg_clk),
    .reg_rst_n       (reg_rst_sync_n),
    .core_reset_seen (!core_up_reg),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_sync_n),
    .reg_reset_seen  (!reg_up_core),
    .access_valid    (access_valid),
    .access_write    (access_write),
    .access_addr     (access_addr),
    .access_wdata    (access_wdata),
    .access_done     (access_done),
    .access_rdata    (access_rdata)
  );

  evb_csr u_csr (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .access_valid  (access_valid),
    .access_write  (access_write),
    .access_addr   (access_addr),
    .access_wdata  (access_wdata),
    .access_done   (access_done),
    .access_rdata  (access_rdata),
    .walk_enable   (walk_enable),
    .walk_delay    (walk_delay),
    .walk_timeout  (walk_timeout),
    .walk_active   (walk_active),
    .next_known    (next_known),
    .next_event    (next_event),
    .event_written (event_written),
    .timeout_issue (timeout_issue),
    .csr_valid     (csr_valid),
    .csr_write     (csr_write),
    .csr_addr      (csr_addr),
    .csr_wdata     (csr_wdata),
    .csr_rdata     (csr_rdata)
  );

  // Partitions
  evb_group u_group0 (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_sync_n),
    .src_valid        (src_valid[3:0]),
    .src_data         (src_data[31:0]),
    .src_ready        (src_ready[3:0]),
    .spill_open       (spill_open),
    .walk_req_valid   (walk_req_valid),
    .walk_req_event   (walk_req_event),
    .walk_req_ready   (walk_req_ready[0]),
    .walk_sum_valid   (walk_sum_valid[0]),
    .walk_sum_present (walk_sum_present[3:0]),
    .walk_sum_lines   (walk_sum_lines[31:0]),
    .walk_line_valid  (walk_line_valid[0]),
    .walk_line_data   (walk_line_data[63:0]),
    .walk_line_last   (walk_line_last[0]),
    .walk_line_ready  (walk_line_ready[0]),
    .walk_last_event  (walk_last_event[15:0]),
    .walk_last_valid  (walk_last_valid[0]),
    .walk_busy_event  (walk_busy_event[15:0]),
    .walk_busy_valid  (walk_busy_valid[0]),
    .csr_valid        (csr_valid[0]),
    .csr_write        (csr_write),
    .csr_addr         (csr_addr),
    .csr_wdata        (csr_wdata),
    .csr_rdata        (csr_rdata[31:0]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[3:0]),
    .scan_out         (scan_out[3:0])
  );

  evb_group u_group1 (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_sync_n),
    .src_valid        (src_valid[7:4]),
    .src_data         (src_data[63:32]),
    .src_ready        (src_ready[7:4]),
    .spill_open       (spill_open),
    .walk_req_valid   (walk_req_valid),
    .walk_req_event   (walk_req_event),
    .walk_req_ready   (walk_req_ready[1]),
    .walk_sum_valid   (walk_sum_valid[1]),
    .walk_sum_present (walk_sum_present[7:4]),
    .walk_sum_lines   (walk_sum_lines[63:32]),
    .walk_line_valid  (walk_line_valid[1]),
    .walk_line_data   (walk_line_data[127:64]),
    .walk_line_last   (walk_line_last[1]),
    .walk_line_ready  (walk_line_ready[1]),
    .walk_last_event  (walk_last_event[31:16]),
    .walk_last_valid  (walk_last_valid[1]),
    .walk_busy_event  (walk_busy_event[31:16]),
    .walk_busy_valid  (walk_busy_valid[1]),
    .csr_valid        (csr_valid[1]),
    .csr_write        (csr_write),
    .csr_addr         (csr_addr),
    .csr_wdata        (csr_wdata),
    .csr_rdata        (csr_rdata[63:32]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[7:4]),
    .scan_out         (scan_out[7:4])
  );

  evb_group u_group2 (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_sync_n),
    .src_valid        (src_valid[11:8]),
    .src_data         (src_data[95:64]),
    .src_ready        (src_ready[11:8]),
    .spill_open       (spill_open),
    .walk_req_valid   (walk_req_valid),
    .walk_req_event   (walk_req_event),
    .walk_req_ready   (walk_req_ready[2]),
    .walk_sum_valid   (walk_sum_valid[2]),
    .walk_sum_present (walk_sum_present[11:8]),
    .walk_sum_lines   (walk_sum_lines[95:64]),
    .walk_line_valid  (walk_line_valid[2]),
    .walk_line_data   (walk_line_data[191:128]),
    .walk_line_last   (walk_line_last[2]),
    .walk_line_ready  (walk_line_ready[2]),
    .walk_last_event  (walk_last_event[47:32]),
    .walk_last_valid  (walk_last_valid[2]),
    .walk_busy_event  (walk_busy_event[47:32]),
    .walk_busy_valid  (walk_busy_valid[2]),
    .csr_valid        (csr_valid[2]),
    .csr_write        (csr_write),
    .csr_addr         (csr_addr),
    .csr_wdata        (csr_wdata),
    .csr_rdata        (csr_rdata[95:64]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[11:8]),
    .scan_out         (scan_out[11:8])
  );

  evb_group u_group3 (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_sync_n),
    .src_valid        (src_valid[15:12]),
    .src_data         (src_data[127:96]),
    .src_ready        (src_ready[15:12]),
    .spill_open       (spill_open),
    .walk_req_valid   (walk_req_valid),
    .walk_req_event   (walk_req_event),
    .walk_req_ready   (walk_req_ready[3]),
    .walk_sum_valid   (walk_sum_valid[3]),
    .walk_sum_present (walk_sum_present[15:12]),
    .walk_sum_lines   (walk_sum_lines[127:96]),
    .walk_line_valid  (walk_line_valid[3]),
    .walk_line_data   (walk_line_data[255:192]),
    .walk_line_last   (walk_line_last[3]),
    .walk_line_ready  (walk_line_ready[3]),
    .walk_last_event  (walk_last_event[63:48]),
    .walk_last_valid  (walk_last_valid[3]),
    .walk_busy_event  (walk_busy_event[63:48]),
    .walk_busy_valid  (walk_busy_valid[3]),
    .csr_valid        (csr_valid[3]),
    .csr_write        (csr_write),
    .csr_addr         (csr_addr),
    .csr_wdata        (csr_wdata),
    .csr_rdata        (csr_rdata[127:96]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[15:12]),
    .scan_out         (scan_out[15:12])
  );

  // Top chains are stitched at scan insertion; until then they pass straight through.
  assign scan_out[19:16] = scan_in[19:16];

endmodule
