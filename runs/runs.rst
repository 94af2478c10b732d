Runs
====

One row for each run that reached a stage. Setup is at SS with OCV, aging and uncertainty, hold at FF; before the clock tree both use ideal clocks. Each row names its record.

.. list-table::
   :header-rows: 1
   :widths: 14 12 12 12 14 9 7 12 18

   * - Run
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Std-cell area (um2)
     - Record
   * - synth-l2
     - synthesis
     - +2 (estimate)
     -
     -
     -
     -
     - 7,623
     - synthesis_search_lanes.rst
   * - place-1
     - placement
     - -537.9
     - -544.8
     - -10.9
     -
     -
     - 10,697
     - placement_first.rst
   * - place-2
     - placement
     - -8.5
     - -8.5
     - -7.2
     -
     -
     - 10,740
     - placement_first.rst
   * - place-3
     - placement
     - +26.6
     - 0
     - -8.8 (ideal clocks)
     - 
     - 
     - 10,412
     - signoff_first.rst
   * - cts-1
     - clock tree
     - +24.8
     - 0
     - +10.0
     - 
     - 
     - 10,998
     - clock_tree_layers.rst
   * - grt-1
     - global route
     - +23.5
     - 0
     - +10.0
     - 0
     - 
     - 11,157
     - clock_tree_layers.rst
   * - route-1
     - detailed route
     - +23.5
     - 0
     - +9.9
     - 0
     - 0
     - 11,157
     - clock_tree_layers.rst
   * - eco-1
     - ECO (7_eco)
     - +4.7 (all groups)
     - 0
     - +8.8
     - 0
     - 0
     - 11,187
     - clock_tree_layers.rst
   * - signoff-1
     - whole sign-off, func and shift
     - +4.4 (func SS)
     - 0
     - +2.8 (FF)
     - 0
     - 0
     - 11,358
     - signoff_first.rst
   * - signoff-2
     - whole sign-off, func and shift
     - +3.9 (func SS)
     - 0
     - +8.6 (FF)
     - 0
     - 0
     - 11,187
     - signoff_first.rst
   * - ir-1
     - ECO (7_eco), then power and ir
     - +8.4 (all groups)
     - 0
     - +5.6
     - 0
     - 0
     - 11,289
     - ir_drop.rst
   * - ir-2
     - ECO (7_eco), then power and ir
     - +10.5 (all groups)
     - 0
     - +6.6
     - 0
     - 0
     - 11,285
     - ir_drop.rst
   * - ir-3
     - ECO (7_eco), then power and ir
     - +8.6 (all groups)
     - 0
     - +7.0
     - 0
     - 0
     - 11,267
     - ir_drop.rst
   * - final-1
     - ECO (7_eco)
     - +9.6 (all groups)
     - 0
     - +8.8
     - 0
     - 0
     - 11,016
     - instance_classes.rst
   * - signoff-3
     - whole sign-off, func and shift
     - +11.5 (func SS)
     - 0
     - +8.2 (FF)
     - 0
     - 0
     - 11,016
     - signoff_closure.rst
   * - release-1
     - whole sign-off from a clean clone of b180d97
     - +11.5 (func SS)
     - 0
     - +8.2 (FF)
     - 0
     - 0
     - 11,016
     - release.rst
   * - pa-1
     - global route
     - +9.9
     - 0
     - +10.0
     - -
     - -
     - 10,715
     - power_area.rst
   * - pa-2
     - placement
     - +27.4
     - 0
     - -6.0 (ideal clocks)
     - -
     - -
     - 10,521
     - power_area.rst
   * - pa-3
     - placement
     - +31.5
     - 0
     - -6.4 (ideal clocks)
     - -
     - -
     - 10,545
     - power_area.rst
   * - pa-4
     - global route
     - +21.4
     - 0
     - +10.0
     - -
     - -
     - 11,015
     - power_area.rst
   * - pa-5
     - global route
     - +6.1
     - 0
     - +10.0
     - -
     - -
     - 10,722
     - power_area.rst
   * - pa-6
     - global route
     - +16.7
     - 0
     - +10.0
     - -
     - -
     - 10,652
     - power_area.rst
   * - pa-7
     - global route
     - +21.0
     - 0
     - +10.0
     - -
     - -
     - 10,547
     - power_area.rst
   * - pa-8
     - global route
     - +11.9
     - 0
     - +10.0
     - -
     - -
     - 10,496
     - power_area.rst
   * - pa-9
     - global route
     - +11.7
     - 0
     - +10.0
     - -
     - -
     - 10,528
     - power_area.rst
   * - pa-10
     - global route
     - +12.5
     - 0
     - +6.1
     - -
     - -
     - 10,377
     - power_area.rst
   * - pa-11
     - ECO (7_eco)
     - -120.6 (noc_rst_n bound)
     - -120.6
     - +8.3
     - 0
     - 0
     - 10,508
     - power_area.rst
   * - pa-12
     - ECO (7_eco)
     - -105.9 (noc_rst_n bound)
     - -105.9
     - +8.9
     - 0
     - 0
     - 10,595
     - power_area.rst
   * - pa-13
     - ECO (7_eco)
     - +16.1 (all groups)
     - 0
     - +5.1
     - 0
     - 0
     - 10,283
     - power_area.rst
   * - signoff-4
     - whole sign-off of pa-13, func and shift
     - +21.2 (func SS)
     - 0
     - -6.5 (FF)
     - 0
     - 0
     - 10,283
     - power_area.rst
   * - final-2
     - ECO (7_eco)
     - +4.2 (all groups)
     - 0
     - +5.2
     - 0
     - 0
     - 10,001
     - power_area.rst
   * - signoff-5
     - whole sign-off of final-2, func and shift
     - +10.0 (func SS)
     - 0
     - +2.9 (FF)
     - 0
     - 0
     - 10,001
     - power_area.rst
   * - release-2
     - whole sign-off from a clean clone of d9198af
     - +10.0 (func SS)
     - 0
     - +2.9 (FF)
     - 0
     - 0
     - 10,001
     - release.rst
   * - eco1-a
     - functional ECO on final-2 (patch, repair, routing)
     - +6.2 (eco extraction)
     - 0
     - +5.2
     - 0
     - 0
     - 10,022
     - eco1.rst (first rule for new registers; sign-off's equiv failed on four of them)
   * - eco1-b
     - functional ECO on final-2, eco1_patch then eco1
     - -63.0 after the patch's routing, +6.2 after eco1
     - 0
     - +5.2
     - 0
     - 0
     - 10,022
     - eco1.rst
   * - signoff-6
     - whole sign-off of eco1-b with the eco's configuration
     - +12.0 (func SS)
     - 0
     - +2.85 (FF)
     - 0
     - 0
     - 10,022
     - eco1.rst
   * - release-3
     - whole sign-off of both configurations from a clean clone of 634a374, and the ECO's release bars
     - +10.0 (1.1), +12.0 (1.2), func SS
     - 0
     - +2.9 (1.1), +2.85 (1.2), FF
     - 0
     - 0
     - 10,001 (1.1), 10,022 (1.2)
     - release.rst
   * - revb-1
     - ECO (7_eco), revision B with spare flops on their nearest register's clock net
     - +6.5 (eco extraction)
     - 0
     - +5.2
     - 0
     - 0
     - 10,083
     - revision_b.rst
   * - signoff-7
     - whole sign-off of revb-1
     - +15.4 (func SS)
     - 0
     - +4.2 (FF)
     - 0
     - 0
     - 10,083
     - revision_b.rst (equiv failed: 33 spare flops undecided)
   * - revb-2
     - ECO (7_eco), spare flops on their region's clock, full setup repair behind the tree
     - +15.0 (eco extraction)
     - 0
     - +5.2
     - 0
     - 0
     - 10,657
     - revision_b.rst (over the 10,465 um2 goal)
   * - revb-3
     - ECO (7_eco), setup repair in small steps behind the tree, spare groups from the lowest row origin
     - +10.4 (eco extraction)
     - 0
     - +5.3
     - 0
     - 0
     - 10,243
     - revision_b.rst (one slew violation after routing)
   * - signoff-8
     - whole sign-off of revb-3, stopped after electrical
     - met (slack check passed)
     - 0
     - met
     - 0
     -
     - 10,243
     - revision_b.rst (electrical failed: 81.1 ps slew at a hold buffer)
   * - revb-4
     - ECO (7_eco) with a second round on the routed wires
     - +10.4 (eco extraction)
     - 0
     - +5.3
     - 0
     - 0
     - 10,243
     - revision_b.rst
   * - signoff-9
     - whole sign-off of revb-4
     - +16.9 (func SS)
     - 0
     - +3.7 (FF)
     - 0
     - 0
     - 10,243
     - revision_b.rst (record of figures against release 1.1's failed)
   * - signoff-10
     - whole sign-off of revb-4 with ``--record``
     - +16.9 (func SS)
     - 0
     - +3.7 (FF)
     - 0
     - 0
     - 10,243
     - revision_b.rst
   * - release-4
     - whole sign-off from a clean clone of 4f9f76f, the project's checks, and the release bars
     - +16.9 (func SS)
     - 0
     - +3.7 (FF)
     - 0
     - 0
     - 10,243
     - release.rst
   * - eco2-1
     - release 1.4 ECO, first wiring of 80 spare cells on revb-4's database
     - +10.5 (stage extraction)
     - 0
     - +5.3 (stage extraction)
     - 0
     - 0
     - 10,243
     - eco2.rst (78 pins over the slew limit in sign-off; the direct proof undecided)
   * - eco2-2
     - release 1.4 ECO, 114 spare cells, five clock pins moved (9a2a28b)
     - +10.4 (stage extraction)
     - 0
     - +5.3 (stage extraction)
     - 0
     - 0
     - 10,243
     - eco2.rst
   * - signoff-11
     - whole sign-off of eco2-2 (``signoff/portia_lsc_eco2.toml``)
     - +16.9 (func SS)
     - 0
     - +3.8 (FF)
     - 0
     - 0
     - 10,243
     - eco2.rst (29 passed; no record of figures yet)
   * - signoff-12
     - whole sign-off of revb-4 with ``--record``, after the testbench's DR-30 case
     - +16.9 (func SS)
     - 0
     - +3.7 (FF)
     - 0
     - 0
     - 10,243
     - eco2.rst (figures unchanged, SIGNOFF PASS, 28 passed)
   * - signoff-13
     - whole sign-off of eco2-2 with ``--record``
     - +16.9 (func SS)
     - 0
     - +3.8 (FF)
     - 0
     - 0
     - 10,243
     - eco2.rst (SIGNOFF PASS, 29 passed)
   * - release-5
     - ``make signoff`` of both configurations from a clean clone of 8628c70, the project's checks, and the release bars on the ECO
     - +16.9 (func SS)
     - 0
     - +3.8 (FF)
     - 0
     - 0
     - 10,243
     - release.rst
   * - revc-trial
     - placement at 800 ps, revision B's RTL with the switch (d0daecc)
     - -15.0
     - -21.3
     - -12.7 (before hold repair)
     - -
     - -
     - 9,728
     - revision_c_plan.rst
   * - revc-1
     - ECO stage at 800 ps, register beside the statistics macros (5200014)
     - +6.8
     - 0
     - +5.1
     - 0
     - 0
     - 10,408
     - revision_c_plan.rst, revision_c.rst
   * - revc-2
     - ECO stage, revc-1 with the mesh write data copies (set aside)
     - -8.8
     - -30.0
     - +5.2
     - 0
     - 0
     - 10,782
     - revision_c_plan.rst
   * - revc-3
     - global route, revc-2 with placement repair without buffering (set aside)
     - -18.1
     - -690.2
     - +6.1
     - -
     - -
     - 10,366
     - revision_c_plan.rst
   * - revc-d55
     - global route, revc-1 at placement density 0.55 (set aside)
     - +10.4
     - 0
     - +6.1
     - -
     - -
     - 10,509
     - revision_c_plan.rst
   * - revc-d75
     - global route, revc-1 at placement density 0.75 (set aside)
     - +0.1
     - 0
     - +6.1
     - -
     - -
     - 10,464
     - revision_c_plan.rst
   * - signoff-14
     - whole sign-off of revc-1
     - +12.3 (func SS)
     - 0
     - +3.8 (FF)
     - 0
     - 0
     - 10,408
     - revision_c.rst (28 passed, record failed against release 1.4)
   * - signoff-15
     - whole sign-off of revc-1 with ``--record``
     - +12.3 (func SS)
     - 0
     - +3.8 (FF)
     - 0
     - 0
     - 10,408
     - revision_c.rst (SIGNOFF PASS, 28 passed)
   * - release-6
     - ``make signoff`` from a clean clone of 074cd3d, the project's checks, and the release bars
     - +12.3 (func SS)
     - 0
     - +3.8 (FF)
     - 0
     - 0
     - 10,408
     - release.rst (SIGNOFF PASS, 29 passed; check-timing-model missed; bars passed)
   * - r201-1
     - ECO stage, NoC output buffer with registered ready (5778b71), release 2.0's flow
     - -121.8
     - -504.2
     - +5.1
     - 0
     - 0
     - 10,679
     - release_2_0_1.rst
   * - r201-2
     - ECO stage, placement to the crossing bound after the tree
     - -21.8
     - -21.8
     - +5.3
     - 0
     - 0
     - 10,533
     - release_2_0_1.rst
   * - r201-3
     - ECO stage, setup repaired on the routed wires
     - -7.6
     - -7.6
     - +5.3
     - 0
     - 0
     - 10,533
     - release_2_0_1.rst
   * - r201-4
     - ECO stage, steered write sums (b8575b2)
     - -26.8
     - -61.5
     - +5.2
     - 0
     - 0
     - 10,721
     - release_2_0_1.rst
   * - r201-5
     - ECO stage, 60 ps synthesis margin on the statistics write pins
     - +1.4
     - 0
     - +4.7
     - 0
     - 0
     - 10,474
     - release_2_0_1.rst
   * - r201-6
     - ECO stage, clock trunk rule of the route hook
     - +6.9
     - 0
     - +4.9
     - 0
     - 0
     - 10,476
     - release_2_0_1.rst
   * - r201-7
     - ECO stage, reset on the queue's user and last bits (fdbb917)
     - +4.9
     - 0
     - +4.9
     - 0
     - 0
     - 10,230
     - release_2_0_1.rst
   * - r201-8
     - ECO stage, queue loaded at the NoC reset (80bcf58)
     - -1.0
     - -1.0
     - +5.2
     - 0
     - 0
     - 10,267
     - release_2_0_1.rst
   * - signoff-16
     - whole sign-off of r201-5
     - +6.6 (func SS)
     - 0
     - +4.7 (FF)
     - 0
     - 0
     - 10,474
     - release_2_0_1.rst (28 passed, record failed against release 2.0)
   * - signoff-19
     - whole sign-off of r201-8 with ``--record``
     - +3.6 (func SS)
     - 0
     - +4.3 (FF)
     - 0
     - 0
     - 10,267
     - release_2_0_1.rst (SIGNOFF PASS, 28 passed)
   * - release-7
     - ``make signoff`` from a clean clone of 9431dec, the project's checks, and the release bars
     - +3.6 (func SS)
     - 0
     - +4.3 (FF)
     - 0
     - 0
     - 10,267
     - release.rst (SIGNOFF PASS, 29 passed; every project check passed; bars passed)
   * - r30-1
     - global route, ``portia_lsc_compact``, released rows with 10.4 um channels
     - +9.3
     - 0
     - +6.0
     - 0
     - 
     - 10,407
     - release_3_0.rst
   * - r30-2
     - global route, ``portia_lsc_compact``, statistics stack in the band
     - -2.1
     - -6.4
     - +6.1
     - 0
     - 
     - 10,467
     - release_3_0.rst
   * - r30-3
     - ECO stage, ``portia_lsc_compact``, the specification's floorplan
     - +8.7
     - 0
     - +2.0
     - 0
     - 0
     - 10,300
     - release_3_0.rst
   * - signoff-20
     - whole sign-off of r30-3
     - +16.2 (func SS)
     - 0
     - +1.5 (FF)
     - 0
     - 0
     - 10,300
     - release_3_0.rst (FAIL: electrical, ir feed points, no record)
   * - r30-4
     - ECO stage, ``portia_lsc_compact``, constant outputs and routed hold in the ECO
     - +8.7
     - 0
     - +5.2
     - 0
     - 0
     - 10,300
     - release_3_0.rst
   * - signoff-21
     - whole sign-off of r30-4 with ``--record``
     - +16.2 (func SS)
     - 0
     - +4.5 (FF)
     - 0
     - 0
     - 10,300
     - release_3_0.rst (SIGNOFF PASS, 28 passed)
   * - release-8
     - ``make signoff`` from a clean clone of 15cb2de, stopped
     - +3.6 (func SS, ``portia_lsc``)
     - 0
     - +4.3 (FF)
     - 0
     - 0
     - 10,267
     - release_3_0.rst (``portia_lsc`` SIGNOFF PASS with 29; the compact level built in the wrong folder)
   * - release-9
     - ``make signoff`` from a clean clone of b4c5144, both levels, and the project's checks
     - +3.6 and +16.2 (func SS)
     - 0
     - +4.3 and +4.5 (FF)
     - 0
     - 0
     - 10,267 and 10,300
     - release.rst (SIGNOFF PASS, 29 passed at each level; every project check passed)
   * - release-9b
     - both layouts from a second clean clone of b4c5144, and the release bars of each level
     - +3.6 and +16.2 (func SS)
     - 0
     - +4.3 and +4.5 (FF)
     - 0
     - 0
     - 10,267 and 10,300
     - release.rst (SIGNOFF PASS, 29 passed at each level; bars passed)
   * - r31-1
     - ECO stage, ``portia_lsc``, the statistics unit's repair (e493ada)
     - +6.1
     - 0
     - +5.2
     - 0
     - 0
     - 10,282
     - release_3_1.rst
   * - r31-2
     - ECO stage, ``portia_lsc_compact``, the same RTL
     - +10.0
     - 0
     - +5.3
     - 0
     - 0
     - 10,687
     - release_3_1.rst
   * - signoff-22
     - whole sign-off of r31-1 with ``--record``
     - +13.0 (func SS)
     - 0
     - +4.6 (FF)
     - 0
     - 0
     - 10,282
     - release_3_1.rst (SIGNOFF PASS, 28 passed)
   * - signoff-23
     - whole sign-off of r31-2 with ``--record``
     - +17.2 (func SS)
     - 0
     - +4.3 (FF)
     - 0
     - 0
     - 10,687
     - release_3_1.rst (SIGNOFF PASS, 28 passed)
   * - release-10
     - ``make signoff`` from a clean clone of 2f05edd, stopped
     - +13.0 (func SS, ``portia_lsc``, sign-off not finished)
     -
     -
     - 0
     - 0
     - 10,282
     - release_3_1.rst (the equivalence stamp outside the checkout)
   * - release-11
     - ``make signoff`` from a clean clone of 255a69f, stopped in synthesis
     -
     -
     -
     -
     -
     -
     - release_3_1.rst (no record of the new figures yet)
   * - release-12
     - ``make signoff`` from a clean clone of 141460c, stopped in ``portia_lsc``'s sign-off
     -
     -
     -
     -
     -
     -
     - release_3_1.rst (check-spares refused the compact level's buffered spare links)
   * - release-13
     - ``make signoff`` from a clean clone of 27a2fcf, stopped after ``portia_lsc``
     - +13.0 (func SS, ``portia_lsc``)
     - 0
     - +4.6 (FF)
     - 0
     - 0
     - 10,282
     - release_3_1.rst (``portia_lsc`` SIGNOFF PASS with 28, checks and proof passed, status 0)
   * - release-13b
     - ``make signoff-level LEVEL=portia_lsc_compact`` from a second clean clone of 27a2fcf, cut off in its checks
     - +17.2 (func SS)
     - 0
     - +4.3 (FF)
     - 0
     - 0
     - 10,687
     - release_3_1.rst (SIGNOFF PASS with 28; the machine was shut down before its checks ended)
   * - release-14
     - ``make signoff`` from a clean clone of 824feef, both levels, and the project's checks
     - +13.0 and +17.2 (func SS)
     - 0
     - +4.6 and +4.3 (FF)
     - 0
     - 0
     - 10,282 and 10,687
     - release.rst (SIGNOFF PASS, 28 passed at each level; every project check passed; status 0)
   * - release-14b
     - the release bars of each level on release-14's build
     - +13.0 and +17.2 (func SS)
     - 0
     - +4.6 and +4.3 (FF)
     - 0
     - 0
     - 10,282 and 10,687
     - release.rst (SIGNOFF PASS, 28 passed at each level; bars passed)
