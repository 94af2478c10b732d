Revision C at 800 ps
====================

Revision C is release 1.4's function with ``pix_clk`` at 800 ps (1.25 GHz) and the crossing bound at 800 ps, rebuilt from synthesis with revision B's floorplan, pins, flow and spare cells. Its one RTL change against release 1.4 is the register beside the statistics macros (``runs/revision_c_plan.rst``, DR-37 to DR-40), and the RTL is frozen at commit 5200014. The layout of run revc-1 (flow at eight threads from synthesis to the ECO stage, about six minutes) passed the whole sign-off in signoff-14 apart from the record of figures, which compared it with release 1.4, and signoff-15 recorded its figures and ended SIGNOFF PASS (28 passed). ``make checks`` passed every check but check-timing-model, which misses by 1.4 ps at one port (below), and the equivalence checker proved the final netlist equal to the RTL.

Release 1.4 against release 2.0
-------------------------------

Release 1.4's column is its ECO layout on revision B (``runs/eco2.rst``, signoff-11); its instances are revision B's, since that ECO changed no cell.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Release 1.4 (909 ps)
     - Release 2.0 (800 ps, signoff-14)
   * - setup at SS, func
     - +16.9 ps (``g_lane[1].u_lane.product_high_9`` to ``rounded_10``)
     - +12.3 ps (``u_search.g_lane[0].u_lane.step[0]`` to ``square_high[15]``)
   * - hold at FF, both modes
     - +3.8 ps
     - +3.8 ps
   * - noc_clk setup, shift setup
     - +38.4 ps, +6.47 ns
     - +41.1 ps, +6.47 ns
   * - crossings (bound)
     - 900 ps
     - 800 ps, +24.8 ps (``pix_rst_n`` into the NoC side's synchronizer)
   * - power at TT on the workload, standard cells
     - 77.50 mW, 16.28 mW
     - 79.90 mW, 18.32 mW (goal 20.35)
   * - standard-cell area
     - 10,243 um2
     - 10,408 um2 (goal 11,016)
   * - correction latency, throughput
     - 12 cycles, 2 pixels a cycle
     - 12 cycles, 2 pixels a cycle
   * - spare cells
     - 114 used; 37 complete unused groups, worst distance 59.37 um
     - 65 groups, 780 cells, 79.6 um2 (0.76%), none used; worst distance 16.61 um
   * - static IR drop
     - 1.05% VDD, 1.08% VSS
     - 1.05% VDD, 1.09% VSS
   * - clock insertion, skew, slew (SS)
     - 324.8, 35.9, 44.7 ps
     - 326.3, 39.2, 46.5 ps
   * - SLVT share
     - 8.23%
     - 9.99%
   * - wire length
     - 468,427 um
     - 469,575 um
   * - synthesized instances
     - 45,816 (patched RTL)
     - 47,275

Instances by class (``make instance-classes``):

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Class
     - Release 1.4
     - Release 2.0
   * - logic
     - 31,752
     - 33,179
   * - registers (scan flops)
     - 13,111
     - 13,226
   * - spare cells (scan flops among them)
     - 828 (69)
     - 780 (65)
   * - clock gates and macros
     - 524
     - 530
   * - taps
     - 2,780
     - 2,780
   * - slew and capacitance repair
     - 9,657
     - 9,291
   * - setup repair
     - 3,853
     - 3,867
   * - hold buffers
     - 1,839
     - 1,604
   * - clock tree buffers
     - 1,586
     - 1,375
   * - port buffers and tie cells
     - 112
     - 112
   * - total without fill and decap
     - 66,042
     - 66,744

Repair
------

The classes changed little from release 1.4 although the period fell by 12%. The slew and capacitance repair is rooted, by the net it serves, at logic cells for 6,122 of its 9,291 cells, at the ``scan_en`` tree for 1,116, and at registers for the rest. The largest single group is the mesh write data: 64 nets, each driven by an inverter behind its register to the ``wd_in`` pins of all 16 mesh macros in both rows, with 29 to 34 buffers and inverters each (about 2,000 in all). The copies of that register for each parity class (run revc-2) cut the class to 7,887, but the netlist with them took another synthesis build whose statistics write adders missed by 47 ps at global route, so they were not kept (DR-40). Placement densities of 0.55 and 0.75 gave no better slack or area than 0.65 (``runs/revision_c_plan.rst``). Every cell of the setup repair class is a cell of a cone that the placement stage's repair rebuilt (``remap``, 3,867), which takes the place of synthesized logic, so that class is not added buffering.

The layout still has the dense middle band and the empty west and the south corners of revision B. Timing-driven placement puts the correction lanes in the north-west of the band and the search lanes across its south and into the clock root's gap, not where the floorplan plan draws them. Guiding the units into regions of the plan was not tried.

What limits the grade
---------------------

The worst setup path at SS is the squared hue step of search lane 0, from ``u_search.g_lane[0].u_lane.step[0]`` to ``square_high[15]``: 27 cells, 728 ps from the launch flop's clock pin to the capture D pin, inside the search unit's root gate. Its slack of +12.3 ps puts the shortest period at which the routed layout meets setup at SS near 788 ps (1.27 GHz), since no delay on it depends on the period. The next paths are the same step in the other lane and the correction lanes' and statistics ratio's arithmetic, each 650 to 670 ps of logic at 17 to 22 levels and within 10 to 20 ps of it at global route. A next step of speed would therefore have to split work in several units at once: the search lanes' square over two stages (the search has no latency bound), the statistics ratio and square, and in the correction lanes the multiply and rounding, first by moving work between stages 9 to 11 and then by the two spare cycles of the 14-cycle bound, which the SoC's matched delay would have to follow. At this grade the SLVT share (10%) and the area goal leave room for more sizing, so the arithmetic, not the kit, sets the limit.

Hold margin
-----------

``make hold-correlation`` on revc-1 with sign-off's FF parasitics of signoff-14::

    extracted_signoff held same all under20 count 11974 mean -0.46 sd 0.36 p0.1 -2.50 p1 -1.71 p5 -1.15 p50 -0.40 p95 -0.07 worst -3.46
    grt_signoff worst held same under20 -8.17 at u_search.row_hue_blue[12][11]$_DFFE_PP_/SI (estimate 16.43, final 8.26)
    cts_signoff worst held same under20 -9.47 at u_input.input_data[8]$_DFF_P_/D (estimate 18.57, final 9.09)
    hold_buffers cts 1521 grt 1573 added_grt 52 final 1604 added_eco 31 cts_buffers_gone 0

The ECO stage's extraction reads hold at most 3.46 ps above sign-off, inside its 5 ps margin. The global-route estimate reads up to 8.17 ps above (2.17 ps beyond the layout stages' 6 ps margin) and the clock-tree estimate 9.47 ps, as in revision B. Neither is the last hold repair, since the ECO stage repairs on its own extraction, and sign-off's worst hold slack at FF is +3.8 ps. No margin, derate or uncertainty was reduced.

What failed first
-----------------

- The trial's read-accumulate-write path (-15.0 ps placed) led to the register beside the macros.
- The mesh write data copies (revc-2) and placement repair without buffering (revc-3) were worse at global route, and no run was routed on them.
- check-timing-model failed at SS in both modes: the Liberty view gives ``m_stat_tready`` 138.46 ps of setup slack and flat timing of the final netlist with the same SPEF 144.86 ps, 6.40 ps apart against the 5 ps bound (TT -3.37 ps, FF -2.10 ps, every other port within 1.9 ps). The worst flat path runs from the port through the output slice's enable tree and four slow cells (OA332, OA331, OA211, AO32, 46 to 56 ps each) into ``u_stat_out.m_stat_tdata``, 467 ps in all. The router's own flat timer reads 141.03 ps on it, mostly from the AO32 and OA cells (up to 3.2 ps a cell), so most of the gap lies between the two timers' delay calculation and the rest in the model writer. A view written with the case on ``scan_en`` kept gave the same arc, and OpenROAD's model writer, tried in its place, came out 24 to 32 ps optimistic at most input ports. Release 1.4's views read +0.97 ps at this port. The miss stands in ``signoff/pending``, and the view errs on the safe side.
- ``make checks`` on revc-1 failed check-idle-power on release 1.1's full-load goal of 17.84 mW (18.270 mW). The check now holds release 2.0's goal, the same energy a pixel: 20.27 mW in its own measure, 20.35 mW in sign-off's.
- A BUILD folder given on make's command line leaves the functional SDC's ``source build/grade/grade.tcl`` pointing at another folder, and synthesis then ran without the grade (a first trial of the full flow, set aside). Every run here used a separate checkout with its own ``build`` link.

Not checked
-----------

- The effect of unit regions on placement and repair.
- A timing model within the 5 ps bound at ``m_stat_tready`` at SS.
- Revision B's testbench before release 1.4's patches, which the locked testbench replaces.
