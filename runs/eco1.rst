Release 1.2: the correction bypass as a functional ECO
======================================================

Release 1.2 adds CONTROL (0x04) with BYPASS in bit 0 (specification, section Correction bypass). The change was made as a functional ECO on the routed database of release 1.1 (``build/flow/7_eco.odb``, run final-2), which ``make`` still rebuilds byte for byte from the release's own scripts. The RTL, model, testbench and test changes are patches in ``eco/eco1/`` that ``make eco1-source`` applies to a copy in ``build/eco1/src``.

Patch
-----

The patched RTL is synthesized with the release's script and settings (45,556 instances). ``flow/eco_patch.py`` then simulates the routed netlist and the new one on the same 4,096 random values of their common leaves (ports, register states by register name, macro outputs) and compares every register's next state, every macro input, every named clock gate's enable and every output. The registers whose function changed are the ends of the patch:

.. list-table::
   :header-rows: 1
   :widths: 45 10 45

   * - Registers
     - Count
     - Change
   * - ``g_lane[0..1].u_lane.gain_8``
     - 32
     - unit gain also for a bypassed beat
   * - ``u_search.u_reference.exponent_6``, ``mantissa_6``
     - 12
     - unit gain (L = 3072) for a bypassed frame
   * - ``u_stats.wr_data[10]``
     - 1
     - bit [10] of the best-candidate record
   * - new: ``u_config.shadow_bypass``, ``frame_bypass`` (4 each), ``u_input.beat_bypass``, ``bypass[3..7]``, ``u_search.copy_bypass`` (4), ``u_search.best_bypass``
     - 19
     - the BYPASS bit in its registers and down the pipeline

Each end's cone is copied from the new netlist only down to the nets whose function the routed netlist already has, so the adders in front of ``gain_8`` and the leading-one logic in front of ``exponent_6`` stay as they are and only their last gates are new. Nets that are nearly constant on random values (fewer than 64 ones or zeros in 4,096) are never matched, since a rare function such as an address decode could pass for another. The patch adds 194 cells (151 gates and 19 registers from the new netlist, and 24 cells of the enable multiplexers below) and removes 67 gates of the old cones that no longer drive anything. Equivalence with the resynthesized netlist is proved by sign-off (equiv), not assumed from the random values.

Each new register is a scan flop. Eleven of them have a clock gate with the same enable in release 1.1 and take the leaf net of the nearest register behind it. The eight configuration registers have no such gate, because their enables (a write to 0x04 of one camera, a start of frame of one camera) cover a single bit each. Each of them takes the leaf net of the nearest register whose enable covers its own, and its own enable goes into its data as a holding multiplexer (INVx1, INVx1, AO22x1). Every new flop enters its clock neighbour's scan chain just ahead of that neighbour, and the chain list is written with the layout (``build/eco1/flow/eco1.chains``, 13,090 flops).

Layout
------

The layout runs in the timing ECO's script (``flow/eco.tcl``), given a start database and the patch, at eight threads:

- eco1_patch: the patch, placement of the new cells in free sites with every start cell locked, the release's repairs against release 1.1's extracted SPEF (which has no wires for the new nets), and incremental global and detailed routing of the touched nets (458). Routed and extracted, it missed setup by 63.0 ps, all of it on the upper bits of ``gain_8``, where the new gate sits after the adder's carry chain::

      g_lane[0].u_lane.gain_8[15]$_DFF_P_/D  required 1133.83  arrival 1196.78  slack -62.95
      g_lane[0].u_lane.gain_8[14]$_DFF_P_/D  required 1127.70  arrival 1182.60  slack -54.90
      g_lane[0].u_lane.gain_8[13]$_DFF_P_/D  required 1133.61  arrival 1166.82  slack -33.22
      g_lane[1].u_lane.gain_8[15]$_DFF_P_/D  required 1149.04  arrival 1182.22  slack -33.17

- eco1: the same script on eco1_patch with its own extraction, which resized 40 cells and added 33 buffers on 179 nets, and ended at +6.2 ps setup, +5.2 ps hold, no limit violation and no router DRC marker.

Both runs take under a minute each. Start cells move only where the repair resizes them (2 cells), and the clock tree keeps every cell and place.

A first layout failed
---------------------

The first patch let a new register take the leaf of any group whose enable differed from its own only where the random values showed its data holding. Sign-off's equivalence check then failed on ``u_config.shadow_bypass[0..3]``, whose group was the shadow registers of another address: a write to 0x04 of one camera reaches the data at about one value in 2,000 of the random set, and none of those fell where the two enables differ. The rule is now the one above: the same enable, or a covering enable with the register's own enable in its data. Equivalence and the frozen check pass on the layout that this gives.

Results
-------

The whole sign-off signoff-6 (``signoff/portia_lsc_eco1.toml`` with ``--record``, on the layout of commit 1a547e5) ends SIGNOFF PASS with 29 checks passed, antenna, rebuilt, levels, faults and record not applicable. Its frozen check compares the layout with release 1.1's routed database:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Figure (frozen check)
     - Value
     - Goal
   * - cells added
     - 252
     - at most 1,000
   * - cells removed
     - 67
     - listed under the exceptions
   * - cells resized
     - 36
     -
   * - cells moved
     - 2
     - cells_moved - cells_resized at most 0 (-34)
   * - nets rerouted
     - 650
     -

Ports, pins, pin order and outline are unchanged. The placement and clock-tree keys pass with 69 and 19 listed exceptions (the removed gates, the two resized cells that moved, and the new registers).

.. list-table:: Release 1.1 (signoff-5) against the eco (signoff-6)
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.1
     - Release 1.2
   * - setup WNS, func SS (pix_clk register paths)
     - +10.0 ps
     - +12.0 ps
   * - setup WNS, noc_clk at SS
     - +52.7 ps
     - +52.7 ps
   * - hold WNS at FF, func and shift
     - +2.88 ps
     - +2.85 ps
   * - setup WNS, shift SS
     - +6.48 ns
     - +6.48 ns
   * - whole block power with the macro estimates (TT, workload)
     - 76.98 mW
     - 77.03 mW
   * - standard-cell power (power_mw - macro_power_mw)
     - 15.76 mW
     - 15.81 mW
   * - standard-cell area
     - 10,001 um2
     - 10,022 um2
   * - placed standard cells, registers
     - 59,536, 13,071
     - 59,721, 13,090
   * - static drop VDD, VSS
     - 1.046%, 1.084%
     - 1.046%, 1.084%
   * - clock latency, skew, port-register skew, clock-pin slew (sign-off figures)
     - 271.9, 41.9, 17.7, 28.0 ps
     - 272.0, 41.8, 17.8, 33.4 ps
   * - wire length
     - 455,977 um
     - 458,666 um
   * - router DRC markers, deck DRC
     - 0, clean
     - 0, clean

The worst setup path is the one of release 1.1 (``u_stats.ratio_5[4]`` to ``square_low_6[23]``), and the worst hold end is the same scan input. The new gates of ``gain_8`` close with margin after the second layout run.

Hold margin on the eco's layout
-------------------------------

``make eco1-hold-correlation`` repeats ``make hold-correlation`` with the eco's layout, its own extraction and sign-off's FF parasitics of signoff-6. The stage estimates are those of release 1.1, since the eco rebuilds no stage before it::

    grt_signoff worst held same under20 -5.87 at u_search.read_data[116]$_DFFE_PP_/D (estimate 19.72, final 13.85)
    extracted_signoff worst held same under20 -3.60 at u_mesh_store.g_class[2].g_camera[2].u_ram.u_macro/addr_in[5] (estimate 19.32, final 15.72)
    hold_buffers cts 2073 grt 2134 added_grt 61 final 2169 added_eco 35 cts_buffers_gone 0

The eco's own extraction reads hold at most 3.60 ps above sign-off (3.56 ps on release 1.1), inside its 5 ps margin, and the global-route difference is unchanged at 5.87 ps against the 6 ps margin. No margin was changed.

What failed or went unchecked
-----------------------------

- The equivalence checker proves the resynthesized netlist equal to the patched RTL, but ends undecided on the eco's final netlist (exit 2, no relation found between the registers, 6,479 registers unpaired). The final netlist keeps release 1.1's structure, while the proof is guided by the stages of the new synthesis. Guided by release 1.1's stages, or by none, it ends the same way (``tools/README.rst``). Sign-off's equiv proves the final netlist equal to the resynthesized one, and its rtl check compares it with the patched RTL, but the direct proof is listed as a miss in ``tb/pending``.
- The release 1.1 testbench, run unchanged, fails all 11 of its runs on the patched RTL and on the ECO's final netlist (``make eco1-release11-bench``: node_boundary 2,717 errors, the first at cycle 6,759, where 3fff3fff leaves for 3fff0400), because it writes a random word at 0x04 (design review DR-23, ``tb/pending``). The patched testbench passes on both, in sign-off's bench and gatesim.
- The random values that find the patch are not a proof. Every figure above rests on sign-off's equiv and on the testbench, not on the patch tool.
