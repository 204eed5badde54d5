// Partition netlist with broken chains: 1 misses a link, a flop of 2 has no scan enable
module evb_group (core_clk, core_rst_n, csr_valid, csr_write, scan_en, spill_open, test_mode,
    walk_busy_valid, walk_last_valid, walk_line_last, walk_line_ready, walk_line_valid,
    walk_req_ready, walk_req_valid, walk_sum_valid, csr_addr, csr_rdata, csr_wdata, scan_in,
    scan_out, src_data, src_ready, src_valid, walk_busy_event, walk_last_event, walk_line_data,
    walk_req_event, walk_sum_lines, walk_sum_present);
 input core_clk;
 input core_rst_n;
 input csr_valid;
 input csr_write;
 input scan_en;
 input spill_open;
 input test_mode;
 output walk_busy_valid;
 output walk_last_valid;
 output walk_line_last;
 input walk_line_ready;
 output walk_line_valid;
 output walk_req_ready;
 input walk_req_valid;
 output walk_sum_valid;
 input [5:0] csr_addr;
 output [31:0] csr_rdata;
 input [31:0] csr_wdata;
 input [3:0] scan_in;
 output [3:0] scan_out;
 input [31:0] src_data;
 output [3:0] src_ready;
 input [3:0] src_valid;
 output [15:0] walk_busy_event;
 output [15:0] walk_last_event;
 output [63:0] walk_line_data;
 input [15:0] walk_req_event;
 output [31:0] walk_sum_lines;
 output [3:0] walk_sum_present;

 wire gated_clk;
 wire low;
 wire \chain0[0] , \chain0[1] , \chain0[2] , chain0_buffered;
 wire \chain1[0] , \chain1[1] , \chain1[2] ;
 wire \chain2[0] , \chain2[1] , \chain2[2] ;
 wire \chain3[0] , \chain3[1] , \chain3[2] ;

 sg13g2_tielo tie (.L_LO(low));
 sg13g2_slgcp_1 gate (.GCLK(gated_clk), .GATE(walk_req_valid), .CLK(core_clk), .SCE(test_mode));

 sg13g2_sdfrbpq_1 \chain0_0$_DFF_PN0_  (.Q(\chain0[0] ), .CLK(core_clk), .RESET_B(core_rst_n), .SCD(scan_in[0]), .D(src_valid[0]), .SCE(scan_en));
 sg13g2_sdfrbpq_1 \chain0_1$_DFF_PN0_  (.Q(\chain0[1] ), .CLK(gated_clk), .RESET_B(core_rst_n), .SCD(\chain0[0] ), .D(src_valid[1]), .SCE(scan_en));
 sg13g2_buf_1 buffer0 (.A(\chain0[1] ), .X(chain0_buffered));
 sg13g2_sdfrbpq_1 \chain0_2$_DFF_PN0_  (.Q(\chain0[2] ), .CLK(core_clk), .RESET_B(core_rst_n), .SCD(chain0_buffered), .D(src_valid[2]), .SCE(scan_en));

 sg13g2_sdfrbpq_1 \chain1_0$_DFF_PN0_  (.Q(\chain1[0] ), .CLK(core_clk), .RESET_B(core_rst_n), .SCD(scan_in[1]), .D(src_data[0]), .SCE(scan_en));
 sg13g2_sdfrbpq_1 \chain1_1$_DFF_PN0_  (.Q(\chain1[1] ), .CLK(core_clk), .RESET_B(core_rst_n), .SCD(low), .D(src_data[1]), .SCE(scan_en));
 sg13g2_sdfrbpq_1 \chain1_2$_DFF_PN0_  (.Q(\chain1[2] ), .CLK(core_clk), .RESET_B(core_rst_n), .SCD(\chain1[1] ), .D(src_data[2]), .SCE(scan_en));

 sg13g2_sdfrbpq_1 \chain2_0$_DFF_PN0_  (.Q(\chain2[0] ), .CLK(core_clk), .RESET_B(core_rst_n), .SCD(scan_in[2]), .D(src_data[8]), .SCE(scan_en));
 sg13g2_sdfrbpq_1 \chain2_1$_DFF_PN0_  (.Q(\chain2[1] ), .CLK(core_clk), .RESET_B(core_rst_n), .SCD(\chain2[0] ), .D(src_data[9]), .SCE(low));
 sg13g2_sdfrbpq_1 \chain2_2$_DFF_PN0_  (.Q(\chain2[2] ), .CLK(core_clk), .RESET_B(core_rst_n), .SCD(\chain2[1] ), .D(src_data[10]), .SCE(scan_en));

 sg13g2_sdfrbpq_1 \chain3_0$_DFF_PN0_  (.Q(\chain3[0] ), .CLK(core_clk), .RESET_B(core_rst_n), .SCD(scan_in[3]), .D(src_data[16]), .SCE(scan_en));
 sg13g2_sdfrbpq_1 \chain3_1$_DFF_PN0_  (.Q(\chain3[1] ), .CLK(core_clk), .RESET_B(core_rst_n), .SCD(\chain3[0] ), .D(src_data[17]), .SCE(scan_en));
 sg13g2_sdfrbpq_1 \chain3_2$_DFF_PN0_  (.Q(\chain3[2] ), .CLK(core_clk), .RESET_B(core_rst_n), .SCD(\chain3[1] ), .D(src_data[18]), .SCE(scan_en));

 assign scan_out[0] = \chain0[2] ;
 assign scan_out[1] = \chain1[2] ;
 assign scan_out[2] = \chain2[2] ;
 assign scan_out[3] = \chain3[2] ;
endmodule
