// Store bank arbiter of one source group
//
// A toggle flop gives the store to appends in even cycles and to the walk in
// odd ones. During each walk cycle we pick the next append round robin among
// the sources with a released line, place it on the source's current page or
// on the registered free page, and register address and aligned data so that
// the append cycle only multiplexes flops onto the macros. Walk reads return
// through the two-to-one bank multiplexer straight into a gated capture
// register.
module evb_bank_arb #(
  parameter  int PAGES       = 128,
  localparam int PAGE_BITS   = $clog2(PAGES),
  localparam int OFFSET_BITS = 10 - PAGE_BITS
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,
  output logic                 walk_slot,

  input  logic [3:0]           line_valid,
  input  logic [511:0]         line_data,
  input  logic [3:0]           line_drain,
  input  logic [11:0]          line_bytes,
  input  logic [3:0]           line_first,
  input  logic [3:0]           line_last,
  output logic [3:0]           line_take,

  input  logic                 page_valid,
  input  logic [PAGE_BITS-1:0] page,
  output logic                 page_take,
  output logic                 link_write,
  output logic [PAGE_BITS-1:0] link_write_page,
  output logic [PAGE_BITS-1:0] link_write_next,

  output logic                 append_valid,
  output logic                 append_last,
  output logic [1:0]           append_source,
  output logic [7:0]           append_first_page,
  output logic [7:0]           append_lines,

  input  logic                 walk_read,
  input  logic [9:0]           walk_address,
  output logic                 read_return,
  output logic [63:0]          read_data
);

  localparam logic [OFFSET_BITS-1:0] PAGE_END = '1;

  // Slot toggle, even cycles append
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_slot <= 1'b0;
    end else begin
      walk_slot <= !walk_slot;
    end
  end

  // Per-source append position
  logic [3:0][PAGE_BITS-1:0]   current_page;
  logic [3:0][OFFSET_BITS-1:0] current_offset;
  logic [3:0][PAGE_BITS-1:0]   first_page;
  logic [3:0][7:0]             line_count;

  // Sources that can use the next append slot
  logic [3:0] needs_page;
  logic [3:0] eligible;

  for (genvar source = 0; source < 4; source++) begin : g_eligible
    assign needs_page[source] = line_first[source] || (current_offset[source] == PAGE_END);
    assign eligible[source]   = line_valid[source] && (page_valid || !needs_page[source]);
  end

  // Round robin
  logic [1:0] last_grant;
  logic [2:0] rotated;
  logic [1:0] pick_offset;
  logic [1:0] pick;
  logic       pick_any;

  assign rotated = 3'(8'({eligible, eligible}) >> (last_grant + 2'd1));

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

  assign pick_any  = walk_slot && (eligible != 4'd0);
  assign pick      = last_grant + 2'd1 + pick_offset;
  assign line_take = pick_any ? (4'd1 << pick) : 4'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_grant <= 2'd3;
    end else if (pick_any) begin
      last_grant <= pick;
    end
  end

  // Placement of the picked line
  logic                   pick_first;
  logic                   pick_new_page;
  logic [PAGE_BITS-1:0]   pick_page;
  logic [OFFSET_BITS-1:0] pick_offset_next;
  logic [7:0]             pick_lines;
  logic [PAGE_BITS-1:0]   pick_first_page;

  assign pick_first       = line_first[pick];
  assign pick_new_page    = needs_page[pick];
  assign pick_page        = pick_new_page ? page : current_page[pick];
  assign pick_offset_next = pick_new_page ? '0 : current_offset[pick] + 1'b1;
  assign pick_lines       = pick_first ? 8'd1 : line_count[pick] + 8'd1;
  assign pick_first_page  = pick_first ? page : first_page[pick];

  assign page_take = pick_any && pick_new_page;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_page   <= '0;
      current_offset <= '0;
      first_page     <= '0;
      line_count     <= '0;
    end else if (pick_any) begin
      current_page[pick]   <= pick_page;
      current_offset[pick] <= pick_offset_next;
      first_page[pick]     <= pick_first_page;
      line_count[pick]     <= pick_lines;
    end
  end

  // Chain a new page behind the previous one of the same fragment
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_write      <= 1'b0;
      link_write_page <= '0;
      link_write_next <= '0;
    end else begin
      link_write <= pick_any && pick_new_page && !pick_first;
      if (pick_any) begin
        link_write_page <= current_page[pick];
        link_write_next <= page;
      end
    end
  end

  // Line alignment: a short last line is shifted up and zero filled
  logic [63:0] pick_data;
  logic [2:0]  pick_bytes;
  logic [2:0]  pad_bytes;
  logic [63:0] aligned;

  assign pick_data  = line_data[128*pick + 64*line_drain[pick] +: 64];
  assign pick_bytes = line_bytes[3*pick +: 3];
  assign pad_bytes  = 3'd0 - pick_bytes;
  assign aligned    = pick_data << {pad_bytes, 3'b000};

  // Append registers, held through the append cycle
  logic [9:0]  append_address;
  logic [63:0] append_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      append_valid      <= 1'b0;
      append_last       <= 1'b0;
      append_source     <= 2'd0;
      append_first_page <= 8'd0;
      append_lines      <= 8'd0;
      append_address    <= 10'd0;
      append_data       <= 64'd0;
    end else begin
      append_valid <= pick_any;
      if (pick_any) begin
        append_last       <= line_last[pick];
        append_source     <= pick;
        append_first_page <= 8'(pick_first_page);
        append_lines      <= pick_lines;
        append_address    <= {pick_page, pick_offset_next};
        append_data       <= aligned;
      end
    end
  end

  // Store macros, only the addressed bank enabled
  logic [9:0]  bank_address;
  logic        bank_access;
  logic [1:0]  bank_enable;
  logic [63:0] bank0_data;
  logic [63:0] bank1_data;

  assign bank_address   = walk_slot ? walk_address : append_address;
  assign bank_access    = walk_slot ? walk_read : append_valid;
  assign bank_enable[0] = bank_access && !bank_address[9];
  assign bank_enable[1] = bank_access && bank_address[9];

  evb_store_bank u_bank0 (
    .clk    (clk),
    .enable (bank_enable[0]),
    .write  (!walk_slot),
    .addr   (bank_address[8:0]),
    .wdata  (append_data),
    .rdata  (bank0_data)
  );

  evb_store_bank u_bank1 (
    .clk    (clk),
    .enable (bank_enable[1]),
    .write  (!walk_slot),
    .addr   (bank_address[8:0]),
    .wdata  (append_data),
    .rdata  (bank1_data)
  );

  // Read capture
  logic return_bank;
  logic capture_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_return <= 1'b0;
      return_bank <= 1'b0;
    end else begin
      read_return <= walk_slot && walk_read;
      return_bank <= walk_address[9];
    end
  end

  evb_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (read_return),
    .test_mode (test_mode),
    .gated_clk (capture_clk)
  );

  // The macro output is slow, so nothing but the bank multiplexer sits
  // between it and this register.
  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= 64'd0;
    end else begin
      read_data <= return_bank ? bank1_data : bank0_data;
    end
  end

endmodule
