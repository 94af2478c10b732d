Instance classes and hold buffers on the scan chains
====================================================

The routed layout of ``portia_lsc`` (the ECO stage of the last run, ``7_eco.def``) holds 84,362 instances without fill and decap, against 49,471 synthesized. ``make instance-classes`` sorts every instance of the layout into one class by the name prefix that its stage gives it, its cell, the source recorded in the database and the nets it sits on. It also traces every scan link from an SI pin back through buffers and inverters to the flop before it, and checks each link against the chain list written by global placement. The script fails on an instance that no rule or more than one rule takes, on a total that differs from the database and on a link that differs from the list. With ``INSTANCE_PARASITICS`` set to a SPEF, or to ``placement`` for the estimate, it also times every link at FF. ``make instance-classes-selftest`` shows it refusing a layout with a buffer of an unknown prefix.

Classes of the routed layout
----------------------------

The scan path column counts instances on the scan links and the scan enable column those in the buffer tree of ``scan_en``. Resized counts synthesized instances whose cell differs from the synthesized one, the scan twin of each flop being taken as unchanged. Resizing adds no instance, so resized cells stay in their own class.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 24

   * - Class
     - Instances
     - On scan paths
     - On scan enable
     - Resized
     - Added by
   * - logic
     - 33,867
     - 691
     - 0
     - 11,633
     - synthesis
   * - registers (scan flops)
     - 13,071
     - 13,071
     - 0
     - 0
     - synthesis, scan swap
   * - clock gates
     - 452
     - 0
     - 0
     - 0
     - synthesis
   * - macros
     - 20
     - 0
     - 0
     - 0
     - synthesis
   * - taps and end caps
     - 2,780
     - 0
     - 0
     -
     - floorplan
   * - global placement repair (``rebuffer``)
     - 15,898
     - 394
     - 1,058
     -
     - global placement
   * - tie cells
     - 61
     - 0
     - 0
     -
     - synthesis, placement
   * - slew and capacitance repair (``load_slew``, and ``wire`` for a repeater on a long wire)
     - 991
     - 86
     - 363
     -
     - placement to ECO
   * - setup repair (``rebuffer``, ``remap``)
     - 9,026
     - 2,427
     - 360
     -
     - placement, clock tree
   * - clock tree buffers
     - 1,112
     - 0
     - 0
     -
     - clock tree
   * - hold buffers
     - 7,083
     - 4,740
     - 45
     -
     - clock tree to ECO
   * - port buffers
     - 1
     - 0
     - 0
     -
     - ECO
   * - fill and decap
     - 85,911
     - 0
     - 0
     -
     - final, ECO
   * - total
     - 170,273
     -
     -
     -
     -

Global placement and setup repair both name their buffers ``rebuffer``, so the buffers already present in ``3_gpl.def`` are counted as the repair of timing-driven global placement. Of the synthesized instances 2,060 are no longer in the layout. The hold buffers entered the layout at four stages: 12 at placement, 5,327 at the clock tree, 1,642 at global route and 102 in the ECO.

Hold buffers on the scan chains
-------------------------------

Two thirds of the hold buffers serve scan shift, a test-only function, against 2,298 on functional paths::

    hold_buffers_by_end shift 4502 enable 45 functional 2298 shared 238 unloaded 0

The chains are stitched by location after global placement, and the flops of different clock gates lie mixed in the core, so 5,003 of the 13,071 links join flops of different gates. Nearly every hold buffer on a link sits on one of those::

    scan_links same_leaf 6566 hold_buffers 1
    scan_links same_gate 1494 hold_buffers 291
    scan_links other_gate 5003 hold_buffers 4435

The nominal clock arrival differs little between the two flops of a link, by 2.6 ps on average across gates and by 10 to 16 ps on the ten worst links. The hold check, however, takes the early derate on the launch branch and the late one on the capture branch, and the common path credit covers only the tree that the two flops share. For flops under different gates the shared part ends near the root, and the 0.95 and 1.09 cell derates on the rest of the tree add tens of picoseconds. On the extracted routed layout at FF, with ``scan_en`` free as in hold repair, the hold skew (late capture clock with uncertainty, less the common path credit, against the early launch clock) reads::

    scan_link_relation same_leaf links 6566 mean_hold_skew 8.3 mean_arrival_distance 0.1
    scan_link_relation same_gate links 1494 mean_hold_skew 14.3 mean_arrival_distance 1.2
    scan_link_relation other_gate links 5003 mean_hold_skew 19.8 mean_arrival_distance 2.6
    scan_link_hold_skew from 0 to 10 links 6738 with_hold_buffers 1 hold_buffers 1
    scan_link_hold_skew from 10 to 20 links 4335 with_hold_buffers 1722 hold_buffers 1723
    scan_link_hold_skew from 20 to 40 links 1911 with_hold_buffers 1792 hold_buffers 2794
    scan_link_worst hold_skew 48.2 arrival_difference 16.2 slack 26.2 hold_buffers 4 other_gate chain 0
        position 1327 u_input.input_data[1]$_DFF_P_ -> u_mesh_store.search_read_data[235]$_DFFE_PP_
    scan_link_worst hold_skew 48.0 arrival_difference 14.3 slack 25.7 hold_buffers 3 other_gate chain 4
        position 484 u_search.g_lane[0].u_lane.square_high[14]$_DFF_P_ -> u_config.shadow_candidate[382]$_SDFFE_PP0P_

The 6,738 links under 10 ps of hold skew took one hold buffer between them, and most links over 20 ps took one or more. The tree meets its own skew target, so these buffers follow from the chain order, and the class is out of proportion to the function that it serves.

Chain order by clock gate
-------------------------

Each chain still takes its vertical strip, in the same serpentine order, but the flops of one clock gate now follow each other, with the gates in the mean order of their flops along the strip. The gates of the first and last flops stay at the ends, so that the chains still start and end near the scan pins. The change is in ``flow/scan_stitch.tcl``. The layout was rebuilt from the same floorplan in a separate folder with four threads, once with the old stitching, which reproduced the last run's reports exactly up to global route, and once with the new one.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - Before
     - After
   * - links across clock gates
     - 5,003
     - 691
   * - links under one leaf buffer
     - 6,566
     - 10,389
   * - hold endpoints under the margin at clock tree repair
     - 4,718
     - 1,846
   * - hold TNS before that repair
     - -7,276.9 ps
     - -1,391.2 ps
   * - hold buffers after the clock tree stage
     - 5,339
     - 2,116
   * - of which on scan links
     - 3,899
     - 619
   * - of which on functional paths only
     - 1,395
     - 1,448
   * - instances after the clock tree stage
     - 82,414
     - 80,009
   * - setup WNS at SS after the clock tree stage
     - +24.8 ps
     - +21.7 ps
   * - hold WNS at FF after the clock tree stage
     - +10.0 ps
     - +10.0 ps
   * - hold buffers after global route
     - 6,981
     - 3,322
   * - instances after global route
     - 84,094
     - 81,245
   * - setup WNS at SS after global route
     - +23.5 ps
     - +10.2 ps
   * - global route wirelength
     - 593,401 um
     - 596,158 um
   * - flop to flop length of the chains
     - 19.0 mm
     - 39.1 mm

Setup and the other classes moved by amounts of the size that any change of placement brings. After the clock tree stage setup repair came to 8,215 instances against 9,026, slew and capacitance repair to 1,161 against 788, and the clock tree to 1,248 buffers against 1,112. The worst setup path after global route is an arithmetic path of the gain unit whose capture clock arrives 52 ps before its launch clock (55 ps on the worst path before the change). The scan shift simulation (``make check-scan`` on the placed netlist and the new chain list) passed on all eight chains.

Two other orders were tried. Grouping by gate within windows of 14 bands (30 um) left 1,132 links across gates and 3,736 hold buffers after global route. Grouping by gate over the whole strip without keeping the ends gave 691 and 3,218, with setup WNS of +29.3 ps after the clock tree and +27.6 ps after global route, but one chain then started at y = 114 um instead of 60 um.

Final layout
------------

The new order went into the flow with the memory clock gates and the reworked power grid (commit afcc43c), and the layout was routed through the ECO stage at eight threads (run final-1). ``make instance-classes`` on its ``7_eco.def``:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Class
     - Instances
     - On scan paths
     - On scan enable
   * - logic (9,845 resized)
     - 34,862
     - 479
     - 0
   * - registers (scan flops)
     - 13,071
     - 13,071
     - 0
   * - clock gates (20 of them at the macros)
     - 472
     - 0
     - 0
   * - macros
     - 20
     - 0
     - 0
   * - taps and end caps
     - 2,780
     - 0
     - 0
   * - global placement repair
     - 17,032
     - 406
     - 1,135
   * - tie cells
     - 61
     - 0
     - 0
   * - slew and capacitance repair
     - 1,414
     - 348
     - 443
   * - setup repair
     - 7,251
     - 2,579
     - 316
   * - clock tree buffers
     - 1,263
     - 0
     - 0
   * - hold buffers
     - 3,700
     - 825
     - 1
   * - total without fill and decap
     - 81,926
     -
     -

Of the 13,071 links, 10,473 join flops under one leaf buffer and took no hold buffer, and 661 cross clock gates. The hold buffers that serve only scan shift fell from 4,502 to 794, against 2,874 on functional paths::

    hold_buffers_by_end shift 794 enable 1 functional 2874 shared 31 unloaded 0
    scan_links same_leaf 10473 hold_buffers 0
    scan_links same_gate 1929 hold_buffers 461
    scan_links other_gate 661 hold_buffers 351

The whole sign-off of this layout is recorded in ``signoff_closure.rst``, with shift-mode timing.

Not checked
-----------

In the comparison above the new chains were not taken beyond global route; the final layout carries them to sign-off. Each order was built once, and the repair steps are sensitive to small changes of placement, so the setup figures after global route carry that spread. The hold skew figures at the clock tree stage in the working folder came from OpenROAD's placement estimate, which differs from the router's own, and are not quoted here. The repair of global route added 1,611 hold buffers in the last run to lift 177 endpoints whose worst slack was already +7.3 ps to the 10 ps margin, and global placement's own repair left 15,898 buffers and inverters in the layout (17,032 in the final layout). Neither was examined further here. Both were examined for release 1.1 (records Repair instances by cause, Hold margin of the layout stages, and Standard-cell power and area for release 1.1).
