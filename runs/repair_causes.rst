Repair instances by cause
=========================

The routed layout of ``portia_lsc`` at release 1.0 (commit b180d97) holds 17,032 instances of global placement repair, 7,251 of setup repair and 3,700 hold buffers, as counted by ``make instance-classes``. ``make repair-causes`` sorts the instances of these three classes by the net that they serve and by the limit or check that the net needs them for.

Every buffer or inverter of a class is traced back through buffers and inverters to the cell pin or input port that drives the net, its root. All class members under one root form a tree. The root is a register, a logic cell, a macro read bus (``rd_out`` of a mesh or a statistics macro) or an input port, grouped as ``s_pix_*``, ``scan_en``, the two resets and the rest. The final loads of a tree are the pins that are reached through buffers and inverters: register D, scan SI and scan SE, macro inputs (``wd_in``, ``addr_in``, ``we_in``, ``ce_in``), clock gates, output ports and logic. The fanout and span of a tree are those of the net without its buffers, with the span taken as the half-perimeter of the root and all final loads. Trees take the unit of their root (the first name component), or the most frequent unit of their loads where the root is a port or a cell without hierarchy in its name. For hold buffers, the loads are only the ends behind the buffers, and the root is the launching element.

The script fails on a member that it cannot trace to a root or classify, on a tree that reads differently forward and back, on a limit report line that it cannot parse, on a reason total that differs from the tree total, and on a class count that differs from the instance classes. ``make repair-causes-selftest`` shows it refusing a placement with a buffer on an undriven net.

Global placement repair
-----------------------

Timing-driven global placement left 20,653 buffers and inverters (9,731 buffers, 10,922 inverters) in ``3_gpl.def``, in 8,305 trees. Of these, 17,032 are still in the routed layout. Register and logic roots take 92% of them, and one tree buffers ``scan_en`` to its 13,543 loads.

.. list-table:: Trees of the global placement repair by root, at ``3_gpl.def``
   :header-rows: 1
   :widths: 22 12 10 12 22 22

   * - Root
     - Instances
     - Trees
     - Area (um2)
     - Fanout, mean, median, 90%
     - Span (um), mean, median, 90%
   * - logic
     - 11,484
     - 5,686
     - 757.2
     - 6.0, 1, 12
     - 14.2, 2.9, 37.0
   * - register
     - 7,472
     - 2,576
     - 627.7
     - 10.5, 5, 17
     - 32.3, 17.2, 60.2
   * - port ``scan_en``
     - 1,580
     - 1
     - 160.9
     - 13,543
     - 396.4
   * - ports ``s_pix_*``
     - 112
     - 39
     - 8.3
     - 1, 1, 1
     - 71.0, 75.6, 112.1
   * - ports ``pix_rst_n``, ``noc_rst_n``
     - 4
     - 2
     - 0.4
     - 2.5, 3, 3
     - 105.8, 134.4, 134.4
   * - other ports
     - 1
     - 1
     - 0.1
     - 2
     - 52.5

By load, 8,325 instances serve logic only and 3,557 logic with scan SI pins. The mesh write data is the largest single group: 64 nets, each to the ``wd_in`` pin of all 16 mesh macros in the north and south rows and one scan SI pin, span 353 um on average and 2,747 instances between them. The units with the most instances are ``u_search`` (4,625), ``u_input`` (3,060), ``u_stats`` (1,365) and ``u_mesh_store`` (1,339).

To see what the repair answers, the same session removes every instance of the class (the buffers with ``remove_buffers`` on the explicit list, the inverters by joining their input and output nets), reads the SS Liberty and the functional mode with its grade and times the placement estimate. Each tree counts under the first of slew, capacitance, fanout and setup that its nets break. Limits are checked with ``scan_en`` free and setup with ``scan_en`` held low. Neither the constraints nor the kit's Liberty set a maximum fanout, so no tree can break one.

.. list-table:: Global placement repair by reason, placement estimate at SS without the repair
   :header-rows: 1
   :widths: 46 18 18 18

   * - First limit broken
     - Trees
     - Instances
     - Share of instances
   * - slew (80 ps)
     - 4,097
     - 14,434
     - 69.9%
   * - capacitance
     - 0
     - 0
     - 0
   * - fanout
     - 0
     - 0
     - 0
   * - setup only
     - 1,154
     - 1,593
     - 7.7%
   * - none
     - 3,054
     - 4,626
     - 22.4%
   * - total
     - 8,305
     - 20,653
     - 100%

Every tree over its capacitance limit is over slew too. So are the 1,448 trees (3,188 instances) that also fail setup::

    placement_overlap setup+slew trees 1448 instances 3188
    placement_overlap capacitance+setup+slew trees 113 instances 3999
    placement_overlap capacitance+slew trees 5 instances 1653
    placement_reason_by_root {register} slew 5590 capacitance 0 fanout 0 setup 54 none 1828
    placement_reason_by_root {logic} slew 7208 capacitance 0 fanout 0 setup 1538 none 2738

Without the repair, 4,626 instances (3,054 trees) serve a net that breaks no limit and meets setup on the placement estimate. Logic roots account for 2,738 of them and register roots for 1,828. With the repair in place, the same estimate leaves 157 trees over slew, and the root slack rises from a median of +79.4 ps to +160.0 ps::

    with the repair, placement estimate at SS
        root_setup_slack_ps mean 220.1 p10 21.7 p50 160.0 p90 533.5 max 1035.3 unconstrained 1
        trees_over_slew 157
    without the repair, placement estimate at SS, limits with scan_en free, setup with scan_en held
        root_setup_slack_ps mean -40.3 p10 -1069.3 p50 79.4 p90 524.9 max 1053.7 unconstrained 1

Setup repair
------------

The 7,251 setup repair instances of the routed layout form 4,801 trees. The slack is the worst setup slack through the root pin, from sign-off's SS parasitics with the repair in place.

.. list-table:: Setup repair by root, routed layout, SS
   :header-rows: 1
   :widths: 24 14 12 16 16 18

   * - Root
     - Instances
     - Trees
     - Slack median (ps)
     - Slack 10% (ps)
     - Trees under 25 ps
   * - register
     - 4,664
     - 3,244
     - 276.7
     - 109.1
     - 1
   * - logic
     - 2,233
     - 1,533
     - 185.9
     - 53.8
     - 2
   * - port ``scan_en``
     - 316
     - 1
     - held low
     -
     -
   * - ports ``s_pix_*``
     - 18
     - 13
     - 289.3
     - 279.1
     - 0
   * - other ports and resets
     - 19
     - 9
     -
     -
     - 1
   * - statistics ``rd_out``
     - 1
     - 1
     - 177.5
     - 177.5
     - 0

Only 4 of the 4,801 trees have less than 25 ps of slack at sign-off, and 4,084 of the 4,777 register and logic trees have more than 100 ps. The largest load groups are logic with scan SI (3,491 instances) and logic only (1,550). The mesh write data takes 553 more instances.

Hold buffers
------------

The 3,700 hold buffers form 2,309 trees, and 3,473 of them are launched by a register. They protect 2,580 ends, whose hold slack at FF is read from sign-off's FF parasitics with the buffers in place and ``scan_en`` free, as the hold repair had it. The slack already contains the 8 ps hold uncertainty, and the layout stages padded every end to a margin of 10 ps.

.. list-table:: Ends behind the hold buffers, routed layout, FF
   :header-rows: 1
   :widths: 22 12 16 14 12 12 12

   * - End
     - Ends
     - Slack median (ps)
     - Slack 10% (ps)
     - Under 10 ps
     - 10 to 20 ps
     - 20 ps or more
   * - register D
     - 1,555
     - 28.1
     - 20.0
     - 1
     - 148
     - 1,401
   * - scan SI
     - 725
     - 22.5
     - 18.2
     - 0
     - 170
     - 555
   * - statistics ``wd_in``
     - 166
     - 23.5
     - 19.5
     - 0
     - 25
     - 141
   * - mesh ``wd_in``
     - 61
     - 44.1
     - 35.7
     - 0
     - 0
     - 61
   * - logic
     - 50
     - 84.0
     - 61.3
     - 0
     - 0
     - 50
   * - scan SE
     - 16
     - 56.0
     - 55.4
     - 0
     - 0
     - 16
   * - mesh ``addr_in``, output port
     - 7
     -
     -
     - 0
     - 0
     - 7

Five register D ends are false paths and carry no slack. Of the 2,575 timed ends, 2,231 hold 20 ps or more, twice the margin, and one holds less than 10 ps. The median end carries 26.5 ps, or 16.5 ps beyond the margin::

    hold_ends 2580 timed 2575 layout_margin_ps 10
        slack_ps mean 28.1 p10 19.5 p50 26.5 p90 33.8 max 148.7
    hold_end_slack {scan SI} ends 725 unconstrained 0
        slack_ps mean 23.1 p10 18.2 p50 22.5 p90 29.5 max 39.1

By buffers, 2,399 serve register D ends only, 717 scan SI ends only and 288 the statistics write data. The units with the most hold buffers are ``u_config`` (1,781), ``u_mesh_store`` (608) and ``u_stats`` (460).

How it was made
---------------

::

    make repair-causes BUILD=<build folder> HOLD_SLACK_MARGIN=10 FINAL_DEF=<release>/flow/7_eco.def \
      PLACEMENT_DEF=<release>/flow/3_gpl.def NETLIST=<release>/synth/portia_lsc.v \
      SCAN_CHAIN_LIST=<release>/flow/3_gpl.chains REPAIR_GRADE=<release>/grade/grade.tcl \
      REPAIR_SPEF_SS=<release>/signoff/portia_lsc/parasitics/SS.spef \
      REPAIR_SPEF_FF=<release>/signoff/portia_lsc/parasitics/FF.spef

``HOLD_SLACK_MARGIN`` sets the bins of the hold report and is given as the release layout was built with it. The target runs ``make instance-classes`` first and compares its counts. The three parts run as three sessions (``placement`` on ``3_gpl.def``, ``setup`` and ``hold`` on ``7_eco.def``) and their reports are joined in ``repair_causes.rpt``. The functional mode is read through a copy that sources the grade named by ``REPAIR_GRADE``. With ``REPAIR_SPEF_SS`` or ``REPAIR_SPEF_FF`` empty, the setup or hold part is classified but not timed.

Not checked
-----------

The removal joins the nets of each repair inverter, so the loads behind an odd number of them change polarity. This leaves the load, slew and capacitance of each net as they were, but the setup slacks without the repair take the other edge on those loads. The trees that pass through a synthesized buffer or inverter keep it, and its net counts with the tree. The placement estimate is not the router's wiring, and the reasons were not repeated on the routed layout. The setup slack of a tree is the worst through its root pin and says nothing of the paths through each buffer. Removing setup repair or hold buffers was not tried, so those classes carry no reason column.

Release 1.1
-----------

On the layout of release 1.1 (run final-2, commit f737565, with sign-off's parasitics of run signoff-5) global placement adds no instance, and the placement stage's slew and capacitance repair (``load_slew``, 9,310 instances) takes over the nets that the placer's repair used to buffer. ``make repair-causes`` reports::

    placement_repair: no instance in build/flow/3_gpl.def, and the instance classes count none
    setup_repair of 7_eco.def: 811 instances in 574 trees, 811 of them in 7_eco.def as the instance classes count
    repair-causes: hold, 2165 instances of hold_buffers in 1509 trees

Of the hold buffers, 1,417 serve registers of the configuration unit, whose shadow and active copies are joined register to register under different clock gates, and 156 the statistics macros' ``wd_in`` pins. The configuration unit's short paths were not changed.
