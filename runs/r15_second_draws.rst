Run 15: second draws of DRC and mutants on the final layout
===========================================================

Run 15 rebuilt the final layout from an empty build folder on a new machine,
with ``make final NUM_CORES=8`` on commit 2a0364f (the flow took 7 min 47 s),
and judged further draws of DRC windows and mutants on it. The layout is the
one of runs 13 and 14: the capture timing of the new layout repeats run 14's
figures to the tenth of a picosecond, and the synthesized netlist is the same
file (SHA-256 ``2629d986...43bc``) before and after the store assertion
change. GDS SHA-256: ``ff500ca6...3941f``.

Commands, each from the project's root and each in the background at once::

    signoff run signoff/azurite_ame.toml --only drc --seed 11 --out build/draws/drc_seed11 -j 2
    signoff run signoff/azurite_ame.toml --only drc --seed 12 --out build/draws/drc_seed12 -j 2
    signoff run signoff/azurite_ame.toml --only drc --seed 13 --out build/draws/drc_seed13 -j 2
    signoff run signoff/azurite_ame.toml --only drc --seed 14 --out build/draws/drc_seed14 -j 2
    signoff run signoff/azurite_ame.toml --only mutants --seed 11 --out build/draws/mutants_seed11 -j 2
    signoff run signoff/azurite_ame.toml --only mutants --seed 12 --out build/draws/mutants_seed12 -j 2

DRC
---

=====  =================  =======  ===========  ===================
Seed   Windows judged     Verdict  Violations   Stock markers
=====  =================  =======  ===========  ===================
11     150 of 748         PASS     0            99,241 in 13 rules
12     150 of 748         PASS     0            96,956 in 12 rules
13     150 of 748         PASS     0            96,655 in 14 rules
14     150 of 748         PASS     0            93,101 in 13 rules
=====  =================  =======  ===========  ===================

Every draw ran 258 rules, found no wire, via, pin or cell of the database
missing from the GDS, and no violation in a judged rule. With the default
draw of run 14, five draws of 150 windows were judged. The report names the
count of windows but not which ones, and the window files of a draw all
carry the die's extent, so the share of the die judged at least once over
the five draws was not determined. It lies between 150 and 748 windows (20%
to 100%). This stays open.

Mutants
-------

Both draws FAIL the mutant bar of 85% over all modules. The control-logic
bar of 70% passed in both.

=====  =======================  ===========================  =======
Seed   All modules (85%)        Control logic (70%)          Verdict
=====  =======================  ===========================  =======
11     25 of 30 (83.3%)         19 of 20 (95%)               FAIL
12     23 of 30 (76.7%)         15 of 20 (75%)               FAIL
=====  =======================  ===========================  =======

The default draw of run 14 caught 27 of 30 and 19 of 20, so the default draw
overstates what the benches catch. Survivors, from the command's notes::

    seed 11  3   ame_solver.sv:388 matrix load condition stuck at 0
    seed 11  4   ame_sram_wrapper.sv:44 a macro wrapper's reset stuck at 1 (command_access)
    seed 11  8   azurite_ame.sv:217 '!core_rst_n' stuck at 0 in drain_enable
    seed 11  16  ame_reset_sync.sv:23 test_mode stuck at 0 at the reset bypass gate
    seed 11  26  a constant bit inverted in the gradient's return_valid memory write
    seed 11  98  ame_reciprocal.sv:253 reset stuck at 1 for stage2_valid
    seed 12  0   ame_mbist.sv:134 bist_command[3] stuck at 1
    seed 12  6   ame_ring_node.sv:231 response_sync stuck at 0 in response_event
    seed 12  14  ame_sequencer.sv:107 'cu_start' match stuck at 1 (pass_start)
    seed 12  16  azurite_ame.sv:215 '!core_rst_n' stuck at 0 in accumulator_enable
    seed 12  20  ame_sync.sv:14 ring reset synchronizer stage 0 stuck at 1
    seed 12  23  ame_register_block.sv:154 cu_count bit 31 stuck at 0 in the increment
    seed 12  33  ame_west_port.sv:146 '!orig_done' stuck at 0 (orig_final_held)
    seed 12  90  ame_sequencer.sv:155 '!finish_now' stuck at 1 (cu_v0x)
    seed 12  94  ame_gradient.sv:321 compute_count[1] stuck at 0
    seed 12  98  ame_mbist.sv:148 '!rst_n || state == ENTER' stuck at 0 (bist_cycles)
    seed 12  100 ame_solver.sv:170 scan_valid stuck at 1 (norm_shift)
    seed 12  108 ame_sequencer.sv:107 'cu_start' match stuck at 1 (region_end)

None of these has a better test yet, and none was shown to change no output.
Several are resets and enables that a test from a known state does not reach
(a reset stuck inactive, the test-mode pin of the reset bypass held at 0, a
32-bit CU counter's top bit), and several are in control paths that the
benches should catch (the sequencer's CU start, the MBIST command and cycle
counter, the ring node's response event). Each is an open finding, listed in
the README's weaknesses.

Outline goal and function checks
--------------------------------

On the same layout and commit 8b39122 (the store assertions guarded by the
reset)::

    signoff run signoff/azurite_ame.toml --only size,placement,bench,goals --out build/so_goals -j 4
    signoff run signoff/azurite_ame.toml --only lock,design,bench,coverage,mutants --out build/so_function -j 4

::

    PASS  goals        3 of 3 items passed, 0 s
    figures: bench_cu64_cycles=9058 bench_mbist_cycles=10258 synth_cells=1.1915e+05 die_area_um2=72702 core_area_um2=70328 cell_area_um2=20159

The goals check passes with the outline goal (72,702 of at most 72,703
um2). The function checks (lock, design, bench, coverage and the default
mutant draw) pass with the guarded assertions, with the default draw's
survivors unchanged (8, 20, 28 and 102).

What was not run
----------------

No whole sign-off was run on this machine in this run, so the release run
and the views were not run here.
