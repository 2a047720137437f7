// Approved cells, but 3 of 6 logic cells are SLVT (50%)
module cells_slvt_share (clk, a, b, y, z);
  input clk, a, b;
  output y, z;
  wire clk_root, nand_out, nor_out, xor_out;

  BUFx4_ASAP7_75t_R u_clock_root (.A(clk), .Y(clk_root));
  NAND2x1_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(nand_out));
  NOR2x1_ASAP7_75t_SL u_nor (.A(nand_out), .B(b), .Y(nor_out));
  XOR2x1_ASAP7_75t_SL u_xor (.A(nand_out), .B(nor_out), .Y(xor_out));
  INVx2_ASAP7_75t_R u_inverter (.A(xor_out), .Y(z));
  DFFHQNx1_ASAP7_75t_R u_flop_0 (.CLK(clk_root), .D(nor_out), .QN(y));
  TAPCELL_ASAP7_75t_R u_tap_0 ();
  TAPCELL_ASAP7_75t_R u_tap_1 ();
  DECAPx4_ASAP7_75t_R u_decap ();
endmodule
