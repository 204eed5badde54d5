// Four-state testbench of shilka_evb: no control output is unknown once the resets have acted
`timescale 1ns/1ps

module xprop_top_tb;

  localparam real CORE_PERIOD = 9.708;
  localparam real OUT_PERIOD  = 8.0;
  localparam real REG_PERIOD  = 50.0;
  localparam real RESET_NS    = 400.0;
  localparam int  WATCHED     = 6;
  localparam int  PATIENCE    = 400;

  logic         core_clk;
  logic         out_clk;
  logic         reg_clk;
  logic         core_rst_n;
  logic         out_rst_n;
  logic         reg_rst_n;
  logic [15:0]  src_valid;
  logic [127:0] src_data;
  wire  [15:0]  src_ready;
  logic         spill_gate;
  wire          evt_valid;
  wire  [31:0]  evt_data;
  wire          evt_last;
  logic         evt_ready;
  logic         reg_req;
  logic         reg_write;
  logic [15:0]  reg_addr;
  logic [31:0]  reg_wdata;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;
  wire  [19:0]  scan_out;

  shilka_evb dut (
    .core_clk   (core_clk),
    .out_clk    (out_clk),
    .reg_clk    (reg_clk),
    .core_rst_n (core_rst_n),
    .out_rst_n  (out_rst_n),
    .reg_rst_n  (reg_rst_n),
    .src_valid  (src_valid),
    .src_data   (src_data),
    .src_ready  (src_ready),
    .spill_gate (spill_gate),
    .evt_valid  (evt_valid),
    .evt_data   (evt_data),
    .evt_last   (evt_last),
    .evt_ready  (evt_ready),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (20'd0),
    .scan_out   (scan_out)
  );

  // Clocks with phases that never line up
  initial begin
    core_clk = 1'b0;
    #1.0;
    forever begin
      #(CORE_PERIOD / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    out_clk = 1'b0;
    #2.337;
    forever begin
      #(OUT_PERIOD / 2.0);
      out_clk = ~out_clk;
    end
  end

  initial begin
    reg_clk = 1'b0;
    #13.71;
    forever begin
      #(REG_PERIOD / 2.0);
      reg_clk = ~reg_clk;
    end
  end

  // Watched outputs: controls always, data only while its valid is high
  string name      [WATCHED];
  int    samples   [WATCHED];
  int    unknowns  [WATCHED];
  real   first_bad [WATCHED];
  logic  checking;
  int    source_bytes;
  int    words;
  int    events;
  int    accesses;

  initial begin
    name[0] = "src_ready";
    name[1] = "evt_valid";
    name[2] = "evt_last";
    name[3] = "reg_ack";
    name[4] = "evt_data (while evt_valid)";
    name[5] = "reg_rdata (while reg_ack)";
    for (int index = 0; index < WATCHED; index++) begin
      samples[index]  = 0;
      unknowns[index] = 0;
    end
    checking     = 1'b0;
    source_bytes = 0;
    words        = 0;
    events       = 0;
    accesses     = 0;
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

  // Each output is sampled at the falling edge of its own clock, 1 ps late
  // so that the bench's inputs for the next cycle are in place
  always @(negedge core_clk) begin
    #0.001;
    if (checking) begin
      look(0, ^src_ready);
    end
  end

  always @(negedge out_clk) begin
    #0.001;
    if (checking) begin
      look(1, evt_valid);
      look(2, evt_last);
      if (evt_valid === 1'b1) begin
        look(4, ^evt_data);
        if (evt_ready) begin
          words++;
          events += evt_last === 1'b1;
        end
      end
    end
  end

  always @(negedge reg_clk) begin
    #0.001;
    if (checking) begin
      look(3, reg_ack);
      if (reg_ack === 1'b1) begin
        look(5, ^reg_rdata);
      end
    end
  end

  // The receiver stalls one output cycle in four
  int ready_phase;
  initial ready_phase = 0;
  always @(negedge out_clk) begin
    ready_phase = (ready_phase + 1) % 4;
    evt_ready = ready_phase != 0;
  end

  task automatic core_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  // Resets are asserted and released at the pins, with no relation to any clock
  task automatic reset_pulse(input bit core, input bit out, input bit register);
    if (core) core_rst_n = 1'b0;
    if (out) out_rst_n = 1'b0;
    if (register) reg_rst_n = 1'b0;
    #(RESET_NS);
    core_rst_n = 1'b1;
    out_rst_n  = 1'b1;
    reg_rst_n  = 1'b1;
  endtask

  // One byte on source s - 1 = k, from a falling core edge to the one after its transfer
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
      send_byte(k, 8'(k + 3 * index));
    end
    src_valid[k] = 1'b0;
  endtask

  // Sources in all four partitions, some counts missing on some sources
  task automatic send_spill(logic [15:0] first);
    fork
      begin
        send_fragment(0, first, 6);
        send_fragment(0, first + 16'd1, 13);
      end
      begin
        send_fragment(5, first, 0);
        send_fragment(5, first + 16'd2, 17);
      end
      begin
        send_fragment(10, first + 16'd1, 4);
      end
      begin
        send_fragment(15, first, 9);
        send_fragment(15, first + 16'd1, 2);
        send_fragment(15, first + 16'd2, 24);
      end
    join
  endtask

  // Four-phase access on the register clock
  task automatic register_access(logic write, logic [15:0] address, logic [31:0] data);
    int waited;
    @(negedge reg_clk);
    reg_req   = 1'b1;
    reg_write = write;
    reg_addr  = address;
    reg_wdata = data;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < PATIENCE) begin
      @(negedge reg_clk);
      waited++;
    end
    reg_req = 1'b0;
    while (reg_ack !== 1'b0 && waited < PATIENCE) begin
      @(negedge reg_clk);
      waited++;
    end
    if (waited < PATIENCE) begin
      accesses++;
    end
  endtask

  task automatic read_registers();
    register_access(1'b0, 16'h0000, 32'd0);
    register_access(1'b0, 16'h0004, 32'd0);
    register_access(1'b0, 16'h0005, 32'd0);
    register_access(1'b0, 16'h0100, 32'd0);
    register_access(1'b0, 16'h01C3, 32'd0);
  endtask

  // A spill, the hunt for fragment boundaries before it, and the walk after it
  task automatic spill(logic [15:0] first);
    spill_gate = 1'b0;
    src_valid  = '0;
    core_cycles(30);
    spill_gate = 1'b1;
    send_spill(first);
    core_cycles(10);
    spill_gate = 1'b0;
  endtask

  initial begin
    core_rst_n = 1'b0;
    out_rst_n  = 1'b0;
    reg_rst_n  = 1'b0;
    src_valid  = '0;
    src_data   = '0;
    spill_gate = 1'b0;
    reg_req    = 1'b0;
    reg_write  = 1'b0;
    reg_addr   = '0;
    reg_wdata  = '0;
    evt_ready  = 1'b1;

    // All three resets together from the unknown start
    #(RESET_NS);
    core_rst_n = 1'b1;
    out_rst_n  = 1'b1;
    reg_rst_n  = 1'b1;
    checking = 1'b1;
    read_registers();
    register_access(1'b1, 16'h0002, 32'h0000_0010);
    spill(16'h0010);
    core_cycles(400);
    read_registers();

    // Core reset alone in mid-spill
    fork
      spill(16'h0020);
      begin
        core_cycles(60);
        reset_pulse(1'b1, 1'b0, 1'b0);
      end
    join
    register_access(1'b1, 16'h0002, 32'h0000_0010);
    spill(16'h0030);

    // Output reset alone while the walk sends events
    fork
      core_cycles(400);
      begin
        core_cycles(60);
        reset_pulse(1'b0, 1'b1, 1'b0);
      end
    join

    // Register reset alone under a held request, which completes afterwards
    fork
      register_access(1'b0, 16'h0000, 32'd0);
      begin
        @(posedge reg_clk);
        #(REG_PERIOD / 3.0);
        reset_pulse(1'b0, 1'b0, 1'b1);
      end
    join
    spill(16'h0040);
    core_cycles(400);
    read_registers();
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
    $display("INFO  traffic: %0d source bytes, %0d event words, %0d events, %0d register accesses",
             source_bytes, words, events, accesses);
    if (source_bytes == 0 || events == 0 || accesses == 0) begin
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
    #400000;
    $display("XPROP FAIL: watchdog at 400 us");
    $finish;
  end

endmodule
