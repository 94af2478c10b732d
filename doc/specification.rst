Portia-LSC specification
========================

Portia-LSC corrects lens shading for one ISP pipe of an automotive vision SoC and gathers the colour statistics from which the host adapts that correction. The pipe interleaves four 8.3 MP cameras at 60 fps line by line. The block accepts two 14-bit Bayer pixels in every ``pix_clk`` cycle at 1.25 GHz (800 ps, revision C, release 2.0; revisions A and B ran at 1.1 GHz), multiplies each pixel by a gain interpolated from its camera's mesh, and sends the corrected pair east after a fixed latency of 12 cycles. The corrected pixels also feed a block-grid statistics unit, and the search lanes score candidate mesh positions against those statistics. Statistics records and the best candidate of each frame leave toward the NoC on a 64-bit stream clocked by ``noc_clk``.

The block is one flat level, ``portia_lsc``, on ASAP7 with 20 fakeram macros. The ports, stream formats and registers are given in the Portia-LSC interface document. This document defines the arithmetic, the units, the memories and their access rules, the pipeline, the clocks and resets, scan, the floorplan and the budgets.

Arithmetic
----------

All arithmetic is on integers. ``>>`` is an arithmetic shift to the right (rounding toward minus infinity), ``clamp(v, lo, hi)`` limits v to the range, and ``msb(v)`` is the position of the highest set bit of v (v at least 1).

Gains
~~~~~

A gain is an unsigned 16-bit number with 12 fraction bits, so 4096 is unit gain and the largest gain is just under 16.

Mesh coordinates
~~~~~~~~~~~~~~~~

A mesh coordinate has 6 integer and 16 fraction bits. For camera settings (shift_u, shift_v, scale_u, scale_v), pixel column x and line y::

    U  = shift_u + x * scale_u            V  = shift_v + y * scale_v
    Us = min(U, 0x1FFFFF)                 Vs = min(V, 0x17FFFF)
    c  = Us >> 16    (0 to 31)            r  = Vs >> 16    (0 to 23)
    fu = (Us >> 8) & 255                  fv = (Vs >> 8) & 255

The limits keep the node set (r, c), (r, c+1), (r+1, c), (r+1, c+1) inside the 33 x 25 mesh. The scales are at most 0x2000 (1/8), so nodes are at least 8 pixels apart and a beat crosses at most one node column.

Interpolation
~~~~~~~~~~~~~

For node gains a and b and a fraction f::

    interp(a, b, f) = clamp(a + (((b - a) * f + 128) >> 8), 0, 65535)

The difference b - a is a signed 17-bit number. The gain at a point is interpolated first along each node row and then between the rows::

    top    = interp(g(r, c),   g(r, c+1),   f)
    bottom = interp(g(r+1, c), g(r+1, c+1), f)
    gain   = interp(top, bottom, fv)

The clamp matters only for f above 255 (lane 1, below), where the row result is extrapolated and could leave the 16-bit range.

Correction
~~~~~~~~~~

Both pixels of a beat use the node set of pixel 0. Lane 0 interpolates pixel 0 with f = fu of x = 2b. Lane 1 interpolates pixel 1 with the fraction of pixel 1 measured from pixel 0's node column::

    U1  = min(shift_u + (2b + 1) * scale_u, 0x1FFFFF)
    f1  = (U1 - c * 65536) >> 8           (0 to 287)

The vertical fraction fv and node row r are those of the line. The channel of a pixel follows from the Bayer phase bits of GRID (column phase pc, row phase pr)::

    channel = 2 * ((y & 1) ^ pr) + ((x & 1) ^ pc)      0 R, 1 Gr, 2 Gb, 3 B

and the corrected pixel is::

    out = min((pixel * gain + 2048) >> 12, 16383)

A pixel of a camera that is not in frame is passed unchanged (unit gain).

Correction bypass
~~~~~~~~~~~~~~~~~

Added in release 1.2. While the active BYPASS bit of a camera's CONTROL register is set, every in-frame pixel of that camera is also passed with unit gain, so out = pixel after the same 12 cycles. Since (pixel * 4096 + 2048) >> 12 equals the pixel for every 14-bit value, the multiply, rounding and clipping stages are used unchanged.

BYPASS belongs to the frame. The active copy of CONTROL is loaded with the other registers when the camera's start of frame is accepted, and each line takes the camera's bit at its first beat (from the shadow copy on the start-of-frame beat, as every other setting). The bit then travels with the line's beats down the pipeline to the gain of stage 8. Beats of the previous frame that are still in the pipeline keep their own gain, and a CONTROL write between or inside lines waits in the shadow copy for the next start of frame. ``pix_rst_n`` clears both copies.

The statistics unit takes the pixels of a bypassed frame as it takes any in-frame line, so its block records hold uncorrected sums. The search takes BYPASS with the frame's other settings into its copy of the camera's settings, scores the frame's rows with unit gain as the reference (below) and puts the bit into bit [10] of the frame's best-candidate record. BYPASS changes nothing else: the mesh, mesh writes, mesh_written, row_skipped, the frame numbers, the ports, latency and throughput are as without it.

Statistics
~~~~~~~~~~

Line y of a frame lies in block row j = y / bh, and the beat whose pixel 0 is at column x lies in block column k = x / bw, where bw and bh are the block width and height of the frame's GRID. Only beats with j below 24 and k below 32 are counted. Since bw is even, both pixels of a beat fall in one block.

A line with ((y & 1) ^ pr) = 0 is an R line, and each beat holds one R and one Gr pixel. Otherwise it is a B line, with one Gb and one B pixel. In both cases the colour pixel is the one with ((x & 1) ^ pc) = 0 on an R line and 1 on a B line, and the other is the green pixel. For every counted beat, with the corrected colour pixel n and green pixel d::

    ratio(n, d):  d1 = max(d, 1)
                  p  = msb(d1)                              (0 to 13)
                  i  = ((d1 << (13 - p)) >> 5) & 255
                  q  = min((n * RT[i]) >> (p + 3), 65535)
    RT[i] = floor(2^24 / (256 + i))
    square(q) = (q * q) >> 13

q is n/d with 13 fraction bits, saturated just below 8. An R line adds n to sum_r, d to sum_g, q to sum_rg and square(q) to sum_rg2 of its block. A B line adds n to sum_b, d to sum_g, q to sum_bg and square(q) to sum_bg2.

The largest block is 128 x 128 pixels. It holds 4096 R pixels, 8192 green pixels, 4096 B pixels and 4096 ratios of each kind, so the record fields (26, 27, 26, 28, 28, 31 and 31 bits) never overflow.

Statistics switch
~~~~~~~~~~~~~~~~~

Added in release 1.4. Bit [1] of a camera's CONTROL register is STATS_OFF. It lets the host stop the block records of a camera whose statistics it does not use, while that camera's correction, statistics accumulation and search go on. Like BYPASS it has a shadow and an active copy, both with reset value 0 and both cleared by ``pix_rst_n``. The active copy is loaded with the camera's other registers when its start of frame is accepted, so a frame takes the value written by the last CONTROL beat ahead of its start of frame in the stream, and a CONTROL write behind the start of frame, also one inside the frame's first line, applies from the camera's next frame. Since one beat is accepted in a cycle, a CONTROL write and its camera's start of frame never share a cycle: a write whose beat is accepted in the cycle right before the start-of-frame beat applies to that frame.

STATS_OFF belongs to its frame. The active copy is loaded at the end of stage 2 of the start-of-frame beat, and each beat takes the active bit of its line's camera as it leaves stage 2, so a start-of-frame line already carries its own frame's bit. The bit travels with the beat down the pipeline (stages 3 to 12) and the statistics unit's eight stages to stream-out. A block row belongs to the frame of the line that ends it, and stream-out takes the bit of that line's last beat when it takes the row's end. A row of the previous frame that streams out after the camera's next start of frame therefore follows its own frame's setting, and so does a row ended by a single-beat line of a frame whose start and end of frame fall on that line.

The 32 block records of a row whose bit is 1 are not written to the statistics FIFO and are not counted as dropped, whatever the room in the FIFO and whether or not the NoC side is in reset. Such a record also leaves the dropped count as it is, so the count carries on to the next record that is sent. Stream-out still reads the row in the same cycles as without the switch and hands its sums to the search, so the search, its timing, row_skipped and the frame's best-candidate record are unchanged, and the best-candidate record is sent (or dropped and counted) as before. A row that ends while the previous row is still streaming out is lost as before, and its 32 records are counted as dropped only when its own frame's bit is 0. A suppressed row holds stream-out for its usual time, so it can make a row of another camera lost exactly as an unsuppressed row would. Correction, the statistics accumulation and masks, the frame numbers, the search, the other cameras, the ports, latency, throughput and record formats are unchanged.

Search
~~~~~~

The search scores each candidate (CAND_SHIFT_U, CAND_SHIFT_V and CAND_SCALE of lane i) by the smoothness of the hue across the block grid after correction with the candidate's mesh position. The reference is the camera's own mesh settings for the frame, or unit gain for a frame with BYPASS set (added in release 1.2). Each is evaluated at the centre of block (k, j)::

    x = k * bw + bw / 2          y = j * bh + bh / 2

with the mesh coordinates and interpolation above (f = fu, so no extrapolation). Three channel gains are formed, R from channel 0, B from channel 3, and G from the node averages (Gr + Gb) >> 1, interpolated like the other channels.

Products and ratios are handled in the log2 domain::

    L(v) = 256 * p + LT[m]       where v1 = max(v, 1), p = msb(v1),
                                 m = the 8 bits below the leading one of v1
                                     ((v1 << 8) >> p) & 255
    LT[m] = floor(256 * log2(1 + m / 256) + 0.5)        (0 to 255)

For the block's record sums (sum_r, sum_g, sum_b) and the gains of candidate i and of the reference::

    aR = L(sum_r) + L(gR_i) - L(gR_ref)
    aG = L(sum_g) + L(gG_i) - L(gG_ref)
    aB = L(sum_b) + L(gB_i) - L(gB_ref)
    hue_r(k) = aR - aG          hue_b(k) = aB - aG

In a frame with BYPASS set, gR_ref = gG_ref = gB_ref = 4096, so L(g_ref) = 3072 for all three channels (added in release 1.2). The candidates' own gains are interpolated from the mesh as in any frame, so the scores rank the candidates as corrections of the uncorrected image.

For k from 1 to 31 the score of candidate i grows by::

    dr = clamp(hue_r(k) - hue_r(k-1), -2047, 2047)
    db = clamp(hue_b(k) - hue_b(k-1), -2047, 2047)
    score_i += dr * dr + db * db

A score is a 34-bit number. It is cleared at the camera's best-candidate record and summed over every scored row of the frame. The best candidate is the one with the lowest score, the lowest index on a tie. A frame with no scored row reports lane 0 with score 0.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 24 22 54

   * - Unit
     - Module
     - Function
   * - input unit
     - ``portia_input``
     - registers the stream, separates pixel and configuration beats, keeps each camera's frame, line and mesh row state, decodes configuration packets, opens the clock gates ahead of traffic
   * - configuration
     - ``portia_config``
     - shadow and active registers of each camera
   * - mesh store
     - ``portia_mesh_store``
     - 16 mesh macros, address map, correction reads, configuration writes, search reads, camera selection of each class, node cache
   * - correction lanes
     - ``portia_correct_lane`` (2)
     - horizontal and vertical interpolation, pixel multiply, rounding and clipping
   * - statistics unit
     - ``portia_stats``
     - ratios, line sums in registers, read-accumulate-write of the records, stream-out
   * - search lanes
     - ``portia_search_lane`` (SEARCH_LANES), ``portia_search_gain`` and ``portia_search``
     - hue and score of each candidate (``portia_search_lane``), block-centre coordinate, interpolated gain and its log2 for one channel per cycle (``portia_search_gain``, one in each lane and one for the reference), pass sequencing, per-camera settings and best-candidate selection (``portia_search``)
   * - statistics output
     - ``portia_stat_out``
     - packet FIFO from ``pix_clk`` to ``noc_clk`` with Gray-coded pointers, and the output buffer at the north pins
   * - wrappers
     - ``portia_mesh_ram``, ``portia_stat_ram``, ``portia_clock_gate``, ``portia_sync``
     - the kit macros, the ICG cell and the three-stage synchronizer

Memories
--------

Mesh store
~~~~~~~~~~

Each camera's mesh is split by node row and column parity over four fakeram_256x64 macros, one for each class (row & 1, column & 1), class number 2 * (row & 1) + (column & 1). Node (row, column) is held at address (row >> 1) * 17 + (column >> 1) of its class, as R in [15:0], Gr in [31:16], Gb in [47:32] and B in [63:48]. The largest class holds 13 x 17 = 221 nodes. A node set (r, c) takes one node of each class, so one read of the camera's four macros returns it.

Access rules:

- Both lanes interpolate in the node set of pixel 0. The store reads the camera's four macros on the first beat of a line and on each beat whose node column c differs from the previous beat's.
- Correction reads have fixed priority and never wait.
- A configuration write uses the slot of the beat that carried the node's second word, so it never meets a correction read.
- Search reads share the camera multiplexer of each class. A search read is granted only in a cycle with no correction read and no configuration write.

Statistics records
~~~~~~~~~~~~~~~~~~

The record of block column k of camera c lives at address 32c + k of the four fakeram7_128x64 macros, and macro m holds record bits [64m+63:64m]. Only bits [196:0] are stored. A record read returns one cycle after it is issued. The stored record (zero for a column's first accumulation in the row), the line sums and the address are then registered beside the macros, and the sum is formed in the next cycle straight into the macros' write data, so the macros' clock to output and the adders fall in different cycles (revision C). From release 2.0.1 the line sums are registered already steered to the fields of their Bayer row (the other row's fields take zero), so the write cycle holds the adders alone and no select of about 170 loads. The write keeps the cycle, address and data that it had in revision B. Each camera keeps a 32-bit mask of the columns written in its current block row. The first accumulation of a column in a row writes the line sums without reading the macro, and stream-out sends zero sums for a column whose mask bit is clear, so the macros need no clearing. The masks are cleared by ``pix_rst_n``, at each row end (after the row's mask is taken by stream-out) and at each start of frame.

Each column is read and written once per line, at the end of its block's beats. With a block width of at least 32 pixels (16 beats) at least 13 cycles of every full block are free for stream-out, since stream-out also waits for an accumulation in flight. Lines of 3 to 5 beats that follow each other keep the macros busy, and hold stream-out off for as long as they continue. Stream-out sends one record every six cycles, four word writes and two idle cycles. At 800 ps that is 4.8 ns a record, a little faster than the NoC side, which takes a record in four ``noc_clk`` cycles (5 ns) while ``m_stat_tready`` is high, so records gather in the FIFO while a row streams out. With in-frame lines of at least 32 blocks no more than three of the FIFO's eight records are in use. Shorter lines can end rows closely enough to fill the FIFO, and a record is then dropped and counted although ``m_stat_tready`` is high (interface, section Operating rules). A row leaves in about 230 cycles (184 ns). Its search pass ends within 320 cycles of the row's end at the statistics unit, before the next line of a full-width frame (at least 512 cycles) reaches the same column, and later only while correction reads and configuration writes leave the search few free mesh cycles.

A block end that comes while an accumulation is pending, as a line's one-beat last block does one cycle after the block before it, waits in a second slot and is read once the pending accumulation is written. A block end sets its column's mask bit, and is tested for a first accumulation, when it enters either slot, and its read follows the write of every accumulation ahead of it. Only lines of fewer than 3 beats can bring a block end while both slots are full, and its line sums are then lost.

Stream-out and best-candidate records share the FIFO port. A row's stream-out starts at its end, or when its wait ends, and a best-candidate record is written while no row streams out. A row whose camera still owes the best-candidate record of an earlier frame waits, with nothing sent, until that record leaves the search (written to the FIFO, or dropped and counted), and best-candidate records of every camera are written while it waits, so the records of one camera leave in frame order. The row takes its mask, frame number and STATS_OFF bit at its end, as any row does. The search reports for each camera the record owed by an ended frame whose settings are loaded, and an open frame whose settings are loaded. An ended frame that is not loaded owes nothing, since the start of frame that follows it keeps it from loading and replaces it. In the row's first cycle the search has taken every beat before the row's last one, so the statistics unit adds that beat's own start of frame, which ends a loaded frame and makes its record owed. A row that waits is never scored, since its frame cannot be loaded before the earlier record has left, so it sets row_skipped, and its frame's record follows its block records.

Pipeline and latency
--------------------

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work
   * - 1
     - input register, on the always-running clock
   * - 2
     - beat decode, camera state, coordinate step, node column and fractions, configuration decode
   * - 3
     - node addresses registered at the macros, or a configuration write
   * - 4
     - macro read, camera selection, node cache update
   * - 5, 6
     - channel selection and horizontal interpolation of both node rows (partial products in stage 5, their sum in stage 6)
   * - 7, 8
     - row clamp (lane 1), vertical interpolation, unit gain for a camera out of frame or a bypassed frame
   * - 9 to 11
     - pixel multiply (14 x 16 bits) as two half products, their sum with rounding, clipping
   * - 12
     - output register

The latency is 12 cycles for every beat. Every multiply spans at least two stages. A path between two gated regions has about 560 ps of logic before derate at 800 ps (about 630 ps at the 909 ps of revisions A and B). Only control registers (valid bits, state, counters and configuration) have a reset, so datapath registers carry no reset gate.

Statistics and search have no latency bound. They take the corrected beat from stage 12 with its block position and events, and must keep up with the stream in any camera order.

Unit interfaces
---------------

The input unit hands each decoded beat down the correction pipeline with a side band. At stage 12 the side band reaches the statistics unit together with the corrected pixels:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Signal
     - Meaning
   * - ``stat_valid``
     - a pixel beat of a camera in frame
   * - ``stat_camera[1:0]``
     - camera
   * - ``stat_colour[13:0]``, ``stat_green[13:0]``
     - corrected colour and green pixel
   * - ``stat_b_line``
     - the line is a B line
   * - ``stat_counted``
     - block row below 24 and block column below 32
   * - ``stat_column[4:0]``, ``stat_row[4:0]``
     - block column and row
   * - ``stat_block_last``
     - last beat of its block in this line (the next beat is in another block, or the line ends)
   * - ``stat_row_end``
     - last beat of the last line of a counted block row
   * - ``stat_frame_start``, ``stat_frame_number[15:0]``
     - first beat of a frame, and its number
   * - ``stat_frame_end``
     - the frame's own last beat (revision B). A start of frame that ends an open frame does not set it, and the search closes that frame itself

The configuration unit gives the search, for each camera, the active shifts (21 bits, since a shift beyond the mesh end acts as the end), the steps (14 bits, since each is limited to 0x2000), the block size, the candidate registers, with shifts of 22 bits, which the best-candidate record carries, and steps of 14 bits, and, from release 1.2, the active BYPASS bit. The search keeps its own copy for each camera, loaded when the camera's ``stat_frame_start`` reaches it and no pass or best-candidate record of that camera's previous frame is pending. The pass of a frame's last row therefore uses that frame's settings, even when the next frame has already started.

Every best-candidate record belongs to exactly one frame of its camera (revision B, release 1.3). Its frame number is that frame's, and its lane, candidate fields, BYPASS bit, rows, row_skipped and mesh_written come from the settings that the frame's own start of frame took and from the frame's own rows. This holds for a frame of any length, a frame whose start and end of frame fall on one single-beat line included, and no record of a frame that starts after a ``pix_rst_n`` carries a setting or number from before it. A record that was already complete in the output buffer when the reset came is still sent (interface, section Resets). A frame whose end of frame reaches the search before its settings are loaded keeps its end pending and gets its record after the load.

The configuration unit takes a frame's settings when its start of frame is accepted, while the search loads them about 22 cycles later, when the same beat reaches it. The search therefore counts, for each camera, the starts of frame that the configuration unit has taken and that have not yet reached the search, and loads a frame's settings only while that count is zero. A frame that cannot be loaded so would take its successor's settings, and it is replaced, unscored, when its successor's start of frame reaches the search. Such a frame gets no best-candidate record, and the lost record is counted in the dropped field of the next record that is sent. A frame gets its record when its camera's next start of frame is accepted 21 or more cycles after its own and the camera's previous record has left the search by its load, and never with 20 cycles or fewer. This needs frames of one camera that start less than 21 cycles apart, or a previous best-candidate record of the camera that is still in the search while its next frames pass (behind a block row's stream-out, or behind the records of other cameras), and neither occurs with the cameras' formats. The record's frame number is taken at the load from the statistics unit's count of the camera's starts of frame, which at that point is the loaded frame's own number.

The search issues mesh reads with the camera, node row r and node column c of the wanted node set. The store grants a read in a cycle with no correction read and no configuration write, and returns the four class words two cycles later in search order.

Clocks, resets, gating and scan
-------------------------------

``pix_clk`` enters at the middle of the south edge. The root buffer drives a row of root-level clock gates, one for each gated region: correction lanes and output, statistics (with the FIFO's write side), search lanes, configuration, and mesh macros. Each gate drives an M6 and M7 trunk to the leaf buffers of its region. The input unit's front end (stage 1, ``s_pix_tready``, the reset synchronizers and the look-ahead enable) stays on the ungated clock. ``noc_clk`` enters at the north edge and serves only the FIFO read side and the output buffer.

A root gate is enabled in any cycle in which one of these holds:

- its domain's synchronized reset is asserted (for the statistics gate also the synchronized ``noc_rst_n`` in the pixel domain, so that the FIFO's write side is cleared with the clocks otherwise stopped);
- the input unit's look-ahead enable is set: it is registered from ``s_pix_tvalid`` and ``s_pix_tready``, so it opens the gates one cycle before an accepted beat reaches stage 2;
- its region reports work in flight: a valid stage, a pending or queued accumulation, a stream-out or search pass in progress, a best-candidate record waiting, or a record being written to the FIFO.

Each of the 20 macros also has its own clock gate inside its wrapper, enabled by the macro's chip enable (``ce_in``) of the same cycle. A fakeram macro draws its clock power on every edge, whether or not it is enabled, and in a normal line only the active camera's four mesh macros are read, and only at node column changes and in the search's free cycles. The gate stands behind the region's root gate, so a macro is clocked only when both are open. It is a leaf of its region's tree: the tree builder balances the macro's clock pin with the registers, and the net into the gate is a leaf net. The chip enable still reaches the macro, so its function is that of the ungated macro.

Behind the root gates, synthesis puts a gate on each set of 16 or more register bits that share an enable. It leaves the enable multiplexer in place where the enable is late or untimed, and on registers at which a timing exception starts.

The FIFO's words (eight records of four 64-bit words) start the crossing exceptions, so each word has a clock gate of its own in the RTL, behind the statistics root gate. It is enabled in the cycle in which the write side takes that word (``wr_valid`` with the word's index equal to the write pointer and word count), so only one of the 32 gates opens for a word written and none in other cycles. Each gate drives its 64 registers through leaf buffers, as the gates that synthesis puts in do.

The ICG cells' test enable is ``scan_en``.

Resets
~~~~~~

Control registers use a synchronous reset, because no ASAP7 scan flop has an asynchronous one. Each reset input passes a three-stage synchronizer in its own domain and another in the other domain, so that either reset clears both sides of the FIFO. The synchronizers are clocked by the ungated clocks.

``pix_rst_n`` alone resets the whole pixel domain: the input unit, configuration, the correction pipeline, the statistics state and masks, the search, and the FIFO's write side. In the NoC domain it clears the read pointer but not the output buffer, so a record that has begun on ``m_stat``, or lies whole in the buffer, is still sent whole. ``s_pix_tready`` falls with the synchronized reset, so that no port path runs from the reset pin. After the release ``s_pix_tready`` rises four cycles after the synchronized reset falls, and each camera is out of frame until its next start of frame. Configuration beats are discarded until the next packet header.

``noc_rst_n`` alone resets the NoC domain (read pointer, output buffer, synchronizers) and, through its pixel-domain synchronizer, the FIFO's write pointer. While the synchronized reset is asserted in the pixel domain, every record is dropped and counted, and the next record written carries the count. A block record of a frame with STATS_OFF set is neither written nor counted (added in release 1.4).

The output buffer of the NoC side has two parts: a record buffer, which loads a whole record from the FIFO in one cycle, and a two-entry beat queue in front of the pins, into which the record buffer moves one word in each cycle in which the queue has room. The record buffer takes the next record in the cycle in which it moves its last word on, and the FIFO's write side publishes a record only after all four of its words are written. A record is therefore never split, and no partial record can be left in the buffer.

From release 2.0.1 ``m_stat_tready`` drives one register, through buffers only, and no other logic. A beat taken at a clock edge leaves the queue in the following cycle, in which the registered ``m_stat_tready`` and the registered ``m_stat_tvalid`` of the cycle before select the queue's next entry for the pins. The ``m_stat`` outputs are therefore driven through the queue's selection rather than straight from registers. The stream still carries one beat in every ``noc_clk`` cycle while ``m_stat_tready`` is high, and a record reaches the pins two ``noc_clk`` cycles after the FIFO shows it, one cycle later than in release 2.0. The change was made because the port's path through the output buffer's load enables (467 ps) was timed 6.4 ps apart by the timing model and by flat timing (release notes, section Release 2.0.1).

Minimum reset length. The reset must reach every register through its three-stage synchronizer (3 cycles), open the root gates (2 cycles) and apply the synchronous reset at a gated edge (1 cycle). The other domain's synchronizer and the Gray pointer synchronizers of the FIFO need 3 further cycles of their clock to settle to the cleared pointers. Each reset is therefore held for at least 16 cycles of both clocks, about twice that sum.

Scan
~~~~

Scan is full scan with eight chains, stitched by placement. Chains 0 to 6 hold the ``pix_clk`` flops and chain 7 the ``noc_clk`` flops, so ``scan_in[7]`` and ``scan_out[7]`` are timed on ``noc_clk`` and the other scan ports on ``pix_clk``. Chains do not mix clock domains without a lockup latch, and no chain ends on a synchronizer's first stage. In shift mode both clocks run at 10 ns, and both resets are held inactive, since no flop loads from its D input. The scan ports are declared in the RTL with ``scan_out`` driven low, and the flow connects them.

Floorplan
---------

The outline is a 3:2 rectangle, wide along x, sized at RTL freeze for 52% utilization of standard cells and macros at the floorplan. At RTL freeze the synthesized netlist has 8,701 um2 of standard cells beside 12,680 um2 of macros, which gives a die of 261.63 x 174.42 um (45,634 um2) with a core 5.4 um inside it.

The mesh macros (16.72 x 42 um) stand in two rows of eight. The even node-row classes (0 and 1) run along the south edge and the odd ones (2 and 3) along the north edge. Each row is built from facing pairs with pins toward one shared channel of about 12 um, and the four cameras' macros of one class sit together, so that the camera multiplexer of that class stands at their channels. The read pins face the middle band: the north row uses R0 and MY and the south row MX and R180, which also turns the south row's clock pins toward the root. The south row leaves a gap at its centre for the ``pix_clk`` entry and root. The statistics macros (16.72 x 21.6 um) form a 2x2 stack of two facing pairs in the north-east, between the statistics unit and the statistics pins. The middle band holds the input unit in the west, the mesh store and correction lanes in the centre, the output stage in the east, the statistics unit and FIFO in the north-east and the search lanes in the north centre. Macros are never turned by 90 degrees, since their pins are on M4 along one vertical edge.

Signals use M1 to M7 and the clock trunks M6 and M7. Power uses M1 and M2 rails, M5 straps every 5.4 um, M6 every 10.8 um and M7 every 10.8 um, and a mesh of 1.7 um M8 and M9 straps every 5.4 um. Over the macros, M5 straps every 2.16 um reach their M4 supply pins. The statistics stack shares one VDD bump, so its macros also have M6 straps every 2.16 um and M7 straps every 5.4 um, joined at every crossing.

Spare cells
~~~~~~~~~~~

From revision B (release 1.3) the layout carries spare cells, so that a late fix can be made by changing metal alone. They stand in groups, each enough for one small fix without new placement: one scan flop (SDFHx1), two AO22, two NAND2, two NOR2, three inverters and one BUFx2, with a TIELO cell of the group that takes every spare input. The mix follows the functional ECO of release 1.2, whose patch added 19 registers and 175 gates, about nine gates for each register. Inverters (49) and AND-OR and OR-AND cells (59) were the most common, then AND2 to AND4 (34), XOR and XNOR (10), OR2 (7), NAND2 (6), full adders (5) and NOR2 (5). An AO22 serves as a 2:1 multiplexer with one inverter on its select, and AND, OR and XOR functions are built from NAND, NOR and inverters, so one group of ten gates and a register covers such a change at the rate that it needed. A group is 4.5 um of cell width (1.22 um2), placed in two rows.

The groups are placed right after global placement, where the logic is. A lattice of points, each place of the core within 14 um (Manhattan) of one, gets a group at every point that is the nearest for some register. A point inside a macro or its halo takes the mean place of its registers instead, and a point with more than twice the mean number of registers gets a second group there, since dense logic is where most fixes land. A register that is still more than 15 um from every group gets a group at its own place. With a group's own extent and legalization, every register of the layout then has a complete group within 20 um, which the project's check-spares measures on the final layout. Legalization places the spares with the other cells, after which they are locked, so no later stage moves them. No timing path passes a spare gate, so repair has no cause to touch one, and check-spares fails on any spare that a later stage resized, moved or removed. Only the tie nets are marked dont_touch, because a dont_touch instance turned the placement stage's setup repair to another course and cost 320 um2 of cell area on the same netlist.

Each spare flop is clocked from the clock net of the nearest ``pix_clk`` register, which the tree builder turns into one of its leaf nets, takes ``scan_en`` on SE and its tie on D, and is stitched into the scan chains by location like any other flop, though never at a chain's end, where a spare could not drive the way to ``scan_out``. It is therefore a constrained end point under the locked constraints of both modes (its D is a constant in functional mode and its SI is timed in shift mode), it is tested by the scan shift, and its clock power is counted with the rest. The spares enter after synthesis, so neither the RTL nor the synthesized netlist holds them. With ``scan_en`` low, as both equivalence proofs hold it, a spare gate has no load and a spare flop drives only the SI pin of the next flop in its chain, which no function reads. The spares therefore add nothing to any output or register that the proofs compare, and a planted fault (a spare wired into a functional net) is found by the equivalence checker.

Release 1.4 built the statistics switch on revision B's layout from 114 spare cells of 32 groups: 27 flops, 22 BUFx2, 39 inverters, 13 AO22, 10 NOR2 and 3 NAND2, each listed with the RTL signal that it implements in ``eco/eco2/spares.csv`` of that release, and seven pins of the routed netlist move onto their nets. A used spare flop keeps its place, its SE pin and its scan link. Five of them move their clock pin to another leaf of the tree: four configuration bits to a configuration leaf near them, since their registers have the configuration unit's clock enable in the RTL, and ``stream_off`` to the output of the clock gate of the other stream registers. The groups stand on a 28 um lattice and an x1 output reaches the slew limit at about 25 um of wire, so a used group sends a signal one lattice step only through its BUFx2. From release 1.4 check-spares takes the list of used spares, checks every other spare as before, and gives the spares left of each type and the worst distance from a register to a complete unused group as figures. In that ECO's layout, 37 groups were complete and unused and that distance was 59.37 um. From revision C the switch is in the RTL, and the layout is built again with every spare unused.

Compact derivative
~~~~~~~~~~~~~~~~~~

From release 3.0 the design is also hardened as the level ``portia_lsc_compact``, for an SoC whose slot is smaller. It is the same RTL, constraints, grade and testbench as ``portia_lsc``, with the same ports, pin sides and pin order, and every target of ``portia_lsc`` holds for it with the same figures. The outline, the macro channels and the bump grid differ, and with them the rows, pin positions and supply feed that follow. Its settings are in ``flow/portia_lsc_compact.mk``, and the layout scripts are those of ``portia_lsc``.

The locked limit on the die is 36,500 um2. The die height steps by 0.54 um so that both edges fall on the row and site grid at exactly 3:2, and the largest such die within the limit is 233.28 x 155.52 um (36,279.8 um2). Its core, 5.4 um inside, is 222.48 x 144.72 um (32,197 um2), which the synthesized netlist of release 2.0.1 (8,618 um2 of cells and 12,680 um2 of macros) fills to 66.2% at the floorplan.

The data flow is that of ``portia_lsc``, so the macro arrangement is kept and its channels are narrowed to fit the width. The north row holds the eight mesh macros of classes 2 and 3 and the statistics stack, 167.2 um of macros with four mesh channels and one statistics channel. The core leaves 55.3 um for those five channels and the gaps behind back-to-back macros. The mesh channels are set to 10.4 um and come to 10.44 um once the macros stand on the site grid. Each holds 290 M3, 217 M5 and 163 M7 tracks, 670 vertical tracks for the 278 signal nets of its pair. The statistics channel takes the width left in the north row and is 12.55 um, because both pairs of the stack reach the band through it (up to 407 nets where the stack meets the band, against 804 tracks). The south row keeps its root gap of 46.5 um at the centre. Every channel and gap narrower than a tapped row (18 um with its halos) is blocked to placement, as in ``portia_lsc``.

.. list-table:: Macro positions of ``portia_lsc_compact`` (lower-left corners)
   :header-rows: 1
   :widths: 30 40 12 18

   * - Macros
     - x (um)
     - y (um)
     - Orientation
   * - mesh class 0, cameras 0 to 3
     - 5.400, 32.562, 49.518, 76.680
     - 5.400
     - R180, MX
   * - mesh class 1, cameras 0 to 3
     - 139.860, 167.022, 183.978, 211.140
     - 5.400
     - R180, MX
   * - mesh class 2, cameras 0 to 3
     - 5.400, 32.562, 49.518, 76.680
     - 108.096
     - MY, R0
   * - mesh class 3, cameras 0 to 3
     - 93.636, 120.798, 137.754, 164.916
     - 108.096
     - MY, R0
   * - statistics parts 0 and 1
     - 181.872, 211.140
     - 106.656
     - MY, R0
   * - statistics parts 2 and 3
     - 181.872, 211.140
     - 128.496
     - MY, R0

The band between the rows is 60.7 um high (y 47.4 to 108.1 um) and holds the same units in the same places as in ``portia_lsc``. With the 2 um halos, global placement finds 14,306 um2 of free rows, against 13,259 um2 that the synthesized cells need at the placement density of 0.65, so about 1,050 um2 are left at global placement (run r30-3). The spare groups (about 87 um2) take 133 um2 of that. After repair and the clock tree the cells grow to about 10,300 um2, 72% of the free rows, which detailed placement takes at the same density limits as in ``portia_lsc``. The density stays at 0.65, the value at which ``portia_lsc`` was closed (design review, DR-C2).

The pins keep their sides and order. The pixel pins lie in 52 um spans centred on the west and east edges (y 51.8 to 103.8 um), so that the east pins stay below the statistics stack's halo. The statistics pins, ``noc_clk`` and ``noc_rst_n`` lie on the east half of the north edge (x 116.6 to 227.9 um), ``pix_clk`` and ``pix_rst_n`` within 4 um of the centre of the south edge, and the scan pins in the root gap, ``scan_en`` and ``scan_in`` west of the clock and ``scan_out`` east of it. The root gate row stands in the root gap two rows above the south macros, as in ``portia_lsc``, and the gated regions, the power grid's straps and the spare lattice follow the same rules.

The SoC's bumps over the derivative are 16 um pads on the 43.2 um grid at x = 34.2 + 43.2 i um (i = 0 to 4) and y = 16.2 + 43.2 j um (j = 0 to 3), with VDD where i + j is odd, so 10 VDD and 10 VSS bumps. Four rows fit the die's height, and the VDD bump at (207.0, 145.8) um covers the upper pair of the statistics stack.

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Item
     - Budget
   * - pixel input (west)
     - 360 ps input delay on ``pix_clk``
   * - pixel output (east)
     - 360 ps output delay on ``pix_clk``
   * - statistics (north)
     - 680 ps output delay on ``noc_clk``, 680 ps input delay on ``m_stat_tready``
   * - uncertainty
     - 27 ps setup, 8 ps hold, on every clock
   * - derates
     - 5% OCV early and late on cells and nets, 4% more late on every cell for aging, 10% on the typical-only macros
   * - transition
     - 80 ps on data nets, 50 ps on clock nets
   * - clock tree
     - insertion delay at most 350 ps, skew at most 80 ps
   * - Vt mix
     - SLVT at most 28% of instances
   * - idle power
     - standard cells with all streams in blanking at most 15% of their full-load power
   * - static IR drop
     - 2.5% on each rail, with 3 mW for each mesh macro and 2 mW for each statistics macro
   * - size
     - about 50,000 instances
