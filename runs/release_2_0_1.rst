Release 2.0.1: the timing view of m_stat_tready
================================================

Release 2.0's layout (run revc-1) passed the whole sign-off, but ``make check-timing-model`` read the Liberty view's setup slack at ``m_stat_tready`` 6.40 ps below flat timing at SS in both modes, against its bound of 5 ps. The port's worst path was 467 ps of logic: the port buffer, the output slice's load enables for its 256 data registers and four slow AO32 and OA cells into ``u_stat_out.m_stat_tdata``. The view's writer (the router's) and the flat timer of the check (OpenROAD) differ by up to 3.2 ps a cell on those cells, so a long boundary path through them could miss again after any synthesis. Release 2.0.1 removes the path. Its layout, run r201-8 at commit 80bcf58, passed sign-off in signoff-19 and every check of the project, with every port of every view within 2.3 ps of flat timing.

Choice of fix
-------------

Two directions were open: a register boundary at the port, or views whose delays come from the check's own timer. OpenROAD's model writer was measured again on release 2.0's layout at SS. It leaves every derate off its arcs, not the uncertainty. Its setup arc at ``m_stat_tready`` is a scalar 372.46 ps, where flat timing of the same path without port drivers gives 413.40 ps with the grade's derates and without the uncertainty (458.25 ps of data, 68.21 ps of capture clock, 23.36 ps of setup), and about 374 ps with neither. The check read that view's out_max arcs up to 43.7 ps, its hold arcs up to 30 ps and its late insertion 31 ps away from flat timing. A view of this writer would need the derates put back into constraint arcs whose data and clock parts it no longer keeps apart, so the register boundary was taken.

The NoC side of ``portia_stat_out`` now holds a record buffer, loaded whole from the FIFO as before, and a two-entry beat queue in front of the pins (commits 2982b56 and 5778b71, specification section Resets). ``m_stat_tready`` drives one register, ``ready_seen``, through its port buffer and one hold buffer. A beat taken at an edge leaves the queue in the next cycle, when ``ready_seen`` and the registered ``m_stat_tvalid`` select the queue's next entry for the pins. The stream still carries a beat in every ``noc_clk`` cycle, and a record reaches the pins one cycle later than in release 2.0. The change was reviewed by a reviewer with no part in it (DR-41 to DR-47), and a unit testbench written from the documents by someone other than the RTL's author runs in CI (``make stat-out-bench``, section Verification).

Runs
----

Every run is the flow at eight threads from synthesis to the ECO stage (three to five minutes). Setup is at SS from the ECO stage's own extraction, which read 4.6 and 5.2 ps below sign-off on runs r201-8 and r201-5.

.. list-table::
   :header-rows: 1
   :widths: 10 34 14 42

   * - Run
     - Change against the run before
     - ECO stage setup
     - Result
   * - r201-1
     - RTL 5778b71, release 2.0's flow
     - -121.8 ps
     - Another synthesis of the whole block (48,156 cells, 861 more). The crossing from ``pix_rst_n`` into the NoC side's synchronizer ran through eight small cells (199 ps, -128.9 ps), which placement had judged against 415 ps because the port budget counts from the mean clock arrival only once the tree exists. After the tree that one end stood 10% of the period behind, and the repairs of the clock-tree and global-route stages held back on every path (``RSZ-9960``, no cell changed); ``pix_clk`` ended at -19.8 ps into ``wd_in`` of statistics macro 3
   * - r201-2
     - the stages before the tree work to the crossing bound that the tree leaves, 800 ps less the 350 ps insertion cap (``flow/constraints.tcl``)
     - -21.8 ps
     - crossing +33.8 ps (the synchronizer's first stage beside the pin); one end left, ``u_stats.write_b_line`` to ``wd_in[4]`` of macro 3: the ECO's repair reached its margin on estimates and the routed wires then read 17 ps worse
   * - r201-3
     - the ECO stage repairs setup on the routed wires for up to two more rounds (``flow/eco.tcl``)
     - -7.6 ps
     - the same end; the write cycle's row select drove about 170 loads through a 92 ps buffer tree ahead of a 31-bit adder
   * - r201-4
     - RTL b8575b2: the line sums are registered already steered to their row's fields
     - -26.8 ps
     - another synthesis (48,137 cells): the ratio adder into ``wd_in[6]`` of macro 2 came out as a near-ripple chain (22 cells)
   * - r201-5
     - synthesis times the statistics macros' write pins with a 60 ps margin (``tools/synth.tcl``)
     - +1.4 ps
     - 47,297 cells; setup met at every stage from placement on. signoff-16: 28 passed, the record of figures failed against release 2.0's (cell power and wire length). ``check-timing-model`` passed at every corner in both modes; check-clock-layers missed (17.5 um of two trunk nets on M4 and M5)
   * - r201-6
     - the route hook takes the first gate below each clock port as a root gate, as the clock-layer check does
     - +6.9 ps
     - check-clock-layers passed. Review then found ``m_stat_tlast`` and ``m_stat_tuser`` unknown after reset (DR-41), so the run was left
   * - r201-7
     - RTL fdbb917: a reset on the queue's user and last registers
     - +4.9 ps
     - synthesis kept its medium-effort build (48,258 cells), and the user and last select came out of AO32 cells, on which the review's layouts missed ``check-timing-model`` at the minimum clock to output of ``m_stat_tuser`` (DR-43), so the run was left
   * - r201-8
     - RTL 80bcf58: the NoC reset loads both queue entries from the record buffer instead
     - -1.0 ps
     - 47,348 cells; OAI22 on every output. signoff-19 (``--record``): SIGNOFF PASS, 28 passed, setup +3.6 ps at SS. Kept

The flow's ECO stage read run r201-8 at -1.0 ps (``u_search.u_reference.coordinate_low_1[19]``) after its two routed rounds, where sign-off reads +3.6 ps on the same end. The runs were judged at the ECO stage and the one kept by sign-off, which is the block's measure.

Release 2.0 against release 2.0.1
---------------------------------

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Release 2.0 (revc-1, signoff-14)
     - Release 2.0.1 (r201-8, signoff-19)
   * - setup at SS, func
     - +12.3 ps (search lane 0's squared hue step)
     - +3.6 ps (``u_search.phase[1]`` to ``u_search.u_reference.coordinate_low_1[19]``)
   * - hold at FF, both modes
     - +3.8 ps
     - +4.3 ps
   * - noc_clk setup (worst, and at the ``m_stat`` outputs)
     - +41.1 ps
     - +60.7 ps (``noc_rst_n`` to ``m_stat_tvalid``), +175.3 ps at ``m_stat_tdata``
   * - shift setup
     - +6.47 ns
     - +6.60 ns
   * - crossings (800 ps bound)
     - +24.8 ps (``pix_rst_n`` into the NoC side's synchronizer)
     - +97.1 ps (same path)
   * - power at TT on the workload, standard cells
     - 79.90 mW, 18.32 mW (goal 20.35)
     - 80.01 mW, 18.43 mW (goal 20.35)
   * - standard-cell area
     - 10,408 um2 (goal 11,016)
     - 10,267 um2 (goal 11,016)
   * - static IR drop
     - 1.05% VDD, 1.09% VSS
     - 1.04% VDD, 1.10% VSS
   * - clock insertion, skew, slew (SS, ``make checks``)
     - 326.3, 39.2, 46.5 ps
     - 305.1, 39.9, 46.4 ps
   * - SLVT share
     - 9.99%
     - 18.16%
   * - idle power (standard cells, TT)
     - 4.7%
     - 5.4% (0.998 of 18.381 mW)
   * - wire length
     - 469,575 um
     - 483,369 um
   * - spare cells
     - 65 groups, 780 cells, worst distance 16.61 um
     - 71 groups, 852 cells, 86.96 um2 (0.85%), worst distance 16.34 um
   * - scan
     - 13,291 flops on 8 chains
     - 13,503 flops on 8 chains (71 spares), chain 7 on ``noc_clk`` 429 long
   * - instances, synthesized and routed without fill
     - 47,275 and 66,744
     - 47,348 and 63,559
   * - correction latency, throughput
     - 12 cycles, 2 pixels a cycle
     - 12 cycles, 2 pixels a cycle

The block's limit at this grade is still in the search, now its reference lane's coordinate step (the phase select into ``coordinate_low_1``) rather than the squared hue step, with +3.6 ps against +12.3 ps, so the routed layout meets setup at SS down to about 796 ps. The SLVT share doubled, mostly in the placement stage's sizing of this synthesis, and stays well under the 28% limit.

Timing models
-------------

``make check-timing-model`` compares every port's worst setup, hold and output slack and each clock's insertion in each Liberty view with flat timing of the final netlist and SPEF, bound 5 ps either way. The largest difference of each view (model minus flat):

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - View
     - Release 2.0 (revc-1)
     - Release 2.0.1 (r201-8)
   * - SS
     - -6.40 ps, setup of ``m_stat_tready`` (MISS)
     - -1.91 ps, out_max of ``scan_out[0]``; ``m_stat_tready`` setup +0.96 ps
   * - TT
     - -3.37 ps, setup of ``m_stat_tready``
     - -2.08 ps, out_max of ``m_stat_tdata[2]``; ``m_stat_tready`` +0.79 ps
   * - FF
     - -2.10 ps, setup of ``m_stat_tready``
     - -1.91 ps, out_max of ``m_stat_tdata[9]``; ``m_stat_tready`` +0.66 ps
   * - shift SS
     - -6.40 ps, setup of ``m_stat_tready`` (MISS)
     - -1.91 ps, out_max of ``scan_out[0]``; ``m_stat_tready`` +0.96 ps
   * - shift TT
     - -3.37 ps, setup of ``m_stat_tready``
     - -2.25 ps, out_max of ``m_stat_tvalid``; ``m_stat_tready`` +0.79 ps
   * - shift FF
     - -2.10 ps, setup of ``m_stat_tready``
     - -1.91 ps, out_max of ``m_stat_tdata[9]``; ``m_stat_tready`` +0.65 ps

At SS the view's setup arc at ``m_stat_tready`` is now 11 to 42 ps (421 to 433 ps in release 2.0) and its hold arc 8 to 35 ps (8 to 18 ps), at a clock transition of 0 over the table's input transitions. The ``m_stat`` outputs pass through the queue's select, so their clock-to-output arcs grew by about 190 ps and the views state them. The check itself and its bound are unchanged.

Hold margin
-----------

``make hold-correlation`` on r201-8 with signoff-19's FF parasitics::

    extracted_signoff held same all under20 count 12129 mean -0.44 sd 0.37 p0.1 -2.47 p1 -1.75 p5 -1.12 p50 -0.38 p95 -0.05 worst -3.27
    grt_signoff worst held same under20 -8.82 at u_mesh_store.g_class[2].g_camera[3].u_ram.u_macro/addr_in[1] (estimate 19.98, final 11.16)
    cts_signoff worst held same under20 -14.36 at u_input.input_data[31]$_DFF_P_/D (estimate 19.53, final 5.17)
    hold_buffers cts 1275 grt 1389 added_grt 114 final 1420 added_eco 31 cts_buffers_gone 0

The ECO stage's extraction reads hold at most 3.27 ps above sign-off, inside its 5 ps margin, and the global-route estimate up to 8.82 ps above (2.82 ps beyond the layout stages' 6 ps margin, 8.17 ps in release 2.0). The clock-tree estimate reads up to 14.36 ps above, on a pixel input register (9.47 ps in release 2.0); neither stage is the last hold repair, and sign-off's worst hold slack at FF is +4.3 ps. No margin, derate or uncertainty was reduced.

Instances
---------

``make instance-classes`` on r201-8: logic 33,363, registers 13,432, clock gates and macros 544, spares 852, taps 2,780, tie cells 61, slew and capacitance repair 9,454, setup repair 0, clock tree 1,534, hold buffers 1,420, port buffers 119, 63,559 without fill and decap. Release 2.0 had 9,291 slew and capacitance repair cells, 3,867 setup repair cells and 1,375 clock-tree buffers: the synthesis with the margin left the placement stage no cone to rebuild. The class rules now take ``wire`` buffers, which the placement stage's limit repair puts on a long wire (one in r201-8), as slew and capacitance repair.

Verification
------------

- The locked testbench passes unchanged on the RTL and both netlists (signoff-19, bench 16 of 16, gatesim 24 of 24); lines and branches 100%, mutants 100%.
- ``make stat-out-bench`` (in CI) runs ``portia_stat_out`` alone at four phases of ``noc_clk``: back-pressure of 1 to 3 cycles on each beat, ``m_stat_tready`` toggling every cycle and at random over 500 records each, throughput with ``m_stat_tready`` high (800 beats in 800 cycles), ``rd_buffer_rst`` in each beat and between records with ready high from the first cycle after it, ``rd_pointer_rst`` with a record whole in the buffer, the FIFO full and drained, and a last record behind a burst. It was written from the documents by someone other than the RTL's author. Seven faulty copies of the unit each failed it (a head that never advances, tlast on the third beat, the record buffer reloaded early, the registered ready without the registered valid, a pixel reset that clears the record buffer, ``wr_room`` off by one, the port's ready in the queue select). Release 2.0's unit passes it with the flag for its one-record buffer.
- ``make check-reset-x`` found ``m_stat_tlast`` and ``m_stat_tuser`` unknown after reset at 5778b71 (DR-41); it passes at 80bcf58 and now runs in CI with its self-test.
- ``make equivalence-final`` proved the final netlist of r201-8 equal to the RTL of 80bcf58 (mode replace, scan_en at 0). The steered write sums of b8575b2 rest on the review's side-by-side simulation against 5778b71 (DR-48), since the equivalence checker did not decide that pair of RTLs.
- DR-37's figures, measured again on release 2.0's RTL and on the change: 195 of 12,304 records dropped with ``m_stat_tready`` high (grid 32 x 1, single-beat lines every 196 cycles), the FIFO at most 3 of 8 records with four cameras, equal on both (DR-46).

What was not done
-----------------

- Sign-off's setup margin is +3.6 ps against release 2.0's +12.3 ps, and the flow's own extraction read the same end at -1.0 ps. Each RTL change of this release took the whole block through another synthesis, and five of the eight layouts ended the ECO stage below zero in the flow's own extraction (-1.0 to -121.8 ps).
- The locked testbench never sets the top bits of the ratio and square line sums (DR-48); a later change of the statistics write stage needs a side-by-side comparison with blocks of 128 pixels.
- The runs r201-6 and r201-7 were not signed off; signoff-17 and signoff-18 were stopped when review found DR-41 and DR-43.
