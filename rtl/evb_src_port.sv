// Source port of one front-end link
//
// The link enters a two-entry skid buffer, so src_ready comes from a flop and
// the link still runs at one byte a cycle. The parser hunts for a fragment
// boundary after reset, passes the header and payload to the line packer and
// asks the page allocator for admission once the header is complete. Payload
// keeps flowing while the verdict is open; a fragment that is dropped is
// consumed and discarded at full rate.
module evb_src_port #(
  parameter  int PAGES       = 128,
  localparam int PAGE_BITS   = $clog2(PAGES),
  localparam int OFFSET_BITS = 10 - PAGE_BITS,
  localparam int NEED_BITS   = PAGE_BITS - 1
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 spill_open,

  input  logic                 src_valid,
  input  logic [7:0]           src_data,
  output logic                 src_ready,

  output logic                 push_valid,
  output logic [7:0]           push_data,
  output logic                 push_start,
  output logic                 push_end,
  output logic                 push_pending,
  input  logic                 push_space,
  output logic                 accept,
  output logic                 discard,
  output logic                 discard_partial,

  output logic                 request,
  output logic [15:0]          request_event,
  output logic [NEED_BITS-1:0] request_pages,
  output logic                 request_long,
  input  logic                 grant,
  input  logic                 verdict,
  input  logic                 verdict_admit
);

  typedef enum logic [1:0] {
    HUNT,
    HEADER,
    BODY,
    SKIP
  } state_t;

  // Skid buffer
  logic       head_valid;
  logic [7:0] head_data;
  logic       skid_valid;
  logic [7:0] skid_data;
  logic       arrive;
  logic       take;

  assign arrive = src_valid && src_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_data  <= 8'd0;
      skid_valid <= 1'b0;
      skid_data  <= 8'd0;
      src_ready  <= 1'b0;
    end else begin
      if (!head_valid || take) begin
        if (skid_valid) begin
          head_valid <= 1'b1;
          head_data  <= skid_data;
          skid_valid <= 1'b0;
          src_ready  <= 1'b1;
        end else begin
          head_valid <= arrive;
          head_data  <= src_data;
          src_ready  <= 1'b1;
        end
      end else if (arrive) begin
        skid_valid <= 1'b1;
        skid_data  <= src_data;
        src_ready  <= 1'b0;
      end else begin
        src_ready  <= !skid_valid;
      end
    end
  end

  // Boundary hunt: 16 idle cycles with the spill closed, then held until
  // the next core reset
  state_t     state;
  logic [4:0] idle_count;
  logic       valid_seen;
  logic       hunt_done;

  assign hunt_done = idle_count[4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_seen <= 1'b0;
      idle_count <= 5'd0;
    end else begin
      valid_seen <= src_valid;
      if (!hunt_done) begin
        if (valid_seen || spill_open) begin
          idle_count <= 5'd0;
        end else begin
          idle_count <= idle_count + 5'd1;
        end
      end
    end
  end

  // Parser
  logic [1:0]  header_index;
  logic [23:0] header_bytes;
  logic [15:0] remaining;
  logic        pending;
  logic        at_header;
  logic        header_done;
  logic        wait_verdict;
  logic        drop_now;
  logic [15:0] length;
  logic        last_byte;

  assign at_header    = (state == HEADER) || ((state == HUNT) && hunt_done);
  assign header_done  = at_header && (header_index == 2'd3);
  assign wait_verdict = pending && !verdict;
  assign drop_now     = verdict && !verdict_admit;
  assign length       = {header_bytes[7:0], head_data};
  assign last_byte    = remaining == 16'd1;

  always_comb begin
    take       = 1'b0;
    push_valid = 1'b0;
    if (at_header) begin
      take       = head_valid && push_space && !(header_done && wait_verdict);
      push_valid = take;
    end else if (state == BODY) begin
      if (drop_now) begin
        take = head_valid;
      end else begin
        take       = head_valid && push_space;
        push_valid = take;
      end
    end else begin
      take = head_valid;
    end
  end

  assign push_data    = head_data;
  assign push_start   = at_header && (header_index == 2'd0);
  assign push_end     = at_header ? (header_done && (length == 16'd0)) : last_byte;
  assign push_pending = header_done || ((state == BODY) && pending && !verdict);

  assign accept          = verdict && verdict_admit;
  assign discard         = drop_now;
  assign discard_partial = drop_now && (state == BODY);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= HUNT;
      header_index <= 2'd0;
      header_bytes <= 24'd0;
      remaining    <= 16'd0;
    end else begin
      if (at_header) begin
        if (take) begin
          header_index <= header_index + 2'd1;
          header_bytes <= {header_bytes[15:0], head_data};
          if (header_done && (length == 16'd0)) begin
            remaining <= length;
            state     <= HEADER;
          end else if (header_done) begin
            remaining <= length;
            state     <= BODY;
          end else begin
            state     <= HEADER;
          end
        end
      end else if ((state == BODY) || (state == SKIP)) begin
        if (take) begin
          remaining <= remaining - 16'd1;
        end
        if (take && last_byte) begin
          state <= HEADER;
        end else if (drop_now) begin
          state <= SKIP;
        end
      end
    end
  end

  // Admission request, held until the allocator picks it
  logic [11:0] page_sum;
  logic        header_push;

  assign header_push = header_done && take;
  assign page_sum    = {1'b0, length[10:0]} + 12'((8 << OFFSET_BITS) + 3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending       <= 1'b0;
      request       <= 1'b0;
      request_event <= 16'd0;
      request_pages <= '0;
      request_long  <= 1'b0;
    end else begin
      if (header_push) begin
        pending <= 1'b1;
      end else if (verdict) begin
        pending <= 1'b0;
      end

      if (header_push) begin
        request       <= 1'b1;
        request_event <= header_bytes[23:8];
        request_pages <= NEED_BITS'(page_sum >> (3 + OFFSET_BITS));
        request_long  <= length > 16'd2036;
      end else if (grant) begin
        request <= 1'b0;
      end
    end
  end

endmodule
