Revision C timing plan at 800 ps
================================

Revision C is the 1.25 GHz grade of the block: ``pix_clk`` at 800 ps and the crossing bound at 800 ps, with release 1.4's statistics switch in the sources. Before any RTL change, revision B's RTL with the switch (commit d0daecc) was synthesized and placed at 800 ps with revision B's floorplan and flow (run revc-trial). This record gives the worst placed path of each unit from that run, the plan that followed, and the budgets that the plan rests on.

Trial run
---------

Synthesis gave 47,119 instances (9.9% SLVT) and estimated the clock missed by 18 ps. After placement and its repair the layout held 9,728.1 um2 of standard cells at 54.6% utilization and 11.7% SLVT. Setup at SS (scan flops, clock gates, OCV, 4% aging, 27 ps uncertainty, ideal clocks) was -15.0 ps with 2 failing ends (TNS -21.3 ps), ``noc_clk`` +30.7 ps.

``scripts/unit_paths.tcl`` times the placed database with the placement estimate, takes the worst path into every end, and sorts the ends by unit and step from the end register's name (ports and crossings by the path's clocks and ports). Levels count the cells after the launch register, and the wire share is the part of the data delay spent between a driver and the next input pin. The ``< 40 ps`` column counts the unit's ends within 5% of the period::

    unit                   slack  failing  <40ps  levels  data  wire  start -> end
    stats_read_accumulate  -15.0    2       10      13    500.3   4%  u_stats.g_part[2].u_ram.u_macro/rd_out[7] -> u_stats.write_record[161]
    search_lanes             3.2    0      170      20    669.8   1%  u_search.pass_camera[1] -> u_search.u_reference.coordinate_high_1[13]
    stats_ratio              6.9    0       17      19    658.3   0%  u_stats.reciprocal_2[1] -> u_stats.ratio_low_3[20]
    lane_vertical_sum        7.2    0        5      21    668.8   0%  g_lane[0].u_lane.vertical_rows_7[37] -> gain_8[15]
    lane_pixel_multiply      7.4    0       20      17    661.8   0%  g_lane[0].u_lane.pixel_8[2] -> product_low_9[22]
    lane_horizontal_sum      7.5    0       14      19    651.9   0%  g_lane[0].u_lane.negative_u_5[3] -> bottom_6[15]
    stats_square             7.5    0       12      19    657.2   0%  u_stats.ratio_5[9] -> square_high_6[12]
    lane_rounding           11.0    0        6      19    656.4   0%  g_lane[1].u_lane.product_low_9[8] -> rounded_10[17]
    lane_horizontal_rows    23.1    0       14      18    638.4   1%  g_lane[1].u_lane.channel_4[1] -> bottom_rows_5[70]
    statistics_ports        30.7    0        5      17    474.3   5%  m_stat_tready -> u_stat_out.m_stat_tdata[49]
    input_unit              35.0    0        6      21    643.6   2%  u_input.input_user[1] -> u_input.beat_address[7]
    mesh_read_and_cache     50.8    0        0      16    591.9   6%  u_search.search_read_column[2] -> mesh macro addr_in[7]
    lane_coordinate_step    56.0    0        0      17    615.5   1%  u_input.input_user[0] -> u_input.next_coordinate[18]
    lane_vertical_rows      61.8    0        0      16    610.5   1%  g_lane[1].u_lane.top_6[16] -> vertical_rows_7[33]
    top_level               68.8    0        0      19    591.4   2%  u_search.select_camera[0] -> root clock gate ENA
    stream_out_and_fifo     90.7    0        0      16    583.9   1%  read pointer synchronizer -> u_stats.record_carried[5]
    scan_ports             159.0    0        0       5    192.9   7%  u_mesh_store.search_read_valid -> scan_out[1]
    pixel_output_ports     180.6    0        0       5    171.4   5%  u_input.ready -> s_pix_tready
    stats_other            185.3    0        0      12    480.7   1%  u_stats.beat[7][60] -> u_stats.column_mask[40]
    clock_crossings        206.1    0        0       4    187.1  10%  pix_rst_n -> u_sync_pix_reset_noc.stage_reg[0]
    pixel_input_ports      206.7    0        0       4    167.7  12%  s_pix_tvalid -> u_input.input_valid
    configuration          247.7    0        0       8    423.9   4%  pixel reset synchronizer -> u_config.shadow[237]

Every path is bound by logic: 16 to 21 levels and at most 10% of the delay in wires. The placement's repair sized each unit up to a few picoseconds above zero, at the cost of 1.9 points of SLVT share and 1,148 um2 over global placement. The one unit that it could not close starts at a macro: the statistics macros give their data 218 ps after the clock in their typical-only view, 248.5 ps with the grade's 14% late derate on macros (10% and the 4% aging), before the first-write select and the seven adders of the record (26 to 31 bits) run.

Plan
----

The correction latency stays at 12 cycles. No step of the correction lanes misses, and each has at most 20 ends within 5% of the period after the placement's repair, so a stage there would move the SoC's matched delay for no timing need. The same holds for the search lanes, the ratio and square of the statistics unit, the mesh read buses and node caches, stream-out, configuration and the ports.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Unit
     - Cause
     - Fix
   * - statistics read-accumulate-write
     - the macro's clock to output (248.5 ps with the derate, DR-38) and a 31-bit add in one cycle into ``write_record``
     - a register beside the macros: the stored record (after the first-write select), the line sums, the column's B-line bit and the address are registered when the read data returns, and the adders run in the write cycle straight into ``wd_in``. The write keeps its cycle, address and data, so the schedule, the acceptance of a block end, stream-out's wait and the short-line rule are unchanged. ``write_record`` (197 bits) gives way to ``write_stored`` (197) and the sums (88).
   * - mesh write data (repair, not timing)
     - 64 nets each drive the ``wd_in`` pin of all 16 mesh macros in both rows, 353 um of span, and take about 2,000 of the layout's slew repair buffers (29 to 34 buffers or inverters each in run revc-1)
     - one copy of the write data register for each parity class (4 x 64 flops), each driving only the four macros of its class, which stand together. The copies load in the same cycle as the register they replace, so writes keep their slot. Tried in run revc-2 and not taken (below).
   * - search lanes
     - the coordinate multiply after the camera select of the pass, 20 levels; 170 ends within 5%
     - none at this grade. The search has no latency bound, so a stage after the camera select is the next step if the routed layout misses.
   * - correction lanes
     - two interpolation sums, the pixel multiply and the rounding, 17 to 21 levels each
     - none at this grade. The next step of speed would rebalance stages 9 to 11 (partial products in 9, the carry-propagate add in 10, rounding and clipping in 11) before it adds a stage.

Budgets at 800 ps
-----------------

- Register to register between gated regions: 800 ps less 27 ps of uncertainty, the scan flop's clock to output and setup (about 100 to 130 ps), and the derates on the clock branches that launch and capture do not share (about 30 ps) leaves about 610 ps of logic after derate, 560 ps before.
- Macro read: 218 ps clock to output, 248.5 ps with the 14% late derate, so a path from ``rd_out`` has about 496 ps with ideal clocks and the scan flop's 28.4 ps setup, about 466 ps after the clock-branch derates. Macro inputs need 50 ps of setup, which the timer does not derate.
- Pixel input: 360 ps outside, so 413 ps remain inside after uncertainty for the port buffer, the wire and the input register's setup (27.3 ps), about 386 ps for buffer and wire.
- Pixel output: 360 ps outside, so the output register's clock to output and the wire to the east pins have 413 ps.
- Statistics: ``noc_clk`` is unchanged at 1.25 ns with 680 ps outside, 543 ps inside with setup.
- Crossings: the Gray pointers, the FIFO words and the reset inputs into the other domain's synchronizer are bounded to 800 ps. A reset input's 360 ps of input delay and the 27 ps of uncertainty count inside the bound, which leaves about 393 ps. A Gray pointer changes at most every 3.2 ns (pixel side) or 5 ns (NoC side), and a FIFO word is read at least three ``noc_clk`` cycles after the pointer that shows it.

The review of this plan (rows DR-37 to DR-40 in ``doc/design_review.rst``) found no fault in either planned RTL change and corrected the macro and port figures above. It also found that stream-out now sends a record a little faster than the NoC side takes one (DR-37), which the documents now state.

Runs on the plan
----------------

Every run below is the full flow at eight threads from synthesis to the ECO stage (about 6 minutes), judged at placement and global route, with the sign-off of the one that was kept. Setup is at SS, worst negative slack of ``pix_clk`` from the stage reports.

.. list-table::
   :header-rows: 1
   :widths: 12 34 9 9 9 9 9 9

   * - Run
     - Change
     - Placed (ps)
     - Tree (ps)
     - Global route (ps)
     - ECO (ps)
     - Area (um2)
     - Slew repair
   * - revc-trial
     - revision B's RTL with the switch
     - -15.0
     -
     -
     -
     - 9,728 placed
     -
   * - revc-1
     - statistics register beside the macros
     - +0.6
     - -81.7
     - +10.8
     - +6.8
     - 10,408
     - 9,291
   * - revc-2
     - revc-1 and the mesh write data copies
     - -2.6
     - -44.1
     - -47.3
     - -8.8
     - 10,782
     - 7,887
   * - revc-3
     - revc-2, placement repair without buffering
     - -21.8
     - -87.3
     - -18.1
     -
     - 10,366 at global route
     -
   * - revc-d55
     - revc-1 at placement density 0.55
     - -3.4
     - -73.6
     - +10.4
     -
     - 10,509 at global route
     -
   * - revc-d75
     - revc-1 at placement density 0.75
     - -8.1
     - -44.7
     - +0.1
     -
     - 10,464 at global route
     -

The register beside the statistics macros closed the read-accumulate-write path: at global route of revc-1 it reads +12.2 ps on the write cycle into ``wd_in`` (15 levels), and the read-return cycle is no longer among the worst. Sign-off of revc-1 (signoff-14) passed every check but the record of figures, with setup at SS +12.3 ps, hold at FF +3.8 ps, 18.32 mW of standard-cell power and 10,408 um2 of standard-cell area.

The mesh write data copies did what they were for: 1,404 fewer slew repair cells, since each copy net reaches four macros of one class. But the netlist with them took synthesis's medium-effort build, which its estimate rated 1.5% better, and in that build the adders of the statistics write cycle came out as ripple adders (29 levels, -47.4 ps at global route). Placement's repair then spent 13,497 buffers on 71 ends after sizing, and the layout held 12,909 setup repair cells against 3,867. Run revc-3 took buffering out of the placement's repair for the same netlist and ended worse at global route. The copies are not in revision C, and DR-40 records why.

Placement density moved neither slack nor area for the better: 0.55 took the cells about 15 um further into the empty west (the west edge of the placed cells moved from about 52 um to 37 um) at 109 um2 more area and no better slack, and 0.75 left 10 ps less slack at global route. The stock 0.65 stays.

The clock tree stage reads worst in every run (-44 to -92 ps), and the repair at global route recovers it. In revc-1 the worst path there runs from the statistics unit's sums (``u_stats.sums_red[4]``) to the search unit's logarithm step (``u_search.sums_mantissa_1[6]``), between two root-gated regions, at -89.9 ps before the stage's repair.
