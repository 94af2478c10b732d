First whole sign-off
====================

The first whole run of ``signoff run signoff/portia_lsc.toml`` read the layout after the ECO stage (``build/flow/7_eco.def`` and ``7_eco.gds``), built from commit 760b66a with 49,471 synthesized instances. It ended SIGNOFF FAIL with 25 checks passed, four failed (structure, electrical, ir, record) and frozen, antenna, rebuilt, levels and faults not applicable::

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    FAIL  structure    5 of 6 items passed
    FAIL  electrical   10 of 13 items passed
    FAIL  ir           0 of 2 items passed
    SIGNOFF FAIL portia_lsc (not signed off): 25 passed; failed: structure, ir, electrical, record

Every mode meets setup and hold at every corner. The worst paths are the reset crossings, which are bounded by their maximum delay:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS (ns)
     - Hold WNS (ns)
   * - func
     - SS
     - 0.00444
     - 0.01366
   * - func
     - TT
     - 0.17192
     - 0.009011
   * - func
     - FF
     - 0.26198
     - 0.002799
   * - shift
     - SS
     - 6.4991
     - 0.01366
   * - shift
     - TT
     - 6.6401
     - 0.009011
   * - shift
     - FF
     - 6.7164
     - 0.002799

The failures and their causes:

- structure: five outputs are constant (``m_pix_tdata[15:14]``, ``m_pix_tdata[31:30]`` and ``m_stat_tuser[3]``). The interface fixes them, since pixels are 14 bits in 16-bit halves and only record kinds 0 and 1 exist. They are now listed under ``[[allow]]`` with that reason.
- electrical: 8 pins exceed the 80 ps data slew at SS by up to 3.1 ps (``hold51234/Y`` 83.1 ps), and ``m_stat_tvalid`` is driven by the gate that clears it with ``noc_rst_n``, with no buffer before the port.
- ir: the drop is 10.8% on VDD and 9.9% on VSS, both at the statistics stack (``u_stats.g_part[1]`` and ``[3]``). Sign-off adds ``power.macro_mw`` (3 mW for each fakeram_256x64 and 2 mW for each fakeram7_128x64, the requirements' estimates) to the macros' own Liberty power, which is about 3.1 mW each at TT, so the stack draws about 20 mW instead of the 8 mW that the requirements estimate, and the 20 macros 118 mW of the 138 mW total. The rest of the cause lies in the grid over the stack: its M5 straps reach M6 only where the 10.8 um M6 pitch crosses them, and the one VDD bump over the stack is the only feed within 40 um. Not fixed in this run.
- record: no ``runs/signoff.csv`` existed yet.

Power at TT on the workload: 138.4 mW in all, of which 117.9 mW in macros, 10.3 mW sequential, 6.5 mW clock, 3.8 mW combinational and 2.7 mW leakage. Clock latency 315 ps, skew 39.7 ps, worst clock-pin slew 27 ps at TT. Gate simulation passed all 22 items on the synthesized and the final netlist; equivalence and the rtl check passed; DRC and LVS passed, with the fakeram macros as black boxes taken as their LEF pins, since the kit has no layout or LVS deck for them.

Not run or not judged here: antenna rules (the kit has none), the macros' inside (black boxes), and the targets that the project's own checks measure.

Second whole run
----------------

After the allowed constants, the clock trunk layers, the LVT clock buffers and the ECO's limit margin (commit 2c81dd7), the second whole run, recorded with ``--record`` into ``runs/signoff.csv``, passed 27 checks and failed only ir::

    PASS  structure    7 of 7 items passed
    PASS  electrical   13 of 13 items passed
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 10.789 % (at most 2.5), 75.5 mV at u_stats.g_part[1].u_ram.u_macro (247.796, 136.368)
            fail drop/VSS: 9.8721 % (at most 2.5), 69.1 mV at u_stats.g_part[3].u_ram.u_macro (247.796, 157.824)
    SIGNOFF FAIL portia_lsc (not signed off): 27 passed; failed: ir

Setup WNS is 3.9 ps at func SS (the ``noc_rst_n`` crossing, bounded by its maximum delay), 176.6 ps at TT and 269.0 ps at FF; hold WNS is 21.9 ps at SS, 15.4 ps at TT and 8.6 ps at FF, the same in shift mode. Clock latency 274 ps and skew 35 ps at TT.

The drop is not confined to the statistics stack. Read from ``ir/VDD.voltage.csv``, standard cells lie 25 to 51 mV below the 0.7 V supply (median 32.5 mV), the mesh macro rows 49 to 64 mV and the stack 75.5 mV. So the feed itself is short: 12 bumps a rail carry about 200 mA through M9 straps of 1.6 um, which sign-off reads at 0.4 ohm a square. The remedy lies in the grid above M7 (denser and wider M8 and M9 straps, so that a bump's pad covers more than one strap of its net) and in the bump feed over the stack, then a smaller power if the macro estimate is taken as the macros' whole power. It is listed in ``signoff/pending``.

The project's own checks (``make checks``) passed on the same layout: grade; clock layers (48 trunk nets, none outside M6 and M7); clock tree in both modes at SS, TT and FF (insertion 313.6 ps and skew 39.3 ps at SS with derates, worst clock-pin slew 43.4 ps); SLVT 8.44% of instances; idle power 0.838 mW against 19.988 mW at full load (4.2%, standard cells at TT); outline 261.63 x 174.42 um at 52.10% at the floorplan; the four-state reset simulation; the scan shift of all eight chains.
