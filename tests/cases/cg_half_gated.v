// two flops, one behind a clock gate: 50% gated, below the 90% limit
module cg_half_gated (clk, enable, d, q);
  input clk;
  input enable;
  input [1:0] d;
  output [1:0] q;
  wire gated_clk;
  wire buffered_clk;
  wire [1:0] qn;
  ICGx1_ASAP7_75t_R u_gate (.CLK(clk), .ENA(enable), .SE(1'b0), .GCLK(gated_clk));
  BUFx2_ASAP7_75t_R u_clock_buffer (.A(gated_clk), .Y(buffered_clk));
  DFFHQNx1_ASAP7_75t_R u_gated_flop (.CLK(buffered_clk), .D(d[0]), .QN(qn[0]));
  DFFHQNx1_ASAP7_75t_R u_free_flop (.CLK(clk), .D(d[1]), .QN(qn[1]));
  INVx1_ASAP7_75t_R u_inverter_0 (.A(qn[0]), .Y(q[0]));
  INVx1_ASAP7_75t_R u_inverter_1 (.A(qn[1]), .Y(q[1]));
endmodule
