Run 12: ``make signoff`` at the release bars
============================================

Run 11 passed without the release bars (``--release``), and wrote
``runs/signoff.csv`` instead of comparing with it. Run 12 repeats the whole
``make signoff`` on commit 1ea45f1, which differs from run 11's in the bench
(two more core resets and the ``saturation`` case) and the documents only,
with ``SIGNOFF_FLAGS=--release`` and ``record`` comparing with run 11's
figures.

It ran in a fresh clone with an empty build folder, beside the locked limits,
at 8 threads for the flow and ``-j 4`` for the sign-off, while CI ran on the
same commit in another clone. The flow took 8 minutes, the sign-off 81, the
``mbist`` variant 17 and the project's checks on the final layout 2.

The sign-off
------------

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 47 s
    PASS  design       14 of 14 items passed, 75 s
    PASS  structure    7 of 7 items passed, 79 s
    PASS  grid         7 of 7 items passed, 116 s
    PASS  placement    4 of 4 items passed, 139 s
    PASS  crossings    9 of 9 items passed, 306 s
    PASS  equiv        6 of 6 items passed, 387 s
    PASS  lvs          7 of 7 items passed, 557 s
    PASS  coverage     3 of 3 items passed, 1276 s
    PASS  electrical   19 of 19 items passed, 1749 s
    PASS  parasitics   3 of 3 items passed, 1751 s
    PASS  slack        54 of 54 items passed, 1755 s
    PASS  corners      14 of 14 items passed, 1755 s
    PASS  power        4 of 4 items passed, 1924 s
    PASS  macros       11 of 11 items passed, 2124 s
    PASS  routing      6 of 6 items passed, 2671 s
    PASS  bench        16 of 16 items passed, 2850 s
    PASS  ir           2 of 2 items passed, 2991 s
    PASS  gatesim      24 of 24 items passed, 3589 s
    PASS  rtl          7 of 7 items passed, 4342 s
    PASS  exceptions   3 of 3 items passed, 4699 s
    PASS  constrained  26 of 26 items passed, 4700 s
    PASS  clocks       24 of 24 items passed, 4700 s
    PASS  sdc          33 of 33 items passed, 4701 s
    PASS  drc          3 of 3 items passed, 4769 s
    PASS  mutants      2 of 2 items passed, 4884 s
            note: survivor 100 (control): rtl/ame_interpolator.sv:294: u_interpolator.sum_phase[0] stuck at 1 in 'sum_valid && sum_phase[0]', in the logic of u_interpolator.pred_write_valid
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_cu64_cycles=9058 bench_mbist_cycles=10258 synth_cells=1.1915e+05 die_area_um2=72702 core_area_um2=70328 cell_area_um2=20032 wire_length_um=1.0476e+06 power_mw=228.07 period_ns=1.0047 setup_slack_ns=0.024461 hold_slack_ns=0.007267 ...
    SIGNOFF PASS azurite_ame: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The ``mbist`` variant passed ``power`` and ``ir`` (208.1 mW; drop 1.87% on
VDD and 1.85% on VSS), and ``make checks-final`` passed every own check with
run 11's figures (chains of 1,112 and 1,113 flops, SLVT 19.56%, SRAM-port
slack +567.6 ps as an estimate). The summary line was ``signoff: every part
passed``.

What it showed
--------------

Every figure equals run 11's: the flow repeats exactly at 8 threads, and the
bench changes moved no figure. The mutant check kept the same five survivors
(8, 20, 28, 100 and 102), 27 of 30 and 18 of 20. CI on the same commit passed
all 11 of its checks.

What was not run
----------------

The ``faults`` check had no planted fault to judge. The DRC deck judged 150 of
the die's 748 windows, drawn by the command.
