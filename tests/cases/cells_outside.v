// Three cells outside the list: a fractional drive, a six-input AO gate and an SLVT flop
module cells_outside (clk, a, b, c, d, e, f, y);
  input clk, a, b, c, d, e, f;
  output y;
  wire clk_root, nand_out, mux_out;

  BUFx4_ASAP7_75t_R u_clock_root (.A(clk), .Y(clk_root));
  NAND2xp5_ASAP7_75t_R u_nand (.A(a), .B(b), .Y(nand_out));
  AO222x2_ASAP7_75t_R u_mux (.A1(nand_out), .A2(c), .B1(d), .B2(e), .C1(f), .C2(a), .Y(mux_out));
  DFFHQNx1_ASAP7_75t_SL u_flop (.CLK(clk_root), .D(mux_out), .QN(y));
endmodule
