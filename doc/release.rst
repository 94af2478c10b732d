Releases
========

Release 3.1 (statistics unit repair)
------------------------------------

Release 3.1 is release 3.0 with two faults of the statistics unit mended in the RTL, and both levels laid out again from synthesis with release 3.0's scripts, settings, outlines, pins and bumps. Function, ports, registers, record formats, the correction latency of 12 cycles, the throughput and every target and goal stand. Both levels are rebuilt by ``make signoff`` from a clean checkout of commit 824feef and released by ``signoff run signoff/LEVEL.toml --release``.

Changes from release 3.0
~~~~~~~~~~~~~~~~~~~~~~~~

- A block end that comes while an accumulation is pending, as a line's one-beat last block does, waits in a second slot, where it was lost before. Only lines of fewer than 3 beats can still lose a block's line sums (specification, section Statistics records; DR-S1, DR-S2).
- A row whose camera still owes the best-candidate record of an earlier frame waits for that record before its block records are sent, and best-candidate records are written while it waits, so the records of one camera leave in frame order. Before, a frame ended by its camera's next start of frame could have its record sent after the next frame's block records (interface, sections Record order and Operating rules; DR-S3 to DR-S7).
- The interface and the specification state rules that were missing or wrong: the order of best-candidate records that wait together is free, how GRID's block width is made even, when stream-out ends, when a line can overwrite a finished row's record, when the FIFO counts as full, the timing of both resets' effects, and the search's candidate widths and pass time.
- The testbench adds the runs ``short_last_block`` and ``best_order``, and checks the order of each camera's best-candidate and block records in every run.
- CI proves the placed netlist of ``portia_lsc_compact`` as well, and each level's equivalence proof keeps its stamp in the level's build folder.
- check-spares follows a spare's scan input and scan enable back through inverters as well as buffers, and refuses a scan enable behind an odd number of them.
- ``make mutant-proofs`` also proves mutant 100 of the seed-2 draw, the mesh store's busy held high, to change no output.

Verdicts
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Run
     - Verdict
   * - whole sign-off of r31-1 with ``--record`` (signoff-22)
     - SIGNOFF PASS, 28 checks passed, frozen, antenna, rebuilt, levels, faults and record not applicable
   * - whole sign-off of r31-2 with ``--record`` (signoff-23)
     - SIGNOFF PASS, 28 checks passed, the same six not applicable
   * - ``make checks`` on r31-1 and r31-2
     - every check passed on r31-1, timing models within 2.14 ps; on r31-2 every check but check-spares passed, timing models within 1.90 ps, and check-spares passed once it followed spare scan links through the inverter pairs of the placement repair (commit 27a2fcf)
   * - ``make signoff`` at 27a2fcf (runs release-13 and release-13b)
     - ``portia_lsc`` SIGNOFF PASS with 28 checks, every project check and the final proof passed, status 0; ``portia_lsc_compact`` SIGNOFF PASS with 28 checks, its checks not finished when the machine that ran them was shut down
   * - ``make signoff`` at 824feef (run release-14)
     - both levels SIGNOFF PASS with 28 checks (the record of figures among them), lock (the clone has no lock beside it; ``signoff lock`` at the same commit passed), frozen, antenna, rebuilt, levels and faults not applicable; ``make checks`` passed every check and ``make equivalence-final`` proved each final netlist; ``make signoff`` ended with status 0. Every figure of the record equals signoff-22's and signoff-23's
   * - ``signoff run signoff/portia_lsc.toml --release`` and ``signoff run signoff/portia_lsc_compact.toml --release`` on release-14's build (run release-14b)
     - SIGNOFF PASS, 28 checks passed at each level, the same six not applicable; exit status 0 for each. Release 3.1 signs off at both levels

Figures
~~~~~~~

The figures are those of the README's two columns, and ``runs/release_3_1.rst`` sets them against release 3.0's.

Open items
~~~~~~~~~~

``signoff/pending`` stays removed, since no item is open under it. The open items are those of the README.

Release 3.0 (compact derivative)
--------------------------------

Release 3.0 adds the level ``portia_lsc_compact``: revision C as released in 2.0.1, the same RTL, constraints, grade and testbench, hardened a second time in a 3:2 die of 233.28 x 155.52 um (36,279.7 um2) for a second SoC whose slot holds at most 36,500 um2. Its module, ports, pin sides and order, port budgets and every target are those of ``portia_lsc``, which keeps release 2.0.1's layout byte for byte. Both levels are rebuilt from synthesis by ``make signoff`` from a clean checkout of commit b4c5144 and released by ``signoff run signoff/LEVEL.toml --release``.

Changes from release 2.0.1
~~~~~~~~~~~~~~~~~~~~~~~~~~

- The level ``portia_lsc_compact`` with its own settings (``flow/portia_lsc_compact.mk``), sign-off configuration and build folder. The layout scripts are shared, and ``make signoff`` runs every level (specification, section Compact derivative; DR-C1 to DR-C9).
- Macro placement takes the statistics channel as a setting of its own and can place the statistics stack in the band. The feed points of the bumps take the level's grid and stop at the core's edge, where the M9 straps end.
- The ECO stage gives a constant output's buffer the port buffer's cell beyond 40 um from its pin, and repairs hold once more on the routed wires when it is under its 5 ps margin. Neither changes ``portia_lsc``'s layout.
- The floorplan and outline checks take the level's utilization and its locked die area, and each refuses a die over 36,500 um2. CI adds the derivative's lock, placement, early sign-off and floorplan check.

Verdicts
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Run
     - Verdict
   * - whole sign-off of r30-3 (signoff-20)
     - 26 checks passed; electrical failed on ``m_stat_tuser[3]`` (88.7 ps at SS), ir refused feed points past the M9 straps, and the level had no record yet (``runs/release_3_0.rst``)
   * - whole sign-off of r30-4 with ``--record`` (signoff-21)
     - SIGNOFF PASS, 28 checks passed, frozen, antenna, rebuilt, levels, faults and record not applicable; its figures are in ``runs/signoff.csv``
   * - ``make checks`` and ``make equivalence-final`` on r30-4
     - every check passed, check-timing-model within 1.65 ps at every port, corner and mode; the equivalence checker proved the final netlist equal to the RTL
   * - ``make signoff`` at b4c5144 (run release-9)
     - both levels SIGNOFF PASS with 29 checks (the record of figures among them), frozen, antenna, rebuilt, levels and faults not applicable; ``make checks`` passed every check and ``make equivalence-final`` proved each final netlist; ``make signoff`` ended with status 0. The layouts are r201-8's and r30-4's byte for byte
   * - ``signoff run signoff/portia_lsc_compact.toml --release`` and ``signoff run signoff/portia_lsc.toml --release`` (run release-9b, a second clean clone of b4c5144 with the same layouts)
     - SIGNOFF PASS, 29 checks passed at each level, the same five not applicable; exit status 0 for each. Release 3.0 signs off at both levels

Figures
~~~~~~~

The figures are those of the README's two columns, and ``runs/release_3_0.rst`` sets the derivative's against ``portia_lsc``'s: setup at SS +16.2 ps against +3.6 ps, hold at FF +4.5 ps against +4.3 ps, standard cells 18.42 mW at full load and 10,300 um2, wire 471,974 um, and static drop 0.99% and 0.94% at its 20 bumps.

Open items
~~~~~~~~~~

``signoff/pending`` stays removed, since no item is open under it. The open items are those of the README: release 2.0.1's items, which hold for both levels, and for the derivative the ECO extraction's hold correlation inside its margin by 0.47 ps, the rule for constant outputs that rests on two layouts, and its setup repair cells, whose cause was not analysed.

Views
~~~~~

``make views LEVEL=portia_lsc_compact`` writes the derivative's hand-off views into ``build/portia_lsc_compact/views``, with the file names of ``portia_lsc``'s, since the module is the same. ``make views`` still writes ``portia_lsc``'s into ``build/views`` (integration notes, section Compact derivative).

Release 2.0.1 (revision C, 1.25 GHz)
------------------------------------

Release 2.0.1 is release 2.0 with the NoC side of the statistics output rebuilt so that ``m_stat_tready`` drives one register and no logic. Release 2.0's Liberty views read the port's setup 6.40 ps below flat timing at SS, against the project's 5 ps bound, because its 467 ps path through the output buffer's load enables was timed by two delay calculators (``runs/revision_c.rst``). Function, ports, outline, pin placement, the correction latency of 12 cycles and every target and goal of release 2.0 stand. The block is rebuilt from synthesis by ``make signoff`` from a clean checkout of commit 9431dec and released by ``signoff run signoff/portia_lsc.toml --release``. Release 2.0 is rebuilt from commit 074cd3d.

Changes from release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~

- The output buffer of the NoC side is a record buffer, loaded whole from the FIFO as before, and a two-entry beat queue in front of the pins. A beat taken at an edge leaves the queue in the next cycle, selected by the registered ``m_stat_tready`` and the registered ``m_stat_tvalid``, so a record reaches the pins one ``noc_clk`` cycle later and the stream still carries a beat in every cycle (specification, section Resets; DR-41 to DR-47). The NoC reset loads both queue entries from the record buffer, whose user bits it clears, so ``m_stat_tlast`` and ``m_stat_tuser`` are known after reset (DR-41, DR-43).
- The statistics write stage registers the line sums already steered to their Bayer row's fields, so the write cycle holds the adders alone (DR-48).
- Synthesis times the statistics macros' write pins with a 60 ps margin for their early clock; the stages before the tree work to the crossing bound that the tree leaves for ``pix_rst_n``; the ECO stage repairs setup on the routed wires for up to two more rounds; the route hook counts the first clock gate below each port as a root gate, as the clock-layer check does (``runs/release_2_0_1.rst``, ``tools/README.rst``).
- ``make stat-out-bench`` runs the statistics output unit alone against the interface's stream and reset rules, and CI runs it with ``make check-reset-x`` and its self-test.

Verdicts
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Run
     - Verdict
   * - whole sign-off of r201-5 (signoff-16)
     - 28 checks passed; the record of figures failed against release 2.0's (cell power and wire length); check-clock-layers then missed on two trunk nets, which the route hook's rule fixed
   * - whole sign-off of r201-8 with ``--record`` (signoff-19)
     - SIGNOFF PASS, 28 checks passed, frozen, antenna, rebuilt, levels, faults and record not applicable; its figures are in ``runs/signoff.csv``
   * - ``make checks`` and ``make equivalence-final`` on r201-8
     - every check passed, check-timing-model within 2.3 ps at every port, corner and mode; the equivalence checker proved the final netlist equal to the RTL
   * - ``make signoff`` at 9431dec (run release-7)
     - SIGNOFF PASS, 29 checks passed (the record of figures among them), frozen, antenna, rebuilt, levels and faults not applicable; ``make checks`` passed every check and ``make equivalence-final`` proved the final netlist; ``make signoff`` ended with status 0. The layout is r201-8's byte for byte
   * - ``signoff run signoff/portia_lsc.toml --release`` (run release-7)
     - SIGNOFF PASS, 29 checks passed, the same five not applicable; exit status 0. Release 2.0.1 signs off

Figures
~~~~~~~

The figures are those of the README's ``portia_lsc`` column (signoff-19 and ``make checks`` on run r201-8), and ``runs/release_2_0_1.rst`` sets them against release 2.0: setup at SS +3.6 ps, hold at FF +4.3 ps, standard cells 18.43 mW at full load and 10,267 um2, and every timing model within 2.3 ps of flat timing.

Open items
~~~~~~~~~~

``signoff/pending`` is removed, since no item is open under it. The open items are those of the README: the setup margin at SS (+3.6 ps), the locked testbench's reach into the top bits of the ratio and square sums (DR-48), the global-route hold estimate, stream-out's rate against the NoC side with lines shorter than 32 blocks (DR-37, DR-46), and the kit limits.

Views
~~~~~

``make views`` writes the hand-off views of release 2.0.1 into ``build/views``, as for release 2.0. The timing models of both modes give ``m_stat_tready`` its new setup and hold arcs, and the ``m_stat`` outputs their clock to output through the queue's select (integration notes, sections Port budgets and Hand-off views).

Release 2.0 (revision C, 1.25 GHz)
----------------------------------

Release 2.0 of Portia-LSC is revision C of the block, the 1.25 GHz speed grade: ``pix_clk`` at 800 ps and the crossing bound at 800 ps, with release 1.4's function, ports, outline and pin placement, so that it replaces the 1.1 GHz part in the SoC's floorplan and integration as it stands. The block is rebuilt from synthesis by ``make signoff`` from a clean checkout and released by ``signoff run signoff/portia_lsc.toml --release``. Revision C's RTL is frozen at commit 5200014. Releases 1.3 and 1.4 are rebuilt from their release commits, 4f9f76f and 8628c70.

Changes from release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~

- The statistics switch is in the RTL, model, testbench, tests and design description themselves, and the model and testbench equal the locked copies. The patches in ``eco/eco2/``, the ECO's sign-off configuration and limits, its make rules, scripts and CI steps are retired.
- ``pix_clk`` at 800 ps and every crossing bound at 800 ps in the functional constraints. No exception inside one clock exists, and the crossing exceptions keep their written reasons; no retimed stage moved one.
- A trial run of revision B's RTL with the switch at 800 ps gave the worst placed path of each unit (``runs/revision_c_plan.rst``). The one unit that missed, the statistics read-accumulate-write (-15.0 ps), now registers the stored record, the line sums and the address beside the macros when the read returns, and forms the sum in the write cycle, with the same write cycle and data. The correction latency stays at 12 cycles. The plan was reviewed before its RTL (DR-37 to DR-40).
- Stream-out sends a record in 4.8 ns at 800 ps, a little faster than the NoC side takes one, and the specification and the interface's operating rules say so (DR-37).
- The goals of release 2.0: standard-cell power at full load at most 20.35 mW and standard-cell area at most 11,016 um2; check-idle-power holds 20.27 mW in its own measure.
- The make targets of the equivalence proofs carry the step's name (``make equivalence``, ``make equivalence-spare-selftest``), and run records say in words what the proofs showed.
- ``scripts/unit_paths.tcl`` gives the worst path of each unit and step of a placed or routed database.

Verdicts
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Run
     - Verdict
   * - whole sign-off of revc-1 (signoff-14)
     - 28 checks passed; the record of figures failed, since it compared the new grade's figures with release 1.4's
   * - whole sign-off of revc-1 with ``--record`` (signoff-15)
     - SIGNOFF PASS, 28 checks passed, frozen, antenna, rebuilt, levels, faults and record not applicable; its figures are in ``runs/signoff.csv``
   * - ``make signoff`` at 074cd3d (run release-6)
     - SIGNOFF PASS, 29 checks passed (the record of figures among them), frozen, antenna, rebuilt, levels and faults not applicable; ``make checks`` passed every check but check-timing-model (the miss below), and ``make equivalence-final`` proved the final netlist; ``make signoff`` ended with status 2. The layout is revc-1's byte for byte
   * - ``signoff run signoff/portia_lsc.toml --release`` (run release-6)
     - SIGNOFF PASS, 29 checks passed, the same five not applicable; exit status 0. The bars take no row of the project's own checks from ``signoff/pending``, so they do not make the release signed off
   * - ``make checks`` and ``make equivalence-final`` on revc-1
     - every check passed but check-timing-model, whose SS views of both modes give ``m_stat_tready`` 6.40 ps less setup slack than flat timing against its 5 ps bound; the equivalence checker proved the final netlist equal to the RTL

Figures
~~~~~~~

The figures come from signoff-14 and ``make checks`` on run revc-1, and ``runs/revision_c.rst`` gives them and sets them against release 1.4 with the limit of the grade: the routed layout meets setup at SS down to about 788 ps, and the worst path is search lane 0's squared hue step.

Open items
~~~~~~~~~~

``signoff/pending`` listed check-timing-model (-6.40 ps at the setup of ``m_stat_tready`` at SS against its 5 ps bound, the view being the pessimistic side), so release 2.0 is not signed off, although ``--release`` passed, since its bars take no row of the project's own checks. No testbench item is open, and ``tb/pending`` is removed, since sign-off keeps one list of open items. The other open items are those of the README: the repair classes, which the mesh write data copies would have cut but which are about those of release 1.4, and the unit regions that were not tried; stream-out's rate against the NoC side with lines shorter than 32 blocks (DR-37); the hold margin of the global-route estimate; and the kit limits (black-box macros in DRC and LVS, typical-only macro views, one RC set).

Views
~~~~~

``make views`` writes the hand-off views of revision C into ``build/views``: GDS, LEF, the netlist, SPEF and Liberty for SS, TT and FF, the functional and shift SDC, the shift-mode Liberty, and ``portia_lsc.spares.csv``. The functional Liberty and SDC time ``pix_clk`` at 800 ps (integration notes, section Hand-off views).

Release 1.4 (statistics switch)
-------------------------------

Release 1.4 of Portia-LSC adds the statistics switch to revision B as a metal-only ECO on revision B's routed database. It is rebuilt from its release commit, 8628c70, where the files named below stand. CONTROL bit [1], STATS_OFF, with shadow and active copies like BYPASS, stops the block records of the frames that start with it set, while correction, statistics, search and the best-candidate record go on (specification, section Statistics switch; interface, sections Register write, Record order and Resets). Revision B's RTL, constraints and limits are frozen and ``make`` still rebuilds revision B from its own scripts. The RTL, model, testbench, self-test and run-list changes are patches in ``eco/eco2/``, which ``make`` applies to a copy in ``build/eco2/src``. ``make signoff`` builds revision B and the ECO and signs off both configurations with the project's checks on both layouts, and ``signoff run signoff/portia_lsc_eco2.toml --release`` applies the release bars to the ECO.

Changes from release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~

- The statistics switch in the documents, reviewed before its RTL was written (DR-31 to DR-36).
- 27 registers and their logic wired into 114 spare cells of 32 groups, with seven pins of the routed netlist moved and five spare flops' clock pins moved to other leaves; no cell added, removed, resized or moved (``runs/eco2.rst``, ``eco/eco2/mapping.py``).
- The ECO's sign-off configuration ``signoff/portia_lsc_eco2.toml`` with the frozen table (base layers, ports, pins, pin order, outline, clock tree with the five flops as exceptions) and the goals of no cell change and of release 1.1.
- The ECO's checks: check-spares with the list of used spares, the masks and DEF against revision B, the switch's reset on the RTL and on the netlist's spare flops, and the direct equivalence proof of the ECO's netlist (``make eco2-checks``, ``make eco2-equivalence``). The hand-off views mark each used spare.
- Revision B's testbench gained the DR-30 case and a row ending before its frame's load (lines and branches now 100% covered); revision B's RTL did not change.

Verdicts
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Run
     - Verdict
   * - ``make signoff`` at 8628c70 (run release-5)
     - revision B: SIGNOFF PASS, 29 checks passed (the record of figures among them), frozen, antenna, rebuilt, levels and faults not applicable, then ``make checks`` and ``make equivalence-final`` passed; the ECO: SIGNOFF PASS, 30 checks passed (frozen, goals and record among them), antenna, rebuilt, levels and faults not applicable, then ``make eco2-checks`` and ``make eco2-equivalence`` passed; ``make signoff`` ended with status 0
   * - ``signoff run signoff/portia_lsc_eco2.toml --release`` (run release-5)
     - SIGNOFF PASS, 30 checks passed, the same four not applicable; exit status 0

The run rebuilt revision B's layout of run revb-4 and the ECO's layout of run eco2-2 byte for byte, so its figures equal those of signoff-11 and signoff-13 and of the README.

Figures
~~~~~~~

The figures come from run signoff-11 and ``make eco2-checks`` on run eco2-2, and ``runs/eco2.rst`` gives them and sets them against release 1.3.

Open items
~~~~~~~~~~

Nothing is on the pending list of sign-off. ``tb/pending`` lists revision B's testbench run unchanged on the ECO's netlist, which fails three of its twelve runs because their CONTROL words carry bit 1 (DR-31). The other open items are those of the README: the changed metal masks, the five moved clock pins and the renamed copy that the direct proof needs, the spare distance after the ECO (59.37 um), the hold margins, and the kit limits (black-box macros in DRC and LVS, typical-only macro views, one RC set).

Views
~~~~~

``make eco2-views`` writes the views of release 1.0's list from the ECO's routed database into ``build/eco2/views``, among them ``portia_lsc.spares.csv`` with a ``used`` column. The integration notes, section Spare cells, say how a later metal-only ECO uses the spares that are left.

Release 1.3 (revision B)
------------------------

Release 1.3 of Portia-LSC is revision B of the block, at commit 4f9f76f, from which it is rebuilt. Release 1.2's sources are the block's own, DR-26 is fixed in the RTL, and spare cells are designed into the layout. The block is rebuilt from synthesis by ``make signoff`` from a clean checkout and released by ``signoff run signoff/portia_lsc.toml --release``. The RTL of revision B is frozen at commit beb7d61, and the outline of the first RTL freeze (commit 8545bb1) is held.

Changes from release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~

- The correction bypass (CONTROL at 0x04, BYPASS in bit 0) is in the RTL, model, testbench and tests themselves. The patches in ``eco/eco1/``, the ECO's sign-off configuration with its limits, its make targets, its CI steps and the functional patch scripts are retired; release 1.2 is rebuilt from commit 634a374.
- DR-26: every best-candidate record carries its own frame's settings, frame number and BYPASS bit, for any frame length and after ``pix_rst_n``. A frame whose settings cannot be loaded before its camera's next start of frame is taken gets no record and is counted as dropped (specification, section Search; interface, sections Best-candidate record and Operating rules). ``stat_frame_end`` marks a frame's own end only (DR-30).
- mesh_written also counts a mesh write between a frame's start and the search's load (DR-27).
- Spare cells: 69 groups of a scan flop, two AO22, two NAND2, two NOR2, three inverters, a buffer and a tie cell, placed after global placement where the logic is and locked, with every register within 15.74 um of a complete group (specification, section Spare cells). The project's check-spares holds them, the equivalence checker's test on a netlist with a spare wired in shows that they do not weaken the proof, and the views carry ``portia_lsc.spares.csv`` (integration notes, section Spare cells).
- The flow: setup repair in small steps behind the clock tree, the ECO stage's limits repaired before setup and once more on the routed wires, and the layout picture with the spare groups framed (``runs/revision_b.rst``).
- The testbench: run ``short_frames`` and new sections of ``config_mid_frame``; the two seeds of ``mixed_random`` run in one simulation, since sign-off allows twelve runs.
- ``make signoff`` ends with ``make equivalence-final``, the equivalence checker's proof of the final netlist against the RTL.

Verdicts
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Run
     - Verdict
   * - ``make signoff`` at 4f9f76f (run release-4)
     - SIGNOFF PASS, 29 checks passed (the record of figures among them), frozen, antenna, rebuilt, levels and faults not applicable; ``make checks`` then passed every check, the spare cells and the timing models of both modes included, and ``make equivalence-final`` proved the final netlist equal to the RTL, so ``make signoff`` ended with status 0 after 54 minutes
   * - ``signoff run signoff/portia_lsc.toml --release`` (run release-4)
     - SIGNOFF PASS, 29 checks passed, the same five not applicable; exit status 0

The run rebuilt the layout of run revb-4 byte for byte (``7_eco.def`` and the final netlist), so its figures equal those of signoff-9 and signoff-10 and of the README.

Figures
~~~~~~~

The figures come from run signoff-9 and ``make checks`` on run revb-4, and ``runs/revision_b.rst`` gives them and sets them against release 1.2.

Open items
~~~~~~~~~~

Nothing is on the pending list. These stand open or are stated for the integration:

- No testbench run is shown to hold a single-beat frame whose start of frame ends an open frame of the same camera (DR-30), and the 21-cycle boundary of the lost-record rule rests on the review's sweep, since the testbench bounds the rule by the interface's 16 and 32 cycles.
- Spare flops are clocked from ``pix_clk`` regions; a fix that needs a ``noc_clk`` register moves a spare's clock pin in metal. A metal-only ECO must rename the spares that it uses or list them for check-spares.
- The worst hold slack inside the block is +3.7 ps at FF (the hold margin on this layout is in ``runs/revision_b.rst``).
- The estimates and kit limits of release 1.0 stand: black-box macros in DRC and LVS, typical-only macro views, one RC set.

Views
~~~~~

The views of release 1.0 below, written by ``make views`` from revision B's routed database, with the spare-cell list ``portia_lsc.spares.csv`` beside them.

Release 1.2
-----------

Release 1.2 of Portia-LSC is the block at commit 634a374, and it is rebuilt from that commit: from revision B on, ``main`` holds neither its patches nor its ECO's configuration, targets and CI steps. It adds the correction bypass, CONTROL at address 0x04 of each camera with BYPASS in bit 0, to release 1.1 as a functional ECO on release 1.1's routed database. The frozen RTL, constraints, testbench and model of release 1.1 stay as they are, and ``make`` still rebuilds release 1.1's database from its own scripts. The changes to the RTL, model, testbench and tests are patches in ``eco/eco1/``, which ``make`` applies to a copy in ``build/eco1/src``. At that commit ``make signoff`` builds both releases and signs off both configurations, then ``signoff run signoff/portia_lsc_eco1.toml --release`` applies the release bars to the ECO. Release 1.2 is not signed off by the specification's definition, which asks for one ``make signoff`` run in which sign-off ends SIGNOFF PASS and every project check passes: sign-off passed on both configurations, but the equivalence checker's direct proof of the ECO's final netlist ended undecided, so ``make signoff`` ended with status 2.

Changes from release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~

- CONTROL (0x04), shadow and active copies for each camera, reset 0, with BYPASS in bit 0 (specification, section Correction bypass; interface, section Register write). A bypassed frame leaves with unit gain after the same 12 cycles, the search scores it with unit gain as the reference, and its best-candidate record carries BYPASS in bit [10]. Address 0x04 is no longer ignored, so a packet that writes a whole register image must carry the intended CONTROL word there.
- The ECO stage (``make eco1``): synthesis of the patched RTL, the patch of 45 changed and 19 new registers (``flow/eco_patch.py``), placement of the new cells in free sites with every start cell held, clocks from existing leaf nets, the new flops in the nearest scan chains, and incremental routing and repair of the touched nets in the timing ECO's script (``runs/eco1.rst``).
- The sign-off configuration ``signoff/portia_lsc_eco1.toml`` with the same limits, a frozen table on release 1.1's routed database and the ECO's goals: no start cell moved beyond those resized, at most 1,000 cells added, and release 1.1's goals on standard-cell power and area.
- Shift-mode timing models for each corner, and every model written without the case analysis on ``scan_en``, which the model writer had taken into the hold arc of ``m_stat_tready`` (integration notes, section Hand-off views). These apply to the views of both releases.

Verdicts
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Run
     - Verdict
   * - ``make signoff`` at 634a374 (run release-3), release 1.1's configuration
     - SIGNOFF PASS, 29 checks passed, frozen, antenna, rebuilt, levels and faults not applicable; ``make checks`` then passed every check, the timing models of both modes included
   * - ``make signoff`` at 634a374 (run release-3), the ECO's configuration
     - SIGNOFF PASS, 30 checks passed (frozen among them), antenna, rebuilt, levels and faults not applicable; ``make eco1-checks`` then passed every check on the ECO's layout; the ECO's equivalence step proved the resynthesized netlist and ended undecided on the final netlist, so the exit status is 2
   * - ``signoff run signoff/portia_lsc_eco1.toml --release`` (run release-3)
     - SIGNOFF PASS, 30 checks passed, the same four not applicable; exit status 0
   * - ``signoff run signoff/portia_lsc.toml --release`` (run release-3)
     - SIGNOFF PASS, 29 checks passed, the same five as above not applicable; exit status 0

The figures of the release run equal those of signoff-6 and of the README, on the same layout (run eco1-b), and the run rebuilt release 1.1's layout of run final-2 byte for byte.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1 (signoff-5)
     - Release 1.2 (signoff-6)
   * - cells added, removed, resized, moved against release 1.1
     -
     - 252, 67, 36, 2 (goal: at most 1,000 added, none moved beyond those resized)
   * - setup WNS at SS, hold WNS at FF
     - +10.0 ps, +2.9 ps
     - +12.0 ps, +2.85 ps
   * - standard-cell power at full load, TT (sign-off)
     - 15.76 mW
     - 15.81 mW
   * - whole block with the macro estimates
     - 76.98 mW
     - 77.03 mW
   * - standard-cell area
     - 10,001 um2
     - 10,022 um2
   * - static drop VDD, VSS
     - 1.05%, 1.08%
     - 1.05%, 1.08%
   * - clock insertion, skew, slew at SS (check-clock-tree)
     - 317.5, 44.6, 43.5 ps
     - 317.6, 44.2, 44.4 ps
   * - SLVT share, idle share of full load
     - 10.23%, 5.2%
     - 10.27%, 5.1%
   * - scan flops on 8 chains
     - 13,071
     - 13,090

Open items
~~~~~~~~~~

At commit 634a374 ``tb/pending`` lists two misses. The equivalence checker proves the resynthesized netlist of the patched RTL equal to it, but ends undecided on the ECO's final netlist, whose structure is release 1.1's, so ``make signoff`` ends with status 2; sign-off's equiv proves that netlist equal to the resynthesized one, and its rtl check compares it with the patched RTL. The release 1.1 testbench, run unchanged, fails all 11 of its runs on the patched RTL and on the ECO's final netlist, because it writes a random word at 0x04 (design review DR-23).

These stand open or are stated for the integration:

- A frame whose start and end of frame fall on one single-beat line gets its best-candidate record before the search has loaded that frame's settings, which after ``pix_rst_n`` are those from before the reset (DR-26). Release 1.1 behaves the same.
- The worst hold slack inside the block is +2.85 ps at FF. The ECO's own extraction read hold at most 3.60 ps above sign-off on its layout, inside its 5 ps margin.
- The timing models now carry setup and hold arcs on ``scan_en``, which the top holds by its own case analysis in each mode.
- The estimates and kit limits of release 1.0 stand: black-box macros in DRC and LVS, typical-only macro views, one RC set.

Release 1.1
-----------

Release 1.1 of Portia-LSC is the block at commit d9198af. It has the function, interface, outline, views and targets of release 1.0, with the standard-cell power and area cut by the changes below, and is built and released the same way: ``make signoff`` from a clean checkout, then ``signoff run signoff/portia_lsc.toml --release``.

Changes from release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~

- Each word of the statistics FIFO has its own clock gate in the RTL (specification, section Clocks, resets, gating and scan; review rows DR-19 to DR-22).
- Global placement keeps none of its own repair, the placement stage buffers every switching port, and setup repair gives slack beyond its target back for area.
- The layout stages repair hold to 6 ps and the ECO stage to 5 ps on its own extraction, both from a measured correlation with sign-off, and no end that meets the margin is padded.
- Shift mode holds ``pix_rst_n`` and ``noc_rst_n`` inactive.
- The sign-off configuration holds the release 1.1 goals: standard-cell power at most 17.91 mW and cell area at most 10,465 um2.

Verdicts
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Run
     - Verdict
   * - ``make signoff`` at d9198af (run release-2)
     - SIGNOFF PASS, 29 checks passed, frozen, antenna, rebuilt, levels and faults not applicable; ``make checks`` then failed on one item of check-timing-model (below), so the exit status is 2
   * - ``signoff run signoff/portia_lsc.toml --release`` (run release-2)
     - SIGNOFF PASS, 29 checks passed, the same five not applicable; exit status 0
   * - ``make checks`` (run release-2, within ``make signoff``)
     - grade, clock layers, clock tree, Vt share, idle and full-load power, outline, four-state reset, scan shift and abstract pass; the timing models pass at TT and FF and miss at SS on the hold of ``m_stat_tready`` (5.50 ps against a 5 ps bound)

The figures of the release run equal those of signoff-5 and of the README, on the same layout (run final-2).

Figures
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0
     - Release 1.1
   * - standard-cell power at full load, TT (sign-off)
     - 19.90 mW
     - 15.76 mW
   * - whole block with the macro estimates
     - 81.12 mW
     - 76.98 mW
   * - standard-cell area
     - 11,016 um2
     - 10,001 um2
   * - instances, synthesized and routed without fill
     - 49,937 and 81,926
     - 45,764 and 62,336
   * - setup WNS at SS, hold WNS at FF
     - +11.5 ps, +8.2 ps
     - +10.0 ps, +2.9 ps
   * - static drop VDD, VSS
     - 1.06%, 1.09%
     - 1.05%, 1.08%
   * - clock insertion, skew, slew at SS
     - 316.6, 31.5, 42.1 ps
     - 317.5, 44.6, 43.5 ps
   * - idle share of full load
     - 4.9%
     - 5.2%

The run record is ``runs/release.rst``, and ``runs/power_area.rst`` gives the causes and the trials.

Open items
~~~~~~~~~~

No item is on the pending list of sign-off. These stand open or are stated for the integration:

- ``make check-timing-model`` fails at SS on one port: the Liberty view reads the hold of ``m_stat_tready`` 5.50 ps worse than flat timing, against a 5 ps bound (3.85 ps at TT and 3.35 ps at FF). The model writer's arc at that port is 5.7 ps above the path that it stands for at every input transition, so the view is pessimistic and a top that uses it keeps more hold than it needs there.
- The worst hold slack inside the block is +2.9 ps at FF (+8.2 ps in release 1.0). A top that times the block flat can read internal hold a few picoseconds worse than the block alone.
- The estimates and kit limits of release 1.0 stand: black-box macros in DRC and LVS, typical-only macro views, one RC set, functional-mode timing models.

Views
~~~~~

The views are those of release 1.0 below, written by ``make views`` from the routed database of release 1.1.

Release 1.0
-----------

Release 1.0 of Portia-LSC is the block at commit b180d97. It is built from a clean checkout by ``make signoff``, which synthesizes the RTL, runs the layout stages to the ECO stage, writes the hand-off views, runs the whole sign-off and then the project's own checks. ``signoff run signoff/portia_lsc.toml --release`` then applies the release bars. Release 1.0 stays at that commit, and its locked testbench, model and limits are those of release 1.1.

Verdicts
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Run
     - Verdict
   * - ``make signoff`` at b180d97 (run release-1)
     - SIGNOFF PASS, 29 checks passed, frozen, antenna, rebuilt, levels and faults not applicable; exit status 0
   * - ``signoff run signoff/portia_lsc.toml --release`` (run release-1)
     - SIGNOFF PASS, 29 checks passed, the same five not applicable; exit status 0
   * - ``make checks`` (run release-1, within ``make signoff``)
     - every check passes: grade, clock layers, clock tree, Vt share, idle power, outline, four-state reset, scan shift, timing models and abstract

The run record is ``runs/release.rst``. The figures of the release run equal those of the README, which come from the run signoff-3 on a layout built from the same scripts and RTL.

Open items
~~~~~~~~~~

No item is on the pending list. The following are estimates or limits of the kit, stated here so that the integration can weigh them:

- The fakeram macros have no layout in the kit. DRC and LVS take them as black boxes, and their GDS cells stay empty.
- The macros have typical Liberty views only, used at every corner with a 10% derate, so every timing figure through a macro is an estimate. Their power is their Liberty power and the specification's estimates of 3 and 2 mW, so the static drop (1.06% on VDD and 1.09% on VSS) is an estimate too.
- The kit's extraction rules hold one RC set, so the three SPEF files carry the same parasitics.
- The timing models cover the functional mode only, and their delay arcs are scaled by the grade's cell derates, which makes the wire share of a late arc slightly pessimistic.
- Global placement's own repair leaves 17,032 buffers in the layout, a class that was not examined further.

Views
~~~~~

``make views`` writes the hand-off to ``build/views`` from the routed database of the ECO stage, and ``make check-views`` checks the timing models against flat timing and the abstract against the database. The section Hand-off views of the integration notes says how each view is built and what a user must know.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - View
     - Files
     - Command
   * - routed database and GDS
     - ``portia_lsc.odb``, ``portia_lsc.def``, ``portia_lsc.gds``
     - ``make views``
   * - netlist
     - ``portia_lsc.v``
     - ``make views``
   * - constraints
     - ``portia_lsc.func.sdc``, ``portia_lsc.shift.sdc``, ``constraints/grade.tcl``, ``grade/grade.tcl``
     - ``make views``
   * - timing models
     - ``portia_lsc_ss.lib``, ``portia_lsc_tt.lib``, ``portia_lsc_ff.lib``
     - ``make views``, checked by ``make check-timing-model``
   * - abstract
     - ``portia_lsc.lef``
     - ``make views``, checked by ``make check-abstract``
   * - parasitics
     - ``portia_lsc_ss.spef``, ``portia_lsc_tt.spef``, ``portia_lsc_ff.spef``
     - ``make views``
   * - derates and limits report
     - ``derates_limits.rpt``
     - ``make views``
   * - clock-tree layer report
     - ``clock_tree_layers.rpt``
     - ``make views``
