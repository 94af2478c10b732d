`timescale 1ns/1ps

module reset_x_eco2_tb;

  reset_x_tb bench ();

  // statistics switch of release 1.4, from the patched RTL or, on the eco netlist, from the spare flops that the
  // mapping names (SHADOW_STATS_OFF_n and FRAME_STATS_OFF_n); a spare flop's only output is QN
  logic [3:0] shadow_stats_off;
  logic [3:0] frame_stats_off;

`ifdef RESET_X_NETLIST
  assign shadow_stats_off = ~{bench.dut.`SHADOW_STATS_OFF_3.QN, bench.dut.`SHADOW_STATS_OFF_2.QN,
                              bench.dut.`SHADOW_STATS_OFF_1.QN, bench.dut.`SHADOW_STATS_OFF_0.QN};
  assign frame_stats_off = ~{bench.dut.`FRAME_STATS_OFF_3.QN, bench.dut.`FRAME_STATS_OFF_2.QN,
                             bench.dut.`FRAME_STATS_OFF_1.QN, bench.dut.`FRAME_STATS_OFF_0.QN};
`else
  assign shadow_stats_off = bench.dut.u_config.shadow_stats_off;
  assign frame_stats_off = bench.dut.u_config.frame_stats_off;
`endif

  // sampled where the bench releases both resets and starts to watch the outputs
  initial begin
    int reset_cycles;

    if (!$value$plusargs("reset_cycles=%d", reset_cycles))
      reset_cycles = 16;
    @(posedge bench.watching);
    $display("at the release of a %0d-cycle reset: shadow_stats_off %b, frame_stats_off %b",
             reset_cycles, shadow_stats_off, frame_stats_off);
    if ($isunknown({shadow_stats_off, frame_stats_off}) || {shadow_stats_off, frame_stats_off} != 8'd0) begin
      $display("MISS reset_x_eco2 statistics switch not 0 after a %0d-cycle reset: shadow_stats_off %b, frame_stats_off %b",
               reset_cycles, shadow_stats_off, frame_stats_off);
      $error("statistics switch not reset");
    end
    else begin
      $display("RESET X ECO2 PASS");
    end
  end

endmodule
