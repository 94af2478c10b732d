module repair_causes_bad(pix_clk, a, b, y);
  input pix_clk;
  input a;
  input b;
  output y;
  wire d;
  NAND2xp5_ASAP7_75t_R _000001_ (
    .A(a),
    .B(b),
    .Y(d)
  );
  DFFHQNx1_ASAP7_75t_L first_reg (
    .CLK(pix_clk),
    .D(d),
    .QN()
  );
  DFFHQNx1_ASAP7_75t_L second_reg (
    .CLK(pix_clk),
    .D(d),
    .QN(y)
  );
endmodule
