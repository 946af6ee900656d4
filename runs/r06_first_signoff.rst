Run 6: the first whole sign-off
===============================

The block was rebuilt from synthesis to GDS in an empty build folder (the
flow of ``make final``, with the lockup latch's net renamed), and the whole
sign-off ran on it at ``-j 3``. The layout reproduced run 5's figures: setup
+19.5 ps at SS and hold +1.6 ps at FF in the flow's own report, 150,674 cells
and 188,427 fill and decap cells, no router violation.

The first attempt on run 5's layout stopped in the netlist reader, because
the scan stitcher had given the lockup latch and its output net one name
(``scan_lockup_2``). That failed ``rtl``, ``structure``, ``crossings`` and
``equiv`` at once, and the stitcher now names the net ``scan_lockup_q_2``.

The verdict lines of the run, as far as it had reported:

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 111 s
    PASS  design       14 of 14 items passed, 132 s
    FAIL  structure    6 of 7 items passed, 160 s
    PASS  grid         7 of 7 items passed, 331 s
    PASS  equiv        6 of 6 items passed, 537 s
    PASS  placement    4 of 4 items passed, 627 s
    FAIL  crossings    2 of 9 items passed, 838 s
    ERROR power        0 of 1 items passed, 1327 s
    ERROR ir           0 of 1 items passed, 1327 s
    PASS  lvs          7 of 7 items passed, 1474 s
    PASS  macros       11 of 11 items passed, 2672 s
    PASS  bench        16 of 16 items passed, 3096 s
    PASS  coverage     3 of 3 items passed, 3488 s
    PASS  electrical   19 of 19 items passed, 5138 s
    PASS  parasitics   3 of 3 items passed, 5139 s
    PASS  slack        54 of 54 items passed, 5148 s
    PASS  corners      14 of 14 items passed, 5149 s
    PASS  routing      6 of 6 items passed, 5352 s

These checks failed in run 6, each with its cause and what followed:

=========== ================================================= ======================================
Check       Report                                            Cause and fix
=========== ================================================= ======================================
structure   59 unread inputs not listed                       reserved descriptor bits and unused
                                                              sample bits, which the interface
                                                              ignores; listed, and a rerun of
                                                              ``--only structure`` passes
crossings   50 unlisted crossings; 4 entries matched nothing  entries named registers that the flat
                                                              netlist spells differently; renamed
                                                              from the check's drafts, and a rerun
                                                              of ``--only crossings`` passes 8 of 9
crossings   ``reset/rst_n``: the pins reach 600 registers      under diagnosis, see below
            as if through a one-stage synchronizer in mbist
power, ir   the workload ``test=smoke`` is not a bench run    the workload is now ``test=workload``
=========== ================================================= ======================================

The reset finding: the synchronizer's test bypass (``test_mode ? pin :
stage``) was merged by synthesis into complex gates, for example an
``AO33x2`` whose second term is the pin gated by the inverted test mode. With
``test_mode`` held at 0 that term is dead, and the ring crossing's own tests
and the four-state reset check show the resets act only through the
synchronizers. The check still traces the pin into the registers in mode
``mbist``, and in ``func`` it does not, where the BIST select held at 0 blocks
the same merged gates. The next fix is to keep the bypass term in a cell of
its own (an AND of the pin and ``test_mode``), which case analysis makes a
constant 0, so that the structure shows the synchronizers plainly.

These passed: lock, size, design, grid, equiv (with ``scan_en`` at 0),
placement (taps), lvs (metal traced to every pin, macros as black boxes),
macros, bench, coverage, routing (no router marker, open or short), and the
timing group's slack (54 items), electrical, corners and parasitics.

The run had not ended when this record was written. Its hold figures (+2.3 ps
at FF, +4.3 at TT and +5.2 at SS in every mode) equal run 5's slack check on
the same layout. DRC had
judged 25 of its 150 windows in about 50 minutes, and had found these rules
outside the set that stock blocks break:

=============== ========= =============================================
Rule            Markers   Layer and kind
=============== ========= =============================================
M6.W.2          79        M6 width
GCUT.AUX.1      70        gate cut
M4.W.5          36        M4 width
V7.M7.EN.1      31        V7 enclosure by M7
M3.A.1          7         M3 area
V1.M2.EN.2      6         V1 enclosure by M2
M6.W.5          6         M6 width
M2.A.1          4         M2 area
(unnamed)       877       not yet read
=============== ========= =============================================

None of them is diagnosed yet. Gate-level simulation, mutants, the RTL
comparison, goals and the record had not reported, and they are not
judged here.

The power and drop figures come from an earlier run of ``--only power,ir``
on run 5's layout with the net renamed by hand and the workload corrected:

=========== ============== ================= =================
Mode        Workload       Power             Drop VDD / VSS
=========== ============== ================= =================
func        test=workload  227.7 mW          1.622% / 1.636%
mbist       +test=mbist    208.0 mW          1.622% / 1.636%
=========== ============== ================= =================

About 180 mW of either figure is macro power. The estimates of the
specification add to 124 mW, so sign-off may count the macro estimate on top
of the macros' own Liberty power. The worst drop lies at a macro in both
modes. Both rest on the abstract macro models and are estimates.
