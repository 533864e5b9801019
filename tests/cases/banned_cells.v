module slrx (a, clk, y);
  input a;
  input clk;
  output y;
  wire n1;
  wire n2;
  NAND2xp33_ASAP7_75t_R u_nand (.A(a), .B(a), .Y(n1));
  SDFHx1_ASAP7_75t_SL u_flop (.CLK(clk), .D(n1), .SE(a), .SI(a), .QN(n2));
  INVx1_ASAP7_75t_L u_inv (.A(n2), .Y(y));
endmodule
