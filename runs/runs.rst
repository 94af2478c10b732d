Runs
====

One row for each run that reached a stage. Setup is at SS with OCV, aging and uncertainty, hold at FF; before the clock tree both use ideal clocks. Each row names its record.

.. list-table::
   :header-rows: 1
   :widths: 14 12 12 12 14 9 7 12 18

   * - Run
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Std-cell area (um2)
     - Record
   * - synth-l2
     - synthesis
     - +2 (estimate)
     -
     -
     -
     -
     - 7,623
     - synthesis_search_lanes.rst
   * - place-1
     - placement
     - -537.9
     - -544.8
     - -10.9
     -
     -
     - 10,697
     - placement_first.rst
   * - place-2
     - placement
     - -8.5
     - -8.5
     - -7.2
     -
     -
     - 10,740
     - placement_first.rst
