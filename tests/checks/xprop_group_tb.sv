// Four-state testbench of evb_group: no control output is unknown once core_rst_n has acted
`timescale 1ns/1ps

module xprop_group_tb;

  localparam real PERIOD   = 9.708;
  localparam real RESET_NS = 400.0;
  localparam int  WATCHED  = 12;
  localparam int  PATIENCE = 400;

  logic        core_clk;
  logic        core_rst_n;
  logic [3:0]  src_valid;
  logic [31:0] src_data;
  wire  [3:0]  src_ready;
  logic        spill_open;
  logic        walk_req_valid;
  logic [15:0] walk_req_event;
  wire         walk_req_ready;
  wire         walk_sum_valid;
  wire  [3:0]  walk_sum_present;
  wire  [31:0] walk_sum_lines;
  wire         walk_line_valid;
  wire  [63:0] walk_line_data;
  wire         walk_line_last;
  logic        walk_line_ready;
  wire  [15:0] walk_last_event;
  wire         walk_last_valid;
  wire  [15:0] walk_busy_event;
  wire         walk_busy_valid;
  logic        csr_valid;
  logic        csr_write;
  logic [5:0]  csr_addr;
  logic [31:0] csr_wdata;
  wire  [31:0] csr_rdata;
  wire  [3:0]  scan_out;

  evb_group dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .src_valid        (src_valid),
    .src_data         (src_data),
    .src_ready        (src_ready),
    .spill_open       (spill_open),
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
    .walk_last_event  (walk_last_event),
    .walk_last_valid  (walk_last_valid),
    .walk_busy_event  (walk_busy_event),
    .walk_busy_valid  (walk_busy_valid),
    .csr_valid        (csr_valid),
    .csr_write        (csr_write),
    .csr_addr         (csr_addr),
    .csr_wdata        (csr_wdata),
    .csr_rdata        (csr_rdata),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .scan_in          (4'd0),
    .scan_out         (scan_out)
  );

  initial begin
    core_clk = 1'b0;
    forever begin
      #(PERIOD / 2.0);
      core_clk = ~core_clk;
    end
  end

  // Watched outputs: controls always, data only while its valid is high
  string  name      [WATCHED];
  int     samples   [WATCHED];
  int     unknowns  [WATCHED];
  real    first_bad [WATCHED];
  logic   checking;
  int     source_bytes;
  int     summaries;
  int     lines;
  int     reads;
  int     requests;

  initial begin
    name[0]  = "src_ready";
    name[1]  = "walk_req_ready";
    name[2]  = "walk_sum_valid";
    name[3]  = "walk_line_valid";
    name[4]  = "walk_line_last";
    name[5]  = "walk_last_valid";
    name[6]  = "walk_busy_valid";
    name[7]  = "walk_sum_present (while walk_sum_valid)";
    name[8]  = "walk_sum_lines (while walk_sum_valid)";
    name[9]  = "walk_line_data (while walk_line_valid)";
    name[10] = "walk_busy_event (while walk_busy_valid)";
    name[11] = "csr_rdata (after a read)";
    for (int index = 0; index < WATCHED; index++) begin
      samples[index]  = 0;
      unknowns[index] = 0;
    end
    checking     = 1'b0;
    source_bytes = 0;
    summaries    = 0;
    lines        = 0;
    reads        = 0;
    requests     = 0;
  end

  function automatic void look(int index, logic reduced);
    samples[index]++;
    if (reduced !== 1'b0 && reduced !== 1'b1) begin
      if (unknowns[index] == 0) begin
        first_bad[index] = $realtime;
      end
      unknowns[index]++;
    end
  endfunction

  // Outputs come from flops, so the falling edge sees them settled. The
  // sample waits 1 ps for the bench's own inputs of the next cycle.
  always @(negedge core_clk) begin
    #0.001;
    if (checking) begin
      look(0, ^src_ready);
      look(1, walk_req_ready);
      look(2, walk_sum_valid);
      look(3, walk_line_valid);
      look(4, walk_line_last);
      look(5, walk_last_valid);
      look(6, walk_busy_valid);
      if (walk_sum_valid === 1'b1) begin
        look(7, ^walk_sum_present);
        look(8, ^walk_sum_lines);
        summaries++;
      end
      if (walk_line_valid === 1'b1) begin
        look(9, ^walk_line_data);
        if (walk_line_ready) begin
          lines++;
        end
      end
      if (walk_busy_valid === 1'b1) begin
        look(10, ^walk_busy_event);
      end
    end
  end

  // Line ready low one cycle in three
  int line_phase;
  initial line_phase = 0;
  always @(negedge core_clk) begin
    line_phase = (line_phase + 1) % 3;
    walk_line_ready = line_phase != 0;
  end

  task automatic cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  // The partition's reset leaves the top's synchronizer just after a core edge
  task automatic reset_core();
    core_rst_n = 1'b0;
    #(RESET_NS);
    @(posedge core_clk);
    #(PERIOD / 4.0);
    core_rst_n = 1'b1;
  endtask

  // One byte on source k, from a falling edge to the falling edge after its transfer
  task automatic send_byte(int k, logic [7:0] value);
    int waited;
    src_valid[k] = 1'b1;
    src_data[8*k +: 8] = value;
    waited = 0;
    while (src_ready[k] !== 1'b1 && waited < PATIENCE) begin
      @(negedge core_clk);
      waited++;
    end
    @(negedge core_clk);
    if (waited < PATIENCE) begin
      source_bytes++;
    end
  endtask

  task automatic send_fragment(int k, logic [15:0] count, int length);
    send_byte(k, count[15:8]);
    send_byte(k, count[7:0]);
    send_byte(k, 8'(length >> 8));
    send_byte(k, 8'(length));
    for (int index = 0; index < length; index++) begin
      send_byte(k, 8'(16 * k + index));
    end
    src_valid[k] = 1'b0;
  endtask

  task automatic send_spill(logic [15:0] first);
    fork
      begin
        send_fragment(0, first, 5);
        send_fragment(0, first + 16'd1, 12);
      end
      begin
        send_fragment(1, first, 0);
        send_fragment(1, first + 16'd2, 20);
      end
      begin
        send_fragment(2, first + 16'd1, 3);
      end
      begin
        send_fragment(3, first, 9);
        send_fragment(3, first + 16'd1, 1);
        send_fragment(3, first + 16'd2, 30);
      end
    join
  endtask

  // A request is shown for one cycle, after ready and two quiet cycles
  task automatic request(logic [15:0] count);
    int waited;
    waited = 0;
    while (walk_req_ready !== 1'b1 && waited < PATIENCE) begin
      @(negedge core_clk);
      waited++;
    end
    walk_req_valid = 1'b1;
    walk_req_event = count;
    @(negedge core_clk);
    walk_req_valid = 1'b0;
    requests++;
    cycles(2);
  endtask

  task automatic csr_access(logic write, logic [5:0] address, logic [31:0] data);
    csr_valid = 1'b1;
    csr_write = write;
    csr_addr  = address;
    csr_wdata = data;
    @(negedge core_clk);
    csr_valid = 1'b0;
    csr_write = 1'b0;
    @(negedge core_clk);
    if (!write && checking) begin
      look(11, ^csr_rdata);
      reads++;
    end
    cycles(2);
  endtask

  task automatic read_registers();
    for (int address = 0; address < 8; address++) begin
      csr_access(1'b0, 6'(address), 32'd0);
    end
  endtask

  task automatic walk(logic [15:0] first, int count);
    for (int index = 0; index < count; index++) begin
      request(first + 16'(index));
    end
    cycles(120);
  endtask

  initial begin
    src_valid       = '0;
    src_data        = '0;
    spill_open      = 1'b0;
    walk_req_valid  = 1'b0;
    walk_req_event  = '0;
    walk_line_ready = 1'b1;
    csr_valid       = 1'b0;
    csr_write       = 1'b0;
    csr_addr        = '0;
    csr_wdata       = '0;
    core_rst_n      = 1'b0;
    #(PERIOD / 3.0);

    // Reset from the unknown start, then a spill, its walk and register reads
    reset_core();
    checking = 1'b1;
    cycles(40);
    read_registers();
    spill_open = 1'b1;
    send_spill(16'h0100);
    cycles(20);
    spill_open = 1'b0;
    cycles(30);
    walk(16'h0100, 3);
    csr_access(1'b1, 6'h00, 32'h0000_0400);
    read_registers();

    // Core reset in mid-spill, then another spill and walk
    spill_open = 1'b1;
    fork
      send_spill(16'h0200);
      begin
        cycles(25);
        reset_core();
      end
    join

    // Each source port hunts for a boundary in 16 idle cycles with the spill closed
    spill_open = 1'b0;
    src_valid  = '0;
    cycles(40);
    spill_open = 1'b1;
    send_spill(16'h0300);
    cycles(20);
    spill_open = 1'b0;
    cycles(30);
    walk(16'h0300, 3);
    read_registers();
    cycles(50);
    report();
  end

  task automatic report();
    int failed;
    failed = 0;
    for (int index = 0; index < WATCHED; index++) begin
      if (unknowns[index] == 0) begin
        $display("PASS  %s known in all %0d samples", name[index], samples[index]);
      end else begin
        $display("FAIL  %s unknown in %0d of %0d samples, first at %0.1f ns",
                 name[index], unknowns[index], samples[index], first_bad[index]);
        failed++;
      end
    end
    $display("INFO  traffic: %0d source bytes, %0d requests, %0d summaries, %0d lines, %0d register reads",
             source_bytes, requests, summaries, lines, reads);
    if (source_bytes == 0 || summaries == 0 || lines == 0) begin
      $display("FAIL  the run moved no data on some interface");
      failed++;
    end
    if (failed == 0) begin
      $display("XPROP PASS");
    end else begin
      $display("XPROP FAIL: %0d items", failed);
    end
    $finish;
  endtask

  initial begin
    #200000;
    $display("XPROP FAIL: watchdog at 200 us");
    $finish;
  end

endmodule
