// Approved cells, but an SLVT buffer and an x1 inverter drive the clock tree
module cells_clock_tree (clk, a, y, z);
  input clk, a;
  output y, z;
  wire clk_root, clk_left, clk_right;

  BUFx4_ASAP7_75t_R u_clock_root (.A(clk), .Y(clk_root));
  BUFx2_ASAP7_75t_SL u_clock_left (.A(clk_root), .Y(clk_left));
  INVx1_ASAP7_75t_R u_clock_right (.A(clk_root), .Y(clk_right));
  DFFHQNx1_ASAP7_75t_R u_flop_0 (.CLK(clk_left), .D(a), .QN(y));
  DFFHQNx1_ASAP7_75t_R u_flop_1 (.CLK(clk_right), .D(a), .QN(z));
endmodule
