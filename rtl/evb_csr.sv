// Core-domain register file.
// Top registers answer in the cycle of the access. A partition access sends a one-cycle csr_valid
// pulse to the addressed partition, with write, offset and data taken from the bridge's held request,
// and answers four cycles later from the registered partition read data.
module evb_csr (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         access_valid,
  input  logic         access_write,
  input  logic [15:0]  access_addr,
  input  logic [31:0]  access_wdata,
  output logic         access_done,
  output logic [31:0]  access_rdata,
  output logic         walk_enable,
  output logic [15:0]  walk_delay,
  output logic [19:0]  walk_timeout,
  input  logic         walk_active,
  input  logic         next_known,
  input  logic [15:0]  next_event,
  input  logic         event_written,
  input  logic         timeout_issue,
  output logic [3:0]   csr_valid,
  output logic         csr_write,
  output logic [5:0]   csr_addr,
  output logic [31:0]  csr_wdata,
  input  logic [127:0] csr_rdata
);

  localparam logic [31:0] BLOCK_ID = 32'h4556_4201;

  // Decode
  logic       top_hit;
  logic       part_hit;
  logic [1:0] part;
  logic [2:0] index;
  logic       top_write;

  assign top_hit   = access_addr[15:3] == 13'd0;
  assign part_hit  = access_addr[15:8] == 8'h01;
  assign part      = access_addr[7:6];
  assign index     = access_addr[2:0];
  assign top_write = access_valid && access_write && top_hit;

  // Top registers
  logic        walk_enable_q;
  logic [15:0] walk_delay_q;
  logic [19:0] walk_timeout_q;
  logic [31:0] event_count_q;
  logic [15:0] timeout_count_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_enable_q  <= 1'b1;
      walk_delay_q   <= 16'h0040;
      walk_timeout_q <= 20'h01000;
    end else if (top_write) begin
      case (index)
        3'd1: walk_enable_q <= access_wdata[0];
        3'd2: walk_delay_q <= access_wdata[15:0];
        3'd3: walk_timeout_q <= access_wdata[19:0];
        default: begin
        end
      endcase
    end
  end

  // The event pulse is registered first to keep the FIFO's full flag off the counter's carry chain.
  // The upper half takes its carry from low_ones_q, which is set one count
  // ahead exactly when the lower half is all ones. No carry then ripples
  // through more than 16 bits in a cycle.
  logic event_written_q;
  logic low_ones_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_written_q <= 1'b0;
      event_count_q   <= '0;
      low_ones_q      <= 1'b0;
      timeout_count_q <= '0;
    end else begin
      event_written_q <= event_written;
      if (event_written_q) begin
        event_count_q[15:0] <= event_count_q[15:0] + 16'd1;
        low_ones_q          <= event_count_q[15:0] == 16'hFFFE;
        if (low_ones_q) begin
          event_count_q[31:16] <= event_count_q[31:16] + 16'd1;
        end
      end
      if (timeout_issue && (timeout_count_q != 16'hFFFF)) begin
        timeout_count_q <= timeout_count_q + 16'd1;
      end
    end
  end

  logic [31:0] top_rdata;

  always_comb begin
    top_rdata = 32'd0;
    case (index)
      3'd0: top_rdata = BLOCK_ID;
      3'd1: top_rdata = {31'd0, walk_enable_q};
      3'd2: top_rdata = {16'd0, walk_delay_q};
      3'd3: top_rdata = {12'd0, walk_timeout_q};
      3'd4: top_rdata = {next_event, 14'd0, next_known, walk_active};
      3'd5: top_rdata = event_count_q;
      3'd6: top_rdata = {16'd0, timeout_count_q};
      default: top_rdata = 32'd0;
    endcase
  end

  // Partition access
  logic [3:0]  part_valid_q;
  logic [3:0]  part_wait_q;
  logic [1:0]  part_q;
  // Partition registers use bits 16:0 only. The partition ties the rest low,
  // so we register only the live bits and leave no flop without a timing arc.
  localparam int PART_BITS = 17;

  logic [PART_BITS-1:0] part_rdata_q [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      part_valid_q <= '0;
      part_wait_q  <= '0;
      part_q       <= '0;
    end else begin
      part_valid_q <= '0;
      part_wait_q  <= {part_wait_q[2:0], access_valid && part_hit};
      if (access_valid && part_hit) begin
        part_valid_q[part] <= 1'b1;
        part_q             <= part;
      end
    end
  end

  // Read data is valid from the second edge after the pulse and is registered once more here.
  always_ff @(posedge clk) begin
    for (int g = 0; g < 4; g++) begin
      part_rdata_q[g] <= csr_rdata[32*g +: PART_BITS];
    end
  end

  // Answer
  assign access_done  = (access_valid && !part_hit) || part_wait_q[3];
  assign access_rdata = part_wait_q[3] ? 32'(part_rdata_q[part_q]) : (top_hit ? top_rdata : 32'd0);

  assign walk_enable  = walk_enable_q;
  assign walk_delay   = walk_delay_q;
  assign walk_timeout = walk_timeout_q;
  assign csr_valid    = part_valid_q;
  assign csr_write    = access_write;
  assign csr_addr     = access_addr[5:0];
  assign csr_wdata    = access_wdata;

endmodule
