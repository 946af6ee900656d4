Run 11: the first whole ``make signoff`` to pass
================================================

Run 10 had judged the slew repair and the wider mesh, but was cut off before
``rtl`` and a dozen later checks reported. Run 11 repeats it on the same flow.
The only change is an empty ``signoff/pending``: run 7's RTL comparison had
failed on 2,089 retimed registers, which are now listed as retimed, and a
pending row that nothing fails under makes its check fail.

``make signoff`` ran in a fresh clone of commit 8c56955 with an empty build
folder, beside the locked limits, at 8 threads for the flow and ``-j 4`` for
the sign-off. The flow took 6 minutes and the sign-off 76, the ``mbist``
variant 16 and the project's checks on the final layout about 2. The flow's
figures equal run 10's, and the layout picture equals run 9's byte for byte.

The sign-off
------------

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 42 s
    PASS  structure    7 of 7 items passed, 75 s
    PASS  placement    4 of 4 items passed, 88 s
    PASS  design       14 of 14 items passed, 93 s
    PASS  grid         7 of 7 items passed, 108 s
    PASS  coverage     3 of 3 items passed, 340 s
    PASS  equiv        6 of 6 items passed, 431 s
    PASS  lvs          7 of 7 items passed, 553 s
    PASS  crossings    9 of 9 items passed, 612 s
    PASS  bench        16 of 16 items passed, 865 s
    PASS  macros       11 of 11 items passed, 953 s
    PASS  power        4 of 4 items passed, 1382 s
    PASS  parasitics   3 of 3 items passed, 1844 s
    PASS  electrical   19 of 19 items passed, 1844 s
    PASS  slack        54 of 54 items passed, 1848 s
    PASS  corners      14 of 14 items passed, 1848 s
    PASS  ir           2 of 2 items passed, 2349 s
    PASS  routing      6 of 6 items passed, 2782 s
    PASS  gatesim      24 of 24 items passed, 3170 s
    PASS  rtl          7 of 7 items passed, 3931 s
            note: not a full proof: 3237 of 35270 compare points rest on 20000 random cycles (u_accumulator.sum[0][0], ...)
    PASS  drc          3 of 3 items passed, 4402 s
            note: the deck ran on 150 of the die's 748 windows; --seed draws others
            note: 96918 markers lie in 13 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 4576 s
    PASS  exceptions   3 of 3 items passed, 4582 s
    PASS  constrained  26 of 26 items passed, 4583 s
    PASS  clocks       24 of 24 items passed, 4583 s
    PASS  sdc          33 of 33 items passed, 4584 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS azurite_ame: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The ``mbist`` variant (``--only power,ir``, the MBIST bench run as workload):

::

    PASS  power        4 of 4 items passed, 680 s
    PASS  ir           2 of 2 items passed, 963 s
    drop/VDD: 1.8693 % (at most 3), 13.1 mV at u_original_store.g_bank[0].g_macro[0].u_macro.g_narrow.u_macro (96.984, 23.328)
    drop/VSS: 1.8547 % (at most 3), 13 mV at u_prediction_store.g_macro[2].u_macro.g_narrow.u_macro (329.464, 190.464)
    figures: power_mw=208.13

The project's checks on the final layout (``make checks-final``) all passed:

::

    reset_x: PASS, 6 control outputs known for 400 core cycles after release   (RTL, synthesized and final netlists)
    scan chains: lengths 1112 to 1113, spread 0.09% (limit 5.0%)
    scan chains: PASS, 16 chains, 17803 flops
    scan_shift: PASS, 16 chains shifted
    slvt: PASS, SLVT share 19.56% within the limit of 28%
    sram_port_slack: worst 567.6 ps (into the macros 567.6 ps, out of them 660.0 ps), limit 50 ps, estimate
    signoff: every part passed

Figures
-------

Slack in ps from sign-off's report, with 5% OCV and extracted parasitics:

====== ============ ============ ============ ============ ============ ============
Mode   Setup SS     Setup TT     Setup FF     Hold SS      Hold TT      Hold FF
====== ============ ============ ============ ============ ============ ============
func   +24.5        +246.3       +299.7       +22.9        +13.2        +7.3
mbist  +24.5        +246.3       +299.7       +22.9        +13.2        +7.3
shift  +158.5       +373.1       +487.9       +22.9        +13.2        +7.3
====== ============ ============ ============ ============ ============ ============

============================== ==================== ====================
Figure                         Run 7                Run 11
============================== ==================== ====================
Worst setup slack              +23.9 ps             +24.5 ps
Worst hold slack               -1.2 ps (FF)         +7.3 ps (FF)
Drop, ``func``                 3.07% (VSS)          1.89% (VDD), 1.85% (VSS)
Drop, ``mbist``                3.07% (VSS)          1.87% (VDD), 1.85% (VSS)
Power, ``func`` and ``mbist``  n/a, 207.5 mW        228.1 mW, 208.1 mW
Failing checks                 slack, ir, rtl       none
============================== ==================== ====================

The clock arrives 341 ps after the ``clk`` port at SS, with 37 ps of skew and
12 ps of skew at the port registers. Power at TT is 228.1 mW on the workload,
of which 180.3 mW is macro power. Drop, power and the SRAM-port slack rest on
the kit's abstract, typical-only macro views and are estimates. The DRC deck
judged 150 of the die's 748 windows, drawn by the command.

What was not run
----------------

The lock was compared because the clone stood beside the locked limits. The
``faults`` check had no planted fault to judge, and ``record`` only wrote
``runs/signoff.csv``, which later runs are held to. The release bars
(``--release``) were not run.
