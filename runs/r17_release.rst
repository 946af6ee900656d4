Run 17: release 1.0
===================

Run 17 is the release run of commit f395ff5, tagged ``v1.0``. It cloned the
repository beside the locked limits, checked out the tag, linked an empty
build folder and ran, on one machine::

    make signoff NUM_CORES=8 SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--release
    make views NUM_CORES=8
    make test-check-views test-check-sdc test-handoff-results
    make capture-timing exception-report floorplan-picture check-floorplan NUM_CORES=8

The flow rebuilt the layout from synthesis in 6 min 43 s. Its DEF is the same
file as the one this session built before the release (SHA-256
``d255d079...``), and so is its GDS (``58602efb...``), which is now written
without a time stamp. The flow's final report repeats runs 13 to 15::

    final: setup slow WNS 16.1 ps TNS 0.0 ps, hold fast WNS 14.4 ps TNS 0.0 ps, hold slow WNS 25.9 ps, 334561 instances, area 40087 um2

The sign-off
------------

The main sign-off took 83.6 minutes at ``-j 4``::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 51 s
    PASS  structure    7 of 7 items passed, 86 s
    PASS  design       14 of 14 items passed, 88 s
    PASS  placement    4 of 4 items passed, 116 s
    PASS  grid         7 of 7 items passed, 254 s
    PASS  crossings    9 of 9 items passed, 266 s
    PASS  equiv        6 of 6 items passed, 401 s
    PASS  lvs          7 of 7 items passed, 568 s
    PASS  coverage     3 of 3 items passed, 931 s
    PASS  macros       11 of 11 items passed, 1239 s
    PASS  bench        15 of 15 items passed, 1327 s
    PASS  power        4 of 4 items passed, 1644 s
    PASS  ir           2 of 2 items passed, 1991 s
    PASS  parasitics   3 of 3 items passed, 2081 s
    PASS  electrical   19 of 19 items passed, 2081 s
    PASS  slack        54 of 54 items passed, 2087 s
    PASS  corners      14 of 14 items passed, 2087 s
    PASS  routing      6 of 6 items passed, 3031 s
    PASS  gatesim      22 of 22 items passed, 3408 s
    PASS  rtl          7 of 7 items passed, 4474 s
    PASS  drc          3 of 3 items passed, 4714 s
    PASS  mutants      2 of 2 items passed, 4906 s
    PASS  exceptions   3 of 3 items passed, 5011 s
    PASS  clocks       24 of 24 items passed, 5011 s
    PASS  constrained  26 of 26 items passed, 5012 s
    PASS  sdc          33 of 33 items passed, 5012 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_cu64_cycles=9058 bench_mbist_cycles=10258 synth_cells=1.1915e+05 die_area_um2=72702 core_area_um2=70328 cell_area_um2=20159 wire_length_um=1.0489e+06 power_mw=228.2 period_ns=1.0047 setup_slack_ns=0.024455 hold_slack_ns=0.011826 timed_endpoints=1.1349e+05 exceptions=13 excepted_endpoints=1662 max_delays_ns=1
    SIGNOFF PASS azurite_ame: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The ``mbist`` variant (``--only power,ir``, the MBIST bench run as workload)::

    PASS  power        4 of 4 items passed, 656 s
    PASS  ir           2 of 2 items passed, 970 s
    drop/VDD 1.8686 % (at most 3), 13.1 mV at u_original_store.g_bank[0].g_macro[0].u_macro.g_narrow.u_macro (96.984, 23.328)
    drop/VSS 1.8611 % (at most 3), 13 mV at u_reference_store.g_bank[0].g_macro[2].u_macro.macro_data[18]$_DFF_P_ (208.521, 172.8)
    figures: power_mw=207.57

The project's checks on the final layout (``make checks-final``)::

    reset_x: PASS, 6 control outputs known for 400 core cycles after release   (RTL, synthesized and final netlists)
    scan chains: lengths 1112 to 1113, spread 0.09% (limit 5.0%)
    scan chains: PASS, 16 chains, 17803 flops
    scan_shift: PASS, 16 chains shifted
    slvt: PASS, SLVT share 19.32% within the limit of 28%
    sram_port_slack: worst 567.5 ps (into the macros 567.5 ps, out of them 660.0 ps), limit 50 ps, estimate
    final exit 0
    signoff-main exit 0
    signoff-mbist exit 0
    checks-final exit 0
    signoff: every part passed

``make signoff`` ended with exit 0 after 6,506 s (108 minutes), so every
part passed: the whole sign-off at the release bars with ``SIGNOFF PASS``,
the outline goal among its goals, the ``mbist`` drop variant and the
project's own checks. Every figure is within 2% of ``runs/signoff.csv``
(``PASS record 17 of 17``). The default mutant draw caught 27 of 30 and 19
of 20, with the survivors 8, 20, 28 and 102 of runs 14 and 15.

Power and the macros
--------------------

The power check's 228.2 mW in ``func`` holds 180.3 mW of macro power. Its
``power/instances.tsv`` gives the 20 macro instances 56.3 mW from their own
Liberty (53.6 mW internal, 2.6 mW leakage, 2.81 mW each), and the estimates
of the limits add 124.0 mW (eight macros at 8 mW and twelve at 5 mW), so
56.3 + 124.0 = 180.3 mW. Each macro is counted twice, once by its Liberty and
once by its estimate, where the specification counts it at its estimate. This
stays open as a pending item with a reason that starts with 'tool:' (README,
Pending). With each macro at its estimate alone the ``func`` power would be
171.9 mW. The ``mbist`` variant counts 180.5 mW of macro power the same way.

Views
-----

``make views`` took 932 s and passed: the views, the check of the two
Liberty views, the plain SDC check and the BIST and scan results. The files::

    azurite_ame.gds          198,043,338 bytes
    azurite_ame.lef              102,305
    azurite_ame_slow.lib       1,560,645
    azurite_ame_fast.lib       1,509,823
    azurite_ame.v             18,665,267
    azurite_ame.spef         180,717,075   (the flow's extraction)
    azurite_ame_SS.spef      259,991,957   (sign-off's, maximum RC)
    azurite_ame_FF.spef      259,991,957   (sign-off's, minimum RC)
    sdc/azurite_ame_func.sdc     272,786
    sdc/azurite_ame_mbist.sdc    272,787
    sdc/azurite_ame_shift.sdc    272,964
    constraints/             five files, 6,771 bytes
    results/                 summary.txt, scan_shift.txt, mbist.txt and each run's log

The view check::

    compare_views: clock-to-output 404.9 to 579.3 ps slow, 246.1 to 335.1 ps fast
    compare_views: clk minimum period 988.6 ps slow, 585.9 ps fast
    compare_views: PASS

Each plain SDC timed alone on the delivered netlist, Liberty and sign-off
parasitics, against sign-off's figures (ps)::

    check_sdc: mode   corner check  plain SDC  sign-off  difference (ps)
    check_sdc: func   SS     setup       24.5      24.5      -0.0
    check_sdc: func   SS     hold        27.0      27.0      -0.0
    check_sdc: func   FF     setup      299.6     299.7      -0.1
    check_sdc: func   FF     hold        12.2      11.8       0.4
    check_sdc: mbist  SS     setup       24.5      24.5      -0.0
    check_sdc: mbist  SS     hold        27.0      27.0      -0.0
    check_sdc: mbist  FF     setup      299.6     299.7      -0.1
    check_sdc: mbist  FF     hold        12.2      11.8       0.4
    check_sdc: shift  SS     setup      157.9     158.3      -0.4
    check_sdc: shift  SS     hold        30.4      27.0       3.4
    check_sdc: shift  FF     setup      487.8     487.9      -0.1
    check_sdc: shift  FF     hold        12.2      11.8       0.4

The BIST and scan results of the final netlist (``results/summary.txt``)::

    scan_shift           PASS  16 of 16 chains, lengths 1112 to 1113, 1305 shift cycles
    mbist_clean          PASS  BIST_STATUS 1, BIST_FAIL 00000 (expected 00000), BIST_CYCLES 10252, west ports closed 10258 cycles
    mbist_fault_wide     PASS  BIST_STATUS 9, BIST_FAIL 00040 (expected 00040), BIST_CYCLES 10252, west ports closed 10258 cycles, fault in u_reference_store.g_bank[1].g_macro[2].u_macro.g_wide.u_macro
    mbist_fault_narrow   PASS  BIST_STATUS 9, BIST_FAIL 20000 (expected 20000), BIST_CYCLES 10252, west ports closed 10258 cycles, fault in u_prediction_store.g_macro[1].u_macro.g_narrow.u_macro

From ``results/scan_shift.txt``, the first chains with the first 64 pattern
bits in and out::

    chain  scan_in      scan_out      length lockup  inverted cycles  result in                out
        0  scan_in[0]   scan_out[0]     1113      0  yes        1113  pass   873544e2ec23b9c7  78cabb1d13dc4638
        1  scan_in[1]   scan_out[1]     1112      0  no         1112  pass   6dfd0a4039463ea8  6dfd0a4039463ea8
        3  scan_in[3]   scan_out[3]     1113      1  yes        1113  pass   27696caa2e16243b  d8969355d1e9dbc4

The bad inputs of these checks were run on the same build
(``make test-check-views test-check-sdc test-handoff-results``)::

    test-check-views: the check fails on the swapped views, as it must
    test-check-views: the check fails on the fast view written with both corners loaded, as it must
    test-check-sdc: the check fails on func.sdc without common.tcl, as it must
    test-check-sdc: the check fails on the shift SDC against the func figures, as it must
    test-handoff-results: the check fails on a fault expected in the wrong macro, as it must
    test-handoff-results: the check fails on chain 9 alone of the cut netlist, as it must

Capture, exceptions, floorplan
------------------------------

``make capture-timing`` on the final database::

    capture: clk_to_ring setup slow 6644.4 ps, hold fast 27.0 ps
    capture: ring_to_clk setup slow 4820.7 ps, hold fast 26.6 ps
    capture: rst_n setup slow 6344.3 ps, hold fast 26.2 ps
    capture: ring_rst_n setup slow 6663.5 ps, hold fast 94.3 ps
    capture: setup slow WNS 4708.7 ps, hold fast WNS 14.4 ps, hold slow WNS 19.1 ps, 0 hold endpoints below 0 at fast

``make exception-report``::

    exceptions: func clk_to_ring_clk 37 endpoints (37 data, 0 reset), worst setup 193.1 ps at slow
    exceptions: func ring_clk_to_clk 13 endpoints (13 data, 0 reset), worst setup 789.9 ps at slow
    exceptions: func rst_n 2 endpoints (2 data, 0 reset), worst setup 516.8 ps at slow
    exceptions: func ring_rst_n 2 endpoints (2 data, 0 reset), worst setup 521.3 ps at slow
    exceptions: func 54 endpoints under a bound in all
    exceptions: mbist clk_to_ring_clk 37 endpoints (37 data, 0 reset), worst setup 193.1 ps at slow
    exceptions: mbist ring_clk_to_clk 13 endpoints (13 data, 0 reset), worst setup 789.9 ps at slow
    exceptions: mbist rst_n 2 endpoints (2 data, 0 reset), worst setup 516.8 ps at slow
    exceptions: mbist ring_rst_n 2 endpoints (2 data, 0 reset), worst setup 521.3 ps at slow
    exceptions: mbist 54 endpoints under a bound in all
    exceptions: shift rst_n 644 endpoints (644 data, 0 reset), worst setup 157.4 ps at slow
    exceptions: shift ring_rst_n 79 endpoints (79 data, 0 reset), worst setup 171.4 ps at slow
    exceptions: shift 723 endpoints under a bound in all

The 831 endpoints over the three modes are half of sign-off's
``excepted_endpoints`` of 1,662. Each endpoint lies under a bound and a cut
hold check, which would account for the factor of two, but the sign-off
command lists no endpoints, so this was not matched one by one.

``make check-floorplan`` on the placed design passed every item (halos,
flush macros, taps, 17,803 scan flops). ``make floorplan-picture`` drew the
same picture as ``doc/floorplan.png`` (the same SHA-256, ``c9951040...``).

What was not run
----------------

The second draws of DRC windows and mutants were not repeated in this run.
The DRC draws of run 15 were judged on the same layout (the same DEF), and
the mutant draws of run 16 on the same RTL and bench as this commit.
