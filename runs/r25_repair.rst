Run 25: the repair of three RTL faults
======================================

Run 25 made release 1.1's patched sources the project's own, repaired three
faults of the RTL that were found at the ports of release 2.1, and ran the
function checks on the result. The layout and its sign-off are run 26.

Sources and settings
--------------------

The saturation flag's patches were applied to ``rtl/``, ``tb/``, ``model/``
and ``tests/``, the cases regenerated, and release 2.1's layout settings made
the flow's only ones (commit da7a58f). To show that nothing else moved, that
tree was built from an empty folder with ``make final NUM_CORES=8`` before any
repair, in about 15 minutes. Its final DEF and GDS equal release 2.1's by
SHA-256 (``runs/r24_layouts.sha256``)::

    34d033649995ce03...  build/final/azurite_ame.def
    2902fbbdd8e57068...  build/final/azurite_ame.gds

The faults
----------

============================ ============================================= ==================================
Fault                        Cause                                         Test
============================ ============================================= ==================================
Descriptor run over by a     ``desc_ready`` is one register behind         ``test=bist_race``, first part
BIST                         ``bist_close`` and ``block_idle`` one behind
                             ``loading``, so the controller left its wait
                             state on an idle value formed before a
                             descriptor taken at either of the two edges
                             after the request showed
Subblock vector rounding     ``(t + 64) >> 7`` rounds a positive tie up;   case ``vector_ties`` in
                             VVC rounds it toward zero                     ``test=cases``
``BIST_STATUS`` gap          running fell at the edge of the done pulse,   ``test=bist_race``, second part
                             and the done bit was set one edge later       (``test=bist_status`` alone)
============================ ============================================= ==================================

Each test was run on the RTL before its repair, with the simulator, and
failed:

* ``bist_race`` failed at descriptor offsets 14 and 15 after the bench drives
  the write's last ring byte (11 and 12 cycles after the byte is sampled), at
  each of the three ``ring_clk`` phases when every offset is run at each. The
  CU returned ``0800000000000000fff8001afff40014`` in place of
  ``20000cc900000000ffe9002affe50021`` (one pass, cost 0, its own vectors),
  its prediction beats were 0, and 209 west beats were taken while
  ``BIST_STATUS`` read running. The second part failed at 2 of its 80 steps,
  whose reads gave ``2 0 1``.
* ``vector_ties`` failed with 1,944 errors. Its first CU, the 16x16
  6-parameter CU with ``v1 = (4, 0)`` on its own VVC prediction, gave
  ``6001430e0000fffe000000020000fffe``: four passes, ``v0x = -2``,
  ``v1x = 2``, ``v2x = -2`` and cost 82,702 on the bench's window, where the
  model gives one pass, the vectors sent and cost 776.

On the repaired RTL every bench run passes, under the simulator and under
Verilator. The front unit bench, the control and infrastructure unit benches
and the solver's unit bench pass. Nine scratch mutants of the new vector stage
(no limit guard, no centre round-up in x or y, no carry into the sample,
half-up rounding and others), which were not committed, were all caught by
``vector_ties``.

Where the faults also lay
-------------------------

The rounding rule was in every point of the vector stage, the centre vector
that places the window included, in the model, in the bench's own vector stage
and in the front unit bench's cases, and in no other RTL file. The BIST
controller's late idle decision was the only path by which a west transfer
could pass once the test had started. ``ref_ready`` and ``orig_ready`` open
only while a loading CU is counted in ``block_idle``, and the hand-overs from
loading to start, engine, result and drain leave no idle cycle. The done-bit
gap had a second form: a request in the cycle of the done pulse left done
set through the whole new test, with ``BIST_FAIL`` and ``BIST_CYCLES`` not
yet final. The clear now wins over the set. Requested to running had no gap.

Figures that moved
------------------

==================================== ============ ============
Figure                               Before       After
==================================== ============ ============
Cycles ``desc_ready`` stays closed   10,258       10,260
around a BIST (bench)
``BIST_CYCLES`` (bench)              10,252       10,252
Worst latency, 64x64 CU (bench)      9,058        9,058
Cells after synthesis                121,248      119,676
Registers after synthesis            17,804       17,838
Synthesis's setup estimate           +8 ps        +1 ps
==================================== ============ ============

The 34 added registers are vector stage bits that the rounding now reads: 22
low bits of the centre sums and 12 low bits of the row and point sums. A
synthesis of the vector stage alone at SS gave 290.9 um2 in place of 262.8
um2, and 126 ps of setup slack into the window column in place of 224 ps. A
first version that incremented the vector after the limit missed setup into
the window row by 11.8 ps, so the round-up enters the existing sums as a
carry.

Function checks
---------------

``signoff run signoff/azurite_ame.toml --only lock,design,bench,coverage,mutants
-j 4`` on the repaired tree::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 6 s
    PASS  bench        16 of 16 items passed, 139 s
    PASS  coverage     3 of 3 items passed, 142 s
    PASS  mutants      2 of 2 items passed, 640 s
    figures: bench_cu64_cycles=9058 bench_mbist_cycles=10260

The default mutant draw caught 27 of 30 and 19 of 20 in control logic, with
the four survivors that the README lists. The bench has 12 runs, the
command's limit, so the two BIST faults share one run.

The second draws were run again on this RTL (``signoff run
signoff/azurite_ame.toml --only mutants --seed N -j 4``, at commit e299856,
whose RTL and bench are this run's):

====== =========================== ===========================
Seed   All (bar 26 of 30)          Control logic (bar 14 of 20)
====== =========================== ===========================
11     25 of 30, fails             passes
12     27 of 30, passes            16 of 20, passes
====== =========================== ===========================

Seed 11 fails as it did on release 1.1's RTL. Its survivors are the solver's
scale-overflow test (``ame_solver.sv`` line 379), which no port reaches and
the solver's unit bench catches (``make unit-solver``), a solver matrix load
term, a macro wrapper's reset, the drain gate's reset term and a constant bit
of the gradient unit's return register. None is in code that this repair
changed, and none was given a new test here.
