// Event framer.
// For each descriptor from the merge it builds the header entry (count, source-present mask and the
// length 3 + 2N, with N the sum of the summary line counts), then one entry per stored line, taking
// the partitions in order until each one's last line, and then the lone CRC word. The CRC-32 is
// updated over 64 bits from the entry register in the cycle after each entry is built. While the
// output side is in reset the rest of the event in progress is read from the merge and dropped.
module evb_framer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,
  input  logic        desc_valid,
  input  logic [15:0] desc_event,
  input  logic [15:0] desc_present,
  input  logic [39:0] desc_lines,
  output logic        desc_pop,
  output logic [1:0]  line_select,
  input  logic        line_valid,
  input  logic [63:0] line_data,
  input  logic        line_last,
  output logic        line_pop,
  output logic        entry_valid,
  output logic [63:0] entry_data,
  output logic        entry_last,
  output logic        entry_one_word,
  input  logic        entry_ready,
  output logic        event_done,
  output logic        event_written
);

  localparam logic [31:0] CRC_POLY = 32'hEDB88320;

  // CRC-32 of eight bytes, most significant byte first and each byte least significant bit first
  function automatic logic [31:0] crc_serial(input logic [31:0] crc, input logic [63:0] data);
    logic [31:0] value;
    logic        feedback;
    value = crc;
    for (int i = 0; i < 8; i++) begin
      for (int b = 0; b < 8; b++) begin
        feedback = value[0] ^ data[56 - 8*i + b];
        value    = {1'b0, value[31:1]} ^ ({32{feedback}} & CRC_POLY);
      end
    end
    return value;
  endfunction

  // Row of the update matrix over {data, crc}, so that each CRC bit becomes one balanced XOR tree
  function automatic logic [95:0] crc_row(input logic [4:0] bit_index);
    logic [95:0] row;
    logic [95:0] unit;
    logic [31:0] column;
    for (int j = 0; j < 96; j++) begin
      unit   = 96'd1 << j;
      column = crc_serial(unit[31:0], unit[95:32]);
      row[j] = column[bit_index];
    end
    return row;
  endfunction

  // Lowest partition left
  function automatic logic [1:0] first_part(input logic [3:0] parts);
    logic [1:0] index;
    index = 2'd3;
    for (int g = 2; g >= 0; g--) begin
      if (parts[g]) begin
        index = 2'(g);
      end
    end
    return index;
  endfunction

  typedef enum logic [1:0] {
    IDLE,
    HEAD,
    LINES,
    CHECK
  } state_t;

  state_t      state_q;
  logic [12:0] length_q;
  logic [3:0]  parts_q;
  logic [1:0]  part_q;
  logic [31:0] crc_q;
  logic        crc_update_q;
  logic        crc_head_q;
  logic        discard_q;
  logic        entry_valid_q;
  logic [63:0] entry_data_q;
  logic        entry_last_q;
  logic        entry_one_word_q;

  // Length from the summaries
  logic [11:0] line_total;
  logic [3:0]  parts_present;

  assign line_total = 12'(desc_lines[9:0]) + 12'(desc_lines[19:10]) + 12'(desc_lines[29:20]) + 12'(desc_lines[39:30]);

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      parts_present[g] = |desc_present[4*g +: 4];
    end
  end

  // Entry slot
  logic        slot_free;
  logic        load;
  logic [63:0] header;
  logic [63:0] load_data;
  logic [3:0]  parts_left;

  // A dropped event never waits for the FIFO.
  assign slot_free  = discard_q || !entry_valid_q || entry_ready;
  assign header     = {desc_event, desc_present, 19'd0, length_q};
  assign load_data  = (state_q == HEAD) ? header : line_data;
  assign parts_left = parts_q & ~(4'd1 << part_q);

  always_comb begin
    load       = 1'b0;
    desc_pop   = 1'b0;
    line_pop   = 1'b0;
    event_done = 1'b0;
    case (state_q)
      HEAD: begin
        load     = slot_free;
        desc_pop = slot_free;
      end
      LINES: begin
        load     = slot_free && line_valid;
        line_pop = slot_free && line_valid;
      end
      CHECK: begin
        load       = slot_free && !crc_update_q;
        event_done = slot_free && !crc_update_q;
      end
      default: begin
      end
    endcase
  end

  // Event state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q   <= IDLE;
      length_q  <= '0;
      parts_q   <= '0;
      part_q    <= '0;
      discard_q <= 1'b0;
    end else begin
      if (flush && (state_q != IDLE)) begin
        discard_q <= 1'b1;
      end
      case (state_q)
        IDLE: begin
          if (desc_valid && !flush) begin
            state_q  <= HEAD;
            length_q <= {line_total, 1'b0} + 13'd3;
            parts_q  <= parts_present;
          end
        end
        HEAD: begin
          if (load) begin
            part_q <= first_part(parts_q);
            if (parts_q == 4'd0) begin
              state_q <= CHECK;
            end else begin
              state_q <= LINES;
            end
          end
        end
        LINES: begin
          if (load && line_last) begin
            parts_q <= parts_left;
            part_q  <= first_part(parts_left);
            if (parts_left == 4'd0) begin
              state_q <= CHECK;
            end
          end
        end
        CHECK: begin
          if (load) begin
            state_q   <= IDLE;
            discard_q <= 1'b0;
          end
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // CRC, one cycle behind the entry register
  logic [31:0] crc_base;
  logic [31:0] crc_next;

  assign crc_base = crc_head_q ? 32'hFFFFFFFF : crc_q;

  for (genvar i = 0; i < 32; i++) begin : gen_crc
    localparam logic [95:0] ROW = crc_row(5'(i));
    assign crc_next[i] = ^({entry_data_q, crc_base} & ROW);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crc_update_q <= 1'b0;
      crc_head_q   <= 1'b0;
      crc_q        <= 32'hFFFFFFFF;
    end else begin
      crc_update_q <= load && (state_q != CHECK);
      crc_head_q   <= state_q == HEAD;
      if (crc_update_q) begin
        crc_q <= crc_next;
      end
    end
  end

  // Entry register, written into the event FIFO
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid_q    <= 1'b0;
      entry_last_q     <= 1'b0;
      entry_one_word_q <= 1'b0;
    end else if (flush) begin
      entry_valid_q <= 1'b0;
    end else if (load) begin
      entry_valid_q    <= !discard_q;
      entry_last_q     <= state_q == CHECK;
      entry_one_word_q <= state_q == CHECK;
    end else if (entry_ready) begin
      entry_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      entry_data_q <= (state_q == CHECK) ? {~crc_q, 32'd0} : load_data;
    end
  end

  assign line_select    = part_q;
  assign entry_valid    = entry_valid_q;
  assign entry_data     = entry_data_q;
  assign entry_last     = entry_last_q;
  assign entry_one_word = entry_one_word_q;
  assign event_written  = entry_valid_q && entry_ready && entry_last_q;

endmodule
