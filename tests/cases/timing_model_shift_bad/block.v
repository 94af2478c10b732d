module timing_model_shift_bad (clk, scan_en, din, dout);
  input clk;
  input scan_en;
  input din;
  output dout;

  wire clk_buffered;
  wire clk_gated;
  wire din_buffered;
  wire first_q;
  wire second_d;
  wire second_q;

  BUFx4_ASAP7_75t_R u_clock (.A(clk), .Y(clk_buffered));
  ICGx1_ASAP7_75t_R u_gate (.CLK(clk_buffered), .ENA(first_q), .SE(scan_en), .GCLK(clk_gated));
  BUFx2_ASAP7_75t_R u_input (.A(din), .Y(din_buffered));
  DFFHQNx1_ASAP7_75t_R u_first (.CLK(clk_buffered), .D(din_buffered), .QN(first_q));
  INVx1_ASAP7_75t_R u_middle (.A(first_q), .Y(second_d));
  DFFHQNx1_ASAP7_75t_R u_second (.CLK(clk_gated), .D(second_d), .QN(second_q));
  BUFx2_ASAP7_75t_R u_output (.A(second_q), .Y(dout));
endmodule
