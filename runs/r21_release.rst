Run 21: release 2.0
===================

Run 21 is the release run of commit 8e9f44b, tagged ``v2.0``. It cloned the
repository beside the locked limits, checked out that commit, linked an
empty build folder and ran, on one machine::

    make release-2.0 NUM_CORES=8 SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--release

``make release-2.0`` has eight parts: the flow of release 1.0 from synthesis
to GDS, the extraction of its parasitics as sign-off makes them (``--only
parasitics``, which the functional ECO reads), the functional ECO of release
1.1 on that layout, the comparison of both releases' DEF and GDS with run
19's, the compact flow of release 2.0, the sign-off of the compact
configuration at the release bars, its ``mbist`` drop variant and the
project's checks on the compact layout.

Releases 1.0 and 1.1
--------------------

The flow rebuilt release 1.0 in 6 minutes, the extraction took 1 minute and
the functional ECO with its synthesis 18 minutes. Both layouts equal run 19's
(``runs/r19_layouts.sha256``), so run 19's sign-off of them stands::

    compare_layouts: PASS final/azurite_ame.def: d255d07973d4e306a7aeb6400300abb4e9370daeab998c4dfedd218026aea4e8
    compare_layouts: PASS final/azurite_ame.gds: 58602efbee4c355962eb2578f44db84c2a92f1bee6c89439de681b0dda931cbf
    compare_layouts: PASS functional_eco/final/azurite_ame.def: edd57a62dd2d9941ad32d749fab2cd92492511c021d10481bd77c888c5f540dc
    compare_layouts: PASS functional_eco/final/azurite_ame.gds: 711af0c6439604fc33ef5a8b5123b057aef48fa4d349053c8000f54bd797f341
    compare_layouts: 4 of 4 layouts equal the release run's

Every script or setting that the variant shares with releases 1.0 and 1.1
was changed before this commit, and the comparison is the check that those
changes left the two layouts as they were.

Release 2.0
-----------

The compact flow took 6 minutes and gave the files of run 20 (DEF
``0d3d7c91...``, GDS ``52e224c5...``). Its sign-off at the release bars took
72 minutes::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 46 s
    PASS  placement    4 of 4 items passed, 55 s
    PASS  structure    7 of 7 items passed, 73 s
    PASS  grid         7 of 7 items passed, 107 s
    PASS  design       14 of 14 items passed, 143 s
    PASS  crossings    9 of 9 items passed, 206 s
    PASS  equiv        6 of 6 items passed, 360 s
    PASS  lvs          7 of 7 items passed, 448 s
    PASS  bench        15 of 15 items passed, 1165 s
    PASS  parasitics   3 of 3 items passed, 1424 s
    PASS  electrical   19 of 19 items passed, 1424 s
    PASS  slack        54 of 54 items passed, 1429 s
    PASS  corners      14 of 14 items passed, 1429 s
    PASS  macros       11 of 11 items passed, 1461 s
    PASS  power        4 of 4 items passed, 1581 s
    PASS  ir           2 of 2 items passed, 1760 s
    PASS  coverage     3 of 3 items passed, 2420 s
    PASS  routing      6 of 6 items passed, 2477 s
    PASS  gatesim      22 of 22 items passed, 2818 s
    PASS  drc          3 of 3 items passed, 4151 s
    PASS  exceptions   3 of 3 items passed, 4165 s
    PASS  constrained  26 of 26 items passed, 4166 s
    PASS  clocks       24 of 24 items passed, 4166 s
    PASS  sdc          33 of 33 items passed, 4167 s
    PASS  mutants      2 of 2 items passed, 4287 s
    PASS  rtl          7 of 7 items passed, 4339 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_cu64_cycles=9058 bench_mbist_cycles=10258 synth_cells=1.2123e+05 die_area_um2=61308 core_area_um2=59130 cell_area_um2=20322 wire_length_um=1.0954e+06 power_mw=228.74 period_ns=1.0047 setup_slack_ns=0.024999 hold_slack_ns=0.013126 timed_endpoints=1.135e+05 exceptions=13 excepted_endpoints=1666 max_delays_ns=1
    SIGNOFF PASS azurite_ame_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every goal passed: the three of the locked limits, among them the die area
of at most 72,703 um2, and the configuration's own die area of at most
61,797 um2 (61,308 um2). The configuration names the patched design
description, so the bench, the gate-level simulation of every bench run on
the synthesized and final netlists, the equivalence proof and the RTL
comparison all judged release 1.1's function, with the ``saturation_mix`` run
among the bench runs (review finding D1). The mutant draw caught 27 of 30
and 19 of 20 in control logic. Every figure is within 2% of the compact rows
of ``runs/signoff.csv``, which run 20 wrote. Power is 228.74 mW, of which
180.30 mW is macro power counted twice, so the pending 'tool:' row stands.
The drops are 1.95% on VDD and 1.87% on VSS.

The ``mbist`` variant took 14 minutes and gave 208.56 mW and drops of 2.05%
on VDD and 1.90% on VSS, as in run 20.

The project's checks on the compact layout passed::

    PASS utilization: 61.97% against 62% within 1 point (16977 um2 cells, 19663 um2 macros, core 307.58 x 192.24 um)
    reset_x: PASS, 6 control outputs known for 400 core cycles after release   (patched RTL, its synthesized and the compact final netlists)
    scan chains: lengths 1112 to 1113, spread 0.09% (limit 5.0%)
    scan chains: PASS, 16 chains, 17804 flops
    scan_shift: PASS, 16 chains shifted
    slvt: PASS, SLVT share 17.66% within the limit of 28%
    sram_port_slack: PASS, 3784 macro pins at or above 50 ps   (worst 592.6 ps, estimate)
    results: PASS, 4 runs, written to build/compact/views/results

The floorplan check on the final DEF also passed its outline, halos (at
least 3.0 um between macros, no cell inside a halo), orientation, flush,
pin-side, tap and SLVT items. The BIST results are those of the views'
table below.

``make release-2.0`` ended with exit 0 after 124 minutes (15.5 GB at most
in one process)::

    signoff: summary
      final            pass
      signoff-parasitics pass
      functional-eco-final pass
      compare-layouts  pass
      compact-final    pass
      signoff-compact  pass
      signoff-compact-mbist pass
      checks-compact   pass
      build/signoff/azurite_ame_compact/report.json: PASS
      build/signoff_compact_mbist/report.json: PARTIAL
    signoff: every part passed

The ``mbist`` variant runs ``--only power,ir``, so its verdict is PARTIAL by
design, and both of its checks passed. The parts of release 2.0 (the compact
flow, its sign-off, the ``mbist`` variant and the checks) took 99 minutes, so
a whole ``make signoff``, which also signs off releases 1.0 and 1.1 as run 19
did in 207 minutes, takes about 306 minutes. That figure is the sum of the
two runs' parts, and no whole ``make signoff`` of three configurations was
run.

Before and after
----------------

The table compares release 2.0 (this run) with release 1.1 (run 19), from
the two runs' sign-off reports, flow logs and final DEFs. It is written by
``make release-table`` (``flow/release_table.py``), which checks that each
report was made from the DEF that it reads.

.. include:: r21_release_table.rst

The timing-repair buffers rose by 1,605: 1,187 more at placement and 1,088
more at global routing, with 670 fewer after the clock trees. Their cause was
not traced path by path. The hold cells are within 18 of release 1.1's. Setup at SS gained 0.5 ps and shift setup 37.8 ps, and
hold gained 1.2 ps at FF. The drop rose by at most 0.18 points, in ``mbist``
on VDD.

Views
-----

``make views RELEASE=2.0 NUM_CORES=8`` then ran in this run's build folder,
at commit c27aa50, which adds only the plain SDC fix of run 20 and documents
to the release commit, against this run's sign-off of the compact
configuration (``release.txt``: GDS ``52e224c5...``, commit c27aa50). It
ended with exit 0. Every view and check passed: the abstract (311.904 x
196.560 um, 642 signal pins), the Liberty views at SS and FF with the slow
view the slower, the plain SDC of the three modes within 2.3 ps of sign-off's
setup and hold at SS and FF, and the BIST and scan results::

    check_sdc: func   SS     setup       25.0      25.0       0.0
    check_sdc: func   FF     hold        13.1      13.1       0.0
    check_sdc: shift  SS     setup      194.5     192.2       2.3
    scan_shift           PASS  16 of 16 chains, lengths 1112 to 1113, 1305 shift cycles
    mbist_clean          PASS  BIST_STATUS 1, BIST_FAIL 00000 (expected 00000), BIST_CYCLES 10252, west ports closed 10258 cycles
    mbist_fault_wide     PASS  BIST_STATUS 9, BIST_FAIL 00040 (expected 00040), BIST_CYCLES 10252, west ports closed 10258 cycles, fault in u_reference_store.g_bank[1].g_macro[2].u_macro.g_wide.u_macro
    mbist_fault_narrow   PASS  BIST_STATUS 9, BIST_FAIL 20000 (expected 20000), BIST_CYCLES 10252, west ports closed 10258 cycles, fault in u_prediction_store.g_macro[1].u_macro.g_narrow.u_macro

The same views, made in the development build on run 20's identical layout,
gave the same figures.
