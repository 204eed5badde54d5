// Scan shift testbench: a walking one and a pseudo-random sequence through every chain
`timescale 1ns/1ps

module scan_shift_tb;

`ifdef TOP_LEVEL
  localparam int CHAINS = 20;
`else
  localparam int CHAINS = 4;
`endif
  localparam real PERIOD  = 40.0;
  localparam int  PATTERN = 96;
  localparam int  WALKING = 24;

  logic              core_clk;
  logic              out_clk;
  logic              reg_clk;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  // Functional inputs idle, resets released, shift mode
`ifdef TOP_LEVEL
  shilka_evb dut (
    .core_clk   (core_clk),
    .out_clk    (out_clk),
    .reg_clk    (reg_clk),
    .core_rst_n (1'b1),
    .out_rst_n  (1'b1),
    .reg_rst_n  (1'b1),
    .src_valid  (16'd0),
    .src_data   (128'd0),
    .src_ready  (),
    .spill_gate (1'b0),
    .evt_valid  (),
    .evt_data   (),
    .evt_last   (),
    .evt_ready  (1'b0),
    .reg_req    (1'b0),
    .reg_write  (1'b0),
    .reg_addr   (16'd0),
    .reg_wdata  (32'd0),
    .reg_ack    (),
    .reg_rdata  (),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  evb_group dut (
    .core_clk         (core_clk),
    .core_rst_n       (1'b1),
    .src_valid        (4'd0),
    .src_data         (32'd0),
    .src_ready        (),
    .spill_open       (1'b0),
    .walk_req_valid   (1'b0),
    .walk_req_event   (16'd0),
    .walk_req_ready   (),
    .walk_sum_valid   (),
    .walk_sum_present (),
    .walk_sum_lines   (),
    .walk_line_valid  (),
    .walk_line_data   (),
    .walk_line_last   (),
    .walk_line_ready  (1'b0),
    .walk_last_event  (),
    .walk_last_valid  (),
    .walk_busy_event  (),
    .walk_busy_valid  (),
    .csr_valid        (1'b0),
    .csr_write        (1'b0),
    .csr_addr         (6'd0),
    .csr_wdata        (32'd0),
    .csr_rdata        (),
    .scan_en          (1'b1),
    .test_mode        (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );
`endif

  // Chain table from the netlist trace: index, length, inversion
  int   length   [CHAINS];
  bit   inverted [CHAINS];
  int   clock_of [CHAINS];
  bit   pattern  [CHAINS][PATTERN];
  int   errors   [CHAINS];
  string first_error [CHAINS];

  initial begin
    string path;
    int    handle;
    int    index;
    int    flops;
    int    invert;
    logic [15:0] lfsr;
    if (!$value$plusargs("chains=%s", path)) begin
      $display("SCAN SHIFT FAIL: no chain table given");
      $finish;
    end
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $display("SCAN SHIFT FAIL: cannot open %s", path);
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($fscanf(handle, "%d %d %d", index, flops, invert) != 3 || index != chain) begin
        $display("SCAN SHIFT FAIL: chain table %s has no line for chain %0d", path, chain);
        $finish;
      end
      length[chain]   = flops;
      inverted[chain] = invert != 0;
    end
    $fclose(handle);

    // Clock of each chain: the top's own chains 18 and 19 shift on out_clk and reg_clk
    for (int chain = 0; chain < CHAINS; chain++) begin
      clock_of[chain] = (CHAINS == 20 && chain == 18) ? 1 : (CHAINS == 20 && chain == 19) ? 2 : 0;
    end

    // A lone one after zeros, then a 16-bit LFSR seeded by the chain index
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr = 16'hACE1 ^ (16'(chain) * 16'h1F35);
      for (int bit_index = 0; bit_index < PATTERN; bit_index++) begin
        if (bit_index < WALKING) begin
          pattern[chain][bit_index] = bit_index == 8;
        end else begin
          pattern[chain][bit_index] = lfsr[0];
          lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
        end
      end
      errors[chain] = 0;
    end
  end

  // One clock runs at a time, so a flop on the wrong clock stops its chain
  task automatic shift_domain(input int domain);
    int longest;
    int sample;
    logic expected;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (clock_of[chain] == domain && length[chain] > longest) begin
        longest = length[chain];
      end
    end
    for (int cycle = 0; cycle < longest + PATTERN; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (clock_of[chain] == domain) begin
          scan_in[chain] = cycle < PATTERN ? pattern[chain][cycle] : 1'b0;
        end
      end
      #(PERIOD / 2.0);
      case (domain)
        0: core_clk = 1'b1;
        1: out_clk  = 1'b1;
        default: reg_clk = 1'b1;
      endcase
      #(PERIOD / 2.0);
      case (domain)
        0: core_clk = 1'b0;
        1: out_clk  = 1'b0;
        default: reg_clk = 1'b0;
      endcase

      // After edge c the last flop holds the bit that entered at edge c - length + 1
      for (int chain = 0; chain < CHAINS; chain++) begin
        sample = cycle - length[chain] + 1;
        if (clock_of[chain] == domain && sample >= 0 && sample < PATTERN) begin
          expected = pattern[chain][sample] ^ inverted[chain];
          if (scan_out[chain] !== expected) begin
            if (errors[chain] == 0) begin
              first_error[chain] = $sformatf("bit %0d of the pattern: expected %b after %0d edges, got %b",
                                             sample, expected, length[chain], scan_out[chain]);
            end
            errors[chain]++;
          end
        end
      end
    end
  endtask

  initial begin
    int failed;
    string clock_name;
    core_clk = 1'b0;
    out_clk  = 1'b0;
    reg_clk  = 1'b0;
    scan_in  = '0;
    #1;
    shift_domain(0);
`ifdef TOP_LEVEL
    shift_domain(1);
    shift_domain(2);
`endif
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      clock_name = clock_of[chain] == 0 ? "core_clk" : clock_of[chain] == 1 ? "out_clk" : "reg_clk";
      if (length[chain] == 0) begin
        errors[chain]++;
        first_error[chain] = "no flop on the chain";
      end
      if (errors[chain] == 0) begin
        $display("PASS  chain %0d on %s: %0d bits out of scan_out[%0d] after exactly %0d edges",
                 chain, clock_name, PATTERN, chain, length[chain]);
      end else begin
        $display("FAIL  chain %0d on %s, length %0d: %0d of %0d bits wrong, first %s",
                 chain, clock_name, length[chain], errors[chain], PATTERN, first_error[chain]);
        failed++;
      end
    end
    if (failed == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
    end
    $finish;
  end

endmodule
