Run 14: the 15 ps hold margin signed off at the release bars
============================================================

Run 13 built the layout with the 15 ps hold ECO margin, but its power and
drop checks could not find the renamed workload run. Commit d09fb2b names
it, and changes nothing else. Run 14 is ``make signoff
SIGNOFF_FLAGS=--release`` on d09fb2b, in a fresh clone beside the locked
limits, at 8 threads for the flow and ``-j 4`` for the sign-off.

Its build folder was a copy of run 13's, with the sign-off, views and check
results removed. The flow's stages rerun only when their inputs' content
changes, and between bbce476 and d09fb2b only the sign-off configuration and
the records changed, so ``make`` ran no flow stage and signed off run 13's
final layout, the same GDS. Run 13 had built that layout from an empty
folder. The sign-off took about 90 minutes.

The sign-off
------------

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 73 s
    PASS  placement    4 of 4 items passed, 74 s
    PASS  structure    7 of 7 items passed, 88 s
    PASS  design       14 of 14 items passed, 100 s
    PASS  grid         7 of 7 items passed, 116 s
    PASS  equiv        6 of 6 items passed, 542 s
    PASS  crossings    9 of 9 items passed, 617 s
    PASS  lvs          7 of 7 items passed, 840 s
    PASS  bench        16 of 16 items passed, 1391 s
    PASS  macros       11 of 11 items passed, 1413 s
    PASS  coverage     3 of 3 items passed, 1642 s
    PASS  electrical   19 of 19 items passed, 1760 s
    PASS  parasitics   3 of 3 items passed, 1763 s
    PASS  slack        54 of 54 items passed, 1769 s
    PASS  corners      14 of 14 items passed, 1769 s
    PASS  power        4 of 4 items passed, 2385 s
    PASS  ir           2 of 2 items passed, 3041 s
    PASS  routing      6 of 6 items passed, 3456 s
    PASS  gatesim      24 of 24 items passed, 3738 s
    PASS  rtl          7 of 7 items passed, 4630 s
    PASS  exceptions   3 of 3 items passed, 4897 s
    PASS  constrained  26 of 26 items passed, 4898 s
    PASS  clocks       24 of 24 items passed, 4898 s
    PASS  sdc          33 of 33 items passed, 4899 s
    PASS  drc          3 of 3 items passed, 5168 s
    PASS  mutants      2 of 2 items passed, 5258 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_cu64_cycles=9058 bench_mbist_cycles=10258 synth_cells=1.1915e+05 die_area_um2=72702 core_area_um2=70328 cell_area_um2=20159 wire_length_um=1.0489e+06 power_mw=228.2 period_ns=1.0047 setup_slack_ns=0.024455 hold_slack_ns=0.011826 timed_endpoints=1.1349e+05 exceptions=13 excepted_endpoints=1662 max_delays_ns=1
    SIGNOFF PASS azurite_ame: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The ``mbist`` variant (``--only power,ir``, the MBIST bench run as workload):

::

    PASS  power        4 of 4 items passed, 724 s
    PASS  ir           2 of 2 items passed, 1047 s
    drop/VDD 1.8693 % (at most 3), 13.1 mV at u_original_store.g_bank[0].g_macro[0].u_macro.g_narrow.u_macro (96.984, 23.328)
    drop/VSS 1.8547 % (at most 3), 13 mV at u_prediction_store.g_macro[2].u_macro.g_narrow.u_macro (329.464, 190.464)
    power_mw 208.3

The project's checks on the final layout (``make checks-final``) all passed:

::

    reset_x: PASS, 6 control outputs known for 400 core cycles after release   (RTL, synthesized and final netlists)
    scan chains: lengths 1112 to 1113, spread 0.09% (limit 5.0%)
    scan chains: PASS, 16 chains, 17803 flops
    scan_shift: PASS, 16 chains shifted
    slvt: PASS, SLVT share 19.32% within the limit of 28%
    sram_port_slack: worst 567.5 ps (into the macros 567.5 ps, out of them 660.0 ps), limit 50 ps, estimate
    signoff: every part passed

CI on commit 5450637, which records this run, passed all 11 of its checks.

Figures
-------

Slack in ps from sign-off's report, with 5% OCV and extracted parasitics
(``func`` and ``mbist`` equal), the same as run 13's:

====== ============ ============ ============ ============ ============ ============
Mode   Setup SS     Setup TT     Setup FF     Hold SS      Hold TT      Hold FF
====== ============ ============ ============ ============ ============ ============
func   +24.5        +246.1       +299.7       +27.0        +19.4        +11.8
shift  +158.3       +372.8       +487.9       +27.0        +19.4        +11.8
====== ============ ============ ============ ============ ============ ============

============================== ==================== ====================
Figure                         Run 12               Run 14
============================== ==================== ====================
Worst setup slack              +24.5 ps             +24.5 ps
Worst hold slack               +7.3 ps (FF)         +11.8 ps (FF)
Drop, ``func``                 1.89%, 1.85%         1.89%, 1.85%
Power, ``func``                228.1 mW             228.2 mW (180.3 in macros)
Cell area, sign-off's count    20,032 um2           20,159 um2
Wire length                    1.0476 m             1.0489 m
Mutants caught                 27 of 30, 18 of 20   27 of 30, 19 of 20
============================== ==================== ====================

``record`` compared every figure with run 11's in ``runs/signoff.csv`` and
found each within 2%. The DRC deck judged 150 of the die's 748 windows, drawn
by the command; the ``faults`` check had no planted fault to judge.
