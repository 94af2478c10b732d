First placements
================

The first placement (place-1) of the synthesized netlist with two search lanes, scan flops swapped and eight chains stitched, reported pix_clk at -537.9 ps and noc_clk at -499.8 ps at SS::

    setup_ss_ps pix_clk wns -537.9 tns -544.8
    setup_ss_ps noc_clk wns -499.8 tns -499.8

Both came from the scan ports. The stitching puts the 290 ``noc_clk`` flops on chain 7, but the functional constraints timed ``scan_in[7]`` and ``scan_out[7]`` on ``pix_clk``, so each of those ports formed a path between the two clocks with a 360 ps port delay on the wrong clock. The ports of chain 7 are now timed on ``noc_clk`` in both modes, and the specification states which chain holds which domain.

In place-2 the one remaining miss is the port path from ``pix_rst_n`` to ``s_pix_tready``::

    s_pix_tready (output)                 522.00  530.52   -8.52 (VIOLATED)

``s_pix_tready`` is the ready register gated by the raw ``pix_rst_n``, so that the port closes as soon as the reset is asserted. The path runs from the reset pin at the middle of the south edge to the ready pin at the middle of the west edge, about 220 um, and has 909 - 27 - 360 - 360 = 162 ps for the wire and the gate. Every register-to-register path has at least 10 ps of slack.

.. list-table::
   :header-rows: 1

   * - Run
     - pix_clk WNS (ps)
     - pix_clk TNS (ps)
     - noc_clk WNS (ps)
     - hold at FF (ps)
     - instances
   * - place-1
     - -537.9
     - -544.8
     - -499.8
     - -10.9
     - 79,303
   * - place-2
     - -8.5
     - -8.5
     - +120.5
     - -7.2
     - 79,409

Hold is read with ideal clocks and is left to the clock tree stage. The placed design is 56.3% utilized, with 8.6% of the instances in SLVT. Not checked at placement: congestion, which global routing shows.
