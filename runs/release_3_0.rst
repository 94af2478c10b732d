Release 3.0: the compact derivative
====================================

Release 3.0 hardens revision C (release 2.0.1's RTL, constraints, grade and testbench) a second time as the level ``portia_lsc_compact``, in a 3:2 die of at most 36,500 um2 for a second SoC. Its die is 233.28 x 155.52 um (36,279.7 um2, 20.5% below release 2.0.1's 45,633.5 um2) with the released macro arrangement and narrower channels (specification, section Compact derivative). Its layout, run r30-4, passed the whole sign-off in signoff-21 (SIGNOFF PASS, 28 checks, with ``--record``) and every project check. No RTL, constraint or testbench file changed.

The level has its own settings (``flow/portia_lsc_compact.mk``), sign-off configuration and build folder (``build/portia_lsc_compact``), and runs the layout scripts of ``portia_lsc``. The scripts changed for it (macro placement, feed points, the ECO stage, the floorplan and outline checks), and ``portia_lsc``'s layout rebuilt with them equals run r201-8's byte for byte (``7_eco.def`` and ``7_eco.v``), so its figures stand.

Trials
------

Two arrangements were judged at global placement and global route, at eight threads and at the placement density of 0.65, before any was routed. Free rows are global placement's movable area over its minimum feasible density, against 13,259 um2 that the synthesized cells (8,618.2 um2) need at 0.65. Setup is at SS from the layout stage's own estimate.

.. list-table::
   :header-rows: 1
   :widths: 10 30 10 10 10 10 10 10

   * - Run
     - Arrangement
     - Free rows (um2)
     - Setup placed (ps)
     - Setup global route (ps)
     - Overflow
     - Tightest area of global route
     - Wire at global route (um)
   * - r201-8
     - release 2.0.1, 261.63 x 174.42 um, 12 um channels
     - 22,414
     - +1.7
     - -15.7
     - 0
     - 121% at (212.0, 166.4), 0.6% of the die over 100%
     - 609,257
   * - r30-1
     - released rows in 233.28 x 155.52 um, every channel 10.4 um
     - 14,309
     - +2.1
     - +9.3
     - 0
     - 118% at (200.6, 106.0), the statistics channel's mouth; 0.1% over 100%
     - 591,422
   * - r30-2
     - north row with 12 um channels, statistics stack in the band below its east end
     - 13,507
     - -1.4
     - -2.1
     - 0
     - 118% at (183.5, 83.2), west of the stack; 1.4% over 100%
     - 613,880
   * - r30-3
     - r30-1 with the statistics channel at 12.55 um and 52 um pixel spans (the specification's floorplan)
     - 14,306
     - +3.5
     - +10.9
     - 0
     - 113% at (110.6, 102.6), in the band; 0.1% over 100%
     - 598,592

.. image:: compact_trials.png
   :width: 900

The pictures show r30-1, r30-2 and r30-3 from left to right at global route, the placed cells above and the congestion below. The congestion maps come from a global route of each stage's DEF by the open router (``flow/congestion_picture.tcl``), because the program that draws cannot read the layout's database. The tightest areas above are the layout tool's own.

The stack in the band (r30-2) leaves 248 um2 of rows over the need, against about 1,050 um2 for the released rows, and its cells sit in the north-east pocket above the stack and in a narrow strip beside it. The pixel output stage then reaches the east pins past the stack, and the band west of the stack is the most congested part of the die. The released rows with narrow channels (r30-1) were better on every figure. The floorplan's review (design review, DR-C3 to DR-C9) then found that both pairs of the statistics stack reach the band through one channel, where r30-1's tightest area lay, and that the east pixel span reached the stack's halo. The statistics channel took the 2.34 um left in the north row, and the pixel spans became 52 um (r30-3). Its tightest area moved into the band.

A third arrangement was not needed, since the second one met the area with about 1,050 um2 of rows to spare and placed setup better than release 2.0.1's.

Routing and sign-off
--------------------

Run r30-3 was routed and went through the ECO stage (setup +8.7 ps and hold +2.0 ps in the stage's own extraction). Its whole sign-off, signoff-20, failed three items::

    FAIL  electrical   11 of 13 items passed, 215 s
            fail slew/func/SS: 2 pins over; worst m_stat_tuser[3] 0.08866 ns (at most 0.08), _084455_/Y 0.0859 ns (at most 0.08)
            error drop/VDD: power.sources: ['M9', 28.8, 150.6] lies on no wire of VDD
            error run: runs/signoff.csv has no row for portia_lsc_compact: run once with --record, and commit it

- ``m_stat_tuser[3]`` is a constant output (record kinds 0 and 1 only). Synthesis drives it from a tie cell through a BUFx2, which placement put below the statistics stack, 53.5 um from its pin on the north edge. In release 2.0.1 the same buffer stood in the 22 um gap between the north row and the stack, 37.6 um from its pin. The layout tool's timer reads no slew on a net that a tie holds constant (17.8 ps on this one), so no repair stage saw it. The ECO stage now gives such a buffer the port buffer's cell (BUFx4) when it stands more than 40 um from its pin (``CONSTANT_PORT_REACH``). In signoff-21 the worst data pin reads 71.6 ps.
- The top row of bumps reaches past the end of the M9 straps at the core's edge, so the feed points now stop there (``scripts/bump_sources.py``).
- The level had no record yet. signoff-21 ran with ``--record``.

signoff-20 also read hold at FF as +1.5 ps on a scan link (``u_input.mesh_write_data[36]`` to ``[42]``), which the ECO stage had left at +2.0 ps once the changed nets were routed. The ECO stage now repairs hold once more on the routed wires when it is under its 5 ps margin. Both changes of the ECO stage leave ``portia_lsc`` as it was, because its constant outputs stand within 40 um of their pins and its routed hold is +5.2 ps.

Run r30-4 is r30-3 with the new ECO stage (setup +8.7 ps, hold +5.2 ps in the stage's own extraction, 220 cells changed). signoff-21::

    PASS  electrical   13 of 13 items passed, 280 s
    PASS  slack        36 of 36 items passed, 287 s
    PASS  ir           2 of 2 items passed, 1133 s
    PASS  drc          3 of 3 items passed, 1317 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS portia_lsc_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Release runs
------------

The first release run, release-8, started ``make signoff`` from a clean clone of commit 15cb2de. ``portia_lsc`` passed whole (SIGNOFF PASS with 29 checks, every project check, the final netlist proved, its layout r201-8's byte for byte), but the run of the compact level inherited the layout folder that make had exported for ``portia_lsc`` and built the derivative in ``build/flow``, where its own sign-off configuration does not look. The run was stopped. The layout folder is now set by the level alone (commit b4c5144), and release-9 started again from a clean clone of that commit (``runs/release.rst``).

Figures
-------

Release 2.0.1 is run r201-8 with signoff-19, the derivative run r30-4 with signoff-21, each with ``make checks`` on its layout. Power is at full load from the workload at TT as sign-off reads it.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Release 2.0.1 (``portia_lsc``)
     - ``portia_lsc_compact``
   * - die
     - 261.63 x 174.42 um, 45,633.5 um2
     - 233.28 x 155.52 um, 36,279.7 um2
   * - utilization, floorplan and final (cells with taps, and macros, over the core)
     - 52.09%, 56.11%
     - 66.30%, 71.52%
   * - setup at SS
     - +3.6 ps, the search's reference lane
     - +16.2 ps, search lane 0's square to its camera score
   * - hold at FF
     - +4.3 ps
     - +4.5 ps
   * - ``noc_clk`` at SS, ``m_stat_tdata``
     - +60.7 ps, +175.3 ps
     - +70.6 ps, +163.8 ps
   * - crossing bound, shift
     - +97.1 ps, +6.60 ns
     - +110.2 ps, +6.59 ns
   * - power at full load, standard cells
     - 80.01 mW, 18.43 mW
     - 80.00 mW, 18.42 mW
   * - standard-cell idle power
     - 5.4% (0.998 of 18.381 mW at TT)
     - 5.0% (0.919 of 18.375 mW at TT)
   * - standard-cell area
     - 10,267 um2
     - 10,300 um2
   * - wire length
     - 483,369 um
     - 471,974 um
   * - SLVT share
     - 18.16%
     - 10.72%
   * - clock insertion, skew and slew at SS
     - 305.1 ps, 39.9 ps, 46.4 ps
     - 295.2 ps, 36.2 ps, 46.8 ps
   * - static IR drop, VDD and VSS
     - 1.04%, 1.10% (24 bumps)
     - 0.99%, 0.94% (20 bumps)
   * - repair instances: limit, setup, clock tree, hold, port
     - 9,454, 0, 1,534, 1,420, 119
     - 9,261, 2,369, 1,367, 1,703, 118
   * - instances without fill, scan flops
     - 63,559, 13,503
     - 64,427, 13,498
   * - spare groups
     - 71 groups, 852 cells, worst 16.34 um, 0.85% of the cell area
     - 66 groups, 792 cells, worst 15.55 um, 0.78% of the cell area
   * - timing models against flat timing, every port, mode and corner
     - within 2.3 ps
     - within 1.65 ps (``m_stat_tdata[32]``, out_max)
   * - hold correlation: worst below sign-off of the ECO's extraction, global route and the clock tree (ends under 20 ps)
     - 3.27, 8.82, 14.36 ps
     - 4.53, 6.57, 10.81 ps

``make checks LEVEL=portia_lsc_compact`` and ``make equivalence-final LEVEL=portia_lsc_compact`` on r30-4::

    check-clock-tree: func at SS within 350 ps insertion, 80 ps skew and 50 ps slew
    slvt_share_pct 10.72 (limit 28)
    full load 18.375 mW, idle 0.919 mW, idle_power_pct 5.0 (limit 15)
    check-outline: 233.280 x 155.520 um (36279.7 um2, at most 36500), ratio 1.5000, 66.30% at the floorplan and 71.52% final
    RESET X PASS
    SCAN SHIFT PASS
    check-spares: 66 complete groups, every register within 20 um of one
    check-timing-model: portia_lsc_ss.lib within 5 ps of flat timing at SS
    check-abstract: portia_lsc.lef matches portia_lsc.def
    Verdict: EQUIVALENT (exit 0)

Every check passed in both modes and at every corner (the other lines of the clock tree and the timing models are left out above). ``make hold-correlation LEVEL=portia_lsc_compact`` read the stage estimates against signoff-21's FF parasitics, and ``make instance-classes LEVEL=portia_lsc_compact`` sorted the routed instances.

The derivative places the same netlist with 2.4% less wire, and its setup at SS is 12.6 ps better, on a search lane step rather than the reference lane's coordinate step that limits release 2.0.1. Its repairs differ in kind: the placement stage kept 2,369 setup repair cells where release 2.0.1 kept none, and the layout has 10.72% SLVT instances against 18.16%. Why the same settings took the two layouts to different repairs was not analysed. The hold correlation of the ECO's own extraction (4.53 ps, at a mesh macro's address pin) is inside the ECO stage's 5 ps margin with 0.47 ps to spare, against 1.73 ps in release 2.0.1.

Not checked or open
-------------------

- The congestion maps are the open router's global route of the same placement, not the layout tool's, whose congestion figures are those of the table.
- The derivative's timing models and abstract are built and checked by ``make views`` and ``make check-views`` like those of ``portia_lsc``. No top level reads them in this project.
- The rule for constant outputs rests on two figures (37.6 um passed, 53.5 um failed), so a constant output between 40 um and about 45 um is upsized without a measured need.
