`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam real PERIOD_NS = 10.0;
  localparam int PATTERN_BITS = 256;

  // both clocks at the shift period, in phase
  logic clock = 1'b0;

  always #(PERIOD_NS / 2.0) clock = ~clock;

  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [31:0] m_pix_tdata;
  logic [3:0]  m_pix_tuser;
  logic        m_pix_tlast;
  logic        m_pix_tvalid;
  logic        s_pix_tready;
  logic [63:0] m_stat_tdata;
  logic [3:0]  m_stat_tuser;
  logic        m_stat_tlast;
  logic        m_stat_tvalid;

  portia_lsc dut (
    .pix_clk       (clock),
    .pix_rst_n     (1'b1),
    .noc_clk       (clock),
    .noc_rst_n     (1'b1),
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
    .m_stat_tready (1'b0),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  int length [CHAINS];
  int spares [CHAINS];
  bit sent [CHAINS][$];

  initial begin
    int longest;
    int cycles;
    int compared [CHAINS];
    int wrong [CHAINS];
    int first_wrong [CHAINS];
    int unknown [CHAINS];
    string broken_list;

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $fatal(1, "no length for scan chain %0d", chain);
      end
      // spare registers shift like every other flop and are counted in the length, and listed apart because
      // an eco can give them a function
      if (!$value$plusargs($sformatf("spares%0d=%%d", chain), spares[chain])) spares[chain] = 0;
      longest = (length[chain] > longest) ? length[chain] : longest;
      compared[chain] = 0;
      wrong[chain] = 0;
      first_wrong[chain] = -1;
      unknown[chain] = 0;
    end
    cycles = longest + PATTERN_BITS;

    // a bit enters each chain before every rising edge; each scan flop gives QN to the next one, so a chain
    // of odd length returns its input inverted
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int index;
        bit expected;
        index = cycle - length[chain];
        if (index >= 0) begin
          expected = sent[chain][index] ^ bit'(length[chain] % 2);
          compared[chain]++;
          unknown[chain] += $isunknown(scan_out[chain]);
          if (scan_out[chain] !== expected) begin
            wrong[chain]++;
            if (first_wrong[chain] < 0) first_wrong[chain] = index;
          end
        end
        scan_in[chain] = 1'($urandom);
        sent[chain].push_back(scan_in[chain]);
      end
    end

    broken_list = "";
    $display("chain  length  spares  inverted  compared  wrong  unknown  first_wrong");
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("%5d  %6d  %6d  %8s  %8d  %5d  %7d  %11d", chain, length[chain], spares[chain],
               (length[chain] % 2) ? "yes" : "no", compared[chain], wrong[chain], unknown[chain], first_wrong[chain]);
      if (wrong[chain] != 0 || compared[chain] < PATTERN_BITS)
        broken_list = {broken_list, (broken_list == "") ? "" : ",", $sformatf("%0d", chain)};
    end
    if (broken_list != "") begin
      $display("broken chains %s", broken_list);
      $display("MISS scan_chains broken (chains %s)", broken_list);
      $error("scan shift failed");
    end
    else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end

endmodule
