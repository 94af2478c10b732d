Clock trunk layers and insertion delay
======================================

The project's clock checks on the first routed layout (after the ECO stage, commit 760b66a) reported two misses::

    MISS clock_layers 3 trunk nets with 11.3 um outside M6/M7
    MISS clock_insertion_ps 361 (pix_clk SS func)

Layers. The router gives the clock layers only to nets that reach no register clock pin, and it counts a clock gate's CLK pin as one, so the nets from the ``pix_clk`` port through the root buffer to the five root gates were routed on the signal layers. The flow now gives every trunk net (reached from a clock port through buffers, inverters and the root gates, with only such loads) the M6 to M7 range in global and detailed routing. The procedure that does it holds the router's own per-net command and therefore stands in ``tools/``.

Insertion. The tree under the gates was 7 to 10 stages deep, set by the search region, and each RVT stage cost 40 to 50 ps at SS. The tree builder now uses the LVT buffers, which the requirements leave unrestricted.

The ECO stage also left 18 data pins from 80.0 to 83.4 ps of slew (scan enable pins and the inputs of hold buffers), which had been repaired against the extraction before the touched nets were routed again. Slew and capacitance are now repaired with 10% of the limit in hand.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - pix_clk insertion at SS, with derates
     - 362.6 ps
     - 312.5 ps
   * - skew over the registers
     - 43.2 ps
     - 38.8 ps
   * - worst clock-pin slew at SS
     - 45.9 ps
     - 44.1 ps
   * - trunk wire outside M6 and M7
     - 11.3 um on 3 nets
     - 0
   * - limit violations after the ECO
     - 18
     - 0

The figures after the change come from the flow in a separate folder on the same netlist; the committed flow then rebuilt ``build/flow`` and ``make check-clock-layers`` passed on it (48 trunk nets, 0 um outside M6 and M7). Idle power was not measured again after the change of buffer type.
