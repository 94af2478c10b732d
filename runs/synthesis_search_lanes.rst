First synthesis and the search lane count
=========================================

The synthesis settings were fixed before the count was used: slow corner of LVT, RVT and SLVT with the macros' typical views, registers kept as written (register policy keep, same polarity), registers in LVT only, no flop without a scan twin, no fractional-drive cells, and clock gates inferred for 16 enabled bits or more. The RTL was then synthesized with each allowed search lane count, at commit 8ec6c3e with only SEARCH_LANES changed.

.. list-table::
   :header-rows: 1

   * - SEARCH_LANES
     - Instances
   * - 2
     - 52,054
   * - 3
     - 60,555
   * - 4
     - 67,763
   * - 5
     - 76,533
   * - 6
     - 84,070

Each lane costs about 8,000 instances: its gain interpolator, its score registers for four cameras, and the per-camera candidate registers in the configuration unit and in the search copy. Two lanes come nearest to the planned 50,000, so SEARCH_LANES is 2.

At that commit the netlist with two lanes had 52,054 instances, 13,174 of them registers, and 20,304 um2 of cells and macros (7,623 um2 of standard cells beside 12,680 um2 of macros), 7.5% of the instances in SLVT. The synthesis estimate meets 909 ps with 2 ps to spare. The standard-cell area is close to the plan's first estimate (7,020 um2).

Not checked at this point: placed timing, hold and congestion, which the placement runs give.

After the first RTL fixes (commit 2a93aa1: stream-out pacing, no constant registers) the netlist with two lanes has 49,691 instances, 13,071 of them registers, 6.7% in SLVT. Three lanes would add about 8,000 instances, so two lanes stay nearest to 50,000.
