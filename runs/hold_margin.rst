Hold margin of the layout stages
================================

The clock-tree and global-route stages repair hold to ``HOLD_SLACK_MARGIN`` (10 ps) on top of the 8 ps hold uncertainty, each against its own estimate of the wires: the placement estimate after the clock tree, the global routes after global route. The ECO stage repairs hold on the extracted routed layout to ``ECO_HOLD_SLACK_MARGIN`` (0). This record measures, on the release 1.0 layout, how far sign-off's hold slack at FF falls below each stage's estimate, and derives from it the margin that each stage needs. No setting was changed.

Method
------

Every hold end was timed at FF with propagated clocks and the functional constraints, once with ``scan_en`` held at 0 and once with it free, as the stages' hold repair sees the shift paths. Four timings were made:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Timing
     - Layout and parasitics
   * - clock tree
     - end of the clock-tree stage, ``estimate_parasitics -placement``
   * - global route
     - end of the global-route stage, ``estimate_parasitics -global_routing``
   * - sign-off
     - final layout with sign-off's FF parasitics
   * - flow extraction
     - final layout with the ECO stage's own extraction

Ends are matched by name. A stage's estimate is compared with the final layout only where the end's cone is the same in both. The cone of an end holds every cell behind it back to registers, macros and ports, every load of every net in it, and the clock network of the end and of each launching register up to the clock port. A cone is taken as changed when a cell in it was added, removed or resized, or when a load was added to one of its nets. It is also taken as changed when one of those cells was moved. Between the stages the flow added hold buffers (2,399 after the clock tree, 1,181 more at global route, 120 in the ECO) and resized cells, so many cones changed:

.. list-table::
   :header-rows: 1

   * - Comparison
     - Ends
     - Cells changed
     - Only placement changed
     - Unchanged
   * - clock tree to final
     - 41,676
     - 23,844
     - 2,659
     - 15,173
   * - global route to final
     - 41,676
     - 14,131
     - 0
     - 27,545

Of the 41,676 ends, 28,133 are timed with ``scan_en`` at 0. Freeing ``scan_en`` adds 13,543 scan-enable ends of registers and clock gates. Every one of them changed in the ECO stage, and none had an estimate under 20 ps. The figures for data, scan and macro ends are therefore the same in both modes, and the tables below hold for both.

Sign-off against the stage estimates
------------------------------------

Differences are sign-off slack minus the stage's estimate in ps, over ends with an unchanged cone. Percentiles are by nearest rank, and the worst is the most negative difference.

.. list-table:: Global route to sign-off
   :header-rows: 1

   * - Ends
     - Estimate
     - Count
     - Mean
     - SD
     - 0.1%
     - 1%
     - 5%
     - 50%
     - 95%
     - Worst
   * - all
     - under 20 ps
     - 10,423
     - -0.26
     - 0.49
     - -2.77
     - -1.68
     - -1.05
     - -0.25
     - 0.47
     - -3.50
   * - all
     - any
     - 27,545
     - -1.00
     - 2.06
     - -16.54
     - -9.89
     - -4.87
     - -0.45
     - 0.74
     - -34.28
   * - D pins
     - under 20 ps
     - 924
     - -0.26
     - 0.89
     - -3.17
     - -2.65
     - -1.66
     - -0.31
     - 1.25
     - -3.17
   * - D pins
     - any
     - 12,501
     - -1.12
     - 1.87
     - -13.41
     - -7.96
     - -4.64
     - -0.69
     - 1.09
     - -16.95
   * - SI pins
     - under 20 ps
     - 9,488
     - -0.26
     - 0.43
     - -2.30
     - -1.50
     - -0.96
     - -0.25
     - 0.37
     - -3.50
   * - SI pins
     - any
     - 13,050
     - -0.31
     - 0.57
     - -3.70
     - -2.10
     - -1.21
     - -0.27
     - 0.45
     - -7.27
   * - macro inputs
     - under 20 ps
     - 10
     - -1.04
     - 1.29
     - -2.82
     - -2.82
     - -2.82
     - -1.37
     - 1.16
     - -2.82
   * - macro inputs
     - any
     - 1,411
     - -5.53
     - 4.47
     - -30.09
     - -19.44
     - -13.53
     - -4.73
     - 0.23
     - -34.28

.. list-table:: Clock tree to sign-off
   :header-rows: 1

   * - Ends
     - Estimate
     - Count
     - Mean
     - SD
     - 0.1%
     - 1%
     - 5%
     - 50%
     - 95%
     - Worst
   * - all
     - under 20 ps
     - 8,219
     - -0.32
     - 0.81
     - -2.98
     - -1.82
     - -1.10
     - -0.33
     - 0.32
     - -5.00
   * - all
     - any
     - 15,173
     - -0.13
     - 2.62
     - -11.46
     - -5.99
     - -2.00
     - -0.36
     - 1.19
     - -19.10
   * - D pins
     - under 20 ps
     - 430
     - -0.55
     - 0.95
     - -4.35
     - -3.00
     - -2.15
     - -0.58
     - 1.12
     - -4.35
   * - D pins
     - any
     - 3,919
     - -0.64
     - 1.03
     - -9.38
     - -4.75
     - -2.36
     - -0.46
     - 0.40
     - -10.06
   * - SI pins
     - under 20 ps
     - 7,739
     - -0.36
     - 0.41
     - -2.73
     - -1.62
     - -1.03
     - -0.33
     - 0.25
     - -5.00
   * - SI pins
     - any
     - 10,135
     - -0.41
     - 0.60
     - -5.48
     - -2.32
     - -1.29
     - -0.35
     - 0.29
     - -16.93
   * - macro inputs
     - under 20 ps
     - 50
     - 6.91
     - 4.68
     - 1.53
     - 1.53
     - 2.00
     - 4.71
     - 14.43
     - 1.53
   * - macro inputs
     - any
     - 874
     - 6.55
     - 7.55
     - -19.10
     - -12.17
     - -7.72
     - 8.27
     - 16.40
     - -19.10

The worst difference among ends under 20 ps is at the same scan input for both stages, ``side_band[189]/SI``: 13.71 ps at global route and 15.21 ps at the clock tree, 10.21 ps at sign-off. The large differences over all ends are at macro data inputs with 130 to 210 ps of estimated slack, which never come near the margin.

The flow's own extraction reads slightly more slack than sign-off's on the same layout: over the 10,323 ends under 20 ps the difference is -0.37 ps on average, -1.42 ps at the 0.1 percentile and -2.37 ps at worst. Against that extraction the stages' worst differences are -3.35 ps (global route) and -4.06 ps (clock tree), so the ECO stage sees a little more hold slack than sign-off does.

Ends whose cone changed
-----------------------

Including the ends whose cone changed, the worst difference under 20 ps at global route is -11.07 ps, at ``u_sync_noc_reset.stage_reg[0]/D`` from ``noc_rst_n``: 18.77 ps at global route, 7.70 ps on the final layout. This is the worst hold end of the release (+8.2 ps in sign-off's own report, 0.5 ps above this timing). Its cone changed in the ECO stage, whose only setup repair was on the ``noc_rst_n`` path into ``u_sync_noc_reset_pix`` (-69.0 ps before the ECO, 7 cells resized). The drop comes from that netlist change, not from the estimate, and that end was not at the margin.

Hold repair at global route
---------------------------

The global-route stage added 1,181 hold buffers and removed none (2,399 hold buffers after the clock tree, 3,580 after global route). Its log holds two hold repairs, and both started from positive slack::

    [INFO RSZ-0046] Found 8 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% |   6.473 |   0.000 | u_search.u_reference.vertical_base_4\[7\]$_DFF_P_/SI
    [INFO RSZ-0032] Inserted 8 hold buffers.
    [INFO RSZ-0046] Found 29 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% |   6.473 |   0.000 | u_search.u_reference.vertical_base_4\[7\]$_DFF_P_/SI
        final |     729 |    1173 |            0 |    +0.4% |  10.065 |   0.000 | u_search.g_lane\[1\].u_lane.previous_red\[5\]$_DFFE_PP_/SI

Every one of the 1,181 buffers therefore went to an end whose slack at the start of the repair was between 6.47 and 10 ps, one that already met the 8 ps uncertainty. With the measured worst difference of -3.50 ps, those ends would have kept about 3 ps at sign-off without the buffers. That is an inference, since the buffers changed their cones and the unbuffered ends were never extracted.

The ECO stage added 120 hold buffers, all in shift mode, for five ends that started at -144.2 ps, the worst of them ``u_stat_out.g_read_sync[2].u_sync.stage_reg[0]/D``. In function mode, with ``scan_en`` free, the ECO found +8.9 ps and repaired nothing. Those five ends fail only under the shift constraints, which the layout stages do not read, so no stage margin can cover them.

Margin needed
-------------

A stage that repairs every end to a margin M leaves an unchanged end at sign-off with at least M plus the worst difference. Because one failing end fails sign-off, the worst difference sets the margin and the 0.1 percentile only shows how isolated it is.

.. list-table::
   :header-rows: 1

   * - Stage
     - Worst difference, ends under 20 ps
     - 0.1 percentile
     - Margin that meets 0 ps at sign-off
     - Now
   * - global route
     - -3.50 ps
     - -2.77 ps
     - 3.5 ps
     - 10 ps
   * - clock tree
     - -5.00 ps
     - -2.98 ps
     - 5.0 ps
     - 10 ps

On this layout a global-route margin of 3.5 ps would have met sign-off's 8 ps uncertainty in function mode with no ECO hold repair. The clock-tree margin needs 5.0 ps only if the clock tree were the last hold repair. Since global route repairs again, the clock-tree margin sets how much the global-route repair has to add, not the sign-off result. Both stages read the one setting ``HOLD_SLACK_MARGIN``, and the measured worst supports a common value of no less than 5 ps, which is 5 ps below the present one. A lower margin puts more ends near it, so a changed margin is acceptable only after this measurement has been repeated on the layout that it produces. The shift-mode ends need the ECO hold repair whatever the margin.

Reproducing
-----------

``make -f Makefile -f scripts/correlation.mk hold-correlation`` writes ``hold_correlation.rpt`` in ``HOLD_DIR``. The layout inputs are ``HOLD_CTS_DB``, ``HOLD_GRT_DB``, ``HOLD_GRT_LOG``, ``HOLD_FINAL_DB``, ``HOLD_EXTRACTED_SPEF`` and ``HOLD_SIGNOFF_SPEF``, which default to the build folder's stages and sign-off's FF parasitics and were set to the release 1.0 layout here, with four threads. The report gives one line per comparison, mode, cone state, class and subset, for example::

    grt_signoff free same all under20 count 10423 mean -0.26 sd 0.49 p0.1 -2.77 p1 -1.68 p5 -1.05 p50 -0.25 p95 0.47 worst -3.50
    hold_buffers cts 2399 grt 3580 added_grt 1181 final 3700 added_eco 120 cts_buffers_gone 0

The script reports figures and gives no verdict, so it has no selftest. It stops with an error on a missing input, on an unparsed line of a table or of the stage log's repair tables, and when fewer than 95% of the ends of two timings match. Each of these was tried once on a damaged input and refused.

Not checked
-----------

One layout was measured. Sign-off's own timer was not run, so the sign-off figures are sign-off's extraction timed in the place-and-route tool's timer. On the one end compared with sign-off's report, this timing was 0.5 ps lower than sign-off's. TT and SS hold, and ends whose cone changed between the stages, are outside the correlation.

Margins of release 1.1
----------------------

From these figures the layout stages' margin was set to 6 ps, one picosecond over the worst difference of the clock tree stage, and the repair now lifts only the ends under it, since padding ends that meet it was what the 1,181 buffers of global route did. The ECO stage repairs hold to 5 ps on its own extraction, 1.4 ps more than the worst by which its extraction read above sign-off's (``flow/settings.mk``). The measurement was repeated on the layout that these settings produced (run final-2, commit f737565) with ``make hold-correlation`` and sign-off's FF parasitics of run signoff-5::

    grt_signoff held same all under20 count 11912 mean -0.33 sd 0.70 p0.1 -4.53 p1 -2.62 p5 -1.48 p50 -0.28 p95 0.67 worst -5.87
    cts_signoff held same all under20 count 6563 mean -0.36 sd 0.94 p0.1 -5.62 p1 -2.98 p5 -1.54 p50 -0.34 p95 0.52 worst -8.16
    extracted_signoff held same all under20 count 12023 mean -0.44 sd 0.35 p0.1 -2.65 p1 -1.64 p5 -1.05 p50 -0.39 p95 -0.05 worst -3.56
    hold_buffers cts 2073 grt 2134 added_grt 61 final 2165 added_eco 31 cts_buffers_gone 0

On this layout the differences are wider than on release 1.0. The clock tree stage's worst (-8.16 ps, at a scan input of the FIFO's word registers) exceeds the 6 ps margin, but global route repairs again, and its worst (-5.87 ps, ``u_search.read_data[116]``) stays inside it. The ECO's extraction read at most 3.56 ps above sign-off, inside its 5 ps. Sign-off's worst hold slack at FF is +2.9 ps (``u_stat_out.g_word[6].fifo_data[41]``), against +8.2 ps in release 1.0, and 2,165 hold buffers stand in the layout against 3,700. The margins hold with about 0.1 ps to spare at global route, so a change that widens the differences again needs this measurement repeated.

On the layout of release 1.2, a functional ECO on that of release 1.1 (``runs/eco1.rst``), ``make eco1-hold-correlation`` read the eco's own extraction at most 3.60 ps above sign-off (run signoff-6), inside the ECO stage's 5 ps, and the global-route difference unchanged at 5.87 ps, since no stage before the ECO was run again. Sign-off's worst hold slack at FF is +2.85 ps, with 2,169 hold buffers in the layout.

On the layout of revision B (run revb-4, release 1.3), which was rebuilt from synthesis with the spare cells, ``make hold-correlation`` with sign-off's FF parasitics of run signoff-9 read the ECO's own extraction at most 3.64 ps above sign-off, inside the ECO stage's 5 ps, the global-route estimate at most 6.84 ps above it (0.84 ps beyond the 6 ps margin, at a mesh macro's address pin) and the clock-tree estimate at most 9.06 ps (at a spare flop's scan input). Sign-off's worst hold slack at FF is +3.7 ps with 1,839 hold buffers in the layout. The ECO stage's repair, the last one, covers the wider global-route difference, and the margins were left as they are (``runs/revision_b.rst``).
