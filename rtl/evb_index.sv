// Index unit of one source group
//
// The index macro holds four circular queues of 128 entries, addressed by
// {source, slot}. An entry is written in the walk cycle that follows the append
// of its fragment's last line, and the first two entries of every queue are
// refilled into gated head flops in the append cycles, so writes and refills
// share the macro in alternate slots. An entry that is next in its queue and
// finds a free head is loaded from the write data in the same cycle instead.
// The unit also keeps the counts of the fragments admitted but not yet indexed
// and reports the lowest of them, leaving out those at or below the last count
// compared.
module evb_index (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         walk_slot,

  input  logic         admit_valid,
  input  logic [1:0]   admit_source,
  input  logic [15:0]  admit_event,
  input  logic         compared_valid,
  input  logic [15:0]  compared_event,
  output logic [3:0]   queue_full,
  output logic [31:0]  queue_depth,

  input  logic         append_valid,
  input  logic         append_last,
  input  logic [1:0]   append_source,
  input  logic [7:0]   append_first_page,
  input  logic [7:0]   append_lines,

  output logic [3:0]   head0_valid,
  output logic [3:0]   head1_valid,
  output logic [127:0] head0,
  output logic [127:0] head1,
  output logic [3:0]   head_loading,
  input  logic [3:0]   pop0,
  input  logic [3:0]   pop1,

  output logic [15:0]  walk_busy_event,
  output logic         walk_busy_valid
);

  // Counts admitted and not yet indexed, two per source at most: a source's
  // third header can only complete after its oldest fragment's last line has
  // left the packer, and that line is indexed two cycles later.
  logic [3:0]       busy0_valid;
  logic [3:0][15:0] busy0_event;
  logic [3:0]       busy0_late;
  logic [3:0]       busy1_valid;
  logic [3:0][15:0] busy1_event;
  logic [3:0]       busy1_late;
  logic [3:0]       late0;
  logic [3:0]       late1;
  logic             admit_late;
  logic             write_load;

  function automatic logic settled(input logic [15:0] count, input logic valid, input logic [15:0] compared);
    logic [15:0] distance;
    distance = count - compared;
    return valid && ((distance == 16'd0) || distance[15]);
  endfunction

  // A fragment whose count has been compared while it is still arriving is
  // late for good, even once the compared count has moved half the count
  // space on. It is still indexed and then freed as a stale head.
  for (genvar source = 0; source < 4; source++) begin : g_late
    assign late0[source] = busy0_late[source] || settled(busy0_event[source], compared_valid, compared_event);
    assign late1[source] = busy1_late[source] || settled(busy1_event[source], compared_valid, compared_event);
  end

  assign admit_late = settled(admit_event, compared_valid, compared_event);
  assign write_load = !walk_slot && append_valid && append_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy0_valid <= 4'd0;
      busy0_event <= '0;
      busy0_late  <= 4'd0;
      busy1_valid <= 4'd0;
      busy1_event <= '0;
      busy1_late  <= 4'd0;
    end else begin
      for (int source = 0; source < 4; source++) begin
        busy0_late[source] <= late0[source];
        busy1_late[source] <= late1[source];
        if (write_load && (append_source == 2'(source))) begin
          busy0_valid[source] <= busy1_valid[source];
          busy0_event[source] <= busy1_event[source];
          busy0_late[source]  <= late1[source];
          busy1_valid[source] <= 1'b0;
          if (admit_valid && (admit_source == 2'(source))) begin
            if (busy1_valid[source]) begin
              busy1_valid[source] <= 1'b1;
              busy1_event[source] <= admit_event;
              busy1_late[source]  <= admit_late;
            end else begin
              busy0_valid[source] <= 1'b1;
              busy0_event[source] <= admit_event;
              busy0_late[source]  <= admit_late;
            end
          end
        end else if (admit_valid && (admit_source == 2'(source))) begin
          if (busy0_valid[source]) begin
            busy1_valid[source] <= 1'b1;
            busy1_event[source] <= admit_event;
            busy1_late[source]  <= admit_late;
          end else begin
            busy0_valid[source] <= 1'b1;
            busy0_event[source] <= admit_event;
            busy0_late[source]  <= admit_late;
          end
        end
      end
    end
  end

  // Lowest busy count: pairs of sources, then the pairs and the last two
  // admissions, which the pair stage has not seen yet
  logic [1:0][16:0] pair_earliest;
  logic [16:0]      admit_now;
  logic [16:0]      admit_previous;
  logic [16:0]      busy_earliest;

  function automatic logic [16:0] earliest(input logic [16:0] first, input logic [16:0] second);
    if (!first[16]) begin
      return second;
    end else if (!second[16]) begin
      return first;
    end else if (16'(second[15:0] - first[15:0]) < 16'h8000) begin
      return first;
    end else begin
      return second;
    end
  endfunction

  assign admit_now = {admit_valid && !admit_late, admit_event};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_earliest  <= '0;
      admit_previous <= 17'd0;
    end else begin
      for (int pair = 0; pair < 2; pair++) begin
        pair_earliest[pair] <= earliest(
          earliest({busy0_valid[2*pair] && !late0[2*pair], busy0_event[2*pair]},
                   {busy1_valid[2*pair] && !late1[2*pair], busy1_event[2*pair]}),
          earliest({busy0_valid[2*pair+1] && !late0[2*pair+1], busy0_event[2*pair+1]},
                   {busy1_valid[2*pair+1] && !late1[2*pair+1], busy1_event[2*pair+1]}));
      end
      admit_previous <= admit_now;
    end
  end

  assign busy_earliest = earliest(earliest(pair_earliest[0], pair_earliest[1]), earliest(admit_now, admit_previous));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_busy_valid <= 1'b0;
      walk_busy_event <= 16'd0;
    end else begin
      walk_busy_valid <= busy_earliest[16];
      walk_busy_event <= busy_earliest[15:0];
    end
  end

  // Queue occupancy, counted from admission to pop
  logic [3:0][7:0] occupancy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      occupancy <= '0;
    end else begin
      for (int source = 0; source < 4; source++) begin
        occupancy[source] <= occupancy[source]
                           + 8'(admit_valid && (admit_source == 2'(source)))
                           - 8'(pop0[source]) - 8'(pop1[source]);
      end
    end
  end

  for (genvar source = 0; source < 4; source++) begin : g_depth
    assign queue_full[source]         = occupancy[source][7];
    assign queue_depth[8*source +: 8] = occupancy[source];
  end

  // Index writes
  logic [3:0][7:0] write_pointer;
  logic [3:0][7:0] read_pointer;
  logic [3:0][1:0] in_flight;
  logic            write_valid;
  logic [8:0]      write_address;
  logic [31:0]     write_data;
  logic [7:0]      write_slot;
  logic            write_alone;
  logic [3:0]      write_fresh;
  logic [3:0]      bypass;

  assign write_slot = write_pointer[append_source];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid   <= 1'b0;
      write_address <= 9'd0;
      write_data    <= 32'd0;
      write_pointer <= '0;
      write_alone   <= 1'b0;
    end else begin
      write_valid <= write_load;
      write_alone <= write_load && (write_slot == read_pointer[append_source]) && (in_flight[append_source] == 2'd0);
      if (write_load) begin
        write_address                <= {append_source, write_slot[6:0]};
        write_data                   <= {busy0_event[append_source], append_first_page, append_lines};
        write_pointer[append_source] <= write_slot + 8'd1;
      end
    end
  end

  // Write bypass candidates. Read pointers and refills only move in walk
  // cycles, so the queue state of the append cycle still holds at the write.
  for (genvar source = 0; source < 4; source++) begin : g_fresh
    assign write_fresh[source] = write_valid && write_alone && (write_address[8:7] == 2'(source));
  end

  // Refill choice, a source with an empty first head first
  logic [3:0]      stored;
  logic [3:0]      needs;
  logic [3:0]      urgent;
  logic [3:0]      candidates;
  logic [1:0]      refill_pick;
  logic            refill_any;

  for (genvar source = 0; source < 4; source++) begin : g_need
    logic [1:0] slots;

    assign slots                = 2'(head0_valid[source]) + 2'(head1_valid[source]) + in_flight[source];
    assign stored[source]       = write_pointer[source] != read_pointer[source];
    assign needs[source]        = stored[source] && (slots < 2'd2) && !write_fresh[source];
    assign urgent[source]       = needs[source] && !head0_valid[source] && (in_flight[source] == 2'd0);
    assign head_loading[source] = stored[source] || (in_flight[source] != 2'd0);
  end

  assign candidates = (urgent != 4'd0) ? urgent : needs;
  assign refill_any = walk_slot && (candidates != 4'd0);

  always_comb begin
    refill_pick = 2'd3;
    if (candidates[0]) begin
      refill_pick = 2'd0;
    end else if (candidates[1]) begin
      refill_pick = 2'd1;
    end else if (candidates[2]) begin
      refill_pick = 2'd2;
    end
  end

  // Refill reads in the append cycle, data into the heads one cycle later
  logic       refill_valid;
  logic [8:0] refill_address;
  logic [1:0] refill_source;
  logic       arrival;
  logic [1:0] arrival_source;
  logic [6:0] read_slot;

  assign read_slot = 7'(read_pointer[refill_pick]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refill_valid   <= 1'b0;
      refill_address <= 9'd0;
      refill_source  <= 2'd0;
      arrival        <= 1'b0;
      arrival_source <= 2'd0;
      read_pointer   <= '0;
      in_flight      <= '0;
    end else begin
      refill_valid <= refill_any;
      arrival      <= !walk_slot && refill_valid;
      if (refill_any) begin
        refill_address <= {refill_pick, read_slot};
        refill_source  <= refill_pick;
      end
      if (!walk_slot && refill_valid) begin
        arrival_source <= refill_source;
      end
      for (int source = 0; source < 4; source++) begin
        if ((refill_any && (refill_pick == 2'(source))) || bypass[source]) begin
          read_pointer[source] <= read_pointer[source] + 8'd1;
        end
        in_flight[source] <= in_flight[source]
                           + 2'(refill_any && (refill_pick == 2'(source)))
                           - 2'(arrival && (arrival_source == 2'(source)));
      end
    end
  end

  // Index macro, writes in walk cycles and refills in append cycles
  logic [31:0] ram_data;

  evb_index_ram u_ram (
    .clk    (clk),
    .enable (walk_slot ? write_valid : refill_valid),
    .write  (walk_slot),
    .addr   (walk_slot ? write_address : refill_address),
    .wdata  (write_data),
    .rdata  (ram_data)
  );

  // Head flops, kept in queue order
  for (genvar source = 0; source < 4; source++) begin : g_head
    logic        arrive;
    logic        keep0;
    logic        shift;
    logic        occupied0;
    logic        occupied1;
    logic        bypass0;
    logic        bypass1;
    logic        load0;
    logic        load1;
    logic        clk0;
    logic        clk1;
    logic [31:0] entry0;
    logic [31:0] entry1;

    assign arrive    = arrival && (arrival_source == 2'(source));
    assign keep0     = head0_valid[source] && !pop0[source];
    assign shift     = pop0[source] && !pop1[source] && head1_valid[source];
    assign occupied0 = keep0 || shift;
    assign occupied1 = head1_valid[source] && !pop0[source] && !pop1[source];
    assign bypass0   = write_fresh[source] && !occupied0;
    assign bypass1   = write_fresh[source] && occupied0 && !occupied1;
    assign load0     = shift || (arrive && !occupied0) || bypass0;
    assign load1     = (arrive && occupied0) || bypass1;

    assign bypass[source] = bypass0 || bypass1;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        head0_valid[source] <= 1'b0;
        head1_valid[source] <= 1'b0;
      end else begin
        head0_valid[source] <= occupied0 || arrive || bypass0;
        head1_valid[source] <= occupied1 || load1;
      end
    end

    evb_clock_gate u_gate0 (
      .clk       (clk),
      .enable    (load0),
      .test_mode (test_mode),
      .gated_clk (clk0)
    );

    evb_clock_gate u_gate1 (
      .clk       (clk),
      .enable    (load1),
      .test_mode (test_mode),
      .gated_clk (clk1)
    );

    always_ff @(posedge clk0 or negedge rst_n) begin
      if (!rst_n) begin
        entry0 <= 32'd0;
      end else begin
        entry0 <= shift ? entry1 : (write_fresh[source] ? write_data : ram_data);
      end
    end

    always_ff @(posedge clk1 or negedge rst_n) begin
      if (!rst_n) begin
        entry1 <= 32'd0;
      end else begin
        entry1 <= write_fresh[source] ? write_data : ram_data;
      end
    end

    assign head0[32*source +: 32] = entry0;
    assign head1[32*source +: 32] = entry1;
  end

endmodule
