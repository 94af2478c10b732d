Register paths after the scan reorder
=====================================

Release 1.0 stitches the scan chains by clock gate within each strip, as described in the record Instance classes, section Chain order by clock gate. An earlier layout of the same netlist, stitched by location only and otherwise built by nearly the same flow, had its worst ``pix_clk`` register-to-register setup slack at about +38 ps at SS in sign-off, against +14.8 ps in release 1.0. This record finds where that slack went.

Method
------

Both final layouts were timed at SS with the functional constraints, propagated clocks and each layout's own flow extraction, so that both come from the same extractor. The 200 worst ``pix_clk`` register-to-register endpoints of release 1.0 were taken, one path an end, and the worst path to the same end was timed in the earlier layout. Every end was found there by name. The slack of each path was split as

    slack = period + capture latency + CRPR - uncertainty - setup time - launch latency - data path delay

where the data path runs from the launching clock pin to the D pin. Its delay was split into cells (increments at output pins, clock to Q included) and wires (increments at input pins). Repair cells are counted by name (``rebuffer``, ``remap``, ``load_slew``, ``hold``), and the nearest clock gate and leaf buffer of each register were found by walking up from its clock pin.

Results
-------

Over the 200 ends release 1.0 ranges from +10.4 to +51.1 ps. 183 of them have less slack than in the earlier layout. The clock terms are equal within a picosecond, and the loss is in the cell delay of the data path:

.. list-table:: Means over the 200 ends (ps)
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Earlier layout
     - Change
   * - slack
     - 40.88
     - 59.47
     - -18.58
   * - launch clock latency
     - 304.42
     - 297.52
     - +6.90
   * - capture clock latency
     - 250.75
     - 244.52
     - +6.23
   * - CRPR credit
     - 34.91
     - 33.92
     - +0.99
   * - capture latency + CRPR - launch latency
     - -18.76
     - -19.08
     - +0.32
   * - setup time
     - 21.59
     - 21.92
     - -0.33
   * - data path delay
     - 800.78
     - 781.54
     - +19.24
   * - of which cells
     - 795.53
     - 775.58
     - +19.95
   * - of which wires
     - 5.24
     - 5.96
     - -0.71
   * - setup-repair cells on the path
     - 9.86
     - 10.99
     - -1.13

The ends lie in the arithmetic of the gain units and the reference path of the search, the statistics, and the correction lanes:

.. list-table::
   :header-rows: 1

   * - Unit
     - Ends
   * - ``u_search.g_lane[0].u_lane.u_gain``
     - 40
   * - ``u_search.u_reference``
     - 35
   * - ``u_search.g_lane[1].u_lane.u_gain``
     - 29
   * - ``u_stats``
     - 28
   * - ``g_lane[1].u_lane``
     - 25
   * - ``g_lane[0].u_lane``
     - 16
   * - ``u_search.g_lane[0].u_lane``, ``u_search.g_lane[1].u_lane``
     - 20
   * - ``u_search``, ``u_input``
     - 7

The capture registers sit directly under the root gates ``u_gate_search`` (107 ends), ``u_gate_correct`` (42) and ``u_gate_stats`` (17), and under local clock gates (34, at most two ends a gate), the same in both layouts. Launch and capture share their nearest clock gate on 164 paths in release 1.0 and on 162 in the earlier layout, and they hang on different leaf buffers on 196 and 197 paths. The skew structure of these paths is therefore the same in both layouts.

The 20 worst ends of release 1.0 (ps; latencies and CRPR of release 1.0, data path as cells + wires, repair cells as release 1.0 / earlier layout):

.. list-table::
   :header-rows: 1

   * - End (D pin)
     - Slack 1.0
     - Slack earlier
     - Launch
     - Capture
     - CRPR
     - Data 1.0
     - Data earlier
     - Repair cells
   * - ``u_search.g_lane[1].u_lane.u_gain.gain_5[15]``
     - 10.4
     - 172.1
     - 298.0
     - 245.0
     - 43.3
     - 836.2 + 2.1
     - 673.9 + 2.8
     - 13 / 15
   * - ``u_search.g_lane[0].u_lane.u_gain.vertical_high_4[19]``
     - 15.5
     - 55.8
     - 304.3
     - 246.2
     - 25.6
     - 806.4 + 4.3
     - 761.2 + 6.9
     - 12 / 12
   * - ``u_stats.square_high_6[22]``
     - 17.0
     - 57.2
     - 310.1
     - 246.6
     - 47.7
     - 823.0 + 2.9
     - 769.2 + 3.6
     - 11 / 10
   * - ``u_search.g_lane[0].u_lane.square_low[15]``
     - 19.9
     - 62.2
     - 300.8
     - 253.1
     - 25.6
     - 812.5 + 4.3
     - 758.3 + 5.4
     - 15 / 16
   * - ``u_stats.square_high_6[18]``
     - 22.1
     - 44.8
     - 310.1
     - 246.8
     - 47.7
     - 824.5 + 2.9
     - 788.3 + 3.5
     - 8 / 8
   * - ``u_search.g_lane[0].u_lane.u_gain.vertical_difference_3[16]``
     - 22.5
     - 60.1
     - 306.3
     - 250.3
     - 38.5
     - 824.2 + 2.5
     - 767.2 + 4.0
     - 12 / 13
   * - ``u_stats.ratio_low_3[16]``
     - 22.7
     - 53.0
     - 303.6
     - 250.2
     - 47.5
     - 826.8 + 3.1
     - 791.6 + 3.1
     - 12 / 16
   * - ``u_search.u_reference.coordinate_high_1[15]``
     - 23.1
     - 63.1
     - 298.7
     - 250.8
     - 25.6
     - 802.7 + 9.6
     - 763.0 + 9.4
     - 7 / 10
   * - ``u_search.g_lane[0].u_lane.square_high[15]``
     - 23.4
     - 58.3
     - 298.9
     - 243.9
     - 25.6
     - 801.1 + 5.7
     - 768.4 + 6.1
     - 12 / 14
   * - ``u_search.u_reference.coordinate_high_1[13]``
     - 24.2
     - 66.0
     - 298.7
     - 250.0
     - 25.6
     - 808.5 + 9.5
     - 776.9 + 9.3
     - 7 / 8
   * - ``u_search.g_lane[0].u_lane.u_gain.bottom_high_2[19]``
     - 24.4
     - 40.1
     - 306.7
     - 248.8
     - 46.8
     - 820.8 + 3.4
     - 780.5 + 3.2
     - 8 / 10
   * - ``u_search.g_lane[0].u_lane.u_gain.bottom_high_2[18]``
     - 24.8
     - 49.3
     - 306.7
     - 248.7
     - 46.8
     - 817.8 + 5.0
     - 771.2 + 3.1
     - 8 / 7
   * - ``u_search.g_lane[0].u_lane.u_gain.vertical_difference_3[13]``
     - 26.4
     - 61.8
     - 306.3
     - 251.6
     - 38.5
     - 814.5 + 2.2
     - 758.5 + 3.7
     - 12 / 13
   * - ``u_search.g_lane[1].u_lane.square_high[15]``
     - 27.0
     - 46.2
     - 298.6
     - 249.5
     - 25.6
     - 804.4 + 3.9
     - 772.6 + 7.1
     - 13 / 15
   * - ``u_search.g_lane[0].u_lane.u_gain.vertical_difference_3[15]``
     - 27.3
     - 60.5
     - 306.3
     - 250.3
     - 38.5
     - 818.4 + 2.5
     - 766.0 + 4.0
     - 12 / 13
   * - ``g_lane[0].u_lane.top_6[14]``
     - 27.9
     - 63.6
     - 306.8
     - 252.0
     - 31.6
     - 805.1 + 2.9
     - 776.5 + 3.1
     - 13 / 12
   * - ``u_search.g_lane[0].u_lane.u_gain.vertical_high_4[18]``
     - 28.1
     - 57.4
     - 304.3
     - 246.2
     - 25.6
     - 794.1 + 4.1
     - 758.8 + 6.9
     - 10 / 11
   * - ``g_lane[0].u_lane.top_6[15]``
     - 28.1
     - 61.0
     - 306.8
     - 252.0
     - 31.6
     - 804.0 + 2.9
     - 779.0 + 3.7
     - 14 / 14
   * - ``u_search.g_lane[0].u_lane.square_high[14]``
     - 28.2
     - 57.3
     - 298.9
     - 243.4
     - 25.6
     - 795.2 + 5.6
     - 768.5 + 6.1
     - 11 / 13
   * - ``u_stats.ratio_low_3[19]``
     - 28.7
     - 50.6
     - 303.6
     - 249.9
     - 47.5
     - 818.4 + 3.6
     - 792.4 + 3.1
     - 10 / 14

Cause
-----

The slack was lost in the cells of the data path, not in clock skew or wires. On the worst path (``gain_5[15]`` of the lane 1 gain unit, from the same register in both layouts) the data path is 161.7 ps longer in release 1.0, and 11 of its 21 synthesized cells (one AND2 and ten FAx1 of the carry chain) are LVT where the earlier layout has SLVT. In release 1.0 they were still SLVT after the clock-tree stage and became LVT in the global-route stage. That stage's setup repair ends with a step that sizes all cells together for slack and area. In release 1.0 this step resized 2,489 cells (658 up, 471 down, 1,360 Vt swaps), and the WNS that the repair tracks went from 16.8 to 7.2 ps. In the earlier layout the same step was taken back and resized nothing::

    release 1.0, global route
       2f |       0 |    2489 |        0 |      0 |    18 |    +0.0% |    7.244 |       -0.0 |      1 | u_stats.square_high_6\[22\]$_DFF_P_/D
    earlier layout, global route
      2fx |       0 |       0 |        0 |      0 |     0 |    +0.0% |   18.806 |        0.0 |      0 | g_lane\[0\].u_lane.bottom_rows_5\[51\]$_DFF_P_/D

In the stage reports, setup WNS at SS after global route was 9.4 ps in release 1.0 against 23.9 ps in the earlier layout, after 26.2 and 25.0 ps at the clock tree. The SLVT share fell from 9.69% to 8.93% over the global-route stage of release 1.0, more than its 1,181 new hold buffers account for. The chain order changes the scan links and their hold buffers, not these functional paths. The data show that the two setup repairs stopped at different points on the same logic, and they do not show a mechanism by which the chain order itself lengthens these paths.

Repair cells
------------

Release 1.0 needs fewer setup-repair cells on these paths, 9.86 a path against 10.99. Its clock-tree stage closed setup by sizing alone. The first sizing pass left four ends failing, the buffering passes were taken back, and 9,049 cells were resized. In the earlier layout the first sizing pass left 44 ends failing, with a WNS of -12.6 ps. The repair then ran buffering passes that inserted 2,618 buffers, removed 2,079 and resized 34,883 cells, and ended at +26.5 ps. Over the whole layout the setup-repair instances (``rebuffer`` and ``remap``, global placement's own included) number 24,283 in release 1.0 and 24,583 in the earlier layout, and the hold buffers 3,700 and 7,642. Repair instances are numbered anew in every run, so they were compared by count and not by name. Both repairs aim at ``SETUP_SLACK_MARGIN`` (0 ps), so the slack left above it is not a target of the flow and differs from run to run.

Reproducing
-----------

``make -f Makefile -f scripts/correlation.mk path-compare`` writes ``path_compare.rpt`` in ``PATH_DIR`` from ``PATH_LAYOUT_DB`` and ``PATH_LAYOUT_SPEF`` (the layout studied, here release 1.0) and ``PATH_BASE_DB`` and ``PATH_BASE_SPEF`` (the layout compared with), with ``PATH_COUNT`` (200) ends and ``PATH_DETAIL`` (20) shown side by side. It ran with four threads. The script stops with an error on a missing input, on an unparsed table line, on a path whose parts do not add up to its arrival, and when fewer than 90% of the ends are found in the second layout.

Not checked
-----------

Both layouts were timed with the flow's extraction, not with sign-off's. Release 1.0's worst path reads +10.4 ps here against +14.8 ps in sign-off. The earlier layout's own worst paths are not among the 200 (its flow report gives +28.5 ps at SS). The Vt of every cell was compared only on the worst path, and for the other paths only the count of SLVT, LVT and RVT cells on each path was compared (18.04, 9.49 and 1.23 in release 1.0 against 18.95, 8.96 and 1.00).
