Revision B (release 1.3): the block rebuilt with the bypass, the DR-26 fix and spare cells
==========================================================================================

Revision B takes release 1.2's patches into the sources, fixes DR-26 in the RTL (specification, section Search) and designs spare cells into the layout (specification, section Spare cells). The block was synthesized again and laid out by the release's flow at eight threads. The runs below led to the layout of run revb-4 at commit ab44884, which the whole sign-off run signoff-9 passed on every check but the record of figures, still release 1.1's. signoff-10 on the same layout recorded revision B's figures (``--record``) and ended SIGNOFF PASS, 28 checks passed.

Spare cells
-----------

The first trials put the spares into release 1.1's netlist after global placement (folders under ``/var/cache``, not kept). Three faults showed there.

- With every spare marked dont_touch, the placement stage's setup repair resized 29,959 cells where it resized 22,406 without the mark, for the same 641 ends and the same final slack. The placed layout came to 9,938.7 um2 instead of 9,579.3 um2. Only the spares' tie nets keep the mark, and check-spares holds the spares as placed and sized.
- A spare flop that ended a chain drove ``scan_out[6]`` unbuffered, 260 ps of slew, because a spare is never resized. No chain ends on a spare now.
- The ECO stage repaired the limits last, and two of its buffers took 43 ps from a path that setup had left at +12 ps, which ended at -30.7 ps. The limits now go first, then setup and hold.

The first layout of revision B (revb-1) clocked each spare flop from the clock net of its nearest register. Sign-off's equiv then failed::

    ERROR equiv        5 of 6 items passed, 182 s
            error registers: 33 of 13196 registers' next states are undecided: spare_000_sdfhx1_0, spare_005_sdfhx1_0, ...

The nearest register often sat behind a clock gate of its own enable inside its region (an inferred gate, or one of the FIFO's word gates), so the spare was clocked only with that enable. Every undecided spare sat behind such a gate, and every spare on a region's root gate was decided. The spare flop now takes its region's clock, the output of the root gate (``u_gate_*``) above its nearest register, and the tree builder hangs it on a leaf of that region's tree. equiv then passed (6 of 6, signoff-9).

That change alone took the layout from 10,083 um2 to 10,657 um2 (revb-2). The placement stage came out 300 um2 larger, and behind the tree the setup repair rebuilt cones and buffered whole nets for 90 ends (47,070 cells resized, 13,889 buffers), after which the hold repair found the rows packed (``RSZ-9481``) and a second setup pass followed. At global route the same sequence put 5,536 buffers in for 45 ends. Behind the tree the misses are few and small, so the stages after the tree now repair setup in steps of a few cells (``tools/README.rst``). The same placement then came to 10,249 um2 after the tree and 10,277 um2 at the ECO stage.

check-spares, run on a trial layout, found registers up to 52 um from a group: the group places were clamped to the first row's origin, which starts beside a macro at x = 98.55 um. They now count from the lowest row origin, and the worst distance became 15.74 um.

Last violation
--------------

The layout of revb-3 ended the ECO stage with one limit violation, which sign-off read as::

    FAIL  electrical   11 of 13 items passed, 209 s
            fail slew/func/SS: 1 pins over; worst hold102024/Y 0.08111 ns (at most 0.08)

``hold102024`` is a BUFx2 hold buffer of the clock-tree stage that drives a statistics macro's ``wd_in[45]`` over 32 um of wire. The ECO stage repaired against the estimate, which held the net under its limit, and the routed wire came out longer. The ECO stage now extracts its routed layout and gives any net over its limit a second round: in revb-4 the second round changed one cell and routed two nets again, and no limit violation was left.

Figures
-------

Release 1.2 is the ECO's layout (run eco1-b, signoff-6); release 1.3 is revb-4 with signoff-9 and ``make checks`` on it.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.2
     - Release 1.3
   * - setup at SS, func (worst path)
     - +12.0 ps (``u_stats.ratio_5`` to ``square_low_6``)
     - +16.9 ps (``g_lane[1].u_lane.product_high_9`` to ``rounded_10``)
   * - hold at FF
     - +2.85 ps
     - +3.7 ps
   * - noc_clk setup, shift setup
     - +52.7 ps, +6.48 ns
     - +38.4 ps, +6.47 ns
   * - power at TT on the workload, standard cells
     - 77.03 mW, 15.81 mW
     - 77.50 mW, 16.29 mW
   * - standard-cell area
     - 10,022 um2
     - 10,243 um2
   * - spare cells
     - none
     - 69 groups, 828 cells, 84.5 um2 (0.83%), worst distance 15.74 um
   * - static IR drop
     - 1.05% VDD, 1.08% VSS
     - 1.05% VDD, 1.08% VSS
   * - clock insertion, skew, slew (SS)
     - 317.6, 44.2, 44.4 ps
     - 324.1, 35.3, 44.7 ps
   * - SLVT share
     - 10.27%
     - 8.23%
   * - idle power
     - 5.1%
     - 4.8% (0.786 of 16.242 mW)
   * - wire length
     - 458,666 um
     - 467,174 um
   * - synthesized instances
     - 45,536
     - 45,616
   * - scan flops
     - 13,090
     - 13,180 (69 spares)

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Class
     - Release 1.1
     - Release 1.3
   * - logic
     - 32,136
     - 31,752
   * - registers (scan flops)
     - 13,071
     - 13,111
   * - spare cells (69 of them scan flops)
     - 0
     - 828
   * - clock gates and macros
     - 524
     - 524
   * - taps
     - 2,780
     - 2,780
   * - global placement repair
     - 0
     - 0
   * - slew and capacitance repair
     - 9,310
     - 9,657
   * - setup repair
     - 811
     - 3,853
   * - hold buffers
     - 2,165
     - 1,839
   * - clock tree buffers
     - 1,427
     - 1,586
   * - port buffers and tie cells
     - 112
     - 112
   * - total without fill and decap
     - 62,336
     - 66,042

Release 1.2's layout is release 1.1's with the ECO's 252 cells added and 67 removed (62,521 without fill and decap). ``make instance-classes`` does not class it, since its rules take the logic's names from the synthesized netlist and the ECO's cells come from another synthesis.

Worst setup path
----------------

The path from ``u_stats.ratio_5`` to ``square_low_6`` was the worst of every release since 1.0, at +10 to +12 ps. In revision B it is the fourth worst, at +23.8 ps (``u_stats.ratio_5[1]`` to ``square_low_6[22]``). The worst is now the rounding step of correction lane 1, from ``g_lane[1].u_lane.product_high_9[4]`` to ``rounded_10[17]`` at +16.9 ps, followed by the same start to ``rounded_10[15]`` (+22.0 ps) and lane 1's multiply from ``pixel_8[9]`` to ``product_high_9[22]`` (+23.3 ps). The rounding path runs through the full-adder carries of the product's high half and then the clip compare (OR3, AND3, AND2, OR4, NOR2, XNOR2), 824 ps from the launch clock's edge against a 909 ps period, and the capture flop's leaf is reached 60 ps before the launch flop's (253 against 313 ps of insertion), which the path's common clock pessimism (33 ps) only partly gives back. Both correction lanes and the statistics ratio are paths of about the same depth, so which of them leads follows from the repair's course and the placement, not from the RTL: the spare groups and the other order of repair moved the statistics path 12 ps up and lane 1's rounding down to the front. Moving the lead for good would take a pipeline stage in the rounding or the square, which the fixed 12-cycle latency leaves no room for in the correction lanes, or a carry-select form of the product's upper half.

Hold margin
-----------

``make hold-correlation`` on revb-4, with sign-off's FF parasitics of signoff-9, before relying on the margins of release 1.1 (``runs/hold_margin.rst``)::

    cts_signoff held same all under20 count 11052 mean -0.39 sd 0.71 p0.1 -4.66 p1 -2.65 p5 -1.53 p50 -0.32 p95 0.47 worst -9.06
    grt_signoff held same all under20 count 12070 mean -0.33 sd 0.73 p0.1 -4.75 p1 -2.68 p5 -1.54 p50 -0.28 p95 0.75 worst -6.84
    extracted_signoff held same all under20 count 12200 mean -0.44 sd 0.33 p0.1 -2.68 p1 -1.52 p5 -1.04 p50 -0.39 p95 -0.05 worst -3.64
    hold_buffers cts 1720 grt 1802 added_grt 82 final 1839 added_eco 37 cts_buffers_gone 0

The ECO stage's own extraction read hold at most 3.64 ps above sign-off (at ``u_mesh_store.g_class[3].g_camera[1]``'s ``addr_in[6]``), inside its 5 ps margin, and sign-off's worst hold slack at FF is +3.7 ps. The global-route estimate read up to 6.84 ps above sign-off (``u_mesh_store.g_class[0].g_camera[3]``'s ``addr_in[6]``), 0.84 ps more than the layout stages' 6 ps margin, and the clock-tree estimate up to 9.06 ps (at a spare flop's scan input). Neither is the last hold repair: the ECO stage repairs on its extraction, which covers them, and that is what sign-off's result rests on. The layout-stage margin was not changed, since raising it would pad the layout once more for ends that the ECO stage already meets.

Not checked
-----------

- The sign-off record of figures compares against release 1.1's figures until ``--record`` rewrites them on the final run.
- The trials on release 1.1's netlist were judged at placement and at the ECO stage only.
