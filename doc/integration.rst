Integration notes
=================

Portia-LSC is delivered as one hardened block, ``portia_lsc``, with its routed database, GDS, netlist, LEF abstract, Liberty timing views of both modes for the slow, typical and fast corners, SPEF and the constraints of both modes. This document gives what the SoC top needs to place, connect, supply and time the block.

Placement and pins
------------------

The block is a 3:2 rectangle, wide along x. The outline follows from 52% utilization at the floorplan, and is fixed at RTL freeze. Pins are on M4 and M5 along the edges:

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - west, centred
     - ``s_pix_*``, ``s_pix_tready``
   * - east, centred
     - ``m_pix_*``
   * - north, east half
     - ``m_stat_*``, ``noc_clk``, ``noc_rst_n``
   * - south, centre
     - ``pix_clk``, ``pix_rst_n``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``

Signals of the block use M1 to M7. M8 and M9 carry the block's supply mesh, and the top may cross the block only on layers above M9.

Supply
------

The supplies are VDD and VSS, with no switched domain. The block's mesh has M9 straps 1.7 um wide every 5.4 um (VDD at x = 12.6 + 5.4 k um, VSS 2.7 um to the west of each) and M8 straps of the same width and pitch. The SoC's bumps over the block have 16 um pads on a 43.2 um grid, at x = 34.2 + 43.2 i um and y = 23.4 + 43.2 j um from the block's origin, with VDD where i + j is even and VSS where it is odd. A VDD pad covers three VDD straps and a VSS pad two VSS straps. One VDD bump stands over the statistics macros in the north-east corner. The static drop inside the block is analysed with each pad fed along the straps of its net under it, at the workload's power, and is at most 2.5% on each rail. The drop of the package and the bumps themselves comes on top and belongs to the SoC's budget.

Clocks and resets
-----------------

``pix_clk`` (1.25 GHz, 800 ps, from revision C) and ``noc_clk`` (800 MHz) are asynchronous to each other, and each has its own tree inside the block. The Liberty views carry the insertion delay of each tree, which the top's tree must balance against. From revision C (release 2.0) the block is the 1.25 GHz grade: the functional SDC, the timing models and the port budgets take ``pix_clk`` at 800 ps, and the crossing bounds inside the block are 800 ps. Ports, pin placement, outline, function and the correction latency of 12 cycles equal those of releases 1.3 and 1.4, so the SoC keeps its floorplan, its matched delay around the block and its integration, and runs ``pix_clk`` at up to 1.25 GHz against the same 360 ps port budgets. At 800 ps stream-out can send records a little faster than the NoC side takes them, which matters only with in-frame lines shorter than 32 blocks (interface, section Operating rules). Both resets are asserted asynchronously and released at any time, and each must be held for at least 16 cycles of both clocks while both run. The block synchronizes them itself.

Port budgets
------------

The block meets its ports with the budgets below, counted from the mean clock arrival at its registers. The top must deliver inputs and take outputs within the rest of the period.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget outside the block
   * - ``s_pix_*``, ``m_pix_*``, ``s_pix_tready``, ``pix_rst_n``
     - ``pix_clk``
     - 360 ps input and output delay
   * - ``m_stat_*``, ``m_stat_tready``
     - ``noc_clk``
     - 680 ps input and output delay
   * - ``noc_rst_n``
     - ``noc_clk``
     - 360 ps input delay
   * - scan ports, functional mode
     - chain 7 on ``noc_clk``, the others on ``pix_clk``
     - 360 ps
   * - every port, shift mode
     - both clocks at 10 ns
     - 3.0 ns

From release 2.0.1 ``m_stat_tready`` drives one register inside the block, through its port buffer and one hold buffer, and the ``m_stat`` outputs come from the output buffer's two-entry beat queue through its select. At SS the timing model gives ``m_stat_tready`` a setup arc of 11 to 42 ps and a hold arc of 8 to 35 ps against ``noc_clk`` at the block's pin (421 to 433 ps and 8 to 18 ps in release 2.0), and the outputs keep 175 ps of slack inside the 680 ps budget, so the top's NoC side sees the same budgets with a short input window. A record reaches the pins one ``noc_clk`` cycle later than in release 2.0, and the stream still carries a beat in every cycle while ``m_stat_tready`` is high.

Scan
----

Eight chains are stitched by location: chains 0 to 6 hold the ``pix_clk`` flops and chain 7 the ``noc_clk`` flops. The ``pix_clk`` chains also hold the spare flops (66 in release 3.1, section Spare cells), whose D is tied low, so in shift mode they pass their chain's data like any other flop. ``scan_en`` high shifts every chain and opens every clock gate. The scan flops (SDFH) have an inverting output, so each chain inverts its data once for every flop that it holds. The chain order is written by the flow with the layout.

Hand-off views
--------------

``make views`` builds the hand-off from the routed database that the ECO stage writes, and puts it alone in ``build/views``. Logs and work files stay beside the layout, and anything else found in the folder is removed. The views of release 1.2 are built from its release commit (section Releases of ``doc/release.rst``).

.. list-table::
   :header-rows: 1
   :widths: 18 32 50

   * - View
     - Files
     - Content
   * - routed database and GDS
     - ``portia_lsc.odb``, ``portia_lsc.def``, ``portia_lsc.gds``
     - the database as the ECO stage wrote it, in the router's format and as DEF, and its layout merged with the kit's cell layouts (the fakeram macros stay empty cells, since the kit has no layout for them)
   * - netlist
     - ``portia_lsc.v``
     - the final netlist without fill, decap and tap cells
   * - constraints
     - ``portia_lsc.func.sdc``, ``portia_lsc.shift.sdc``, ``constraints/grade.tcl``, ``grade/grade.tcl``
     - each mode as the block is timed on the routed database, with the grade derivation script and the grade file that it wrote
   * - timing models, functional mode
     - ``portia_lsc_ss.lib``, ``portia_lsc_tt.lib``, ``portia_lsc_ff.lib``
     - the ports' setup, hold and clock-to-output arcs and each clock's insertion delay in the functional mode, one corner a session
   * - timing models, shift mode
     - ``portia_lsc_shift_ss.lib``, ``portia_lsc_shift_tt.lib``, ``portia_lsc_shift_ff.lib``
     - the same arcs in scan shift, from the shift constraints and the corner's SPEF, one corner a session
   * - abstract
     - ``portia_lsc.lef``
     - signal pins on M4 (west and east) and M5 (north and south), obstructions over the whole block on M1 to M9, and VDD and VSS on the M9 straps
   * - parasitics
     - ``portia_lsc_ss.spef``, ``portia_lsc_tt.spef``, ``portia_lsc_ff.spef``
     - the extraction of the routed database
   * - derates and limits
     - ``derates_limits.rpt``
     - every derate, uncertainty and transition, capacitance and fanout limit that the constraints apply, with its source (grade or mode), the corners, and the kit's value beside each
   * - spare cells
     - ``portia_lsc.spares.csv``
     - every spare cell with its instance name, cell, lower-left corner in um and group, written from the routed database (section Spare cells below)
   * - clock-tree layers
     - ``clock_tree_layers.rpt``
     - every clock-tree net from each clock port to the leaves with its wire length on each layer, trunk nets and pin access marked, and the verdict on the rule that no trunk wire lies outside M6 and M7 beyond pin access
   * - spare cells
     - ``portia_lsc.spares.csv``
     - every spare cell for metal-only ECOs, one a line, with its cell, the lower-left corner of its placement in um and its group (columns ``instance``, ``cell``, ``x_um``, ``y_um``, ``group``)

In release 3.1 every arc of the models of both modes agrees with flat timing of the block within 2.14 ps at every corner (1.90 ps in the derivative), where the project's check allows 5 ps. In release 2.0 the SS models gave ``m_stat_tready`` 6.40 ps less setup slack than flat timing, because its 467 ps path through the output buffer's load enables was timed by two delay calculators, and release 2.0.1 removed that path (``runs/release_2_0_1.rst``). The models carry the grade's derates (5% OCV, 4% aging on cells, the macros' 10% and 4%) in every arc. They leave out the clock uncertainty (27 ps setup, 8 ps hold), the drivers of the inputs and the loads of the outputs, which the top adds with its own constraints as the block's SDC does. Each timing model is written in a session that loads only its corner, because with several corners loaded the fast model takes the slow clock-to-output and hides hold misses at the top. The models of each mode are written from that mode's constraints without their ``set_driving_cell`` lines, since the model would otherwise count the clock port's driver into every arc. The case analysis on ``scan_en`` is left out as well, because the model writer takes it into the delays of the paths that it models where the timer does not. With ``scan_en`` at 0 the hold arc of ``m_stat_tready`` stood 5.7 ps above its path (``tools/README.rst``). Each model therefore has setup and hold arcs on ``scan_en``, which the top turns off by its own case analysis. A shift model reads the SPEF that its corner's functional session extracted. Its library is named ``portia_lsc_shift_ss`` (and so on), while the cell inside keeps the name ``portia_lsc``, so the top reads one library of each mode. The router's model writer puts the derates into the setup and hold arcs but leaves them off the delay arcs (clock to output, the path from ``noc_rst_n`` to ``m_stat_tvalid`` and the clock insertion), so ``make views`` scales those arcs by the grade's cell derates, 0.95 early and 1.09 late, in the models of both modes. The wire share of a late delay arc is therefore derated by 1.09 where flat timing uses 1.05, which makes those arcs slightly pessimistic.

Checks
~~~~~~

``make check-views`` runs the two checks below, and ``make check-views-selftest`` shows each of them refusing a bad input.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Check
     - Comparison
   * - ``check-timing-model``
     - In each mode and at each corner, a top that holds only the block, read from that mode's Liberty view and the abstract, is timed with the mode's port constraints and compared with flat timing of ``portia_lsc.v`` and the corner's SPEF. Every port's worst setup and hold slack, each output's worst slack at maximum and minimum delay and each clock's early and late insertion delay must agree within 5 ps. The bound is the setup and hold margin that the ECO stage keeps, so an error within it stays inside the margins that the block itself closed with. Port delays count from the clock edge at the port in both analyses. In shift mode the case on ``scan_en`` holds every clock gate's test enable at 1, and the check's timer then passes no clock edge through the gate, so the flat timing of that mode lifts the case and cuts the paths from ``scan_en``, as the clock-tree check does. The model's top keeps the case.
   * - ``check-abstract``
     - The abstract against the routed database. Every signal pin must have the database's shape and layer on the edge that the floorplan gives its group (section Placement and pins), the obstructions must cover the whole block on M1 to M7, and VDD and VSS must have every strap of the database's supply pins on the top layer of the grid.

The clock-tree report is the output of ``check-clock-layers`` with the nets listed one by one. The timing check reads the netlist and the SPEF, so the netlist must link with the kit's libraries and match the ports of the abstract and of each model. The SDC views are written by sessions that stop on any constraint query that matches nothing. The GDS merge refuses a layout whose instances differ from the database.

Using the views
~~~~~~~~~~~~~~~

The Liberty views already carry the block's OCV and aging derates, which are 5% early and late with 4% more late on cells for aging, and 10% with the same aging on the typical-only macros. A top that applies its own derates must exempt the block's cell, for example by a cell derate of 1.0 on its library cell, or the derates count twice. The macros' timing rests on their typical-only views, used at every corner, so every figure through a macro is an estimate. The kit's extraction rules hold one RC set, so the three SPEF files carry the same parasitics, and wire variation across corners is covered only by the net derates.

The models hold setup and hold arcs from ``pix_rst_n`` to ``noc_clk`` and from ``noc_rst_n`` to ``pix_clk``. Inside the block these paths end at the other domain's reset synchronizer, which is bounded by an 800 ps maximum delay (900 ps before revision C) and has no hold check, so the top must treat them as asynchronous. The SDC views name pins inside the block (the register that each clock's port delays count from, and the synchronizers of the crossings), so they serve timing of the block or flat timing of the top, not timing against the Liberty views. Inside the block the worst hold slack at FF is +4.6 ps (release 3.1, +4.3 ps in the derivative), so a top that times the block flat, where internal hold can read a few picoseconds worse than for the block alone, must time the block's own hold ends too. Shift mode is given by ``portia_lsc.shift.sdc`` and its 3.0 ns port budgets, with ``pix_rst_n`` and ``noc_rst_n`` held inactive, and by the shift models, which time both clocks at 10 ns and have no arcs on the two resets.

Spare cells
~~~~~~~~~~~

The block carries groups of spare cells for fixes in metal alone (Portia-LSC specification, section Spare cells). Each group holds a scan flop (SDFHx1), two AO22, two NAND2, two NOR2, three inverters and a BUFx2, and a TIELO cell whose net ``spare_NNN_tie_lo`` takes every spare input. Every register of the block has a complete group within 20 um. The list ``portia_lsc.spares.csv`` gives each spare's instance, cell, place and group, and the cells are named ``spare_NNN_<cell>_<k>``.

A metal-only ECO picks the groups nearest to the logic that it changes, lifts each used input off its group's tie net and connects it to the function's nets, and connects the used outputs, all by wiring alone. A spare flop is already clocked from a leaf net of the ``pix_clk`` tree and sits in a scan chain with ``scan_en`` on SE, so a fix that uses it keeps the clock and the chain as they are and takes only its D and QN. QN keeps driving the next flop's SI as well, so the chain stays whole. The changed nets are then routed again, the GDS is merged anew, and the ECO is signed off under the block's own constraints. Unused spares keep their tie. No base layer changes, since every spare is placed, locked and powered with the layout.

Release 1.4 was such an ECO on revision B (``runs/eco2.rst``, rebuilt from commit 8628c70). It used 114 spare cells of 32 groups, and the spare list of its views marked each used cell (column ``used``). In revision C the statistics switch is in the RTL and every spare is unused again. What release 1.4 found applies to any later ECO. The groups stand 28 um apart, and an x1 spare output or a spare flop's QN reaches the 80 ps slew limit at about 25 um of wire, so a signal crosses to the next group through that group's BUFx2, and a weak net of the block is tapped through a spare buffer beside its driver. A spare flop that implements a register of another root gate's region takes that region's leaf net, since the equivalence proof pairs next-state functions under each gate's enable; release 1.4 moved five clock pins for that, and kept the scan links into and out of the moved flops in hold with spare gates. The direct proof of a netlist with used spare flops runs on a copy in which those flops carry the names of the registers that they implement. That ECO changed the masks of V1 and M2 to V6 and M7, since the router routes the touched nets on every signal layer. Release 3.1 has 66 complete groups, with every register within 16.25 um of one.

Each reset must be held for at least 16 cycles of both clocks while both run. Scan has eight chains. Chains 0 to 6 hold the ``pix_clk`` flops and chain 7 the ``noc_clk`` flops, so ``scan_in[7]`` and ``scan_out[7]`` are timed on ``noc_clk`` and the other scan ports on ``pix_clk``. The supply reaches the block only through the bumps on its M9 straps, placed as the bump paragraph of the section Supply gives, and the abstract's VDD and VSS pins are those straps.

Compact derivative
------------------

From release 3.0 the block is also delivered as the level ``portia_lsc_compact`` for an SoC with a smaller slot. It is the same design: the module is still ``portia_lsc``, with the same ports, function, constraints, port budgets, clocks, resets, scan chains and timing targets, so everything above holds for it except the outline, the pin positions and the bumps given here. The top instantiates it as ``portia_lsc`` and reads the derivative's views in place of the released ones.

The die is 233.28 x 155.52 um (36,279.7 um2), 3:2, and its core stands 5.4 um inside. The outline is set by the derivative's area limit of 36,500 um2 rather than by a utilization, and the synthesized netlist fills 66% of the core at the floorplan. Pins keep the sides and groups of the released block on M4 and M5. The pixel pins lie in 52 um spans centred on the west and east edges (y 51.8 to 103.8 um), the statistics pins, ``noc_clk`` and ``noc_rst_n`` on the north edge east of x = 116.6 um, and ``pix_clk``, ``pix_rst_n`` and the scan pins around the centre of the south edge. The exact positions are those of the abstract.

The supply mesh is that of the released block (M9 VDD straps at x = 12.6 + 5.4 k um). The SoC's bumps over the derivative are 16 um pads on the 43.2 um grid at x = 34.2 + 43.2 i um (i = 0 to 4) and y = 16.2 + 43.2 j um (j = 0 to 3), with VDD where i + j is odd: 10 VDD and 10 VSS bumps, and a VDD bump over the statistics macros in the north-east corner. The top row of pads reaches past the core, where the straps end, and feeds them up to there. At the workload's power the static drop inside the derivative is 0.99% on VDD and 0.94% on VSS (sign-off run signoff-21).

``make views LEVEL=portia_lsc_compact`` builds the derivative's hand-off in ``build/portia_lsc_compact/views``, with the same file names as the released views (``portia_lsc.gds``, ``portia_lsc.lef``, ``portia_lsc_ss.lib`` and so on), and ``make check-views LEVEL=portia_lsc_compact`` checks them as above. The derivative carries 65 complete spare groups (780 cells) in release 3.1, with every register within 16.50 um of one, listed in its ``portia_lsc.spares.csv``.
