Run 13: a 15 ps hold ECO margin, and a workload that the power check could not find
====================================================================================

Run 11 held hold at FF by 7.3 ps, and the sign-off command's closing notes find
flat timing at a top 4 to 6 ps worse on hold inside a block than the block
alone. Trials on copies of run 12's routed database with the hold ECO margin
at 12 and 15 ps (``signoff run --only slack,electrical``) read 9.6 and 11.8
ps at FF, for 238 and 1,738 delay cells. At 12 ps the worst path moved to an
SRAM address pin, whose hold sign-off reads 2.4 ps worse than the router.
Commit bbce476 took 15 ps.

The same run also carried commit 5162c5c, which makes the bench's workload
run compare its worst latency with ``+expect_cu64_cycles=9058``, for mutant
100. That renamed the run to ``test=workload,expect_cu64_cycles=9058``.

``make signoff SIGNOFF_FLAGS=--release`` ran in a fresh clone of bbce476 with
an empty build folder, beside the locked limits, at 8 threads for the flow
and ``-j 4`` for the sign-off. The flow took 8 minutes and the sign-off 83.

The flow
--------

::

    eco: 150691 instances, 3560 nets routed again
    eco: 0 router violations, 0 antenna violations
    final: setup slow WNS 16.1 ps TNS 0.0 ps, hold fast WNS 14.4 ps TNS 0.0 ps, hold slow WNS 25.9 ps, 334561 instances, area 40087 um2

Against run 12: 1,738 more delay cells (all 1,738 endpoints within 15 ps got
one), 126 um2 more cell area in the flow's count, and hold at FF 14.4 ps
instead of 8.0 in the flow's report.

The sign-off
------------

::

    ERROR power        0 of 1 items passed, 482 s
            error run: power.workload is plusargs, or one of the bench's runs: test=workload,expect_cu64_cycles=9058, ...
    ERROR ir           0 of 1 items passed, 482 s
    PASS  slack        54 of 54 items passed, 1631 s
    PASS  drc          3 of 3 items passed, 4450 s
    PASS  mutants      2 of 2 items passed, 4603 s
            note: survivor 8 (all): rtl/ame_accumulator.sv:79: bit 28 of 'pair_sum[p]' stuck at 0, ...
            note: survivor 20 (all): rtl/azurite_ame.sv:212: '!core_rst_n' stuck at 0, in the logic of vector_enable
            note: survivor 28 (all): rtl/ame_solver.sv:138: ... in the logic of u_solver.eliminate_result
            note: survivor 102 (control): rtl/azurite_ame.sv:217: core_rst_n stuck at 0 in '!core_rst_n', in the logic of drain_enable
    FAIL  record       15 of 16 items passed, 0 s
            fail measured: 1 recorded figures were not measured: power_mw
    figures: ... cell_area_um2=20159 wire_length_um=1.0489e+06 period_ns=1.0047 setup_slack_ns=0.024455 hold_slack_ns=0.011826 ...
    SIGNOFF FAIL azurite_ame (not signed off): 26 passed; failed: power, ir, record; not applicable: frozen, antenna, rebuilt, levels, faults

Every other check passed. The power and drop checks did not run: the
configuration still named the workload ``test=workload``, and ``record``
then missed the power figure. Commit d09fb2b names the run as the bench now
names it. The mutant check caught 27 of 30 and 19 of 20 in control logic:
mutant 100 no longer survives.

Slack in ps from sign-off's report (``func`` and ``mbist`` equal):

====== ============ ============ ============ ============ ============ ============
Mode   Setup SS     Setup TT     Setup FF     Hold SS      Hold TT      Hold FF
====== ============ ============ ============ ============ ============ ============
func   +24.5        +246.1       +299.7       +27.0        +19.4        +11.8
shift  +158.3       +372.8       +487.9       +27.0        +19.4        +11.8
====== ============ ============ ============ ============ ============ ============

The worst hold path at FF now runs from ``scan_in[1]`` to a scan input, and
at TT and SS between registers, onto scan inputs.

The ``mbist`` variant and ``make checks-final`` ran after the failure, as
``make signoff`` runs every part, and passed (208.3 mW in ``mbist``, drop
1.87%). The summary:

::

    signoff: summary
      final            pass
      signoff-main     FAIL (exit 2)
      signoff-mbist    pass
      checks-final     pass
    signoff: FAIL in signoff-main
