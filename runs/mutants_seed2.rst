Mutants of the seed-2 draw
==========================

The default draw of the sign-off's mutant check (seed 1) was caught whole, but the draw with ``--seed 2`` left three control mutants alive at commit 4657caf::

    note: survivor 94 (control): rtl/portia_lsc.sv:330: u_input.mesh_write stuck at 1 in 'beat_valid | mesh_write', in the logic of correct_busy
    note: survivor 97 (control): rtl/portia_search_gain.sv:95: u_search.g_lane[1].u_lane.u_gain.granted inverted as the condition of 'if (granted) begin', in the logic of u_search.g_lane[1].u_lane.u_gain.flight_column_odd
    note: survivor 110 (control): rtl/portia_search.sv:565: u_search.select_final inverted as the condition of 'if (select_final) begin', in the logic of u_search.best_row_skipped

Two are now caught by the testbench and the third is proved to change no output. The memory clock gates of commit cb3d25c shifted the numbering by one, so the same three changes are 93, 96 and 109 in the runs after it.

Mutant 94 holds the correction clock gate open. Every valid beat is still exact, but between beats the correction pipeline keeps taking the input bus, so ``m_pix_tdata``, ``m_pix_tuser`` and ``m_pix_tlast`` move while the gate of the design holds them. The testbench compared ``m_pix`` only with ``m_pix_tvalid`` high and drove the bus still between beats, so the mutant's idle values, constant after a few cycles, were never judged. Since an output counts in every cycle, the stream checker now requires all of ``m_pix`` to hold from the 17th cycle after the last ``s_pix`` handshake or ``pix_rst_n``, which leaves 4 cycles beyond the point at which the design closes the gate. Every run but the workload drives random data, user and last bits on the bus while ``s_pix_tvalid`` is low, from a generator of its own so that the stimulus is unchanged. The workload keeps the bus still, because its blanking window gives the idle power. The mutant fails 10 of the 11 runs in a scratch build, and in the sign-off run ``reset_alone`` with::

    m_pix changed 17 cycles after the last s_pix handshake or reset: tdata 3a712369 tuser 7 tlast 1 tvalid 0, was 25841771 4 1 0

Mutant 110 loads ``best_row_skipped`` in every cycle except the one that selects the record, so a waiting best-candidate record takes the flag of whichever camera the search would select next. That camera differs only when a lower-numbered camera's frame ends while the record waits behind a row stream-out, which no run did. ``search_contention`` now repeats its scenario of two records waiting together, with the order reversed: camera 2's record, with its second row skipped, is selected first and waits behind camera 0's stream-out while camera 1's frame ends 16 cycles later. The mutant fails with::

    best-candidate record rows differ
      got      camera 2 best frame 4 lane 1 score 170288 rows 1 mesh_written 0 row_skipped 0 ...
      expected camera 2 best frame 4 lane 1 score 4379425 rows 2 mesh_written 0 row_skipped 0 ...

Mutant 97 loads ``flight_column_odd`` of lane 1 in every cycle without a grant instead of at the grant. The register is read as valid data only when the lane's node words return, three cycles after the grant, and by then it holds the column parity of the cycle before the return. That equals the parity at the grant, because the lane's next coordinate starts with its own grant and takes two cycles, and the lane is never granted twice within four cycles. In every other cycle the mutant changes only pipeline stages whose valid bit is low. No run can see it, so it is proved with ``make mutant-proofs`` (``scripts/prove_mutant.py``, include ``tests/mutants.mk``). The miter holds the search unit and its mutated copy, with one mesh store answering the original. Every input of the search unit and of the mesh store, the macros' read data, the reset and the look-ahead enable are free in each cycle. The registers on ``search_clk`` and ``mesh_clk`` are written only in cycles in which ``portia_lsc`` opens those root gates. The rest of ``portia_lsc`` sees the search unit only through its outputs, so equal outputs in every cycle mean equal outputs of the block. The proof has two steps: property-directed reachability (ABC ``pdr`` after register correspondence) proves that the two registers agree whenever the lane's data is valid, and then k-induction (SymbiYosys, smtbmc with z3, depth 2) proves every output of the search unit equal in every cycle, assuming that invariant. The induction also proves 33 lemmas for the lane's stages, each equal when its valid bit is set, and the equality of the other 343 register pairs::

    invariants: Property proved.  Time =     0.41 sec
    outputs, induction: summary: successful proof by k-induction.
    PROVED mutant 97 of the draw with seed 2 changes no output of the search unit

The proof took 5 to 12 minutes on one core, and ``make mutant-proofs`` at commit 0852e31 proved it again in 6 minutes. ``make mutant-proofs-selftest`` runs the same proof on two mutants that change an output, and both are refused: mutant 110 in the bounded check after the failed induction, and lane 1's node column parity inverted in the invariant step::

    FAIL mutant 110 of the draw with seed 2: an output or a lemma differs
    FAIL mutant 97 with the node column inverted instead: the invariants do not hold, first in cycle 16

.. list-table::
   :header-rows: 1

   * - Draw
     - Commit
     - All modules
     - Control logic
     - Survivors
   * - seed 2, before
     - 4657caf
     - 30 of 30
     - 17 of 20
     - 94, 97, 110
   * - seed 2, after
     - 94e7150 and these changes
     - 30 of 30
     - 19 of 20
     - 96 (proved)
   * - seed 1, after
     - 94e7150 and these changes
     - 30 of 30
     - 20 of 20
     - none

After the changes every run passes (15 of 15 bench items, 11 runs, 2.7 s of simulation), and coverage is 99.78% of lines (906 of 908) and 99.74% of branches (380 of 381).

The sign-off still lists mutant 96 as a survivor, since its own proof of about a minute stays undecided; the bars of 26 of 30 and 14 of 20 are met either way. The proof starts from all registers at zero, as the sign-off's own proofs do, and holds ``scan_en`` low. With the new checks every run also passes on the synthesized and the final netlist from four starts each (sign-off's gatesim, 22 of 22 items), and the default draw is caught whole (30 of 30 and 20 of 20).

On the RTL of revision B (release 1.3), at commit ab44884, the draw with ``--seed 2`` caught 30 of 30 mutants and 19 of 20 control mutants, with three others proved equivalent and one set aside by rule. The one survivor is again the inverted ``granted`` of ``rtl/portia_search_gain.sv`` in the logic of ``flight_column_odd`` (number 96 of this draw), and ``make mutant-proofs`` proved it to change no output of the search unit in 6.5 minutes, while ``make mutant-proofs-selftest`` saw both bad mutants refused::

    PROVED mutant 97 of the draw with seed 2 changes no output of the search unit
    mutant-proofs-110-selftest: the bad input was refused: FAIL mutant 110 of the draw with seed 2: an output or a lemma differs
    mutant-proofs-column-selftest: the bad input was refused: FAIL mutant 97 with the node column inverted instead: the invariants do not hold, first in cycle 18

The proof's case file keeps the mutant's number in release 1.1's draw (97); its replace text is the same line.

Release 3.1 (the statistics unit's repair, commit e493ada) changed both draws. A run of the default draw on the repaired RTL, started before the runs ``short_last_block`` and ``best_order`` joined the run list, left one control mutant alive::

    note: survivor 29 (all): rtl/portia_stats.sv:372: the value after 'if (accumulate && (queue_valid || !head_free)) begin' stuck at 0, in the logic of u_stats.queue_first

It keeps the second slot's first-accumulation flag from loading, and no run of the old list brought two block ends one cycle apart. With the two runs in the list (commit 927f416) the default draw is caught whole, 30 of 30 and 20 of 20 with one proved equivalent by the sign-off and one set aside by rule. The draw with ``--seed 2`` caught 30 of 30 and 18 of 20 control mutants, with two others proved equivalent, and two survive::

    note: survivor 97 (control): rtl/portia_search_gain.sv:96: u_search.g_lane[1].u_lane.u_gain.granted inverted as the condition of 'if (granted) begin', in the logic of u_search.g_lane[1].u_lane.u_gain.flight_column_odd
    note: survivor 100 (control): rtl/portia_mesh_store.sv:102: 'read_request | write_request | search_read_request | read_done' stuck at 1 in 'read_request | write_request | search_read_request | read_done | search_done', in the logic of u_mesh_store.busy

Survivor 97 is the inverted ``granted`` of before, and ``make mutant-proofs`` still proves it, with the miter now comparing the search unit's two new outputs. Survivor 100 holds the mesh store's busy high, so the mesh region's root gate never closes. That costs power in blanking and changes no port, so no run can catch it. ``make mutant-proofs`` now also proves that it changes no output of the mesh store but busy (``tests/mutant_mesh_miter.sv``): two stores, each on its own gated clock with the enable of ``portia_lsc``, whose memories return the same words and are checked to see the same accesses in the same cycles, compared in every cycle from all registers at zero with free inputs. ``make mutant-proofs-selftest`` adds the same term stuck low, which closes the gate on a pending read and must be refused. The proofs' closing lines, in the run of commit e8eda22::

    PROVED mutant 97 of the draw with seed 2 changes no output of the search unit
    PROVED mutant 100 of the draw with seed 2 changes no output of the mesh store except busy
    mutant-proofs-busy-low-selftest: the bad input was refused: FAIL mutant 100 with the term stuck at 0 instead: an output, a lemma or a macro access differs, see /var/cache/portia/build/mutant_proofs/mutant_100_stuck_low/outputs
