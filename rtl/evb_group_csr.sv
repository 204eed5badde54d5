// Register block of one source group
module evb_group_csr #(
  parameter  int PAGES     = 128,
  localparam int FREE_BITS = $clog2(PAGES) + 1
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,

  input  logic                 csr_valid,
  input  logic                 csr_write,
  input  logic [5:0]           csr_addr,
  // No register has a writable bit above 13
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]          csr_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]          csr_rdata,

  output logic [13:0]          window,
  input  logic [3:0]           drop,
  input  logic [3:0]           window_drop,
  input  logic [3:0]           stored,
  input  logic [3:0]           stale,
  input  logic [3:0]           stale_drop,
  input  logic [FREE_BITS-1:0] free_pages,
  input  logic [15:0]          base_event,
  input  logic                 base_valid,
  input  logic [31:0]          queue_depth
);

  localparam logic [5:0] WINDOW_ADDR      = 6'h00;
  localparam logic [5:0] FLAGS_ADDR       = 6'h01;
  localparam logic [5:0] FREE_PAGES_ADDR  = 6'h02;
  localparam logic [5:0] WINDOW_BASE_ADDR = 6'h03;

  // Request registers
  logic        request;
  logic        request_write;
  logic [5:0]  request_addr;
  logic [13:0] request_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request       <= 1'b0;
      request_write <= 1'b0;
      request_addr  <= 6'd0;
      request_data  <= 14'd0;
    end else begin
      request       <= csr_valid;
      request_write <= csr_write;
      request_addr  <= csr_addr;
      request_data  <= csr_wdata[13:0];
    end
  end

  logic write_window;
  logic write_flags;

  assign write_window = request && request_write && (request_addr == WINDOW_ADDR);
  assign write_flags  = request && request_write && (request_addr == FLAGS_ADDR);

  // Window and flags
  logic [3:0] drop_flags;
  logic [3:0] stale_flags;
  logic [3:0] window_flags;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window       <= 14'h0400;
      drop_flags   <= 4'd0;
      stale_flags  <= 4'd0;
      window_flags <= 4'd0;
    end else begin
      if (write_window) begin
        window <= request_data;
      end
      drop_flags   <= (drop_flags & ~(write_flags ? request_data[3:0] : 4'd0)) | drop;
      stale_flags  <= (stale_flags & ~(write_flags ? request_data[7:4] : 4'd0)) | stale | stale_drop;
      window_flags <= (window_flags & ~(write_flags ? request_data[11:8] : 4'd0)) | window_drop;
    end
  end

  // Stale heads and stale headers of one source can meet in a cycle, so the
  // second event is counted in the next cycle. That cycle has neither, because
  // the cleaner starts at most every other cycle and so do verdicts.
  logic [3:0] stale_carry;
  logic [3:0] stale_event;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stale_carry <= 4'd0;
    end else begin
      stale_carry <= stale & stale_drop;
    end
  end

  assign stale_event = stale | stale_drop | stale_carry;

  // Event counters, each on its own gated clock
  logic [11:0]       count_event;
  logic [11:0]       count_saturates;
  logic [11:0][15:0] count;

  assign count_event     = {stored, stale_event, drop};
  assign count_saturates = {4'b0000, 4'b1111, 4'b1111};

  for (genvar index = 0; index < 12; index++) begin : g_count
    logic        count_clk;
    logic [15:0] value;

    evb_clock_gate u_gate (
      .clk       (clk),
      .enable    (count_event[index] && !(count_saturates[index] && (count[index] == 16'hFFFF))),
      .test_mode (test_mode),
      .gated_clk (count_clk)
    );

    always_ff @(posedge count_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= 16'd0;
      end else begin
        value <= value + 16'd1;
      end
    end

    assign count[index] = value;
  end

  // Read data, held until the next read
  logic [31:0] read_value;

  always_comb begin
    read_value = 32'd0;
    case (request_addr[5:2])
      4'h0: begin
        case (request_addr[1:0])
          WINDOW_ADDR[1:0]:      read_value = {18'd0, window};
          FLAGS_ADDR[1:0]:       read_value = {20'd0, window_flags, stale_flags, drop_flags};
          FREE_PAGES_ADDR[1:0]:  read_value = 32'(free_pages);
          WINDOW_BASE_ADDR[1:0]: read_value = {15'd0, base_valid, base_event};
          default:               read_value = 32'd0;
        endcase
      end
      4'h1:    read_value = {16'd0, count[request_addr[1:0]]};
      4'h2:    read_value = {16'd0, count[{2'd1, request_addr[1:0]}]};
      4'h3:    read_value = {16'd0, count[{2'd2, request_addr[1:0]}]};
      4'h4:    read_value = {24'd0, queue_depth[8*request_addr[1:0] +: 8]};
      default: read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      csr_rdata <= 32'd0;
    end else if (request && !request_write) begin
      csr_rdata <= read_value;
    end
  end

endmodule
