// Store bank still on the withdrawn 1024x64 macro; the memory check must reject it
module evb_store_bank (clk, enable, write, addr, wdata, rdata);
  input clk;
  input enable;
  input write;
  input [9:0] addr;
  input [63:0] wdata;
  output [63:0] rdata;

  RM_IHPSG13_1P_1024x64_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(enable),
    .A_WEN(write),
    .A_REN(1'b1),
    .A_ADDR(addr),
    .A_DIN(wdata),
    .A_DLY(1'b1),
    .A_DOUT(rdata)
  );
endmodule
