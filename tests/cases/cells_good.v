// Approved cells only: an RVT and LVT clock tree with a clock gate, and 2 SLVT of 7 logic cells
module cells_good (clk, enable, a, b, y, z);
  input clk, enable, a, b;
  output y, z;
  wire clk_root, clk_left, clk_gated, nand_out, nor_out, high;

  BUFx4_ASAP7_75t_R u_clock_root (.A(clk), .Y(clk_root));
  BUFx2_ASAP7_75t_L u_clock_left (.A(clk_root), .Y(clk_left));
  ICGx2_ASAP7_75t_R u_clock_gate (.CLK(clk_root), .ENA(enable), .SE(high), .GCLK(clk_gated));
  TIEHIx1_ASAP7_75t_R u_high (.H(high));
  NAND2x1_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(nand_out));
  NOR2x1_ASAP7_75t_SL u_nor (.A(a), .B(b), .Y(nor_out));
  DFFHQNx1_ASAP7_75t_R u_flop_0 (.CLK(clk_left), .D(nand_out), .QN(y));
  DFFHQNx1_ASAP7_75t_R u_flop_1 (.CLK(clk_gated), .D(nor_out), .QN(z));
  TAPCELL_ASAP7_75t_R u_tap ();
  fakeram_256x64 u_macro ();
endmodule
