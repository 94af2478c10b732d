Release runs
============

Release 3.1 (runs release-14 and release-14b)
---------------------------------------------

The release run release-14 started from a clean clone of commit 824feef, with an empty build folder on a newly installed machine, and ran ``make signoff`` at eight threads (97 minutes) for both levels: synthesis, each level's layout stages, views, whole sign-off, ``make checks`` and ``make equivalence-final``. Commit 824feef differs from 27a2fcf, the release's last change to the build, only in records and in the instance-class script, which ``make signoff`` does not run. Every figure that the record check compares equals that of signoff-22 for ``portia_lsc`` and of signoff-23 for ``portia_lsc_compact``, so the README's figures stand. The release bars then ran on the same build, each level in a folder of its own (release-14b, 20 minutes for ``portia_lsc``, 18 minutes for ``portia_lsc_compact``). The clone has no lock beside it, so lock was not applicable in either run; ``signoff lock`` in the working checkout at the same commit printed LOCK PASS. CI ran beside release-14 on a clean clone of 824feef with an empty HOME (24 passed, 0 failed, 12 minutes 51 seconds).

The final layouts of release-14, for comparison with later builds (SHA-256)::

    8fd0ca1ccbd32566da728ac4e9fe433efdd6177003ac43e0758724dace6bdd24  build/flow/7_eco.def
    9ec24edf70afe43fc83809dcade6cb2f5e7b5e27081c5747f8c852a86e2c5a92  build/flow/7_eco.v
    8ae831327fd772a4c92d01c13025a2b9b737eb35453e2ccc8b6d313516bfb836  build/portia_lsc_compact/flow/7_eco.def
    cfd547b9767783762c20f3dde45d8fc35e6d6b4839d96be07f216941cb36a6d4  build/portia_lsc_compact/flow/7_eco.v

The whole sign-off of each level in release-14, with the record of figures::

    PASS  slack        36 of 36 items passed, 235 s
    PASS  ir           2 of 2 items passed, 1013 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS portia_lsc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

    PASS  slack        36 of 36 items passed, 174 s
    PASS  ir           2 of 2 items passed, 798 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS portia_lsc_compact: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The project's checks and proof of ``portia_lsc_compact`` in release-14 (those of ``portia_lsc`` give the README's figures as well)::

    check-clock-tree: func at SS within 350 ps insertion, 80 ps skew and 50 ps slew
    slvt_share_pct 9.11 (limit 28)
    full load 18.477 mW, idle 0.900 mW, idle_power_pct 4.9 (limit 15)
    check-outline: 233.280 x 155.520 um (36279.7 um2, at most 36500), ratio 1.5000, 66.46% at the floorplan and 72.73% final
    RESET X PASS
    SCAN SHIFT PASS
    check-spares: 65 complete groups, every register within 20 um of one
    check-timing-model: portia_lsc_ss.lib within 5 ps of flat timing at SS
    check-abstract: portia_lsc.lef matches portia_lsc.def
    Verdict: EQUIVALENT (exit 0)
    signoff-level portia_lsc_compact: status 0
    make signoff exit 0

The release bars in release-14b::

    SIGNOFF PASS portia_lsc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    release_rc=0
    SIGNOFF PASS portia_lsc_compact: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    release_rc=0

Every check passed at every corner and mode at both levels, ``make signoff`` ended with status 0, and the release bars passed with exit status 0 at each level. No item is open in ``signoff/pending``, so release 3.1 signs off at both levels by the specification's definition.

The earlier release runs of 3.1 are in ``runs/release_3_1.rst``: release-10 to release-12 were stopped, and release-13 and release-13b did not finish on the machine that ran them.

Release 3.0 (runs release-9 and release-9b)
-------------------------------------------

The release run release-9 started from a clean clone of commit b4c5144, with an empty build folder and an empty HOME, and ran ``make signoff`` at eight threads (148 minutes) for both levels: synthesis, each level's layout stages, views, whole sign-off, ``make checks`` and ``make equivalence-final``. ``portia_lsc``'s ``7_eco.def`` and ``7_eco.v`` are run r201-8's byte for byte, and ``portia_lsc_compact``'s are run r30-4's, so its figures are those of signoff-19 and signoff-21. The release bars ran beside it, in release-9b: a second clean clone of the same commit built both layouts with ``make eco views`` (each again byte for byte r201-8's and r30-4's) and ran ``signoff run signoff/LEVEL.toml --release`` for each level in a folder of its own (67 minutes for both). CI ran on a clean clone of commit c588f42, which differs from b4c5144 in a tools document and the layout folder's assignment (23 passed, 0 failed, 16 minutes 47 seconds).

The whole sign-off of each level in release-9, with the record of figures::

    SIGNOFF PASS portia_lsc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  slack        36 of 36 items passed, 334 s
    PASS  ir           2 of 2 items passed, 1514 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS portia_lsc_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's checks and proof of ``portia_lsc_compact`` in release-9 (those of ``portia_lsc`` equal release-7's)::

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
    make_signoff_rc=0

The release bars in release-9b::

    PASS  slack        36 of 36 items passed, 397 s
    PASS  gatesim      24 of 24 items passed, 1529 s
    PASS  drc          3 of 3 items passed, 1636 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS portia_lsc_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    release_rc=0
    PASS  slack        36 of 36 items passed, 483 s
    PASS  gatesim      24 of 24 items passed, 1344 s
    PASS  drc          3 of 3 items passed, 1554 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS portia_lsc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    release_rc=0

Every check passed at every corner and mode at both levels, ``make signoff`` ended with status 0, and the release bars passed with exit status 0 at each level. CI also ran on a clean clone of b4c5144 itself (23 passed, 0 failed, 17 minutes 7 seconds). No item is open in ``signoff/pending``, so release 3.0 signs off at both levels by the specification's definition.

The earlier run release-8 (commit 15cb2de) passed ``portia_lsc`` whole and was stopped when the compact level was found built in ``portia_lsc``'s layout folder (``runs/release_3_0.rst``).

Release 2.0.1 (run release-7)
-----------------------------

The release run release-7 started from a clean clone of commit 9431dec, with an empty build folder and an empty HOME, and ran ``make signoff`` at eight threads (73 minutes): synthesis, the layout stages, the views, the whole sign-off, ``make checks`` and ``make equivalence-final``. Its ``7_eco.def`` and ``7_eco.v`` are run r201-8's byte for byte, so its figures are those of signoff-19. ``signoff run signoff/portia_lsc.toml --release`` then ran on the same build in ``build/signoff/release``. CI ran beside it on a clean clone of the same commit (18 passed, 0 failed, 13 minutes 23 seconds).

The whole sign-off, with the record of figures that signoff-19 kept::

    PASS  slack        36 of 36 items passed, 427 s
    PASS  power        4 of 4 items passed, 1100 s
    PASS  ir           2 of 2 items passed, 1363 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS portia_lsc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's checks and proof::

    check-grade: every derate and limit is at least the requirement's
    check-clock-layers: every trunk wire is on M6 and M7 apart from pin access
    check-clock-tree: func at SS within 350 ps insertion, 80 ps skew and 50 ps slew
    slvt_share_pct 18.16 (limit 28)
    full load 18.381 mW, idle 0.998 mW, idle_power_pct 5.4 (limit 15)
    check-outline: 261.630 x 174.420 um, ratio 1.5000, 52.09% at the floorplan and 56.11% final
    RESET X PASS
    SCAN SHIFT PASS
    check-spares: 71 complete groups, every register within 20 um of one
    check-timing-model: portia_lsc_ss.lib within 5 ps of flat timing at SS
    check-timing-model: portia_lsc_shift_ss.lib within 5 ps of flat timing at shift SS
    check-abstract: portia_lsc.lef matches portia_lsc.def
    Verdict: EQUIVALENT (exit 0)
    make_signoff_rc=0

Every check passed at every corner and mode (the TT and FF lines of the clock tree and the timing models are left out above), and ``make signoff`` ended with status 0.

The release bars::

    PASS  slack        36 of 36 items passed, 286 s
    PASS  gatesim      24 of 24 items passed, 1373 s
    PASS  drc          3 of 3 items passed, 1642 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS portia_lsc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    release_rc=0

The release bars passed in 28 minutes with exit status 0. No item is open in ``signoff/pending``, which is removed, so release 2.0.1 signs off by the specification's definition.

Release 2.0 (run release-6)
---------------------------

The release run release-6 started from a clean clone of commit 074cd3d, with an empty build folder and an empty HOME, and ran ``make signoff`` at eight threads (81 minutes): synthesis, the layout stages, the views, the whole sign-off, ``make checks`` and ``make equivalence-final``. Its ``7_eco.def`` and ``7_eco.v`` are run revc-1's byte for byte, so its figures are those of signoff-14 and signoff-15. ``signoff run signoff/portia_lsc.toml --release`` then ran on the same build in ``build/signoff/release``.

The whole sign-off, with the record of figures that signoff-15 kept::

    PASS  slack        36 of 36 items passed, 262 s
    PASS  power        4 of 4 items passed, 1089 s
    PASS  ir           2 of 2 items passed, 1187 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS portia_lsc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's checks and proof::

    check-clock-tree: func at SS within 350 ps insertion, 80 ps skew and 50 ps slew
    slvt_share_pct 9.99 (limit 28)
    full load 18.270 mW, idle 0.860 mW, idle_power_pct 4.7 (limit 15)
    RESET X PASS
    SCAN SHIFT PASS
    check-spares: 65 complete groups, every register within 20 um of one
    MISS timing_model SS setup m_stat_tready noc_clk: -6.40 ps
    check-timing-model: portia_lsc_tt.lib within 5 ps of flat timing at TT
    check-timing-model: portia_lsc_ff.lib within 5 ps of flat timing at FF
    MISS timing_model shift SS setup m_stat_tready noc_clk: -6.40 ps
    check-abstract: portia_lsc.lef matches portia_lsc.def
    (the equivalence proof of build/flow/7_eco.v passed)
    make_signoff_rc=2

Every check passed but check-timing-model, whose miss is the one listed in ``signoff/pending`` (``runs/revision_c.rst``), so ``make signoff`` ended with status 2.

The release bars::

    PASS  slack        36 of 36 items passed, 468 s
    PASS  gatesim      24 of 24 items passed, 1485 s
    PASS  drc          3 of 3 items passed, 1886 s
    PASS  mutants      2 of 2 items passed, 1917 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS portia_lsc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    release_rc=0

The release bars ran every check again on the same build (32 minutes) and passed, exit status 0. They take no row of the project's own checks from ``signoff/pending``, so the miss of check-timing-model did not stop them, and release 2.0 stays not signed off because ``make signoff`` failed on it.

A first attempt at this run, from commit 3d9c4e3, was stopped during synthesis, when the CI run of the same commit showed that sign-off refuses a project with both ``tb/pending`` and ``signoff/pending``. A second one, from commit 709636d, was stopped during its release bars, because a make process of the first attempt had survived the stop, failed in its synthesis within the run's first minute and wrote its failure into the second attempt's log. Commit 074cd3d adds only document changes to 709636d, and release-6 ran with no other process of the project on the machine but the CI run of the same commit.

Release 1.4 (run release-5)
---------------------------

The release run release-5 started from a clean clone of commit 8628c70, with an empty build folder and an empty HOME, and ran ``make signoff`` at eight threads (123 minutes): synthesis and revision B's layout stages, its views, the ECO stage on revision B's routed database, the ECO's views, the whole sign-off of both configurations, ``make checks`` and ``make equivalence-final`` on revision B, and ``make eco2-checks`` and ``make eco2-equivalence`` on the ECO. Its ``7_eco.def`` is run revb-4's and its ``eco2.def`` and ``eco2.v`` are run eco2-2's, byte for byte. ``signoff run signoff/portia_lsc_eco2.toml --release`` ran on the same build in ``build/signoff/eco2-release`` (32 minutes), beside the project's checks of revision B.

Revision B's whole sign-off, with the record of figures that signoff-12 kept::

    PASS  electrical   13 of 13 items passed, 322 s
    PASS  slack        36 of 36 items passed, 326 s
    PASS  equiv        6 of 6 items passed, 374 s
    PASS  ir           2 of 2 items passed, 1304 s
    PASS  drc          3 of 3 items passed, 1411 s
    PASS  mutants      2 of 2 items passed, 1464 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS portia_lsc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Revision B's checks and proof::

    check-clock-tree: func at SS within 350 ps insertion, 80 ps skew and 50 ps slew
    slvt_share_pct 8.23 (limit 28)
    full load 16.242 mW, idle 0.786 mW, idle_power_pct 4.8 (limit 15)
    SCAN SHIFT PASS
    check-spares: 69 complete groups, every register within 20 um of one
    check-abstract: portia_lsc.lef matches portia_lsc.def
    (the equivalence proof of build/flow/7_eco.v passed)

The ECO's whole sign-off, with the record of figures that signoff-13 wrote::

    PASS  frozen       7 of 7 items passed, 223 s
    PASS  electrical   13 of 13 items passed, 342 s
    PASS  slack        36 of 36 items passed, 345 s
    PASS  ir           2 of 2 items passed, 1032 s
    PASS  drc          3 of 3 items passed, 1267 s
    PASS  mutants      2 of 2 items passed, 1292 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS portia_lsc_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

The ECO's checks and proof::

    check-clock-tree: func at SS within 350 ps insertion, 80 ps skew and 50 ps slew
    slvt_share_pct 8.23 (limit 28)
    full load 16.241 mW, idle 0.786 mW, idle_power_pct 4.8 (limit 15)
    SCAN SHIFT PASS
    complete unused groups 37 of 69
    NOTE spare_distance_um 59.37 from u_search.copy_shift_v[46]$_DFFE_PP_ to spare_055, the nearest complete unused group
    check-spares: 114 used spares present and locked, every other spare input on its tie, 37 complete unused groups
    check-abstract: portia_lsc.lef matches portia_lsc.def
    mask-diff: 12 layers differ, all of them metal or via from M1 and V1 up
    components 138989 and 138989: added 0, removed 0, master or place changed 0
    RESET X ECO2 PASS
    RESET X ECO2 PASS
    (the equivalence proof of build/eco2/equivalence/eco2_named.v passed)
    make signoff exit 0

The release bars on the ECO::

    PASS  frozen       7 of 7 items passed, 188 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS portia_lsc_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    release exit 0

Nothing was pending. Revision B's testbench, run unchanged on the ECO's netlist, fails three runs, which ``tb/pending`` lists (DR-31). The figures equal those of signoff-11 and signoff-13 and of the README (``runs/eco2.rst``). The fakeram macros stay black boxes in DRC and LVS, and their timing and power rest on typical-only views and the specification's estimates.

Release 1.3 (run release-4)
---------------------------

The release run release-4 started from a clean clone of commit 4f9f76f, with an empty build folder and an empty HOME, and ran ``make signoff`` at eight threads (54 minutes): synthesis, the layout stages with the spare cells to the ECO stage, the hand-off views, the whole sign-off, ``make checks`` and ``make equivalence-final``. Its ``7_eco.def`` and final netlist are the files of run revb-4, byte for byte, and its spare-cell list, abstract and timing models equal those of revb-4's views. When the whole sign-off had ended, ``signoff run signoff/portia_lsc.toml --release`` ran on the same build in ``build/signoff/release`` (21 minutes), beside the checks.

The whole sign-off of ``make signoff``, with the record of figures that signoff-10 wrote::

    PASS  equiv        6 of 6 items passed, 174 s
    PASS  electrical   13 of 13 items passed, 192 s
    PASS  slack        36 of 36 items passed, 198 s
    PASS  ir           2 of 2 items passed, 902 s
    PASS  drc          3 of 3 items passed, 1116 s
    PASS  mutants      2 of 2 items passed, 1145 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS portia_lsc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's checks and the equivalence proof that followed::

    check-clock-tree: func at SS within 350 ps insertion, 80 ps skew and 50 ps slew
    slvt_share_pct 8.23 (limit 28)
    full load 16.242 mW, idle 0.786 mW, idle_power_pct 4.8 (limit 15)
    SCAN SHIFT PASS
    check-spares: 69 complete groups, every register within 20 um of one
    check-timing-model: portia_lsc_shift_ff.lib within 5 ps of flat timing at shift FF
    check-abstract: portia_lsc.lef matches portia_lsc.def
    (the equivalence proof of build/flow/7_eco.v passed)
    make_signoff_rc=0

The release bars::

    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS portia_lsc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    release_rc=0

Nothing was pending and nothing failed. The figures equal those of signoff-9 and signoff-10 and of the README (``runs/revision_b.rst``). The fakeram macros stay black boxes in DRC and LVS, and their timing and power rest on typical-only views and the specification's estimates. The views that ``make signoff`` wrote to ``build/views`` (bytes and file)::

    140522967 portia_lsc.odb
     73655845 portia_lsc.def
     82229740 portia_lsc.gds
      7958705 portia_lsc.v
        32293 portia_lsc.lef
        51951 portia_lsc.spares.csv
       366761 portia_lsc.func.sdc
        75942 portia_lsc.shift.sdc
       454781 portia_lsc_ss.lib
       476326 portia_lsc_tt.lib
       463131 portia_lsc_ff.lib
       442384 portia_lsc_shift_ss.lib
       463967 portia_lsc_shift_tt.lib
       451230 portia_lsc_shift_ff.lib
     66753379 portia_lsc_ss.spef
     66753284 portia_lsc_tt.spef
     66753225 portia_lsc_ff.spef
         2147 derates_limits.rpt
       302495 clock_tree_layers.rpt

Two earlier attempts were stopped: one at commit ab44884, whose ``make equivalence-final`` rule expanded the layout's folder before the flow's include had set it and would have ended ``make signoff`` with status 2, and one at commit c1c08a6, whose record check would have compared revision B's figures with release 1.1's, since ``--record`` had not yet run.

Release 1.2 (run release-3)
---------------------------

The release run release-3 started from a clean clone of commit 634a374, with an empty build folder, and ran ``make signoff`` at eight threads with an empty HOME. It rebuilt release 1.1's layout (its ``7_eco.def`` is the file of release-2, byte for byte) and the ECO's layout (its ``eco1.def`` is the file of run eco1-b), signed off both configurations and ran the project's checks on both layouts. When the ECO's whole sign-off had ended, ``signoff run signoff/portia_lsc_eco1.toml --release`` ran on the same build in ``build/signoff/release-eco1`` (15 minutes), beside the ECO's checks.

The whole sign-off of release 1.1 ended ``SIGNOFF PASS portia_lsc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``, with the record check comparing 24 figures, and ``make checks`` then passed every check on its layout, the timing models of both modes included::

    check-timing-model: portia_lsc_ss.lib within 5 ps of flat timing at SS
    check-timing-model: portia_lsc_shift_ss.lib within 5 ps of flat timing at shift SS
    full load 15.719 mW, idle 0.810 mW, idle_power_pct 5.2 (limit 15)

The whole sign-off of the ECO's configuration::

    PASS  equiv        6 of 6 items passed, 165 s
    PASS  frozen       7 of 7 items passed, 200 s
    PASS  bench        16 of 16 items passed, 203 s
    PASS  coverage     3 of 3 items passed, 209 s
    PASS  rtl          7 of 7 items passed, 688 s
    PASS  ir           2 of 2 items passed, 804 s
    PASS  gatesim      24 of 24 items passed, 901 s
    PASS  mutants      2 of 2 items passed, 1042 s
    PASS  drc          3 of 3 items passed, 1105 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS portia_lsc_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its figures equal those of signoff-6::

    synth_cells=45536 cell_area_um2=10022 wire_length_um=4.5867e+05 power_mw=77.03 setup_slack_ns=0.012011
    hold_slack_ns=0.00285 eco_moves_beyond_resizing=-34 cell_power_mw=15.814

The release bars on the ECO::

    PASS  frozen       7 of 7 items passed, 211 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS portia_lsc_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    release exit 0

``make eco1-checks`` on the ECO's layout passed every check::

    slvt_share_pct 10.27 (limit 28)
    full load 15.769 mW, idle 0.811 mW, idle_power_pct 5.1 (limit 15)
    check-outline: 261.630 x 174.420 um, ratio 1.5000, 51.36% at the floorplan and 55.51% final
    RESET X PASS
    SCAN SHIFT PASS
    check-timing-model: portia_lsc_shift_ff.lib within 5 ps of flat timing at shift FF
    check-abstract: portia_lsc.lef matches portia_lsc.def

The ECO's equivalence step then proved the resynthesized netlist equal to the patched RTL and ended undecided on the ECO's final netlist, so ``make signoff`` ended with status 2 after 111 minutes::

    (the equivalence proof of build/eco1/synth/portia_lsc.v passed)
    (the proof of the ECO's final netlist ended undecided, exit status 2, with no relation found between the registers)
    make signoff exit 2

``signoff run signoff/portia_lsc.toml --release`` followed on the same build, in ``build/signoff/release-11`` (15 minutes), and ended ``SIGNOFF PASS portia_lsc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`` with exit status 0, so both configurations pass the release bars.

The equivalence miss is the one listed in ``tb/pending`` (``runs/eco1.rst``, ``tools/README.rst``). Nothing else failed, and no check was skipped.

Release 1.1 (run release-2)
---------------------------

The release run release-2 started from a clean clone of commit d9198af, with an empty build folder, and ran ``make signoff`` at eight threads (55 minutes), then ``signoff run signoff/portia_lsc.toml --release`` in a folder of its own (19 minutes). The layout it built is the layout of run final-2: its ``7_eco.def`` is the same file, byte for byte.

The whole sign-off of ``make signoff``::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 59 s
    PASS  size         2 of 2 items passed, 68 s
    PASS  structure    7 of 7 items passed, 73 s
    PASS  design       14 of 14 items passed, 84 s
    PASS  grid         7 of 7 items passed, 99 s
    PASS  equiv        6 of 6 items passed, 220 s
    PASS  crossings    5 of 5 items passed, 228 s
    PASS  parasitics   3 of 3 items passed, 282 s
    PASS  electrical   13 of 13 items passed, 283 s
    PASS  slack        36 of 36 items passed, 290 s
    PASS  corners      11 of 11 items passed, 291 s
    PASS  bench        15 of 15 items passed, 298 s
    PASS  coverage     3 of 3 items passed, 298 s
    PASS  lvs          7 of 7 items passed, 342 s
    PASS  exceptions   3 of 3 items passed, 596 s
    PASS  constrained  19 of 19 items passed, 596 s
    PASS  clocks       16 of 16 items passed, 597 s
    PASS  sdc          23 of 23 items passed, 597 s
    PASS  macros       11 of 11 items passed, 753 s
    PASS  routing      6 of 6 items passed, 844 s
    PASS  rtl          7 of 7 items passed, 928 s
    PASS  power        4 of 4 items passed, 1013 s
    PASS  gatesim      22 of 22 items passed, 1142 s
    PASS  ir           2 of 2 items passed, 1196 s
    PASS  drc          3 of 3 items passed, 1447 s
    PASS  mutants      2 of 2 items passed, 1453 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS portia_lsc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal those of signoff-5 and of ``runs/signoff.csv`` (the record check compares 24 of them)::

    synth_cells=45744 die_area_um2=45634 core_area_um2=41041 cell_area_um2=10001 wire_length_um=4.5598e+05
    power_mw=76.979 period_ns=0.909 setup_slack_ns=0.010003 hold_slack_ns=0.00288 timed_endpoints=56346
    cell_power_mw=15.763

``make checks`` followed on the same layout. Every check passed except check-timing-model at SS, so ``make signoff`` ended with status 2::

    check-grade: every derate and limit is at least the requirement's
    check-clock-layers: every trunk wire is on M6 and M7 apart from pin access
    check-clock-tree: func at SS within 350 ps insertion, 80 ps skew and 50 ps slew
    check-clock-tree: func at TT within 350 ps insertion, 80 ps skew and 50 ps slew
    check-clock-tree: func at FF within 350 ps insertion, 80 ps skew and 50 ps slew
    check-clock-tree: shift at SS within 350 ps insertion, 80 ps skew and 50 ps slew
    check-clock-tree: shift at TT within 350 ps insertion, 80 ps skew and 50 ps slew
    check-clock-tree: shift at FF within 350 ps insertion, 80 ps skew and 50 ps slew
    slvt_share_pct 10.23 (limit 28)
    full load 15.719 mW, idle 0.810 mW, idle_power_pct 5.2 (limit 15)
    check-outline: 261.630 x 174.420 um, ratio 1.5000, 51.36% at the floorplan and 55.46% final
    RESET X PASS
    SCAN SHIFT PASS
    MISS timing_model SS hold m_stat_tready noc_clk: -5.50 ps
    check-timing-model: portia_lsc_tt.lib within 5 ps of flat timing at TT
    check-timing-model: portia_lsc_ff.lib within 5 ps of flat timing at FF
    check-abstract: portia_lsc.lef matches portia_lsc.def

The miss is the hold of ``m_stat_tready`` in the SS Liberty view, 5.50 ps worse than flat timing against a 5 ps bound. The model writer's arc at that port stands 5.7 ps above the path that it models at every input transition (``tools/README.rst``), so the view is pessimistic. It is listed in the README and the release notes, and the check was left as it is.

``signoff run signoff/portia_lsc.toml --release`` on the same build, in ``build/signoff/release``, applied the release bars and passed with the same figures and exit status 0::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 37 s
    PASS  size         2 of 2 items passed, 41 s
    PASS  structure    7 of 7 items passed, 50 s
    PASS  grid         7 of 7 items passed, 77 s
    PASS  design       14 of 14 items passed, 82 s
    PASS  bench        15 of 15 items passed, 88 s
    PASS  macros       11 of 11 items passed, 107 s
    PASS  crossings    5 of 5 items passed, 133 s
    PASS  coverage     3 of 3 items passed, 154 s
    PASS  equiv        6 of 6 items passed, 190 s
    PASS  electrical   13 of 13 items passed, 205 s
    PASS  parasitics   3 of 3 items passed, 206 s
    PASS  slack        36 of 36 items passed, 217 s
    PASS  corners      11 of 11 items passed, 219 s
    PASS  lvs          7 of 7 items passed, 347 s
    PASS  clocks       16 of 16 items passed, 471 s
    PASS  exceptions   3 of 3 items passed, 471 s
    PASS  constrained  19 of 19 items passed, 471 s
    PASS  sdc          23 of 23 items passed, 472 s
    PASS  mutants      2 of 2 items passed, 510 s
    PASS  routing      6 of 6 items passed, 585 s
    PASS  gatesim      22 of 22 items passed, 607 s
    PASS  power        4 of 4 items passed, 645 s
    PASS  drc          3 of 3 items passed, 779 s
    PASS  ir           2 of 2 items passed, 792 s
    PASS  rtl          7 of 7 items passed, 839 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS portia_lsc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Nothing was pending. The views are those of the table of release 1.0 below, written from the layout of release 1.1 (``portia_lsc.odb`` 135,356,893 bytes, ``portia_lsc.gds`` 78,998,488 bytes, ``portia_lsc.lef`` 32,278 bytes).

Release 1.0 (run release-1)
---------------------------

The release run release-1 started from a clean clone of commit b180d97, with an empty build folder, and ran ``make signoff`` at eight threads: synthesis, the layout stages to the ECO stage, the hand-off views, the whole sign-off, and then ``make checks``. ``signoff run signoff/portia_lsc.toml --release`` followed in a folder of its own.

The whole sign-off of ``make signoff``::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 34 s
    PASS  size         2 of 2 items passed, 44 s
    PASS  structure    7 of 7 items passed, 51 s
    PASS  design       14 of 14 items passed, 54 s
    PASS  grid         7 of 7 items passed, 65 s
    PASS  crossings    5 of 5 items passed, 120 s
    PASS  equiv        6 of 6 items passed, 188 s
    PASS  bench        15 of 15 items passed, 231 s
    PASS  coverage     3 of 3 items passed, 240 s
    PASS  lvs          7 of 7 items passed, 270 s
    PASS  macros       11 of 11 items passed, 282 s
    PASS  parasitics   3 of 3 items passed, 343 s
    PASS  electrical   13 of 13 items passed, 344 s
    PASS  slack        36 of 36 items passed, 347 s
    PASS  corners      11 of 11 items passed, 347 s
    PASS  routing      6 of 6 items passed, 452 s
    PASS  rtl          7 of 7 items passed, 607 s
    PASS  constrained  19 of 19 items passed, 654 s
    PASS  exceptions   3 of 3 items passed, 654 s
    PASS  clocks       16 of 16 items passed, 654 s
    PASS  sdc          23 of 23 items passed, 654 s
    PASS  power        4 of 4 items passed, 873 s
    PASS  gatesim      22 of 22 items passed, 896 s
    PASS  ir           2 of 2 items passed, 1034 s
    PASS  drc          3 of 3 items passed, 1125 s
    PASS  mutants      2 of 2 items passed, 1145 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS portia_lsc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal those of signoff-3 and of ``runs/signoff.csv`` (the record check compares 23 of them)::

    synth_cells=49917 die_area_um2=45634 core_area_um2=41041 cell_area_um2=11016 wire_length_um=4.6936e+05
    power_mw=81.116 period_ns=0.909 setup_slack_ns=0.011509 hold_slack_ns=0.008241 timed_endpoints=56286

The views that ``make signoff`` wrote to ``build/views`` (bytes and file)::

    251375 build/views/clock_tree_layers.rpt
    11115 build/views/constraints/grade.tcl
    2147 build/views/derates_limits.rpt
    706 build/views/grade/grade.tcl
    80456326 build/views/portia_lsc.def
    349345 build/views/portia_lsc.func.sdc
    88067612 build/views/portia_lsc.gds
    32341 build/views/portia_lsc.lef
    157762819 build/views/portia_lsc.odb
    78918 build/views/portia_lsc.shift.sdc
    9306634 build/views/portia_lsc.v
    455821 build/views/portia_lsc_ff.lib
    73839678 build/views/portia_lsc_ff.spef
    451931 build/views/portia_lsc_ss.lib
    73839678 build/views/portia_lsc_ss.spef
    459025 build/views/portia_lsc_tt.lib
    73839678 build/views/portia_lsc_tt.spef

``make checks`` then passed on the same layout, and ``make signoff`` exited with status 0::

    check-grade: every derate and limit is at least the requirement's
    check-clock-layers: every trunk wire is on M6 and M7 apart from pin access
    check-clock-tree: func at SS within 350 ps insertion, 80 ps skew and 50 ps slew
    check-clock-tree: func at TT within 350 ps insertion, 80 ps skew and 50 ps slew
    check-clock-tree: func at FF within 350 ps insertion, 80 ps skew and 50 ps slew
    check-clock-tree: shift at SS within 350 ps insertion, 80 ps skew and 50 ps slew
    check-clock-tree: shift at TT within 350 ps insertion, 80 ps skew and 50 ps slew
    check-clock-tree: shift at FF within 350 ps insertion, 80 ps skew and 50 ps slew
    slvt_share_pct 9.14 (limit 28)
    full load 19.823 mW, idle 0.968 mW, idle_power_pct 4.9 (limit 15)
    check-outline: 261.630 x 174.420 um, ratio 1.5000, 52.24% at the floorplan and 57.94% final
    RESET X PASS
    SCAN SHIFT PASS
    check-timing-model: portia_lsc_ss.lib within 5 ps of flat timing at SS
    check-timing-model: portia_lsc_tt.lib within 5 ps of flat timing at TT
    check-timing-model: portia_lsc_ff.lib within 5 ps of flat timing at FF
    check-abstract: portia_lsc.lef matches portia_lsc.def

``signoff run signoff/portia_lsc.toml --release`` on the same build, in ``build/signoff/release``, applied the release bars and passed with the same figures and exit status 0::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 31 s
    PASS  size         2 of 2 items passed, 36 s
    PASS  structure    7 of 7 items passed, 41 s
    PASS  grid         7 of 7 items passed, 53 s
    PASS  design       14 of 14 items passed, 55 s
    PASS  equiv        6 of 6 items passed, 157 s
    PASS  parasitics   3 of 3 items passed, 177 s
    PASS  electrical   13 of 13 items passed, 178 s
    PASS  slack        36 of 36 items passed, 182 s
    PASS  corners      11 of 11 items passed, 187 s
    PASS  macros       11 of 11 items passed, 193 s
    PASS  crossings    5 of 5 items passed, 195 s
    PASS  lvs          7 of 7 items passed, 241 s
    PASS  exceptions   3 of 3 items passed, 451 s
    PASS  constrained  19 of 19 items passed, 451 s
    PASS  clocks       16 of 16 items passed, 451 s
    PASS  sdc          23 of 23 items passed, 451 s
    PASS  routing      6 of 6 items passed, 457 s
    PASS  coverage     3 of 3 items passed, 476 s
    PASS  bench        15 of 15 items passed, 532 s
    PASS  rtl          7 of 7 items passed, 586 s
    PASS  gatesim      22 of 22 items passed, 779 s
    PASS  power        4 of 4 items passed, 806 s
    PASS  ir           2 of 2 items passed, 936 s
    PASS  drc          3 of 3 items passed, 1040 s
    PASS  mutants      2 of 2 items passed, 1074 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS portia_lsc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Nothing was pending and nothing failed. The fakeram macros stay black boxes in DRC and LVS, and their timing and power rest on typical-only views and the specification's estimates.
