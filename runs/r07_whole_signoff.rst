Run 7: the whole sign-off from a clean checkout
===============================================

Run 6 left three causes open: the reset pins traced into the logic in mode
``mbist``, DRC rules outside the stock set, and power and drop, whose workload
named no bench run. Three changes answer them.

* The reset synchronizers' test bypass now passes the pin through a kept AND
  gate with ``test_mode`` (``u_bypass_gate``), whose output case analysis holds
  at 0 outside test mode. Synthesis can no longer merge the pin into the
  registers' reset logic. This is an RTL change after the freeze, made for the
  crossings report of run 6. It left synthesis at 119,170 cells, 1,216 fewer.
* The supply mesh climbs one layer at a time. Run 6's M5 to M8 via stack left
  M6 pads 54 nm wide and 1.536 um tall (``M6.W.2``, whose limit is 0.64 um)
  and M7 pads no wider than their vias (``V7.M7.EN.1``). M6 straps of 0.288 um
  now lie under the M8 straps, and M7 straps of 0.288 um on a 10.8 um pitch
  join them to M8.
* The floorplan takes the outline frozen with the RTL (``DIE_AREA`` and
  ``CORE_AREA``). Sized from the utilization, the smaller netlist had given a
  core 0.432 um narrower than the frozen one.

Run 6's other DRC markers (``GCUT.AUX.1``, ``M4.W.5``, ``V1.M2.EN.2``,
``M3.A.1``, ``M2.A.1``, ``M6.W.5`` and a few more) all lay in the margins of
the windows, outside the windows themselves, which the check does not count.
The 877 markers of the unnamed rule are ``M1.S.2``, which the deck leaves
unnamed and which stock blocks break too.

Probe on the first layout
-------------------------

The layout with the first two changes (before the outline was fixed) was
judged by ``--only drc,crossings -j 12``:

::

    FAIL  crossings    9 of 10 items passed, 288 s
            fail pending/reset/rst_n: nothing fails under the pending row ...
    FAIL  drc          3 of 4 items passed, 1445 s
            fail pending/*: nothing fails under the pending row azurite_ame:drc: remove the row
            note: the deck ran on 150 of the die's 748 windows; --seed draws others
            note: 80911 markers lie in 13 rules that stock blocks break too, and are not judged

Both failures were the pending rows themselves, which were then removed.

The layout
----------

``make signoff`` ran in a fresh clone of commit 6134944 with an empty build
folder, at 8 threads for the flow and ``-j 3`` for the sign-off. The flow gave
a byte-identical DEF to the one built in the working tree from the same
commit.

=============================== =============================
Figure                          Run 7
=============================== =============================
Synthesized cells               119,170 (36,106 um2)
Die, core                       339.984 x 213.840 um, 335.664 x 209.520 um
Starting utilization            51.91%
Scan chains                     16 of 1,112 to 1,113 flops, 1 lockup latch
Placement WNS before, after     -62.8 ps, +31.4 ps
Global route                    24 gcell edges over the adjusted capacity
Detailed route                  0 violations, 0 antenna violations
Final cells, fill               the flow's 334,191 instances, 186,442 fill
Flow's setup, hold              +15.0 ps (SS), +2.6 ps (FF)
=============================== =============================

The sign-off
------------

The verdict lines of the whole run, in the order they came, but for the
``lock`` line, which was N/A because no locked limits stood beside the clone:

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 94 s
    PASS  structure    7 of 7 items passed, 147 s
    PASS  design       14 of 14 items passed, 147 s
    PASS  grid         7 of 7 items passed, 293 s
    PASS  placement    4 of 4 items passed, 366 s
    PASS  equiv        6 of 6 items passed, 1246 s
    PASS  lvs          7 of 7 items passed, 1312 s
    PASS  crossings    9 of 9 items passed, 1816 s
    PASS  coverage     3 of 3 items passed, 2821 s
    PASS  macros       11 of 11 items passed, 3385 s
    PASS  bench        16 of 16 items passed, 3805 s
    PASS  electrical   19 of 19 items passed, 4902 s
    PASS  parasitics   3 of 3 items passed, 4918 s
    FAIL  slack        48 of 54 items passed, 4929 s
    PASS  corners      14 of 14 items passed, 4930 s
    PASS  power        4 of 4 items passed, 5071 s
    FAIL  ir           1 of 2 items passed, 6464 s
    FAIL  rtl          5 of 6 items passed, 7214 s
    PASS  routing      6 of 6 items passed, 8074 s
    PASS  gatesim      24 of 24 items passed, 8693 s
    PASS  drc          3 of 3 items passed, 11891 s
    PASS  mutants      2 of 2 items passed, 12382 s

The run was cut off here, about 36 minutes after the mutants verdict, when
the machine was shut down. Seven checks had not reported: ``clocks``,
``sdc``, ``constrained``, ``exceptions``, ``goals``, ``faults`` and
``record``. The ``mbist`` part and the project's checks on the final layout,
which ``make signoff`` runs after the main sign-off, never started, so run 7
is not a whole ``make signoff`` and ``runs/signoff.csv`` was not written.

The lock check reads the locked limits beside the project, which a clone
elsewhere does not have. It passed in the working tree while run 7 was built
(``make signoff-function``: ``PASS  lock  2 of 2 items passed``), and the
locked files have not changed since.

=========== ================================================ =====================================
Check       Report                                           Cause and answer
=========== ================================================ =====================================
slack       hold -1.9 ps (TT), -1.2 ps (FF) in every mode,   input-port paths into the west port,
            4 of 37,458 endpoints                            3.8 ps worse than the flow read them;
                                                             the ECO stage of run 8 (54 of 54)
ir          3.07% on VSS at prediction macro 2, ``func``      the mesh's narrow M6 path; run 9's
                                                             wider mesh (1.87% in ``mbist``)
rtl         2,089 of 13,227 registers unmatched               pipelines that synthesis retimed;
                                                             now listed as retimed, still pending
=========== ================================================ =====================================

The ``mbist`` variant of power and drop ran on the same layout in the working
tree (a byte-identical DEF) as well as in ``make signoff``:

::

    PASS  power        4 of 4 items passed, 1596 s
    FAIL  ir           1 of 2 items passed, 2283 s
            fail drop/VSS: 3.0736 % (at most 3), 21.5 mV at u_prediction_store.g_macro[2].u_macro.g_narrow.u_macro (329.464, 190.464)
    figures: power_mw=207.52

DRC also ran alone on the same layout at ``-j 8`` (35 minutes), with the same
verdict. In the whole run at ``-j 3`` its 150 windows took over three hours,
because they shared the three slots with the timing audits and the proofs.
