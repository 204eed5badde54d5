module tiny (core_clk,
    d,
    q0,
    q1,
    q2);
 input core_clk;
 input d;
 output q0;
 output q1;
 output q2;

 wire clknet_0_core_clk;
 wire clknet_leaf_0_core_clk;
 wire clknet_leaf_1_core_clk;

 sg13g2_buf_8 clkbuf_0_core_clk (.A(core_clk),
    .X(clknet_0_core_clk));
 sg13g2_buf_4 clkbuf_leaf_0 (.A(clknet_0_core_clk),
    .X(clknet_leaf_0_core_clk));
 sg13g2_buf_4 clkbuf_leaf_1 (.A(clknet_0_core_clk),
    .X(clknet_leaf_1_core_clk));
 sg13g2_dfrbpq_1 \q0_reg  (.D(d),
    .RESET_B(d),
    .CLK(clknet_leaf_0_core_clk),
    .Q(q0));
 sg13g2_dfrbpq_1 \q1_reg  (.D(q0),
    .RESET_B(d),
    .CLK(clknet_leaf_0_core_clk),
    .Q(q1));
 sg13g2_dfrbpq_1 \q2_reg  (.D(q1),
    .RESET_B(d),
    .CLK(clknet_leaf_1_core_clk),
    .Q(q2));
endmodule
