`timescale 1ns/1ps

module reset_x_tb;

  localparam real PIX_PERIOD_NS = 0.8;
  localparam real NOC_PERIOD_NS = 1.25;
  localparam int WATCH_CYCLES = 200;

  // clocks
  logic pix_clk = 1'b0;
  logic noc_clk = 1'b0;

  always #(PIX_PERIOD_NS / 2.0) pix_clk = ~pix_clk;
  always #(NOC_PERIOD_NS / 2.0) noc_clk = ~noc_clk;

  // design, with every input known and both streams idle
  logic        pix_rst_n = 1'b0;
  logic        noc_rst_n = 1'b0;
  logic [31:0] m_pix_tdata;
  logic [3:0]  m_pix_tuser;
  logic        m_pix_tlast;
  logic        m_pix_tvalid;
  logic        s_pix_tready;
  logic [63:0] m_stat_tdata;
  logic [3:0]  m_stat_tuser;
  logic        m_stat_tlast;
  logic        m_stat_tvalid;
  logic [7:0]  scan_out;

  portia_lsc dut (
    .pix_clk       (pix_clk),
    .pix_rst_n     (pix_rst_n),
    .noc_clk       (noc_clk),
    .noc_rst_n     (noc_rst_n),
    .s_pix_tdata   (32'd0),
    .s_pix_tuser   (5'd0),
    .s_pix_tlast   (1'b0),
    .s_pix_tvalid  (1'b0),
    .s_pix_tready  (s_pix_tready),
    .m_pix_tdata   (m_pix_tdata),
    .m_pix_tuser   (m_pix_tuser),
    .m_pix_tlast   (m_pix_tlast),
    .m_pix_tvalid  (m_pix_tvalid),
    .m_stat_tdata  (m_stat_tdata),
    .m_stat_tuser  (m_stat_tuser),
    .m_stat_tlast  (m_stat_tlast),
    .m_stat_tvalid (m_stat_tvalid),
    .m_stat_tready (1'b1),
    .scan_en       (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  // unknown samples of each control output after the release
  int unknown_tready;
  int unknown_pix_valid;
  int unknown_pix_last;
  int unknown_pix_user;
  int unknown_stat_valid;
  int unknown_stat_last;
  int unknown_stat_user;
  logic watching = 1'b0;

  always @(negedge pix_clk) begin
    if (watching) begin
      unknown_tready += $isunknown(s_pix_tready);
      unknown_pix_valid += $isunknown(m_pix_tvalid);
      unknown_pix_last += $isunknown(m_pix_tlast);
      unknown_pix_user += $isunknown(m_pix_tuser);
    end
  end

  always @(negedge noc_clk) begin
    if (watching) begin
      unknown_stat_valid += $isunknown(m_stat_tvalid);
      unknown_stat_last += $isunknown(m_stat_tlast);
      unknown_stat_user += $isunknown(m_stat_tuser);
    end
  end

  initial begin
    int reset_cycles;
    string unknown_outputs;

    // both resets are held for the given number of cycles of each clock, then released together
    if (!$value$plusargs("reset_cycles=%d", reset_cycles))
      reset_cycles = 16;
    fork
      repeat (reset_cycles) @(posedge pix_clk);
      repeat (reset_cycles) @(posedge noc_clk);
    join
    @(negedge pix_clk);
    pix_rst_n = 1'b1;
    noc_rst_n = 1'b1;
    watching = 1'b1;
    repeat (WATCH_CYCLES) @(posedge pix_clk);
    watching = 1'b0;

    $display("reset held %0d cycles of each clock, outputs watched for %0d pix_clk cycles after the release",
             reset_cycles, WATCH_CYCLES);
    $display("unknown samples: s_pix_tready %0d, m_pix_tvalid %0d, m_pix_tlast %0d, m_pix_tuser %0d",
             unknown_tready, unknown_pix_valid, unknown_pix_last, unknown_pix_user);
    $display("unknown samples: m_stat_tvalid %0d, m_stat_tlast %0d, m_stat_tuser %0d",
             unknown_stat_valid, unknown_stat_last, unknown_stat_user);
    unknown_outputs = "";
    if (unknown_tready != 0) unknown_outputs = {unknown_outputs, " s_pix_tready"};
    if (unknown_pix_valid != 0) unknown_outputs = {unknown_outputs, " m_pix_tvalid"};
    if (unknown_pix_last != 0) unknown_outputs = {unknown_outputs, " m_pix_tlast"};
    if (unknown_pix_user != 0) unknown_outputs = {unknown_outputs, " m_pix_tuser"};
    if (unknown_stat_valid != 0) unknown_outputs = {unknown_outputs, " m_stat_tvalid"};
    if (unknown_stat_last != 0) unknown_outputs = {unknown_outputs, " m_stat_tlast"};
    if (unknown_stat_user != 0) unknown_outputs = {unknown_outputs, " m_stat_tuser"};
    if (unknown_outputs != "") begin
      $display("MISS reset_x unknown after a %0d-cycle reset:%s", reset_cycles, unknown_outputs);
      $error("control outputs unknown after reset");
    end
    else begin
      $display("RESET X PASS");
    end
    $finish;
  end

endmodule
