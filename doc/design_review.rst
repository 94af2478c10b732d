Design review
=============

The plan was reviewed against the requirements before any design work, by reading concrete cases through it: ordinary operation, limits, errors and mode changes, and the budgets. Each row gives the failing case, its severity, the change made and the test or run that covers it. Rows DR-1 to DR-10 come from that review. Rows DR-11 to DR-15 were found later, from a second reading of the plan. Rows DR-16 to DR-18 come from the review of the clock gate in each memory wrapper, a change made after the RTL freeze because of the static drop. Rows DR-19 to DR-22 come from the review of the clock gates on the FIFO's words, a change made for release 1.1 because the 2,048 word registers drew 2.7 mW of the 19.9 mW of standard-cell power on a clock that ran in every cycle. Rows DR-23 to DR-26 come from the review of the correction bypass of release 1.2, a change made as a functional ECO on the routed database of release 1.1. Rows DR-27 to DR-30 come from the review of revision B (release 1.3), in which release 1.2's sources became the block's and DR-26 was fixed in the RTL. Its reviewer had no part in the change and worked through a single-beat frame right after ``pix_rst_n`` with BYPASS set before the reset, single-beat frames back to back on one camera and interleaved over four, a single-beat frame in the first cycle after the reset, a frame ending while its previous record waits behind a block row's stream-out, a start of frame that ends an open frame, each reset alone and both together at 16 cycles from random offsets, the search's root gate when the configuration unit takes a start of frame, the range of the new counter, the dropped count against FIFO drops and ``noc_rst_n`` in the same cycle, and the region's busy and idle. None of these showed a fault in the change. Rows DR-23 and DR-26 give their outcome in revision B. The reviewer worked through BYPASS changed between back-to-back frames of one camera with the previous frame's beats in the pipeline and its last row being scored, CONTROL writes between and inside lines of the same and of another camera and around a start of frame, ``pix_rst_n`` in mid-traffic with BYPASS set and a beat in the first cycle after it, BYPASS with mesh_written, with row_skipped and with no scored row, four cameras interleaved, and the reference unit's timing against a change of the scored camera. None of these showed a fault in the RTL change. Rows DR-31 to DR-36 come from the review of the statistics switch of release 1.4 (STATS_OFF), planned as a metal-only ECO on the layout of revision B and reviewed before its RTL was written. Its reviewer had no part in the change and simulated the planned RTL on a scratch copy with a directed bench: STATS_OFF set and cleared between back-to-back frames of one camera with the last row still streaming, CONTROL writes right before and right after a start of frame and inside a first line, all four combinations with BYPASS, four cameras with mixed settings and short lines, a suppressed row against a full FIFO and against ``noc_rst_n``, ``pix_rst_n`` with STATS_OFF set and a start of frame or a header in the first ready cycle, and single-beat frames of block height 1 with alternating settings, both spaced and back to back. Every record and dropped count followed the rule, and the best-candidate records equalled those of the unpatched RTL. Rows DR-37 to DR-40 come from the review of revision C's timing plan (release 2.0, ``pix_clk`` at 800 ps), held before its RTL was committed. Its reviewer had no part in the plan and compared the planned statistics unit with revision B's side by side over 189 random and aimed runs (block ends 1 to 8 cycles apart on one and on alternating cameras, a record read again right after its own write, first accumulations, stream-out and best-candidate reads against accumulations, and resets in the cycle of the read's return, of the write and right after), and the whole block against release 1.4's over 72 runs of 300,000 ``pix_clk`` cycles with a camera change on every line in half of them, mesh writes inside lines to every class, CONTROL words with BYPASS and STATS_OFF around starts of frame, and both resets alone in mid-traffic. No output or macro pin differed in any cycle, so neither planned RTL change showed a fault. The reviewer also recomputed the budgets at 800 ps with the grade's derates. Rows DR-41 to DR-47 come from the review of release 2.0.1's output buffer on the NoC side (commit 5778b71), in which ``m_stat_tready`` drives one register and a two-entry beat queue selects the beat at the pins. Its reviewer had no part in the change and ran release 2.0's NoC side and the change's side by side in a directed bench that holds the top level's reset synchronizers and ``m_stat_tvalid`` gate: back-pressure of 1 to 7 cycles on each beat of a record, a sink that waits for valid, ``m_stat_tready`` toggling in both phases and at random, ``noc_rst_n``, ``pix_rst_n`` and both in each beat with records written as early as the release allows, a whole record held through ``pix_rst_n`` after 0 to 7 beats taken, the FIFO filled under back-pressure and drained, and resets of 16 to 24 cycles of both clocks at random times, also from random start states. The bench found each of five faults planted in a copy of the change. The whole block was compared with release 2.0's in four states over the locked testbench's twelve runs at two seeds and six settings of ``m_stat_tready`` (288 runs), and over 70 pairs of runs of a block bench with random line lengths, cameras, back-pressure and resets. No run broke the protocol, split a record or changed its content or order. With ``m_stat_tready`` held high the record streams were equal, the change's one ``noc_clk`` cycle later. They differed only in which records a full FIFO dropped (every record still sent or counted), in which records a reset cut, and after ``pix_rst_n``, where the change also sends the record that stands whole in its record buffer. The layout rows come from full layout runs of release 2.0, of the change and of three patched versions. Row DR-48 comes from the review of release 2.0.1's statistics write stage (commit b8575b2), which registers the line sums already steered to the fields of their Bayer row. Its reviewer had no part in the change and compared the whole block with that of commit 5778b71 side by side, every output port and every pin of the four statistics macros in every cycle, over the locked testbench's runs at 909 and 800 ps with ten more seeds each, runs with ``pix_rst_n`` pulled low around block ends, and 40 runs with a camera change on every line, blocks of 32 to 128 pixels and dark-green pixels, and the two statistics units alone over 160 million cycles with block ends 1 to 8 cycles apart, first accumulations, records read again right after their own write, stream-out and best-candidate reads against accumulations, fields that wrap, and resets in the cycle of the read's return, of the write and right after it. No output or macro pin differed in any cycle, and the change adds no register with a reset, so it showed no fault. Its equality with the previous RTL rests on these simulations, since the equivalence checker did not decide it. Rows DR-C1 and DR-C2 come from the review of the plan of the compact derivative (release 3.0), in which the same design is hardened a second time in a smaller die. Rows DR-C3 to DR-C9 come from the review of its floorplan as the specification gives it (section Compact derivative), held after the trials at global placement and global route and before any layout of it was routed. Its reviewer had no part in the floorplan and had only the documents and the kit's macro and technology abstracts. The reviewer recomputed the die, core and site grid, the macro positions, gaps, orientations and channel tracks, the rows in the band and the root gap, the pin spans, the root gap for the clock and scan pins, the bump grid with a static drop model of the M8 and M9 mesh, and the spare lattice. The die, the macro positions, the mesh channels' tracks, the rows (14,421 um2 by geometry), the root gap, the statistics pins, the bump phase on the VDD straps and the spare rule showed no fault. Rows DR-S1 to DR-S8 come from the review of the statistics unit's repair of release 3.1 (commit e493ada), the second accumulation slot and the wait of a row for its camera's earlier best-candidate record. Its reviewer had no part in the change and had only the requirements, the specification and the interface. The reviewer worked, cycle by cycle, one-beat last blocks followed by 3-beat lines, two cameras with 32 and 128 pixel blocks interleaved line by line, configuration beats inside lines, lines of 1 and 2 beats, a row that ends on a pair of block ends, ``pix_rst_n`` during a wait, STATS_OFF rows that wait, several cameras' records pending while a row waits, single-beat frames of block height 1 started 30 cycles apart, and frames ended by a start of frame. The claim that only lines of fewer than 3 beats can fill both slots held, as did the order of records of one camera and the absence of a deadlock under the rules as now written. Run names refer to the testbench runs (``+test=NAME``) and to the records in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 7 38 8 27 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A node column boundary falls between the two pixels of a line's first beat (spacing 120 pixels, pixel 0 at u = c + 0.995, pixel 1 at c + 1.003). Lane 0 needs columns c and c+1, lane 1 needs c+1 and c+2, and c and c+2 share a parity class, so one macro would have to return two words in one slot, on every line of that camera.
     - high
     - Both lanes use pixel 0's node set, and lane 1's fraction may exceed one by less than one pixel step. Reads happen on a line's first beat and when pixel 0 enters a new column. Scales are limited to 1/8, so a beat needs at most one read.
     - run ``node_boundary``, against the model
   * - DR-2
     - A search read of camera 0's idle macros is granted in the cycle in which a camera 1 beat reads its own macros. The class multiplexer selects camera 1, and the search takes camera 1's nodes as camera 0's. A few reads in every block row are corrupted.
     - medium
     - A search read is granted only in a cycle with no correction read and no configuration write.
     - run ``search_contention`` and the workload, best candidates against the model; assertion in the mesh store
   * - DR-3
     - Case A: while ``pix_rst_n`` is held, the look-ahead enables are reset and every root gate stays closed, so gated registers never see the edge that applies their synchronous reset, and ``m_pix_tvalid`` can stay at a power-up 1 (a phantom beat every cycle). Case B: every stream enters vertical blanking with the last row's records, its search pass and the best candidate pending, and the gates close with that work inside.
     - high
     - Each root gate is also enabled while its domain's synchronized reset is asserted and while its region reports work in flight.
     - four-state simulation after reset; run ``blanking_drain``
   * - DR-4
     - Case A: ``pix_rst_n`` alone while a record is part-way out on ``m_stat``, which loses its remaining beats and TLAST, and the mirror case with ``noc_rst_n``. Case B: ``pix_rst_n`` alone in the middle of a line, after which the held beat is taken as a line's first and the camera's line and block counts are wrong until its next start of frame.
     - medium
     - Records are whole packets in the FIFO, the NoC side loads a whole record into its output buffer and ``pix_rst_n`` does not clear that buffer. Through ``noc_rst_n`` the pixel side drops whole records and counts them. After ``pix_rst_n`` every camera is out of frame until its next start of frame.
     - run ``reset_alone`` and ``reset_minimum``, with the protocol checker
   * - DR-5
     - Camera 0 is at line 60 of a 90-line block row when a packet sets the block height to 45, so the row ends after 61 lines or never and its records mix two grids. A candidate written mid-frame is scored over two settings.
     - medium
     - Grid, Bayer phase, mesh settings and candidates are double-buffered for each camera and taken at its next start of frame. Mesh writes take effect from the camera's next line, and the frame's best-candidate record carries mesh_written.
     - run ``config_mid_frame``, against the model
   * - DR-6
     - A dark pair (r = g = 0) or a zero gain has no leading one, so r/g, the hue and the score are undefined. An unclipped ratio of 16383 would need 14 integer bits that a 256-bit record cannot hold for a 120 x 90 block.
     - medium
     - A divisor and every log2 argument are taken as at least 1, r/g and b/g saturate below 8 with 13 fraction bits, and the record fields fit a 128 x 128 block.
     - run ``extreme_values``, against the model
   * - DR-7
     - A path between two root-gated regions shares only the clock port and root buffer, so the derates on the rest, the scan flop's clock to output and setup, and a reset gate leave about 630 ps of logic before derate, not 750.
     - medium
     - The budget is 630 ps between gated regions, and only control registers have a reset.
     - placed timing at SS (``runs/``)
   * - DR-8
     - With no feed points, sign-off feeds every M9 pin and reads under 1%. Fed at bumps, the statistics stack (8 mW in 45 x 43 um) and each mesh row (24 mW in 182 x 42 um) scale to about 3.3% and 2.6%, and M5 straps met by M6 only at the row edges drop about 4.1%.
     - medium
     - Supplies are fed at stated bump positions with one over the statistics stack, and M6 straps are at most 20 um apart over the macro rows.
     - sign-off ir with power.sources at the bumps; floorplan check of the strap pitch
   * - DR-9
     - Synthesis settings alone move the instance count by a fifth or more, so the search lane count nearest 50,000 could follow a mapping switch.
     - low
     - The synthesis settings are fixed first, then SEARCH_LANES is chosen within 2 to 6, and the count, settings and choice are recorded.
     - run record of the first synthesis
   * - DR-10
     - Under R0 and MY the south row's read pins lie at the die edge, so 512 read bits run 24 to 42 um up the channels past the write pins, and its clock pins face away from the root.
     - low
     - The north row uses R0 and MY, the south row MX and R180.
     - floorplan check of macro orientation
   * - DR-11
     - Nodes 8 pixels apart, pixel 0 at fraction 15/16, so pixel 1 interpolates at 17/16 in the same node set. With left gains 57343 and right gains 65535 the row result is 66047, which wraps to 511 in 16 bits. With 32768 and 0 it is -2048, which wraps to 63488.
     - high
     - Each row's horizontal result is clamped to 0 to 65535 before the vertical step, in the design and the model.
     - run ``node_boundary``; model self-test
   * - DR-12
     - Every stream is in blanking and the root gates are closed. ``noc_rst_n`` alone clears the read pointer, but the FIFO's write pointer lies in the gated statistics region, which has no work and no reset of its own domain, so it keeps its value and old records are sent again.
     - high
     - The statistics gate is also enabled while the synchronized ``noc_rst_n`` is asserted in the pixel domain, and that synchronizer runs on the ungated clock.
     - run ``blanking_drain``
   * - DR-13
     - A record is half moved from the FIFO to the NoC output buffer when ``pix_rst_n`` clears the FIFO. The two moved beats stay and the next record's four follow, giving a six-beat packet or a hang.
     - medium
     - The output buffer loads a whole record in one cycle, so no partial record can stand in it.
     - run ``reset_alone`` and ``reset_minimum``, with the protocol checker
   * - DR-14
     - ``pix_rst_n`` falls in the middle of a mesh-load packet. After the reset the source continues with the remaining data beats, and the decoder takes the first as a header, so the following words overwrite another camera's mesh or settings.
     - high
     - ``s_pix_tuser[2]`` marks a configuration packet's header, and after ``pix_rst_n`` configuration beats are discarded until a header arrives.
     - run ``reset_alone``
   * - DR-15
     - New candidates and a new mesh shift are loaded during frame N, and frame N+1 of the same camera starts on the beat after frame N's last line. The last row's search pass runs after that start of frame and is scored with frame N+1's settings.
     - medium
     - The search keeps its own copy of each camera's settings, loaded only after the previous frame's best-candidate record has been formed.
     - run ``config_mid_frame``
   * - DR-16
     - An IR analysis that takes each macro's power as the fixed estimate of the requirements (3 mW a mesh macro, 2 mW a statistics macro) gives the same 56 mW of macro load with and without the gates, so the gates alone cannot bring the drop under 2.5%.
     - high
     - The grid was reworked as well: M8 and M9 straps 1.7 um wide every 5.4 um, M7 every 10.8 um, each bump fed along every strap of its net under its pad, and M6 and M7 straps over the statistics macros at every M5 crossing. Sign-off adds the estimates on top of each macro's Liberty power, and the drop meets the limit with the estimates in.
     - runs ir-1 to ir-3 (``ir_drop.rst``), whole sign-off
   * - DR-17
     - The macro clock passes one more cell than a register's clock. If the tree is not balanced through the gate, the macro clock arrives one gate delay late (about 38 ps at SS), which costs hold on about 360 macro inputs (``wd_in`` is driven straight from registers), setup on the read paths and skew. If it is balanced, the gate's own clock pin arrives early and the enable paths from other regions lose that time.
     - medium
     - The tree builder balances each macro's clock pin with the registers of its region: at SS with derates the macros' earliest arrival is 268 ps against 281 to 314 ps for registers. The enable into each gate is timed against the gate's own setup and hold arcs in both modes at every corner.
     - check-clock-tree; sign-off slack and clocks
   * - DR-18
     - The specification does not say where a macro's gate sits in the clock tree, so the clock-layer report could class the nets around it as trunk or as leaf.
     - low
     - The specification states that each macro gate is a leaf of its region's tree. The clock-layer check classes the net into a gate below the root gates, and the net from it, as leaf nets.
     - check-clock-layers
   * - DR-19
     - The 2,048 word registers now sit under 32 gates instead of one. Scan chains are ordered by gate within their strips, so each chain that holds FIFO words gains up to about 32 links between gate trees, and such links took most of the shift-mode hold buffers in release 1.0.
     - low
     - No design change. The hold buffers on scan links are counted by class.
     - ``make instance-classes``; check-scan
   * - DR-20
     - Without the enable multiplexer, ``wr_data`` (33 loads a bit) reaches each word's D pin with less minimum delay, so hold at FF can need buffers there.
     - low
     - No design change. Hold is repaired by the layout stages.
     - sign-off hold at FF
   * - DR-21
     - The first text of the change gave each word a write rate (under once in 500 cycles) that the grid does not bound: a block height of one gives 32 records a 3,840-pixel line, so a word is written every 480 cycles. It also called the word gates leaves like the macro gates, and stated the synthesis gating rule after the paragraph that relied on it and without its exceptions.
     - low
     - The specification states the synthesis rule with its exceptions first, gives no rate, and says that each word gate drives its registers through leaf buffers.
     - this review
   * - DR-22
     - The change takes the synthesized netlist from 49,937 to 45,764 instances, about 8% under the plan's estimate of 50,000, while the README still gave the release 1.0 figures.
     - low
     - The README gives the counts of both releases. The specification's ceiling of 100,000 instances is unchanged.
     - synthesis cell count; sign-off size
   * - DR-23
     - Address 0x04 had no register in release 1.1, and the release 1.1 testbench writes each camera's whole register image from 0x00 with a random word at 0x04 to 0x0F, as a host may. With CONTROL in place, every such word with bit 0 set bypasses the camera's next frame. The release 1.1 testbench run unchanged on the patched RTL fails ``node_boundary`` with 2,717 errors (first at cycle 6,759, 3fff3fff where 3fff0400 is expected) and ``config_mid_frame`` with 6,533.
     - medium
     - The address is given by the change, so the RTL stays as planned. The interface document states that a packet which spans 0x04 must carry the intended CONTROL word, and the patched testbench writes a chosen CONTROL word there. The failure of the unchanged release 1.1 testbench on the patched RTL and on the ECO's netlist is listed as an open item.
     - the patched testbench's runs; the release 1.1 testbench on the patched RTL (open item). In revision B the change is part of the sources and the block's testbench writes a chosen CONTROL word; the release 1.1 testbench is retired with release 1.1, and the open item closes with it
   * - DR-24
     - The plan changed the RTL alone. The release 1.1 testbench rejects a best-candidate record with any of bits [15:10] set, the model has no register at 0x04 and predicts corrected pixels and the mesh reference for a bypassed frame, and the model self-test expects nothing at address 4. Bypassed pixels, the unit reference and bit [10] would go unchecked.
     - medium
     - The model, the testbench and the model self-test change in the same ECO patch. The model takes CONTROL into both copies, passes the in-frame pixels of a bypassed frame unchanged, uses 4096 as the reference gain of all three channels and writes bit [10]. The testbench compares bit [10] on every best-candidate record.
     - run ``bypass`` and every other run of the patched testbench, against the patched model; the patched model self-test
   * - DR-25
     - The mutant-proof harness connects both search units by name and lacks the new ports, so it does not compile on the patched RTL, and the replace text of mutant 110 no longer matches the patched lines.
     - low
     - The harness and the mutant's text are patched with the rest, and ``best_bypass`` is among the compared outputs.
     - the mutant proofs run once by hand on the patched copy (mutant 110 and the inverted column refused, mutant 97 proved); no make target runs them there, since the proof script reads the frozen sources
   * - DR-26
     - Found by a second reading of the change: a frame whose start and end of frame fall on one single-beat line gets its best-candidate record before the search has loaded that frame's settings. After ``pix_rst_n`` the record carries the settings from before the reset (bit [10] set where 0 is due, frame 2 instead of 0). Release 1.1 gives the same wrong frame number and score.
     - low
     - No change in release 1.2. Fixed in revision B: the search counts the starts of frame that the configuration unit has taken and that have not reached it, loads a frame's settings only while that count is zero, takes the record's frame number at the load, and gives a frame that cannot be loaded so no record, counting it as dropped (specification, section Search). A frame gets its record when its camera's next start of frame comes 21 or more cycles after its own.
     - run ``short_frames`` on the RTL and both netlists; the review's cycle sweep of 15 to 26 cycles
   * - DR-27
     - A mesh write accepted 1 to 20 cycles after a camera's start of frame set mesh_written, and the search's load of the frame's settings about 22 cycles after the start cleared it again. A frame of block height 1 whose row 0 was corrected with the old node and scored over the new one reported mesh_written 0. Release 1.2 behaves the same.
     - low
     - A per-camera flag, restarted when the configuration unit takes the camera's start of frame, carries such writes into the load. The interface states the window of mesh_written.
     - run ``config_mid_frame`` (writes 1, 2, 3, 5, 10 and 19 cycles into a frame; every offset failed before the fix)
   * - DR-28
     - The specification named only frames under 21 cycles apart and a record behind a block row's stream-out as causes of a lost record. Cameras 0 to 2 each send a single-beat frame, then camera 3 sends frames exactly 21 cycles apart: camera 3's first record leaves the search only after the three lower cameras' records, so its second frame cannot be loaded in time and is lost, with dropped 1 in the next record.
     - low
     - The specification names a record that waits behind the records of lower cameras as a cause too. The design is unchanged, since the main rule (21 cycles apart and the previous record gone) still holds.
     - run ``short_frames`` (camera 3's frames behind the lower cameras)
   * - DR-29
     - The specification and the interface said that no record carries a setting or number from before ``pix_rst_n``, while the interface's section Resets sends a record that is complete in the output buffer when the reset comes. With ``m_stat_tready`` low, camera 0's frame 3 record waits in the buffer through a 30-cycle reset and leaves after it.
     - low
     - Both documents say that no record of a frame that starts after the reset carries anything from before it.
     - run ``short_frames`` (a record held through ``pix_rst_n``, then frame 0 with reset values)
   * - DR-30
     - Found while making the change: ``stat_frame_end`` was also set on a start of frame that ended an open frame, so a single-beat frame that followed an open frame brought two ends in one beat, one record was lost and it was not counted.
     - low
     - ``stat_frame_end`` marks only a frame's own last beat, and the search closes a frame that a start of frame ends.
     - run ``short_frames``: single-beat frames that end open frames of the same camera, with scored rows, with a row cut short, and with the open frame started 12 cycles before, so that its record is lost and counted. Every record of the case is compared whole with the model's, and the dropped fields with the losses
   * - DR-31
     - The release 1.3 testbench and model treat CONTROL bits [31:1] as ignored, and several runs write words with bit 1 set to show it (0xFFFFFFFE, 0x00000003, 0x7FFFFFFE, a packet across 0x03 to 0x05 with 0xFFFFFFFF at 0x04, and random upper bits in ``plan_control``). On a scratch copy with the planned change, run ``bypass`` fails with 1,631 errors (first: 64 records lost before camera 0's best-candidate record of frame 3 while the dropped fields add up to 0) and ``mixed_random`` with 258. Both pass on the unpatched RTL, and ``short_frames`` and ``config_mid_frame`` pass on both.
     - medium
     - The model, the testbench and the model self-test change in the same patch as the RTL, as in DR-24. The model keeps both copies of STATS_OFF, gives each row the bit of the frame whose line ends it, expects no record from such a row and leaves it out of the lost-record sum. Words meant to show ignored bits keep bit 1 clear, and the runs that set it expect the suppression.
     - every run of the patched testbench against the patched model, on the RTL and on the ECO's final netlist; the patched model self-test. Revision B's testbench, run unchanged on the ECO's netlist, fails 3 of its 12 runs (``tb/pending``)
   * - DR-32
     - The specification says that each beat takes the active bit in stage 2, where its camera's start of frame has already loaded it. By the pipeline table and the BYPASS paragraph, the active copy is loaded at the end of stage 2, so a start-of-frame beat read there sees the previous frame's bit (BYPASS takes the shadow copy on that beat for this reason). Built to the text, a single-beat frame of block height 1 that follows a change of STATS_OFF would send or suppress its row by the previous frame's setting. The plan reads the bit from the stage-2 register of the line's camera, one cycle after the load, which is correct.
     - low
     - The specification states that the bit is taken when the beat leaves stage 2, after the load of its own start of frame, and that a start-of-frame line therefore has its own frame's bit.
     - run ``short_frames`` with single-beat frames of block height 1 and alternating STATS_OFF, spaced and back to back
   * - DR-33
     - The plan builds a hold multiplexer and reset into the data of the eight configuration bits, but not into stream_off, which the RTL loads only at row_start. A spare flop has no enable and is clocked at every edge of the statistics root gate, so wired as a plain flop stream_off would follow row_off of each beat at the end of the ratio pipeline. With camera 1 (bit 0) streaming a row while camera 0 (bit 1) sends short lines, every record of camera 1 whose first word is captured while a camera 0 beat stands at that stage would be suppressed, and the converse would send records of a suppressed row. RTL simulation cannot show this.
     - medium
     - stream_off's spare flop is clocked from the output of the clock gate of the other stream registers, whose enable is row_start, so it loads only at a row start with no multiplexer. The ECO's netlist is proved equal to the patched RTL before the layout is signed off.
     - ``make eco2-equivalence`` and sign-off's equiv on the ECO's netlist; section ``stats_off_cameras`` of run ``bypass`` on that netlist (gatesim)
   * - DR-34
     - The layout checks assume that no spare is used. check-spares reports every spare input that is off its group's tie net (``spare_input``), so the ECO's 27 flops and their gates fail it, and its distance rule still counts the used groups as complete. The specification and the integration notes say that a spare flop drives only the next SI pin and adds nothing to any output, which the ECO makes untrue.
     - medium
     - The ECO writes a list of the spare cells that it uses. check-spares takes the list, checks the unused spares as before and measures the 20 um rule against groups with their flop unused. The section Spare cells of the specification and the integration notes name the spares that release 1.4 uses.
     - check-spares and its self-test on the ECO's layout; sign-off of the ECO
   * - DR-35
     - The Resets sections of both documents still say that every record is dropped and counted while the NoC reset is asserted, and the register table says that a camera's block records are not sent, without the frame that the setting belongs to. Under the rule, a record of a suppressed row is neither sent nor counted in either case, so the texts disagree with the section Record order.
     - low
     - Both Resets sections say that a block record of a frame with STATS_OFF set is not counted. The register table says that the block records of the frames that start with the bit set are not sent.
     - this review
   * - DR-36
     - The plan needs 27 spare flops of the 69 (8 configuration bits, 10 on the correction root gate and 9 on the statistics root gate), one from each group, with direct flop-to-flop paths between groups in both pipelines and no way to add a buffer except a spare one. It gives no count of the spare flops that each root gate can offer near the side band and the statistics pipeline, and no hold estimate for those paths, while the worst hold slack at FF is +3.7 ps.
     - low
     - Before the ECO is wired, the spare flops are counted by root gate from the routed database, and the two pipelines are placed on them in order of distance. Hold on the new paths is repaired with the spare buffers and inverters where the ECO stage's timing asks for it.
     - the ECO stage's timing at SS and FF; sign-off hold and setup
   * - DR-37
     - At 800 ps stream-out sends a record every six cycles (4.8 ns), faster than the NoC side takes one (5 ns with ``m_stat_tready`` high), while the specification said it never outpaces it. With grid 32 x 1 and single-beat in-frame lines that each end a row, 203 of 12,816 records were dropped and counted with ``m_stat_tready`` high, from row 11 on, and none at 909 ps. Release 1.4's RTL gives the same figures, so the clock grade causes it. With four cameras and 512-beat lines the FIFO peaked at 3 of its 8 records.
     - medium
     - No RTL change, since a longer record slot would change which rows are lost and when the search takes its sums. The specification (Statistics records) gives the rates and the FIFO's peak, the interface's Operating rules list the drop for lines shorter than 32 blocks, and the RTL comment was corrected.
     - this review's directed bench; the workload run (``bench_records_dropped`` 0)
   * - DR-38
     - The plan took the statistics macros' clock to output as 240 ps (218 ps and the 10% derate), but the grade derates the macros by 14% late (10% and the 4% aging), 248.5 ps in the timer, so the plan's 480 ps for logic after ``rd_out`` was about 8.5 ps high.
     - low
     - The plan's figures were corrected. After the change only the first-write select lies between ``rd_out`` and a register.
     - placed timing of run revc-1
   * - DR-39
     - The plan derated the macros' 50 ps setup to 55 ps, but the timer does not derate library checks (50.0 ps setup and hold), and it left 413 ps for the pixel input's port buffer and wire without the input register's setup (27.3 ps in the trial), which leaves about 386 ps.
     - low
     - The plan's figures were corrected. Both errors left the design on the safe side or were met with margin (pixel inputs +170 ps at global route of run revc-1).
     - placed and routed timing of run revc-1; sign-off slack
   * - DR-40
     - A copy of the mesh write data register placed beside its four macros drives ``wd_in`` over a short net: 36.3 ps at FF against the macros' 50 ps hold and 8 ps of uncertainty, so each of the 256 copy nets can need hold buffers that the plan's count of saved slew buffers leaves out, and the copies' D nets now run from the input unit to all four class groups.
     - low
     - The next placement was to count both. In run revc-2 the layout with the copies held 1,404 fewer slew repair cells and 467 more hold buffers than run revc-1, but the netlist with them took synthesis's medium-effort build, whose statistics write adders missed by 47 ps at global route. The copies were not taken into revision C.
     - runs revc-1 and revc-2 (``runs/revision_c_plan.rst``)
   * - DR-41
     - Both resets held for 16 cycles of both clocks with the streams idle (``make check-reset-x``): ``m_stat_tlast`` and ``m_stat_tuser`` are unknown in all 127 ``noc_clk`` samples of the window, where release 2.0 passes. The beat queue's user and last registers had no reset, and the pins show the head entry while the queue is empty. The locked testbench reads these outputs only with ``m_stat_tvalid`` high, and CI did not run the check, so the change's bench run passed.
     - medium
     - The NoC reset clears the record buffer's user bits and loads both queue entries from the record buffer, so their user and last bits are known from the reset on and the queue registers keep no reset (commit 80bcf58). A plain reset on the queue registers was tried first and gave DR-43. ``make check-reset-x`` and its self-test were added to CI.
     - ``make check-reset-x`` (in CI); ``make stat-out-bench``
   * - DR-42
     - ``make eco`` on the change (48,156 synthesized cells, 861 more than release 2.0) ends at the ECO stage with setup at SS of -19.8 ps on ``pix_clk`` (``u_stats.write_b_line`` into ``wd_in[4]`` of statistics macro 3) and -121.8 ps on the crossing bound (``pix_rst_n`` into the NoC side's synchronizer, eight cells in 199 ps where release 2.0 has three cells and 62 ps). Release 2.0's RTL through the same commands gives run revc-1's figures exactly. The ``noc_clk`` paths keep more than 20 ps in every run, so the failing paths lie outside the new logic and follow from another synthesis of the whole block.
     - medium
     - Placement works to the crossing bound that the tree leaves (``flow/constraints.tcl``); the ECO stage repairs setup on the routed wires once more; the statistics write stage registers its steered sums (commit b8575b2, DR-48); synthesis times the statistics macros' write data with 60 ps for their early clock (``tools/README.rst``). Release 2.0.1 is taken only with a layout of its own that passes sign-off.
     - runs r201-1 to r201-8 (``runs/release_2_0_1.rst``); sign-off slack
   * - DR-43
     - Case worked for the change, and a fault of the first fix for DR-41. The change's own layout passes ``check-timing-model`` in both modes at every corner (``m_stat_tready`` within +1.08 ps), so it reaches its aim. With a reset on the queue's user and last registers synthesis builds the user and last select from AO32 cells, one of the cells on which the two timers parted in release 2.0, where the change keeps OAI22 on every output, and those layouts miss at SS in both modes on the minimum clock to output of ``m_stat_tuser[0]`` to ``[2]`` (-5.66 to -9.51 ps against the 5 ps bound).
     - low
     - The fix of DR-41 keeps the queue registers free of reset, and synthesis keeps OAI22 on every output.
     - ``make check-timing-model`` on each layout
   * - DR-44
     - Case worked. 1,250 ps less 680 ps of output delay and 27 ps of uncertainty leaves 543 ps from the mean clock arrival to the pins. The output path is now the registered ready, the head bit's select logic, the select net to 69 multiplexers, the multiplexer and the port buffer: 415.5 ps at SS with derates in the change's layout (clock to output 69.3, select logic 103.7, three buffer levels of the select net 161.0, multiplexer 22.9, port buffer 55.3), which leaves +112.9 ps. Release 2.0's outputs came straight from registers (+311.3 ps), so the change spends about 190 ps of the ports' margin, most of it on the select net.
     - none
     - None, since every output keeps more than 110 ps.
     - sign-off slack (``noc_clk``)
   * - DR-45
     - Case worked. With 0 ps of minimum input delay from the mean clock arrival and 8 ps of hold uncertainty, ``m_stat_tready`` must reach ``ready_seen`` about 26 ps after the mean arrival at FF (the register's clock about 12 ps late, hold time about 6 ps). The port buffer alone gives 19 to 21 ps, so each layout's hold repair adds one buffer. Release 2.0 held +18.3 ps with no buffer, since the port reached its registers through the enable logic.
     - none
     - None. The hold buffer is one of the buffers that the specification allows on this input, and hold repair places it in every layout.
     - sign-off hold at FF
   * - DR-46
     - Case worked. DR-37's directed bench was not kept, so both figures were measured again on release 2.0's RTL and on the change with ``m_stat_tready`` high. Camera 0 with grid 32 x 1 and single-beat in-frame lines every 196 cycles, 16 frames of 24 lines back to back, drops 195 of 12,304 records, the first in row 11 of frame 0, and loses no row (a pitch of 195 cycles gives 256, 197 gives 133, and 193 loses rows to stream-out). Four cameras in turn with 512-beat lines and grid 32 x 1 fill at most 3 of the FIFO's 8 records. Both figures are equal on both RTLs, and so are the record streams, since the NoC side takes records from the FIFO in the same cycles.
     - none
     - None. DR-37's 203 of 12,816 came from a stimulus that was not recorded.
     - the review's block bench (rows at a pitch of 196 cycles, and four cameras)
   * - DR-47
     - The specification's section Resets gives the reason for the change by reference to the release notes, section Release 2.0.1, which the release notes did not have.
     - low
     - The release notes have the section, with the change, its reason and its figures.
     - this review
   * - DR-48
     - No run of the locked testbench gives a line a ratio sum of 2^21 or more or a square sum of 2^24 or more (largest 1,852,138 and 13,230,687, both in run ``extreme_values``), so the top bits of ``write_ratio_a``, ``write_ratio_b``, ``write_square_a`` and ``write_square_b`` are never set. A copy of b8575b2 with ``write_square_a`` cut to 24 bits passes all 12 runs. With blocks of up to 128 pixels and dark-green pixels the line sums reach 4,128,705 and 33,029,136, and the cut copy then differs from 5778b71 in 37 of 40 runs.
     - low
     - No RTL change, since the new registers are full width and matched 5778b71 in every cycle. A later change of the write stage is compared with the previous RTL side by side with blocks of 128 pixels and saturated ratios, because the locked testbench cannot show a lost top bit.
     - this review's side-by-side benches (statistics units alone, 16 runs of 10 million cycles; whole block, 40 runs with a camera change on every line)
   * - DR-C1
     - The compact derivative's core is 223.19 x 145.19 um (32,405 um2) at the exact area limit. Macros (12,680 um2), channels too narrow for tap rows (about 4,550 um2) and halos (about 1,200 um2) leave 13,800 to 14,000 um2 of rows, and the synthesized cells (8,700 to 9,000 um2) need 13,400 to 13,850 um2 at the placement density of 0.65, a margin of 150 to 600 um2. The released north row with the statistics stack needs 228.0 um of core width with 12 um channels. Moving the stack into the band costs about 190 um2 of halo and leaves 13.8 um of rows beside it.
     - high
     - The plan states the margin and that the released arrangement fits with channels of at most about 10.7 um. On the grid the die is 233.28 x 155.52 um with a core of 222.48 x 144.72 um. The specification (section Compact derivative) takes 10.4 um mesh channels and a 12.55 um statistics channel, and the trials placed and globally routed the released arrangement and the stack in the band, both at 0.65. The released arrangement leaves about 1,050 um2 of rows at global placement.
     - runs r30-1 (released arrangement, 10.4 um channels: 14,309 um2 of free rows), r30-2 (stack in the band, 12 um channels: 13,507 um2) and r30-3 (the specification's floorplan: 14,306 um2)
   * - DR-C2
     - Release 2.0.1 has +3.6 ps of setup at SS, and its worst path is local to the search's reference lane, so a smaller die does not shorten it. Revision C's trial at a density of 0.75 was 8.7 ps worse at placement and 10.7 ps worse at global route than at 0.65, which would leave about -7 ps.
     - medium
     - The placement density stays at 0.65, and packing the cells tighter is ruled out as the way to the smaller die.
     - placed and routed setup at SS of the derivative against release 2.0.1's (runs r30-1 and the final layout of the derivative)
   * - DR-C3
     - Both pairs of the statistics stack face one channel, and the nets of parts 2 and 3 pass the lower pair to reach the band. Where the stack meets the band that is up to 407 nets (the stored bits of both pairs with their shared controls), 61% of the 670 vertical tracks of a 10.4 um channel before the straps are taken off, against the 42% that the floorplan had counted for a mesh pair.
     - medium
     - The statistics channel takes the 2.34 um left in the north row and is 12.55 um (804 tracks). The first trial's tightest global-route area, 118% of what detailed routing can fill, was at that channel's mouth.
     - runs r30-1 (tightest area at (200.6, 106.0) um, 118%) and r30-3 (tightest area in the band at (110.6, 102.6) um, 113%, none in the channel)
   * - DR-C4
     - The bump grid at y = 41.4 + 43.2 j um fits three rows (15 bumps), where an origin between y 8.0 and 17.9 um fits four. At 80 mW each VSS bump then carries 16.3 mA against 9.5 mA over ``portia_lsc``, and a model of the M8 and M9 mesh gives a VSS drop 1.31 to 1.46 times that of ``portia_lsc``.
     - medium
     - The grid is at y = 16.2 + 43.2 j um with VDD where i + j is odd: 20 bumps (10 VDD, 10 VSS), with the VDD bump at (207.0, 145.8) um over the stack's upper pair.
     - sign-off ir of ``portia_lsc_compact`` fed at these bumps (signoff-21: 0.99% on VDD, 0.94% on VSS)
   * - DR-C5
     - The integration notes give only the figures of ``portia_lsc`` (an outline at 52% fixed at RTL freeze, bumps at y = 23.4 + 43.2 j um, pins and outline equal to releases 1.3 and 1.4, the spare figures and the view names).
     - low
     - The integration notes have a section on the derivative with its outline, pins, bumps, spares and views.
     - this review
   * - DR-C6
     - The stack stands from y 106.66 um, so the east band below its halo reaches y 104.66 um, while a 60 um pixel span centred on the edge reaches y 107.8 um and its top pins face the stack's halo.
     - low
     - The derivative's pixel spans are 52 um (y 51.8 to 103.8 um).
     - check-floorplan (pins) on run r30-3 and the final layout
   * - DR-C7
     - The specification called the 10.44 um channel a width on the site grid, which 10.44 um is not (193.3 sites). The macros' widths are off the site grid, and each macro's x is rounded up to a site, so the channels are 10.40 to 10.45 um.
     - low
     - The wording says that the macros stand on the site grid. The table gives the floorplan stage's positions to the nanometre.
     - this review
   * - DR-C8
     - DR-C1 used the core at the exact area limit (223.19 x 145.19 um) and a margin of 150 to 600 um2, where the specification gives 222.48 x 144.72 um and about 1,050 um2. DR-C2 gave about -6 ps for 3.6 - 10.7 ps.
     - low
     - DR-C1 and DR-C2 are restated. The locked limits' comment that the macros are rearranged stays as locked; the derivative keeps the arrangement and moves the macros to new positions.
     - this review
   * - DR-C9
     - The row margin counted only the synthesized cells, while the spares (about 87 um2, 133 um2 of rows at 0.65), the clock tree and the repair cells come on top.
     - low
     - The specification states the margin at global placement with the spares, and the cell area after repair and the clock tree against the free rows.
     - run r30-3 (10,287 um2 of cells at global route, 71.3% of the core with the macros)
   * - DR-S1
     - A line's short last block leaves no cycle free for stream-out, so the claim of 13 free cycles in every block is false there, and 3-beat lines that follow each other keep the statistics macros busy in every cycle.
     - low
     - The specification says every full block, and that lines of 3 to 5 beats hold stream-out off while they continue.
     - this review
   * - DR-S2
     - With the second slot the documents did not say when a block end sets its column's mask bit and is tested for a first accumulation. A camera's 17-beat pair followed by another camera's 3-beat lines of one row (block height 2) brings the second line's block end of column 0 one cycle before the first line's first write, so a test at the write would overwrite the first line's sums, and a bit set at the write would miss a column at the row end.
     - medium
     - The specification says that a block end sets the bit and is tested when it enters either slot, and that its read follows the write of every accumulation ahead of it.
     - run ``short_last_block`` (a row of two 17-beat lines); the case with the other camera is not run
   * - DR-S3
     - A frame that ended while its settings could not be loaded, followed by a start of frame whose row ends at once, would make a row wait forever if an ended frame that is not loaded counted as owing a record, since it is replaced unscored.
     - medium
     - The specification says that only an ended frame whose settings are loaded owes a record, and an open loaded frame that the row's own start of frame ends.
     - this review; run ``short_frames`` with the order check of every run
   * - DR-S4
     - A best-candidate record dropped under back-pressure or ``noc_rst_n`` is never written, so a row that waited for it to be written would wait forever.
     - medium
     - The row waits until the record has left the search, sent or dropped and counted.
     - this review
   * - DR-S5
     - The documents did not say whether a row that waits is scored, or whether its frame's record can leave ahead of the row's block records when the frame loads in the cycle the wait ends, and a scored row would end its pass up to about 450 cycles after its end.
     - medium
     - A row that waits is never scored, since its frame cannot be loaded before the earlier record has left. It sets row_skipped, and its frame's record follows its block records.
     - run ``best_order`` (frame 1's record with rows 0 and row_skipped after its block records)
   * - DR-S6
     - A start of frame that arrives while a row waits clears the camera's mask. The documents did not say whether the waiting row takes its mask, frame number and STATS_OFF bit at its end or when it starts to stream out.
     - medium
     - The row takes them at its end, as any row does. A line that reaches a column of the waiting row before stream-out has read it can overwrite its record (interface, section Operating rules).
     - this review
   * - DR-S7
     - The specification said that a row's stream-out starts at its end, which is false for a row that waits, and the clock gate's list of work in flight named no queued accumulation.
     - low
     - Stream-out starts at the row's end or when its wait ends, and the list names a pending or queued accumulation.
     - this review
   * - DR-S8
     - The interface bounds when a frame gets its best-candidate record at 32 and 16 cycles, and the specification at 21 and 20 cycles.
     - low
     - No change. The interface's bounds hold for any depth of the pipeline ahead of the search, and the specification gives this pipeline's figures.
     - run ``short_frames``
