Run 19: release 1.1
===================

Run 19 is the release run of commit 970923b, tagged ``v1.1``. It cloned the
repository beside the locked limits, checked out that commit, linked an
empty build folder and ran, on one machine::

    make signoff NUM_CORES=8 SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--release
    make views NUM_CORES=8
    make test-check-views test-check-sdc test-handoff-results functional-eco-unit functional-eco-picture NUM_CORES=8

``make signoff`` now has eight parts: the flow of release 1.0 from synthesis
to GDS, its sign-off, its ``mbist`` drop variant and the project's checks on
its final layout, then the functional ECO on that layout, the sign-off of the
ECO's configuration, its ``mbist`` variant and the project's checks on the
ECO's final layout.

Release 1.0
-----------

The flow rebuilt release 1.0 in 6 min 30 s. Its DEF and GDS are the files of
run 17 (SHA-256 ``d255d079...`` and ``58602efb...``), and its sign-off at
the release bars repeats run 17's (85 minutes)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 44 s
    PASS  structure    7 of 7 items passed, 80 s
    PASS  placement    4 of 4 items passed, 91 s
    PASS  design       14 of 14 items passed, 92 s
    PASS  grid         7 of 7 items passed, 110 s
    PASS  equiv        6 of 6 items passed, 404 s
    PASS  crossings    9 of 9 items passed, 495 s
    PASS  lvs          7 of 7 items passed, 520 s
    PASS  coverage     3 of 3 items passed, 780 s
    PASS  macros       11 of 11 items passed, 1692 s
    PASS  bench        15 of 15 items passed, 1695 s
    PASS  parasitics   3 of 3 items passed, 1906 s
    PASS  electrical   19 of 19 items passed, 1906 s
    PASS  power        4 of 4 items passed, 1913 s
    PASS  slack        54 of 54 items passed, 1913 s
    PASS  corners      14 of 14 items passed, 1914 s
    PASS  ir           2 of 2 items passed, 2192 s
    PASS  routing      6 of 6 items passed, 3472 s
    PASS  gatesim      22 of 22 items passed, 3485 s
    PASS  rtl          7 of 7 items passed, 4165 s
    PASS  exceptions   3 of 3 items passed, 4954 s
    PASS  constrained  26 of 26 items passed, 4954 s
    PASS  clocks       24 of 24 items passed, 4955 s
    PASS  sdc          33 of 33 items passed, 4956 s
    PASS  drc          3 of 3 items passed, 4969 s
    PASS  mutants      2 of 2 items passed, 5083 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_cu64_cycles=9058 bench_mbist_cycles=10258 synth_cells=1.1915e+05 die_area_um2=72702 core_area_um2=70328 cell_area_um2=20159 wire_length_um=1.0489e+06 power_mw=228.2 period_ns=1.0047 setup_slack_ns=0.024455 hold_slack_ns=0.011826 timed_endpoints=1.1349e+05 exceptions=13 excepted_endpoints=1662 max_delays_ns=1
    SIGNOFF PASS azurite_ame: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The ``mbist`` variant gave 207.6 mW and drops of 1.87% on VDD and 1.86% on
VSS, as in run 17. The project's checks on the final layout::

    reset_x: PASS, 6 control outputs known for 400 core cycles after release   (RTL, synthesized and final netlists)
    scan chains: lengths 1112 to 1113, spread 0.09% (limit 5.0%)
    scan chains: PASS, 16 chains, 17803 flops
    scan_shift: PASS, 16 chains shifted
    slvt: PASS, SLVT share 19.32% within the limit of 28%
    sram_port_slack: worst 567.5 ps (into the macros 567.5 ps, out of them 660.0 ps), limit 50 ps, estimate

The functional ECO
------------------

The ECO on that layout gave the second layout of run 18 again (DEF
``edd57a62...``, GDS ``711af0c6...``, the same files as the build in which
run 18 was made)::

    functional_eco: 197 cells added, 218 removed (183653 fill cells put back), 0 moved
    functional_eco: 354 nets routed again
    functional_eco: 0 router violations, 0 antenna violations
    final: setup slow WNS 16.1 ps TNS 0.0 ps, hold fast WNS 14.4 ps TNS 0.0 ps, hold slow WNS 26.0 ps, 335127 instances, area 40106 um2

The ECO configuration's sign-off at the release bars took 80 minutes::

    PASS  lock         1 of 1 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 62 s
    PASS  placement    4 of 4 items passed, 80 s
    PASS  structure    7 of 7 items passed, 96 s
    PASS  grid         7 of 7 items passed, 128 s
    PASS  design       14 of 14 items passed, 188 s
    PASS  crossings    9 of 9 items passed, 366 s
    PASS  frozen       7 of 7 items passed, 462 s
    PASS  equiv        6 of 6 items passed, 552 s
    PASS  bench        15 of 15 items passed, 709 s
    PASS  lvs          7 of 7 items passed, 728 s
    PASS  coverage     3 of 3 items passed, 766 s
    PASS  macros       11 of 11 items passed, 1362 s
    PASS  parasitics   3 of 3 items passed, 1667 s
    PASS  electrical   19 of 19 items passed, 1668 s
    PASS  slack        54 of 54 items passed, 1681 s
    PASS  corners      14 of 14 items passed, 1681 s
    PASS  power        4 of 4 items passed, 1733 s
    PASS  ir           2 of 2 items passed, 2422 s
    PASS  gatesim      22 of 22 items passed, 3430 s
    PASS  routing      6 of 6 items passed, 3608 s
    PASS  clocks       24 of 24 items passed, 4443 s
    PASS  constrained  26 of 26 items passed, 4443 s
    PASS  exceptions   3 of 3 items passed, 4443 s
    PASS  sdc          33 of 33 items passed, 4443 s
    PASS  rtl          7 of 7 items passed, 4678 s
    PASS  drc          3 of 3 items passed, 4730 s
    PASS  mutants      2 of 2 items passed, 4806 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_cu64_cycles=9058 bench_mbist_cycles=10258 synth_cells=1.2123e+05 die_area_um2=72702 core_area_um2=70328 cell_area_um2=20178 wire_length_um=1.0518e+06 power_mw=228.21 period_ns=1.0047 setup_slack_ns=0.024458 hold_slack_ns=0.011921 timed_endpoints=1.135e+05 exceptions=13 excepted_endpoints=1664 max_delays_ns=1
    SIGNOFF PASS azurite_ame_eco: 30 passed; not applicable: antenna, rebuilt, level

Every goal passed: the three of the locked limits and the ECO's own, cells
added 197 (at most 200), removed 1 (at most 1), moved 0 (at most 0) and nets
rerouted 723 (at most 770). The frozen table held ports, pins, pin order,
outline, placement and clock tree with 0 changes beyond the two cells under
``except``. Gate-level simulation ran every bench run on the ECO's
synthesized and final netlists, among them the mixed run of
``saturation_mix`` that finding E1 names. The default mutant draw on the
patched RTL caught 27 of 30 and 19 of 20 in control logic. Every figure is
within 2% of the ECO's rows in ``runs/signoff.csv``, which run 18 wrote from
its first layout.

Power is 228.21 mW, of which 180.31 mW is macro power counted twice as in
release 1.0, so the pending 'tool:' row stands. The drops are 1.89% on VDD and
1.85% on VSS.

Worst slack per mode and corner from the two sign-offs of this run (ps):

====== ====== =========== ===========
Mode   Corner Setup 1.0   Setup 1.1
====== ====== =========== ===========
func   SS     24.5        24.5
func   TT     246.0       245.1
func   FF     299.7       299.9
shift  SS     158.3       154.5
shift  FF     487.9       485.7
====== ====== =========== ===========

====== ====== =========== ===========
Mode   Corner Hold 1.0    Hold 1.1
====== ====== =========== ===========
func   SS     27.0        26.8
func   TT     19.4        19.5
func   FF     11.8        11.9
====== ====== =========== ===========

``mbist`` has the figures of ``func`` in both releases, and ``shift`` has
the hold figures of ``func``.

The ``mbist`` variant of the ECO configuration gave 207.8 mW and drops of
1.87% on VDD and 1.86% on VSS. The project's checks on the ECO's final layout,
with the patched RTL and the ECO's synthesized netlist for the four-state
reset check::

    reset_x: PASS, 6 control outputs known for 400 core cycles after release   (patched RTL, ECO synthesis and final netlists)
    scan chains: lengths 1112 to 1114, spread 0.18% (limit 5.0%)
    scan chains: PASS, 16 chains, 17804 flops
    scan_shift: PASS, 16 chains shifted
    slvt: PASS, SLVT share 19.32% within the limit of 28%
    sram_port_slack: PASS, 3784 macro pins at or above 50 ps   (worst 567.5 ps, estimate)

``make signoff`` ended with exit 0 after 207 minutes::

    signoff: summary
      final            pass
      signoff-main     pass
      signoff-mbist    pass
      checks-final     pass
      functional-eco-final pass
      signoff-eco      pass
      signoff-eco-mbist pass
      checks-functional-eco pass
      build/signoff/azurite_ame/report.json: PASS
      build/signoff_mbist/report.json: PARTIAL
      build/signoff/azurite_ame_eco/report.json: PASS
      build/signoff_eco_mbist/report.json: PARTIAL
    signoff: every part passed

The two ``mbist`` variants run ``--only power,ir``, so their verdict is
PARTIAL by design, and both of their checks passed.

Views
-----

The session ended before ``make views`` finished in the release clone, so
the views of release 1.1 were written in the development build from the same
layout (GDS ``711af0c6...``, the file of this run) and checked against this
run's sign-off of the ECO configuration (``make views
SDC_SIGNOFF_OUT=`` that run's folder). They passed: the view check
(clock-to-output 404.9 to 579.4 ps slow and 246.2 to 335.1 ps fast, ``clk``
minimum period 988.6 ps and 585.9 ps), each plain SDC within 3.7 ps of
sign-off (largest in ``shift`` hold at SS, 30.6 against 26.8 ps), and the
BIST and scan results::

    scan_shift           PASS  16 of 16 chains, lengths 1112 to 1114, 1306 shift cycles
    mbist_clean          PASS  BIST_STATUS 1, BIST_FAIL 00000 (expected 00000), BIST_CYCLES 10252, west ports closed 10258 cycles
    mbist_fault_wide     PASS  BIST_STATUS 9, BIST_FAIL 00040 (expected 00040), BIST_CYCLES 10252, fault in u_reference_store.g_bank[1].g_macro[2]
    mbist_fault_narrow   PASS  BIST_STATUS 9, BIST_FAIL 20000 (expected 20000), BIST_CYCLES 10252, fault in u_prediction_store.g_macro[1]

``build/views/release.txt`` names release 1.1, that GDS and the commit.
Capture timing and the exception report ran on the same layout in the
development build: capture has no failing path (setup +4,708.7 ps at SS, hold
+14.4 ps at FF), and the exceptions cover 832 endpoints, one more than release
1.0, in ``shift`` under the ``rst_n`` bound.

Not run in this run: the bad-input tests of the views, SDC and results
checks, and the solver's unit bench, which CI runs (``functional-eco-unit``).

