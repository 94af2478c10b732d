Standard-cell power and area for release 1.1
============================================

Release 1.0 (commit b180d97, run release-1) drew 19.90 mW in its standard cells at full load and held 11,016 um2 of cell area in 81,926 instances, against 49,937 synthesized instances and 7,427 um2 of synthesized cells. Release 1.1 holds the function and every target of release 1.0, and brings the standard cells to 15.76 mW and 10,001 um2 in 62,336 instances (run signoff-5 at commit f737565). This record gives the causes found, the trials that decided the fixes and the figures before and after.

Causes
------

A power report of release 1.0 by instance (sign-off's ``power/instances.tsv`` at TT on the workload window) put 10.29 mW in the registers, 5.77 mW in the clock tree and 1.71 mW in repair buffers. Leakage was 2.70 mW of the whole block, but only 0.12 mW of it in standard cells, so a Vt swap could not reach the target. Joining each register's power with its clock gate and with the toggle rate of its output showed where the clock ran while the value held:

.. list-table:: Registers of release 1.0 by the gate above them
   :header-rows: 1
   :widths: 40 15 15 30

   * - Clock gate above the register
     - Registers
     - Power (mW)
     - Output toggles a cycle
   * - statistics root gate only
     - 3,015
     - 4.24
     - 0.04
   * - correction root gate only
     - 1,578
     - 2.66
     - 0.19
   * - search root gate only
     - 1,789
     - 2.41
     - 0.02
   * - a gate that synthesis put in
     - 6,347
     - 0.59
     - 0.01
   * - ungated ``noc_clk`` and ``pix_clk``
     - 337
     - 0.38
     -

Under the statistics root gate, the 2,048 registers of the FIFO's 32 words drew 2.72 mW while their outputs toggled 0.0004 times a cycle. Synthesis gates register sets of 16 bits or more that share an enable (447 gates for 6,347 bits), but it gates no register at which a timing exception starts, and the crossing exceptions of the FIFO start at its words. A trial synthesis without those two exception lines gated the words (575 gates for 8,395 bits) and missed ``noc_clk`` by 164 ps, since the crossing was then timed as one cycle. Each word therefore has its own clock gate in the RTL (specification, section Clocks, resets, gating and scan; review rows DR-19 to DR-22). Synthesis then gave 45,764 instances and 7,068 um2 of cells, the enable multiplexers of the words being gone.

The search lanes (1,789 registers, 2.41 mW) hold their values 98% of the time too, but they are pipeline registers without an enable, and gating them would need valid qualifiers in the lane pipeline. That change was not needed for the target and was not made.

Of the 81,926 routed instances, 17,032 were buffers that timing-driven global placement inserted in its own repair pass, run at an overflow of 0.34 (``runs/repair_causes.rst``). With that repair taken out and the placement estimate at SS, 69.9% of them answer the 80 ps slew limit, 7.7% setup alone and 22.4% nothing. The placement stage repairs the same nets again on the final places, so the flow now keeps none of the placer's repair (``-keep_resize_below_overflow 0``), and setup repair gives slack beyond its target back for area (``repairs_spend_slack``, ``tools/README.rst``).

The hold buffers (3,700) came from a 10 ps margin on top of the 8 ps uncertainty, applied at the clock tree and again at global route, where the repair also padded ends that already met the margin: all 1,181 buffers of global route went to ends that started between 6.5 and 10 ps. ``runs/hold_margin.rst`` measured how far sign-off's hold slack falls below each stage's estimate. The margin is now 6 ps, repaired only where an end misses it, and the ECO repairs hold to 5 ps on its own extraction.

Two further changes came from the first runs of the new flow. Without the placer's buffers, some ports drove logic directly, and the ECO gave them their buffer only at the end (a buffer at each port that switches is a sign-off rule), so every repair before it timed the ports without one. The placement stage now buffers them. The ECO's shift-mode hold repair then padded ``noc_rst_n`` into the ``pix_clk`` synchronizer with 350 ps of buffers at SS, out of the 522 ps that its 900 ps functional bound leaves after the input delay, and the functional setup repair could not mend that (run pa-12, -105.9 ps). The D inputs of the reset synchronizers are unused in shift, so shift mode now holds both resets inactive.

Trials
------

Each trial was judged at global route against the release 1.0 flow, in a folder of its own, from the same floorplan at four threads. Release 1.0 itself reached global route with 81,556 instances, 10,978 um2 and +9.4 ps of setup.

.. list-table::
   :header-rows: 1
   :widths: 10 42 12 12 12 12

   * - Run
     - Change against release 1.0
     - Instances
     - Area (um2)
     - Setup WNS (ps)
     - SLVT (%)
   * - pa-1
     - no placer repair
     - 70,660
     - 10,715
     - +9.9
     - 7.0
   * - pa-2
     - area worth less against period (placement only)
     - 76,783
     - 10,521
     - +27.4
     - 10.1
   * - pa-3
     - placement density 0.55 (placement only)
     - 77,113
     - 10,545
     - +31.5
     - 10.1
   * - pa-4
     - placer repair kept only at overflow 0.18
     - 81,949
     - 11,015
     - +21.4
     - 8.5
   * - pa-5
     - pa-1 with power recovery after global route
     - 73,761
     - 10,722
     - +6.1
     - 5.7
   * - pa-6
     - FIFO word gates
     - 75,479
     - 10,652
     - +16.7
     - 8.9
   * - pa-7
     - FIFO word gates, no placer repair
     - 74,814
     - 10,547
     - +21.0
     - 7.6
   * - pa-8
     - pa-7 with excess slack given back
     - 73,964
     - 10,496
     - +11.9
     - 8.5
   * - pa-9
     - pa-8 with area worth less against period
     - 75,315
     - 10,528
     - +11.7
     - 8.0
   * - pa-10
     - commit 714111b with placement density 0.50
     - 66,003
     - 10,377
     - +12.5
     - 7.8

pa-2 and pa-3 are figures at placement, against 76,596 instances, 10,511 um2 and +36.9 ps for release 1.0 there. Keeping the placer's repair from its second pass (pa-4) left its full area, because that pass then did the whole repair. Power recovery (pa-5) removed 1,040 buffers and inserted 4,127, and cost 3.8 ps of setup for no area. pa-8 went into the flow. Hold margins and the port and reset changes followed on the whole layout: pa-11 (hold 6 and 3 ps, ECO port buffers: ECO setup -120.6 ps), pa-12 (ports buffered at placement: -105.9 ps) and pa-13 (resets held in shift, hold repaired to the margin only: 73,078 instances, 10,283 um2, +16.1 and +5.1 ps on the flow's extraction, commit 714111b). signoff-4, the whole sign-off of pa-13, failed on two names: sign-off's RTL reader took the FIFO array, written from 32 gated clocks, for a memory with 32 write clocks, and the bus brackets in the names of the new port buffers left 90 port nets without parasitics (hold -6.5 ps, power not run). Both were corrected in commit f737565, and the layout of that commit is run final-2.

Review findings
---------------

R-5, cells in the centre and an empty band in the west. The repair buffers of release 1.0 sit mostly on short nets. On the repair trees of pa-7, 894 um2 of the 1,660 um2 of repair lie on nets of under 25 um, and 324 um2 on nets of 200 um or more, of which 180 um2 are the ``scan_en`` tree and most of the rest the mesh write data to the 16 macros. The ``s_pix_*`` ports took 112 of the 20,653 buffers of the placer's repair and the reset ports 4. Lower placement densities spread the cells toward the edges without reducing the area: 0.55 gave 34 um2 more at placement (pa-3) and 0.50 gave 97 um2 more at global route (pa-10), though 7,039 fewer instances. The west band is therefore not the cause of the repair, and the input, output and lane logic were not fenced along the data flow.

R-6, the hold margin. Measured on release 1.0 and again on final-2, and set as above. On final-2 sign-off's slack fell at worst 5.87 ps below the global-route estimate and 3.56 ps below the ECO's extraction, and the worst end at sign-off has +2.9 ps (``runs/hold_margin.rst``).

R-7, register paths after the scan reorder. The slack lost between the location-ordered and the gate-ordered layouts was cell delay, from a Vt swap of the global-route sizing step (SLVT to LVT on the worst carry chain), not clock skew (``runs/scan_order_paths.rst``). The worst ``pix_clk`` register path of release 1.1 is in the statistics unit (``u_stats.ratio_5[4]`` to ``square_low_6[23]``) at +10.0 ps, and the setup repair class fell from 7,251 to 811 instances.

Before and after
----------------

Release 1.0 is run release-1 (commit b180d97). Release 1.1 is run final-2 with the whole sign-off signoff-5 and ``make checks`` on it (commit f737565).

.. list-table:: Routed instances by class (``make instance-classes``)
   :header-rows: 1
   :widths: 46 18 18 18

   * - Class
     - Release 1.0
     - Release 1.1
     - Change
   * - logic
     - 34,862
     - 32,136
     - -2,726
   * - registers
     - 13,071
     - 13,071
     - 0
   * - clock gates
     - 472
     - 504
     - +32
   * - macros
     - 20
     - 20
     - 0
   * - taps
     - 2,780
     - 2,780
     - 0
   * - global placement repair
     - 17,032
     - 0
     - -17,032
   * - slew and capacitance repair
     - 1,414
     - 9,310
     - +7,896
   * - setup repair
     - 7,251
     - 811
     - -6,440
   * - clock tree buffers
     - 1,263
     - 1,427
     - +164
   * - hold buffers
     - 3,700
     - 2,165
     - -1,535
   * - port buffers
     - 0
     - 51
     - +51
   * - tie cells
     - 61
     - 61
     - 0
   * - total without fill and decap
     - 81,926
     - 62,336
     - -19,590

.. list-table:: Power, area, timing, drop and clocks
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - Release 1.0
     - Release 1.1
     - Source
   * - standard-cell power at full load, TT
     - 19.90 mW
     - 15.76 mW
     - sign-off power
   * - of which registers
     - 10.29 mW
     - 7.69 mW
     - sign-off power
   * - of which clock tree
     - 5.77 mW
     - 4.57 mW
     - power by instance
   * - of which repair and port buffers
     - 1.71 mW
     - 1.18 mW
     - power by instance
   * - whole block, macro estimates included
     - 81.12 mW
     - 76.98 mW
     - sign-off power
   * - full load in the project's check
     - 19.823 mW
     - 15.719 mW
     - check-idle-power
   * - idle, share of full load
     - 0.968 mW, 4.9%
     - 0.810 mW, 5.2%
     - check-idle-power
   * - standard-cell area
     - 11,016 um2
     - 10,001 um2
     - sign-off
   * - synthesized instances
     - 49,937
     - 45,764
     - synthesis
   * - setup WNS at SS, func
     - +11.5 ps
     - +10.0 ps
     - sign-off slack
   * - hold WNS at FF
     - +8.2 ps
     - +2.9 ps
     - sign-off slack
   * - shift setup at SS
     - +3.88 ns
     - +6.48 ns
     - sign-off slack
   * - static drop VDD, VSS
     - 1.06%, 1.09%
     - 1.05%, 1.08%
     - sign-off ir
   * - clock insertion, skew at SS
     - 316.6 ps, 31.5 ps
     - 317.5 ps, 44.6 ps
     - check-clock-tree
   * - clock slew
     - 42.1 ps
     - 43.5 ps
     - check-clock-tree
   * - SLVT share
     - 9.14%
     - 10.23%
     - check-vt
   * - wire length
     - 469,356 um
     - 455,977 um
     - sign-off

The standard-cell power fell by 20.8% and the area by 9.2%, against the goals of 10% and 5%. The clock skew rose from 31.5 to 44.6 ps with the 32 new gates, within the 80 ps limit.

What failed or went unchecked
-----------------------------

``make checks`` passes except check-timing-model at SS: the Liberty view of ``m_stat_tready`` reads its hold 5.50 ps worse than flat timing, against a bound of 5 ps (4.24 ps in release 1.0; 3.85 ps at TT and 3.35 ps at FF, within the bound). The model's hold arc at that port is 8.5 ps larger than the path it stands for, so the error is pessimistic for the top, but the check stands as a listed miss. The hold slack at sign-off fell from +8.2 to +2.9 ps with the lower margins; a top that times the block flat may read its internal hold a few picoseconds worse, which the integration notes state. Each trial was built once, and the repair steps move by tens of um2 and several picoseconds with small changes of placement, so the differences between trials of under about 50 um2 are not significant. Gating the search lane pipeline was not tried. The macros' power remains Liberty plus the specification's estimates.
