Release 1.4: the statistics switch as a metal-only ECO on revision B
====================================================================

Release 1.4 adds STATS_OFF, bit [1] of each camera's CONTROL register (specification, section Statistics switch), to revision B's routed database by wiring spare cells alone. The RTL, model, testbench, self-test and run-list changes are patches in ``eco/eco2/`` that ``make`` applies to a copy in ``build/eco2/src``. The patched RTL is synthesized only to find the function and to serve as the reference of the proofs. ``flow/eco2.tcl`` connects the spares on ``build/flow/7_eco.odb`` as ``eco/eco2/spares.csv`` (one spare a line, with the RTL signal that it implements) and ``eco/eco2/reconnect.csv`` (pins of the routed netlist that move) give them, and routes the touched nets again from the global router's incremental guides. Both lists are written by ``eco/eco2/mapping.py``. Before the layout stage, ``flow/eco_spares.py`` applies the lists to revision B's netlist and compares every register, macro input and output with the resynthesized netlist on 4,096 random values of the common leaves (14,723 ends, none differing). An earlier mapping that left ``record_carried`` and ``record_dropped`` on the ungated first word failed it (``next state differs u_stats.record_carried[3]``, ``u_stats.record_dropped``). Random leaves rarely raise a decode of the register address, so the check cannot tell such a decode from a constant; the equivalence proofs decide those.

The figures below come from the layout of commit 9a2a28b (run eco2-2) with the whole sign-off run signoff-11 and ``make eco2-checks`` on it.

Function in spare cells
-----------------------

The patch adds 27 registers: the shadow and active copies of STATS_OFF in the configuration unit (eight), the bit of each beat beside the side band from stage 3 to 12 (ten, on the correction unit's root gate), the same bit beside the statistics unit's eight stages (eight, on its root gate) and ``stream_off`` at stream-out. Its logic gates the written and dropped starts of a block record and the lost-row count. Synthesis of the patched RTL and a signature search of both netlists on random leaves found the nets to use: the CONTROL address and camera decodes, the load and hold terms of ``frame_bypass``, the written-start term of stream-out (``_031374_``, the inverse of ``start_written``), the term that adds a start's drop (``_064803_``) and the lost-row term of the dropped count (``_018845_``). Three existing pins move onto the gated first word of a record, two onto the gated lost-row term, one to another existing net in the term of ``record_dropped`` (so that a suppressed start sets it), and one scan input onto a two-gate link. Stream-out, ``sums_valid`` and everything that the search sees are untouched.

.. list-table:: Spare cells used
   :header-rows: 1
   :widths: 40 60

   * - Cell
     - Used, of 69 each (BUFx2, SDFHx1) or of 138 and 207
   * - SDFHx1
     - 27
   * - BUFx2
     - 22
   * - INVx1
     - 39 of 207
   * - AO22x1
     - 13 of 138
   * - NOR2x1
     - 10 of 138
   * - NAND2x1
     - 3 of 138

The 114 cells come from 32 groups: 008 to 011, 014, 015, 019 to 021 and 024 for the configuration bits and the camera select, 005, 001, 061, 058, 057, 064, 000, 028, 039 and 048 for the side-band bit with 004, 003, 012 and 023 as repeaters, 045, 041, 031, 032, 036, 037, 066 and 046 for the statistics pipeline, and 042 for stream-out. The flops keep their places, SE pins and scan links, so the chains stay as stitched. The router routed 181 nets again (sign-off's ``nets_rerouted``), and no cell was added, removed, resized or moved (sign-off's frozen check, 7 of 7 items).

Electrical limits
-----------------

The first wired layout kept each signal within its spare group's neighbourhood but drove lattice steps of 28 um from inverters and tapped weak nets far away. Sign-off found 78 pins over the slew limit at SS, for instance::

    fail slew/func/SS: 78 pins over; worst spare_028_sdfhx1_0/D 0.2736 ns (at most 0.08), spare_064_invx1_1/Y 0.2687 ns (at most 0.08)

The groups stand on a lattice of 28 um, and from the kit's tables an x1 output (INVx1, NAND2x1, NOR2x1, AO22x1, the flop's QN) reaches 80 ps of slew at about 5.5 fF, some 25 um of wire with one load, where BUFx2 drives twice that. Tapping the CONTROL address, an AND5x2 with seven loads and 49 ps of slew, at three more pins had taken it to 98 ps, and the synchronized reset's own flop output had been tapped as the reset. The mapping therefore sends each signal one lattice step only through its group's buffer, or in steps of 16 to 20 um between the few groups that lie so close (009 and 010, 011, 014 and 015, 021, 019 and 020), takes the address into 008's buffer 6 um from its driver, taps buffered copies of the reset, and drives the side band's bit around the correction lanes over the buffers of 004, 003, 012 and 023. A double-spacing rule on the touched nets was tried and left the worst net 3 ps slower, so it is not used. The ECO stage now reports slew against the limit on its own extraction, and the final layout has no pin over it.

Clocks
------

A spare flop sits on the root-gate output of its nearest register's region. The eight configuration bits first sat on spares of the search unit's region, whose enable holds the configuration gate's and more, so their next-state functions agree with the RTL only where a write or a load implies ``look_ahead``. Sign-off's equiv and rtl checks passed on that layout, but the equivalence checker's direct proof ended undecided on exactly these registers (``tools/README.rst``). Four of the configuration bits' flops (009, 010, 014, 021) therefore move their clock pin to a configuration leaf within 20 um whose arrival is nearest to that of the leaf they leave, and ``stream_off`` (042) moves to the output of the clock gate of the other stream registers (``clknet_0__014870_``), whose enable is its own, which also spares it a hold multiplexer. The other four configuration bits use the configuration unit's own spare flops (011, 015, 019, 020). No cell, buffer or leaf of the tree changes, and the frozen check lists the five flops as exceptions of the clock tree with that reason.

The leaf of the first choice for 013, 20 um away, arrived 25 ps earlier than the search leaf it left and broke the hold of the scan link to the next flop by 22.6 ps. With leaves of nearby arrival the scan links held, except the link into ``stream_off`` (-2.1 ps, an AO22 of group 042 now delays it) and the link out of 009, whose successor lies 21 um away (two gates of 009 now drive it, which also keeps its QN under the slew limit).

Equivalence
-----------

Sign-off's equiv proves the final netlist equal to the resynthesized patched netlist, and its rtl check compares it with the patched RTL (both passed). ``make eco2-equivalence`` proves the final netlist equal to the patched RTL directly with the equivalence checker, on a copy in which each of the 27 used spare flops carries the name that synthesis gives the register it implements; without the names the proof found no relation between the registers and ended undecided. The register names are the only difference between the copy and the final netlist.

Masks
-----

``make eco2-masks`` compares revision B's GDS with the ECO's, layer by layer, and the two DEFs:

::

    layer     name               class       xor_um2  polygons  labels
    20/0      M2 drawing         metal        3.8680       649       0
    21/0      V1 drawing         metal        0.1746       539       0
    25/0      V2 drawing         metal        0.2880       889       0
    30/0      M3 drawing         metal        6.8189       598       0
    35/0      V3 drawing         metal        0.1901       440       0
    40/0      M4 drawing         metal       17.5508       385       0
    45/0      V4 drawing         metal        0.2045       355       0
    50/0      M5 drawing         metal       16.8119       271       0
    55/0      V5 drawing         metal        0.1659       216       0
    60/0      M6 drawing         metal       21.6097       141       0
    65/0      V6 drawing         metal        0.0891        87       0
    70/0      M7 drawing         metal        8.8980        40       0
    mask-diff: 12 layers differ, all of them metal or via from M1 and V1 up
    components 138989 and 138989: added 0, removed 0, master or place changed 0
    nets 65492 and 65579: 181 differ, 87 added, 0 removed, and of the others 91 with other pins and 94 with other wires

Every base layer (well, fin, gate, gate cut, active, selects, LIG, LISD, V0, the Vt layers), M1 and everything from V7 up is identical, and so are the special nets.

Only metal and via masks differ, from V1 and M2 to V6 and M7. The choice of layers was limited by the router, which routes the touched nets again on M2 to M7 and moves neighbouring wires where it needs room: the ECO changes 12 of the 20 metal and via masks, where the spares' own pins would have needed M1 to M3 alone. The held-wire method of the closing notes (route only the changed nets against special wires of every other net, and splice them into the DEF) could keep the upper masks, and was not tried.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.3 (signoff-9)
     - Release 1.4 (signoff-11)
   * - setup at SS, func (worst path)
     - +16.9 ps (``g_lane[1].u_lane.product_high_9`` to ``rounded_10``)
     - +16.9 ps (the same path)
   * - hold at FF
     - +3.7 ps
     - +3.8 ps
   * - noc_clk setup, shift setup
     - +38.4 ps, +6.47 ns
     - +38.4 ps, +6.47 ns
   * - power at TT on the workload, standard cells
     - 77.50 mW, 16.29 mW
     - 77.50 mW, 16.28 mW (goal 17.91)
   * - standard-cell area
     - 10,243 um2
     - 10,243 um2 (goal 10,465)
   * - cells added, removed, resized, moved
     - not applicable
     - 0, 0, 0, 0 (goals 0)
   * - static IR drop
     - 1.05% VDD, 1.08% VSS
     - 1.05% VDD, 1.08% VSS
   * - clock insertion, skew, slew (SS)
     - 324.1, 35.3, 44.7 ps
     - 324.8, 35.9, 44.7 ps
   * - SLVT share
     - 8.23%
     - 8.23%
   * - idle power
     - 4.8% (0.786 of 16.242 mW)
     - 4.8% (0.786 of 16.241 mW)
   * - wire length
     - 467,174 um
     - 468,427 um
   * - spare cells left
     - 69 complete groups, worst distance 15.74 um
     - 37 complete unused groups; 47 BUFx2, 42 SDFHx1, 168 INVx1, 125 AO22, 135 NAND2, 128 NOR2 unused; worst distance 59.37 um (4,637 registers beyond 20 um)
   * - hold correlation (worst under 20 ps, sign-off below the estimate)
     - extraction 3.64, global route 6.84, clock tree 9.06 ps
     - extraction 3.68, global route 6.82, clock tree 8.85 ps

Hold correlation was measured again on the ECO's layout with sign-off's FF parasitics of signoff-11 (``make eco2-hold-correlation``)::

    extracted_signoff worst held same under20 -3.68 at u_mesh_store.g_class[3].g_camera[1].u_ram.u_macro/addr_in[6] (estimate 19.50, final 15.82)
    grt_signoff worst held same under20 -6.82 at u_mesh_store.g_class[2].g_camera[3].u_ram.u_macro/addr_in[5] (estimate 19.86, final 13.04)
    cts_signoff worst held same under20 -8.85 at spare_059_sdfhx1_0/SI (estimate 18.34, final 9.49)

The ECO stage's extraction stays inside its 5 ps margin; the earlier stages' estimates are revision B's, since the ECO changes none of them. No margin, derate or uncertainty was reduced.

Testbench
---------

The patched testbench was written from the patched documents apart from the RTL. It holds the review's cases in runs ``bypass`` (followed by ``stats_off`` in the same simulation: a workload with STATS_OFF on cameras 1 and 3, back-to-back frames, writes around a start of frame, four cameras, a full FIFO and ``noc_rst_n``, ``pix_rst_n``), ``short_frames`` (single-beat frames of block height 1 with alternating STATS_OFF) and ``mixed_random``, and stays at 12 runs. All pass on the patched RTL and on both netlists (sign-off bench 16 of 16, gatesim 24 of 24). Coverage of the patched RTL is 100% of lines and branches, and the mutants passed (both 100%).

Revision B's testbench, run unchanged on the ECO's final netlist (``make eco2-revb-bench``), fails three of its 12 runs, as the review predicted (DR-31): ``bypass`` (1,631 errors) and ``mixed_random`` (482) write CONTROL words with bit 1 set to show that bits [31:1] are ignored, and ``short_frames`` (108) writes random upper bits into CONTROL in its DR-30 section. The other nine pass. The runs stay in revision B's testbench as they are and are listed in ``tb/pending``.

Not done or unchecked
---------------------

- The upper metal masks were not held (section Masks).
- The direct proof runs on a copy of the final netlist that differs from it in the 27 flops' instance names alone, written by ``scripts/eco_register_names.py``, which refuses a spare that it finds other than once.
- After the ECO, registers lie up to 59.37 um from a complete unused group (check-spares with the list of used spares), against 15.74 um before; the figure is recorded, not held.
