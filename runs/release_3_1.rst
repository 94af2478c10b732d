Release 3.1: the statistics unit's repair
=========================================

Release 3.1 mends two faults of the statistics unit (commit e493ada) and lays out both levels again from synthesis with the scripts of release 3.0. Function, ports, registers, record formats, the correction latency, the throughput, the stream-out and search pass times, the outlines, pins and bumps and every target are those of release 3.0. The rules that changed are in the interface (sections Record order, Order of requests that meet and Operating rules) and the specification (section Statistics records).

Faults
------

**A one-beat last block lost its sums.** In ``portia_stats`` a block end is taken only while no accumulation is pending or the pending one is read in the same cycle. A block end at cycle t leaves the accumulation pending and unread at t + 1, so a block end at t + 1 was discarded with its line sums and its mask bit. Within a line block ends come at least 16 cycles apart, except that the last block of a line whose length is one beat over a multiple of the block width comes one cycle after the block before it. The run ``short_last_block`` sends such lines (block widths of 42, 32 and 120 pixels, lines of 64, 17 and 961 beats) and compares every record whole with the model. On the RTL before the repair (commit 671bd4f) it failed in every case, first with::

    42-pixel blocks, 1 line(s) of 64 beats: record differs
      got      camera 0 block frame 0 row 0 column 3 dropped 0 sums r 0 g 0 b 0 rg 0 bg 0 rg2 0 bg2 0
      expected camera 0 block frame 0 row 0 column 3 dropped 0 sums r 8519 g 8970 b 0 rg 7788 bg 0 rg2 7403 bg2 0

A second slot now takes the block end that comes while an accumulation is pending, and it moves up when the pending one is read. Its mask bit and first-accumulation test are taken as it enters the slot, and its read follows the write ahead of it, so the read-accumulate-write keeps its cycles. Only lines of fewer than 3 beats can fill both slots.

**A best-candidate record followed its camera's next frame.** A row's stream-out started at the row's end, and best-candidate records were written only while no row streamed out. A frame that ends with the next frame's start of frame gets its record formed only once that start of frame has reached the search, a few cycles after the statistics unit took it. When the new frame's first row ended on the same beat, its 32 block records left first. The run ``best_order`` sends that case (a 40-beat line with no end of frame, then 1000 cycles later a single beat with start and end of frame), and before the repair it failed with::

    best-candidate record arrived after block records of camera 0 frame 1: camera 0 best frame 0 lane 0 score 4229445 rows 1 ...
    frame of camera 0 ended by the next start of frame: records arrived as 32 blocks of frame 0, 32 blocks of frame 1, best of frame 0, best of frame 1, not 32 blocks of frame 0, best of frame 0, 32 blocks of frame 1, best of frame 1

The search now reports for each camera the record owed by an ended frame whose settings are loaded, and an open frame whose settings are loaded. In a row's first cycle the search has taken every beat before the row's last one, so the statistics unit adds that beat's own start of frame. A row whose camera owes an earlier record waits, sending nothing, until the search's next record of that camera is taken, and best-candidate records of every camera are written while it waits. A row that waits is never scored, since its frame's settings cannot load before the earlier record has left. The testbench now also checks in every run that no block record of a camera's next frame arrives ahead of a frame's best-candidate record.

With the repair both runs pass, and every other run passes unchanged in both simulators. The change was reviewed from the documents by a reviewer with no part in it (design review, DR-S1 to DR-S8), which put rules into the documents for the mask at slot entry, what owes a record, a dropped record that ends a wait, and the scoring of a row that waits.

Layouts
-------

Synthesis gave 47,582 cells (release 3.0: 47,348) and kept its high-effort build. Both levels were laid out with the scripts of release 3.0 at eight threads, ``portia_lsc`` as run r31-1 and ``portia_lsc_compact`` as run r31-2. Setup and hold are the layout stages' own estimates at SS and FF.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Run
     - Placed instances
     - Setup placed (ps)
     - Setup global route (ps)
     - ECO stage setup, hold (ps)
     - Overflow, DRC
     - Instances without fill
   * - r31-1 (``portia_lsc``)
     - 60,211
     - +2.7
     - +10.3
     - +6.1, +5.2
     - 0, 0
     - 64,371
   * - r31-2 (``portia_lsc_compact``)
     - 69,993
     - -2.0
     - +8.5
     - +10.0, +5.3
     - 0, 0
     - 73,449

The compact level's placement stage added 19,971 instances in repair where ``portia_lsc``'s added 9,065, and its standard-cell area grew from 10,300 um2 in release 3.0 to 10,680 um2, inside the goal of 11,016 um2. Its global placement closed at -728.8 ps against -787.1 ps for ``portia_lsc``, so the difference lies in the repair of the placed netlist, whose cause was not analysed.

signoff-22 read r31-1 and signoff-23 read r31-2, each with ``--record``, since the repair changes the figures that the record check compares (``runs/signoff.csv``)::

    SIGNOFF PASS portia_lsc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS portia_lsc_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Stopped release runs
--------------------

release-10 started ``make signoff`` from a clean clone of commit 2f05edd and was stopped in ``portia_lsc``'s sign-off: CI's run of the same commit showed that ``make equivalence`` kept its stamp and pass marker in a folder at the root of the file system, outside the checkout and shared by both levels, because the proof's rules were read before the level's settings named the build folder (fixed in commit 255a69f, which changes no layout). release-11 started from 255a69f and was stopped during synthesis, since the record check would compare the new layouts with release 3.0's figures. signoff-22 and signoff-23 then wrote the new record (commit 141460c), and release-12 started from that commit. It was stopped in ``portia_lsc``'s sign-off once ``make checks`` on r31-2 had failed check-spares (below), and release-13 started from commit 27a2fcf with the check's fix.

Figures
-------

Release 3.1 is run r31-1 with signoff-22 and run r31-2 with signoff-23, each with ``make checks`` on its layout, against release 3.0.

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Figure
     - ``portia_lsc`` 3.0 (r201-8)
     - ``portia_lsc`` 3.1 (r31-1)
     - ``portia_lsc_compact`` 3.0 (r30-4)
     - ``portia_lsc_compact`` 3.1 (r31-2)
   * - setup at SS
     - +3.6 ps
     - +13.0 ps, ``u_stats.reciprocal_2`` to ``ratio_high_3``
     - +16.2 ps
     - +17.2 ps, ``u_stats.reciprocal_2`` to ``ratio_low_3``
   * - hold at FF
     - +4.3 ps
     - +4.6 ps, mesh store search data to the search
     - +4.5 ps
     - +4.3 ps, a candidate register to the search's copy
   * - ``noc_clk`` at SS, shift
     - +60.7 ps, +6.60 ns
     - +51.5 ps, +6.60 ns
     - +70.6 ps, +6.59 ns
     - +69.3 ps, +6.55 ns
   * - crossing bound
     - +97.1 ps
     - +74.9 ps
     - +110.2 ps
     - +100.3 ps
   * - clock insertion, skew, slew (SS)
     - 305.1, 39.9, 46.4 ps
     - 329.6, 36.4, 45.4 ps
     - 295.2, 36.2, 46.8 ps
     - 301.0, 32.8, 45.6 ps
   * - power at full load, standard cells (TT)
     - 80.01 mW, 18.43 mW
     - 79.93 mW, 18.36 mW
     - 80.00 mW, 18.42 mW
     - 80.10 mW, 18.53 mW
   * - standard-cell idle power
     - 5.4%
     - 5.0%
     - 5.0%
     - 4.9%
   * - standard-cell area, wire length
     - 10,267 um2, 483,369 um
     - 10,282 um2, 479,562 um
     - 10,300 um2, 471,974 um
     - 10,687 um2, 449,731 um
   * - SLVT share
     - 18.16%
     - 10.72%
     - 10.72%
     - 9.11%
   * - static IR drop, VDD and VSS
     - 1.04%, 1.10%
     - 1.04%, 1.09%
     - 0.99%, 0.94%
     - 0.99%, 0.94%
   * - instances, synthesized and without fill
     - 47,348, 63,559
     - 47,582, 64,371
     - 47,348, 64,427
     - 47,582, 73,449
   * - scan flops (spares), clock gates
     - 13,503 (71), 524
     - 13,598 (66), 530
     - 13,498 (66), 524
     - 13,597 (65), 530
   * - spare groups, worst distance, share
     - 71, 16.34 um, 0.85%
     - 66, 16.25 um, 0.79%
     - 66, 15.55 um, 0.78%
     - 65, 16.50 um, 0.74%
   * - timing models against flat timing
     - within 2.3 ps
     - within 2.14 ps
     - within 1.65 ps
     - within 1.90 ps

Both levels now end on the statistics unit's ratio multiply, whose two 14 x 9 and 14 x 8 products stand one cycle after the reciprocal table, and no longer on the search. The compact level's placement repair grew, and with it the standard-cell area by 387 um2 and the instance count by 9,022, for less wire.

``make checks`` on r31-2 first failed check-spares: the compact level's placement repair had put inverter pairs on 24 spare scan links and scan enables (20 listed, 4 more), and the check followed a scan input back through buffers only::

    MISS spare_input spare_029_sdfhx1_0/SI on net85002, from rebuffer85002/Y, which is no scan flop or scan input
    MISS spare_input spare_045_sdfhx1_0/SE on net82377, from rebuffer82371/Y, not scan_en

Every chain still shifted through its spares (check-scan, the chains' inversions counted). The check now follows inverters as well, refuses a scan enable behind an odd number of them, and its bad case adds one such enable and a scan link through a pair (commit 27a2fcf). That commit's message counts 21 such links, where the check's report lists 24. It then passed on both layouts; the other checks had passed on both before the change.

Sign-off of the release
-----------------------

release-13 started ``make signoff`` from a clean clone of commit 27a2fcf, with an empty build folder and an empty HOME, at eight threads. Its ``portia_lsc`` level passed whole after 93 minutes: SIGNOFF PASS with 28 checks (the record of figures 24 of 24), every project check, and the final netlist proved equal to the RTL, with status 0. The compact level ran beside it in release-13b, a second clean clone of the same commit (``make signoff-level LEVEL=portia_lsc_compact``), and release-13 was stopped once its first level had ended. The final layouts of both were r31-1's and r31-2's byte for byte. release-13b gave SIGNOFF PASS for ``portia_lsc_compact`` with 28 checks (record 24 of 24) and passed check-spares, and its other checks were still running when the machine that ran it was shut down. Its end was not seen and its logs were lost with the machine, so the release was run again.

release-14 started ``make signoff`` from a clean clone of commit 824feef on a newly installed machine, with an empty build folder, and ended with status 0 after 97 minutes. Both levels gave SIGNOFF PASS with 28 checks, every project check passed, and both final netlists were proved equal to the RTL. r31-1's and r31-2's files were lost with the first machine, so the layouts were compared through the sign-off figures: every figure that the record check compares equals signoff-22's and signoff-23's to the record's last digit. The release bars (``signoff run signoff/LEVEL.toml --release``) then passed at both levels on the same build (release-14b). The report lines are in the release runs record (section Release 3.1). The clone has no lock beside it, so lock was not applicable there, and ``signoff lock`` in the working checkout at commit 824feef printed LOCK PASS.

Other runs
----------

- The testbench in the sign-off's simulator (``make lock-bench``): 16 of 16 bench items, all twelve runs.
- Mutants: the default draw caught whole with the new runs (30 of 30, 20 of 20); the draw with ``--seed 2`` leaves survivors 97 and 100, both proved to change no output by ``make mutant-proofs`` (``runs/mutants_seed2.rst``).
- CI on a clean clone of commit 2f05edd: 24 passed, 0 failed, in 25 minutes 9 seconds beside a release run, with the new step that proves the compact level's placed netlist. CI on a clean clone of commit 27a2fcf, with the equivalence stamps in the level's build folder and the new spare check: 24 passed, 0 failed, in 22 minutes 42 seconds beside release-13. CI on a clean clone of commit 824feef with an empty HOME on the new machine: 24 passed, 0 failed, in 12 minutes 51 seconds beside release-14.
- ``make hold-correlation`` against signoff-22 and signoff-23 (ends under 20 ps, worst estimate above sign-off): r31-1 clock tree 11.73 ps, global route 10.76 ps, ECO extraction 3.02 ps; r31-2 7.03, 5.00 and 3.98 ps (release 3.0: 14.36, 8.82, 3.27 and 10.81, 6.57, 4.53 ps).
- ``make instance-classes``: r31-1 holds 9,313 limit repair, 0 setup repair, 1,526 clock tree, 2,207 hold and 119 port buffer instances; r31-2 7,841, 12,335, 1,425, 1,807 and 87. The compact level's instance classes first failed on three ``m_stat_tdata`` port buffers behind setup repair buffers, which the script now follows (commit 60fbe5a). ``make repair-causes LEVEL=portia_lsc_compact`` spreads the setup repair over 7,346 trees in every unit (3,227 instances in the search, 1,098 in the statistics unit), rooted at registers (6,078) and logic (5,812), with 3,379 on scan paths and 377 on ``scan_en``.
