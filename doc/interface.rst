Portia-LSC interface
====================

Portia-LSC has three AXI4-Stream interfaces, two clocks with their resets, and the scan ports. Pixels and configuration packets arrive on one input stream, corrected pixels leave on an output stream with a fixed latency, and statistics records leave on a third stream in the NoC clock domain. This document gives everything that is seen at the ports and in the registers. The arithmetic behind the pixel and record values is defined in the Portia-LSC specification, sections Correction, Statistics and Search.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Clock
     - Function
   * - ``pix_clk``
     - in
     -
     - pixel clock, 1.25 GHz (0.8 ns) from revision C (release 2.0), 1.1 GHz (0.909 ns) before
   * - ``pix_rst_n``
     - in
     - async
     - pixel-domain reset, active low
   * - ``noc_clk``
     - in
     -
     - NoC clock, 800 MHz (1.25 ns), asynchronous to ``pix_clk``
   * - ``noc_rst_n``
     - in
     - async
     - NoC-domain reset, active low
   * - ``s_pix_tdata[31:0]``
     - in
     - pix_clk
     - pixel 0 in [13:0], pixel 1 in [29:16]; a configuration word on configuration beats
   * - ``s_pix_tuser[4:0]``
     - in
     - pix_clk
     - beat attributes, see below
   * - ``s_pix_tlast``
     - in
     - pix_clk
     - last beat of a line or of a configuration packet
   * - ``s_pix_tvalid``
     - in
     - pix_clk
     - beat valid
   * - ``s_pix_tready``
     - out
     - pix_clk
     - low in reset and for a short time after it, high otherwise
   * - ``m_pix_tdata[31:0]``
     - out
     - pix_clk
     - corrected pixel 0 in [13:0], pixel 1 in [29:16], other bits zero
   * - ``m_pix_tuser[3:0]``
     - out
     - pix_clk
     - ``s_pix_tuser[3:0]`` of the beat
   * - ``m_pix_tlast``
     - out
     - pix_clk
     - ``s_pix_tlast`` of the beat
   * - ``m_pix_tvalid``
     - out
     - pix_clk
     - output beat valid; there is no TREADY
   * - ``m_stat_tdata[63:0]``
     - out
     - noc_clk
     - record beat
   * - ``m_stat_tuser[3:0]``
     - out
     - noc_clk
     - camera in [1:0], record kind in [3:2]
   * - ``m_stat_tlast``
     - out
     - noc_clk
     - last (fourth) beat of a record
   * - ``m_stat_tvalid``
     - out
     - noc_clk
     - record beat valid
   * - ``m_stat_tready``
     - in
     - noc_clk
     - NoC accepts the beat
   * - ``scan_en``
     - in
     -
     - scan shift enable, low in functional operation
   * - ``scan_in[7:0]``
     - in
     - chain clock
     - scan chain inputs
   * - ``scan_out[7:0]``
     - out
     - chain clock
     - scan chain outputs

Input stream
------------

Every beat is either a pixel beat (``s_pix_tuser[4]`` low) or a configuration beat (``s_pix_tuser[4]`` high). A beat is accepted in a cycle in which ``s_pix_tvalid`` and ``s_pix_tready`` are both high. Lines and configuration packets are sent whole. Configuration beats may also appear inside a line. A packet's beats are contiguous, so no pixel beat comes inside a packet. They take a slot of the pipeline and never reach the output.

.. list-table:: ``s_pix_tuser`` on pixel beats
   :header-rows: 1
   :widths: 12 88

   * - Bit
     - Meaning
   * - [1:0]
     - camera (0 to 3) of the line
   * - [2]
     - start of frame, on the first beat of the first line of a frame
   * - [3]
     - end of frame, on the last beat of the last line of a frame (with ``s_pix_tlast``)
   * - [4]
     - 0

A line is the run of pixel beats up to and including the next beat with ``s_pix_tlast``. Pixel 0 of beat b of a line is at column x = 2b and pixel 1 at x = 2b + 1. The camera of a line is the camera of its first beat. Start of frame is taken only on the first beat of a line, and end of frame only on a beat with ``s_pix_tlast``; elsewhere the bits are passed to the output and otherwise ignored.

A camera is in frame from the line that carries its start of frame up to and including the line that carries its end of frame. Line y of a frame is counted from 0 at that first line. A start of frame on a camera that is still in frame first ends the open frame, exactly as an end of frame on its last line would. The pixel beats of a camera that is not in frame pass with unit gain and add nothing to statistics or search. After ``pix_rst_n`` every camera is out of frame.

Output stream
-------------

Every accepted pixel beat leaves on ``m_pix`` exactly 12 ``pix_clk`` cycles after it was accepted: a beat accepted at rising edge n is presented with ``m_pix_tvalid`` high so that the neighbour samples it at rising edge n + 12. The output carries ``s_pix_tuser[3:0]`` and ``s_pix_tlast`` of the beat unchanged. ``m_pix_tvalid`` is low in every other cycle, including the slots of configuration beats. The output never stalls.

Configuration packets
---------------------

A configuration packet is a header beat followed by data beats, all with ``s_pix_tuser[4]`` high, and ends with ``s_pix_tlast``. The header beat has ``s_pix_tuser[2]`` high (start of packet) and every data beat has it low. The camera in ``s_pix_tuser[1:0]`` of the header selects the camera that the packet configures. The camera bits of data beats are ignored. ``s_pix_tuser[3]`` is ignored on every configuration beat. A beat with ``s_pix_tuser[2]`` high always starts a new packet, abandoning any packet in progress. After ``pix_rst_n``, configuration beats are discarded until a header arrives. A header with ``s_pix_tlast`` is a packet without data. Packets of an unknown type are discarded.

.. list-table:: Header beat
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Meaning
   * - [3:0]
     - packet type: 0 mesh load, 1 register write, others ignored
   * - [9:4]
     - mesh load: first node column (0 to 32)
   * - [14:10]
     - mesh load: first node row (0 to 24)
   * - [11:4]
     - register write: first register address
   * - [31:15]
     - ignored

Mesh load
~~~~~~~~~

Each node takes two data beats. The first carries the R gain in [15:0] and the Gr gain in [31:16], the second the Gb gain in [15:0] and the B gain in [31:16]. The node is written on its second beat. Nodes follow in row-major order from the header's node: after column 32 comes column 0 of the next row. A node outside the 33 x 25 mesh (a header column above 32 or any row above 24) is not written, and the node after a column above 32 is column 0 of the next row. A packet that ends after the first beat of a node does not write that node. A mesh write takes effect from the next read of that node, which for a packet between lines is the camera's next line.

Gains are unsigned 16-bit numbers with 12 fraction bits (4096 is unit gain).

Register write
~~~~~~~~~~~~~~

Data beat i writes the 32-bit word to register (first address + i). Addresses without a register are ignored. Every register exists once for each camera, as a shadow copy written by packets and an active copy that the camera's pixels use. The active copy is loaded from the shadow copy when the camera's start of frame is accepted, so a write carried by a beat ahead of the start of frame in the stream applies to that frame, and a write behind it applies to the next frame.

.. list-table:: Registers of one camera
   :header-rows: 1
   :widths: 10 18 12 60

   * - Address
     - Name
     - Reset
     - Fields
   * - 0x00
     - MESH_SHIFT_U
     - 0x00000000
     - [21:0] horizontal mesh coordinate of pixel column 0, 6 integer and 16 fraction bits
   * - 0x01
     - MESH_SHIFT_V
     - 0x00000000
     - [21:0] vertical mesh coordinate of line 0, same format
   * - 0x02
     - MESH_SCALE
     - 0x02D80222
     - [15:0] horizontal mesh step per pixel, [31:16] vertical step per line, both with 16 fraction bits; each half is limited to 0x2000 when written
   * - 0x03
     - GRID
     - 0x00005A78
     - [7:0] block width in pixels, [15:8] block height in lines, [16] Bayer column phase, [17] Bayer row phase
   * - 0x04
     - CONTROL
     - 0x00000000
     - [0] BYPASS: in-frame pixels of the camera leave with unit gain, and the search scores with unit gain as the reference (added in release 1.2); [1] STATS_OFF: the block records of the camera's frames whose start of frame takes the bit set are not sent (added in release 1.4); [31:2] ignored
   * - 0x10 + 4i
     - CAND_SHIFT_U[i]
     - 0x00000000
     - search candidate i, horizontal shift, format of MESH_SHIFT_U
   * - 0x11 + 4i
     - CAND_SHIFT_V[i]
     - 0x00000000
     - search candidate i, vertical shift
   * - 0x12 + 4i
     - CAND_SCALE[i]
     - 0x02D80222
     - search candidate i, steps, format and limit of MESH_SCALE

Candidate registers exist for i from 0 to SEARCH_LANES - 1. CONTROL is taken at the start of frame like every other register, so BYPASS and STATS_OFF apply to whole frames. The pixels of a frame whose start of frame was accepted with BYPASS set in the shadow copy leave uncorrected, and beats of the previous frame keep their own correction. The block records of a frame whose start of frame was accepted with STATS_OFF set in the shadow copy are not sent (section Record order), and rows of the previous frame that stream out after it keep their own setting (added in release 1.4). Note that address 0x04 had no register before release 1.2, so a packet that wrote a whole register image from 0x00 could carry any word there. From release 1.2 such a packet must carry the intended CONTROL word at 0x04, and from release 1.4 bit [1] of that word also counts. When GRID is written, bit 0 of the block width is cleared (127 becomes 126) and the width is limited to 32 to 128, and the block height is limited to 1 to 128. Registers cannot be read back.

The reset values give a 33 x 25 mesh over a 3840 x 2160 image (a step of 546/65536 per pixel and 728/65536 per line) and a grid of 120 x 90 blocks.

Statistics stream
-----------------

Every record is one packet of four 64-bit beats with ``m_stat_tlast`` on the fourth. Beat i carries bits [64i+63:64i] of the record. ``m_stat_tuser`` is the same on all four beats. The block keeps ``m_stat_tvalid``, ``m_stat_tdata``, ``m_stat_tuser`` and ``m_stat_tlast`` stable from the cycle in which ``m_stat_tvalid`` rises until the beat is accepted, and never ends a packet early.

.. list-table:: ``m_stat_tuser``
   :header-rows: 1
   :widths: 12 88

   * - Bits
     - Meaning
   * - [1:0]
     - camera
   * - [3:2]
     - record kind: 0 block record, 1 best-candidate record

.. list-table:: Block record
   :header-rows: 1
   :widths: 18 20 62

   * - Bits
     - Field
     - Content
   * - [25:0]
     - sum_r
     - sum of the block's R pixels as they leave on ``m_pix`` (corrected, or unchanged in a bypassed frame)
   * - [52:26]
     - sum_g
     - sum of the Gr and Gb pixels as they leave
   * - [78:53]
     - sum_b
     - sum of the B pixels as they leave
   * - [106:79]
     - sum_rg
     - sum of r/g over the R lines' pixel pairs
   * - [134:107]
     - sum_bg
     - sum of b/g over the B lines' pixel pairs
   * - [165:135]
     - sum_rg2
     - sum of the squares of r/g
   * - [196:166]
     - sum_bg2
     - sum of the squares of b/g
   * - [201:197]
     - column
     - block column (0 to 31)
   * - [206:202]
     - row
     - block row (0 to 23)
   * - [214:207]
     - dropped
     - records dropped since the previous record was sent, saturating at 255
   * - [230:215]
     - frame
     - the camera's frame number
   * - [255:231]
     - 0
     -

.. list-table:: Best-candidate record
   :header-rows: 1
   :widths: 18 20 62

   * - Bits
     - Field
     - Content
   * - [2:0]
     - lane
     - index of the best candidate
   * - [3]
     - mesh_written
     - the camera's mesh was written by a configuration beat accepted after the frame's start of frame and before its record was formed (a write close to the next start of frame can set it in both frames)
   * - [4]
     - row_skipped
     - a block row of the frame was not scored
   * - [9:5]
     - rows
     - number of block rows scored (0 to 24)
   * - [10]
     - bypass
     - BYPASS of the frame, also in a frame with no scored row (added in release 1.2)
   * - [15:11]
     - 0
     -
   * - [55:16]
     - score
     - score of the best candidate
   * - [77:56]
     - shift_u
     - CAND_SHIFT_U of the best candidate
   * - [99:78]
     - shift_v
     - CAND_SHIFT_V of the best candidate
   * - [131:100]
     - scale
     - CAND_SCALE of the best candidate
   * - [139:132]
     - dropped
     - records dropped since the previous record was sent, saturating at 255
   * - [155:140]
     - frame
     - the camera's frame number
   * - [255:156]
     - 0
     -

The frame number of a camera counts its starts of frame from 0 after ``pix_rst_n`` and wraps at 65536. Every field of a best-candidate record belongs to the frame whose number it carries: the candidate fields, rows, row_skipped, mesh_written and bypass come from the settings that this frame's start of frame took and from its own rows, for a frame of any length (revision B, release 1.3). The first frame after ``pix_rst_n`` therefore reports frame 0, and its settings are the reset values except where configuration packets accepted after the reset wrote them. A frame of one single-beat line with a block height of 2 or more reports rows 0 and lane 0 with score 0.

Record order
~~~~~~~~~~~~

When the last line of block row j of a camera ends, the 32 block records of that row are sent in column order. A row whose last line does not arrive before the frame ends is discarded, and is not a block row of the frame for rows and row_skipped. In a frame whose start of frame took STATS_OFF = 1, no block record is sent and none is counted as dropped; the frame's best-candidate record is sent as in any frame (added in release 1.4). A row belongs to the frame of the line that ends it, so a row of the previous frame that streams out after the camera's next start of frame follows the previous frame's setting. After the camera's end of frame, and after the scoring of its last row, one best-candidate record follows. Records of one camera keep this order: a row whose camera still owes the best-candidate record of an earlier frame waits until that record has left (sent, or dropped and counted) before its first block record is sent. The order between records of different cameras follows the order of the events that produce them, except that best-candidate records that wait together leave in any order and can pass a row that waits for another camera's record, and is otherwise free.

A record is dropped, and counted in the next record that is sent, when the statistics FIFO has no room for it under NoC back-pressure (eight records, as the pixel domain sees them, up to 4 ``pix_clk`` cycles after the output buffer has taken one) or while the NoC domain is in reset. A block record of a frame with STATS_OFF set is neither sent nor counted, even when the FIFO is full or the NoC domain is in reset, and it leaves the count unchanged for the next record that is sent (added in release 1.4).

Resets
------

Each reset is asserted asynchronously and released at any time. Each must be held low for at least 16 cycles of ``pix_clk`` and 16 cycles of ``noc_clk``, with both clocks running.

``pix_rst_n`` resets every control register of the pixel domain, including the configuration registers of all cameras (both copies of STATS_OFF among them, from release 1.4), puts every camera out of frame, clears the statistics FIFO and restarts the frame numbers and the dropped count. The mesh memories keep their contents. ``s_pix_tready`` comes from a register. It falls within 4 cycles after the reset is asserted, when the synchronized reset arrives, stays low while the reset is asserted, and rises within 8 cycles after its release. Beats accepted before it falls are lost with the pipeline. Until the synchronized reset arrives (within 4 cycles of the assertion) beats leave as usual. From then on the pixel beats in the pipeline are lost, and ``m_pix_tvalid`` stays low until the first beat accepted after the reset leaves. On the statistics stream a record that is complete in the output buffer is still sent whole, and ``m_stat`` keeps its protocol.

``noc_rst_n`` clears the NoC side of the statistics FIFO and its output buffer, and ``m_stat_tvalid`` is low while it is asserted and until the next record is ready. Records that stand in the FIFO or the output buffer when the reset is asserted are lost and not counted, and so are records written before the synchronized reset reaches the pixel domain, up to 4 ``pix_clk`` cycles after the assertion. The pixel domain keeps running. While the reset is asserted, and until the FIFO is clear on both sides, every record is dropped and counted, and the next record sent carries the count. A block record of a frame with STATS_OFF set is neither sent nor counted (added in release 1.4).

Order of requests that meet
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - Correction read, configuration write and search read on one mesh macro
     - A correction read and a configuration write never share a cycle, because each uses the slot of its own input beat. A search read waits for a cycle with neither, so writes and correction reads take effect in stream order and a search read sees every write ahead of it in time. A best-candidate record whose mesh was written while the frame was scored carries mesh_written (set only by a node that is actually written), and its score is then not specified.
   * - Record read-accumulate-write against stream-out and search
     - The accumulation of a block's line sums takes the statistics macros first. Stream-out reads each record of a finished row once, after the last accumulation of that row. The sums of a row that is not yet streamed out are never overwritten, provided that every in-frame line is at least 32 blocks wide.
   * - A row's end and its camera's best-candidate record of an earlier frame, not yet written
     - The row's stream-out waits, with nothing sent, until that record has left (sent, or dropped and counted). The row is not scored and sets row_skipped, and its frame's best-candidate record follows its block records. Best-candidate records of every camera are written while it waits, and a row of any camera that ends meanwhile is dropped (section Operating rules).
   * - A shadow register written in the cycle of its camera's start of frame
     - Cannot happen at the port, since one beat is accepted per cycle. The write applies to the frame if its beat precedes the start of frame in the stream.
   * - A full FIFO under back-pressure
     - The record is dropped whole and counted. A record is never split. A block record of a frame with STATS_OFF set is not counted (added in release 1.4).
   * - A CONTROL write and its camera's start of frame (STATS_OFF, added in release 1.4)
     - As for any shadow register: the write applies to the frame if its beat precedes the start of frame in the stream, also in the cycle right before it, and otherwise to the camera's next frame. A row of the previous frame that streams out after the start of frame keeps the previous frame's setting.
   * - Configuration between lines of a running frame
     - Register writes wait in the shadow copy for the camera's next start of frame. Mesh writes take effect from the camera's next line.
   * - Configuration inside a line
     - Register writes behave as between lines. A mesh write to the camera of the running line takes effect at that line's next node read.

Operating rules
---------------

The statistics and the search are exact when every in-frame line is at least 32 blocks wide (32 times the block width in pixels). With shorter lines the protocol on every port is kept, but results can be lost:

- A row that ends while the previous row is still streaming out (stream-out ends 190 cycles after that row's end, later by up to 3 cycles for each accumulation that it waits for, the row's own last one among them, by the rest of a best-candidate record being written, and by any wait for its camera's earlier best-candidate record) is dropped whole. Its 32 records are counted as dropped, unless its frame has STATS_OFF set (added in release 1.4), and the frame's best-candidate record has row_skipped set. A row of a frame with STATS_OFF set still holds stream-out for its usual time.
- A row whose search pass cannot start because another pass is running, or because its frame's search settings are not loaded yet, is not scored and sets row_skipped.
- Rows that end one after another faster than the NoC side drains their records fill the FIFO, and a record is then dropped whole and counted although ``m_stat_tready`` is high (from revision C, where stream-out sends a record in 4.8 ns and the NoC side takes 5 ns).
- A block end that arrives while two accumulations are still pending loses that block's line sums (only with lines of fewer than 3 beats).
- A line that reaches a block column of its camera's previous row before stream-out has read that column can overwrite its record, which then holds that line's sums in some or all of its fields and is not counted.
- A frame whose settings the search cannot load before the configuration unit has taken its camera's next start of frame gets no best-candidate record, and the lost record is counted as dropped in the next record that is sent (revision B, release 1.3). A frame gets its record when the camera's next start of frame is accepted 32 or more cycles after its own and the camera's previous best-candidate record has left the search by then. A frame whose camera's next start of frame is accepted within 16 cycles of its own never gets one. Between these bounds the pipeline depth decides. A record that is sent always carries its own frame's number and settings (section Best-candidate record), also for a frame whose start and end of frame fall on one single-beat line, and a record of a frame that starts after ``pix_rst_n`` never carries a setting or number from before it.

Best-candidate records are written when no row is streaming out, and while a row waits for its camera's earlier record. When several wait, their order is free.
