Run 16: better tests for the survivors of the second mutant draws
=================================================================

Run 15 left two mutant draws short of the bar over all modules: seed 11
caught 25 of 30 and seed 12 caught 23 of 30. The survivors were repeated on
their own against the bench runs (``mutants/runs/NUMBER.log.cmd`` in the
draw's folder, and a bench built against the draw's mutated netlist). Each
either got a test written from the interface and specification documents, or
was traced to a change that no legal input sequence can bring to a port.
The RTL and the draws are unchanged.

New tests
---------

=============  ==============================================================  ================================
Survivor       Test                                                            Caught by
=============  ==============================================================  ================================
12/33          Every run checks that the final reference and original beats    every stream run (the draw names
               of a CU are taken only once the previous CU's result has        ``backpressure``)
               appeared (at most two cycles ahead of it). The mutant took the
               final original beat 500 to 8,000 cycles early.
12/0           The memory models take ``+fakeram_coupling_address=A``, with    ``mbist``, coupling run (new)
               which bit 1 of word A stores the complement of bit 0. Only the
               solid and row stripe backgrounds see it. A new ``mbist`` run
               expects all 20 fail bits.
12/98          The ``mbist`` run requests a second BIST after its core reset   both ``mbist`` runs
               and expects the same BIST_CYCLES as the first test.
12/20          ``crossing`` adds a ring reset with no command in flight,       ``crossing``
               after an odd number of transfers whose last one was the BIST
               request. The core end must not run it again.
12/6           ``ring`` reads ID and CU_COUNT in turn 600 times, each with     ``ring``
               ``ring_clk`` placed a step of 1/600 of the clk period later
               against ``clk``. The mutant returned the previous read's data
               at 5 of the steps.
11/16          ``reset`` ends with both resets in test mode. The ports must    ``reset``
               open within two cycles of the release, a CU and a register
               read must pass, and a core reset in mid-CU must close the
               ports at its first edge.
=============  ==============================================================  ================================

Writing the crossing case showed a fault in the bench itself. Each crossing
case counted its final RING_STATUS read as a transfer, but the ring node
answers that register without crossing, so from the second case on every
case labelled odd ran after an even number of transfers, and the reverse.
The count is corrected, and the labels now hold.

To stay within twelve runs, the ``edges`` and ``rounding`` cases run in the
``cases`` list, which makes room for the coupling run.

Survivors that change no output
-------------------------------

==============  ================================================================================
Survivor        Reason
==============  ================================================================================
11/3            The write of a scaled entry to row 0, column 0 never happens, because the scale
                step issues only the columns right of the pivot.
11/4, 11/98     A lost reset on a register whose input comes from reset registers
                (``command_access`` of one wrapper, ``stage2_valid`` of the reciprocal). It
                takes the reset value one cycle into the reset, and every reset lasts at least
                20 ns.
11/26           ``return_valid[0]`` resets to 0010. The stale bit reaches the capture stage in
                the first cycles of the next pass, before any fetch is busy, and only overwrites
                a row that the first fetch writes again.
11/8, 12/16     The drain and accumulator gates are not forced open in reset. A closed gate
                there means the unit is empty, its indexes are equal, and the accumulator's sums
                and cost are cleared by the next ``pass_start``. Only a power-up state with
                unequal drain indexes shows it, which no reset can produce. The four-state reset
                check starts from unknown states, but it was not run with these mutants.
12/14, 12/108   The sequencer's ``cu_start`` branch taken in any state. ``cu_start`` only rises
                in IDLE, because the west port holds both final beats until the engine is free.
12/90           The vector update applied on the finishing pass. That pass always has a zero
                update (a zero solve, or the skipped solve of pass 4).
12/94           ``compute_count`` reads 5 instead of 7 while the gradient is inactive. No valid
                leaves the stage then, and the next subblock restarts the count.
12/100          ``norm_shift`` follows ``scan_bits`` in every cycle. It is read only by the
                matrix load, which starts in the cycle after ``scan_valid``, when both forms
                hold the same value.
==============  ================================================================================

Survivor 12/23 (bit 31 of the CU counter stuck in its increment) changes
CU_COUNT only after 2^31 results. No bench run reaches that, and it stays
open.

Results
-------

Commands, from the project's root::

    signoff run signoff/azurite_ame.toml --only design,bench --out /var/cache/azurite_ame/h_mut/bench2 -j 2
    signoff run signoff/azurite_ame.toml --only coverage --out /var/cache/azurite_ame/h_mut/cov2 -j 1
    signoff run signoff/azurite_ame.toml --only mutants --seed 11 --out /var/cache/azurite_ame/h_mut/final11 -j 3
    signoff run signoff/azurite_ame.toml --only mutants --seed 12 --out /var/cache/azurite_ame/h_mut/final12 -j 3
    signoff run signoff/azurite_ame.toml --only mutants --out /var/cache/azurite_ame/h_mut/final_default -j 3
    signoff run signoff/azurite_ame.toml --only gatesim --out /var/cache/azurite_ame/h_mut/gatesim -j 3

==============  =====================  =====================  ===================
Draw            All modules, before    All modules, after     Control, after
==============  =====================  =====================  ===================
seed 11         25 of 30, FAIL         26 of 30, PASS         19 of 20 (was 19)
seed 12         23 of 30, FAIL         27 of 30, PASS         16 of 20 (was 15)
default         27 of 30, PASS         27 of 30, PASS         19 of 20 (was 19)
==============  =====================  =====================  ===================

::

    PASS  bench        15 of 15 items passed, 62 s
    figures: bench_cu64_cycles=9058 bench_mbist_cycles=10258
    lines 99.761 % (at least 90), 1669 of 1673 covered
    branches 98.545 % (at least 90), 745 of 756 covered

The eleven runs take 3.1 s of simulation together (``rtl_simulation_s``),
against 1.6 s before, and the workload figure is unchanged at 9,058 cycles.
Every run also passes in the four-state simulator, with the same plusargs,
and on the synthesized and final netlists (``PASS  gatesim  22 of 22 items
passed``), which includes test mode on the scan-inserted netlist.
The default draw keeps its survivors of run 15 (8, 20, 28 and 102), which
this run did not work on.

Open
----

Seed 11 passes with no margin. Its four survivors over all modules are the
equivalent ones above, so a proof that times out on a loaded machine would
fail it again. The bench's README does not yet describe
``+fakeram_coupling_address`` or the merged ``cases`` run. The phase sweep
catches survivor 12/6 at 5 reads within a window about ten steps wide (about
0.017 ns), so it rests on the bench's clock periods and needs finer steps if
they change.
