Run 24: release 2.1
===================

Run 24 is the release run of release 2.1, commit 0135daf (tagged ``v2.1``). A
clean clone of that commit, with an empty build folder, ran::

    make release-2.1 NUM_CORES=8 SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--release

from 18:37:37 to 21:32:23 UTC (175 minutes), with exit status 0 and the
summary line ``signoff: every part passed``. The parts ran in this order: release 1.0's layout, sign-off's
parasitics of it, release 1.1's functional ECO, release 2.0's compact layout,
the comparison of the six layout files, release 2.1's layout, its sign-off at
the release bars, its ``mbist`` drop variant, the project's checks, the
capture timing, the hold cell count and the SRAM clock report.

Layouts of releases 1.0, 1.1 and 2.0
------------------------------------

``make compare-layouts-2.1`` against ``runs/r19_layouts.sha256`` and
``runs/r21_layouts.sha256``::

    compare_layouts: PASS final/azurite_ame.def: d255d07973d4e306a7aeb6400300abb4e9370daeab998c4dfedd218026aea4e8
    compare_layouts: PASS final/azurite_ame.gds: 58602efbee4c355962eb2578f44db84c2a92f1bee6c89439de681b0dda931cbf
    compare_layouts: PASS functional_eco/final/azurite_ame.def: edd57a62dd2d9941ad32d749fab2cd92492511c021d10481bd77c888c5f540dc
    compare_layouts: PASS functional_eco/final/azurite_ame.gds: 711af0c6439604fc33ef5a8b5123b057aef48fa4d349053c8000f54bd797f341
    compare_layouts: PASS compact/final/azurite_ame.def: 0d3d7c9116ee9175a5b82f976e09911571e785cc7c85d4a14cd037f00e92426d
    compare_layouts: PASS compact/final/azurite_ame.gds: 52e224c5744951d05520c1b2480e568094a5fa66508b540e65e66d253847730a
    compare_layouts: 6 of 6 layouts equal the release run's

The sign-offs of runs 19 and 21 therefore stand for releases 1.0, 1.1 and
2.0. Release 2.1's final DEF (``34d03364...``) and GDS (``2902fbbd...``) equal
those of run 23's kept layout, so run 23's views, count and checks are those
of this layout too. Their full digests are in ``runs/r24_layouts.sha256``.

Sign-off
--------

``make signoff-compact-hold`` at the release bars (``--release``) took 94
minutes::

    SIGNOFF PASS azurite_ame_compact_hold: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check held the run to the rows that run 23 wrote, and every
figure equals run 23's, since the layout is the same file.

=================================  ====================  ===================
Figure                             Required              Run 24
=================================  ====================  ===================
Setup at SS, func and mbist        slack >= 0            +29.3 ps
Hold at FF, TT, SS                 slack >= 0            +11.1, +21.5, +28.4
Shift setup at SS                  slack >= 0            +112.7 ps
Die area goal                      at most 61,797 um2    61,307.85 um2
Cell area goal                     at most 20,321.99     19,605.39 um2
Wire length goal                   at most 1,095,425.7   1,073,305.2 um
Power, func                        none                  228.63 mW
Drop, func                         at most 3% a rail     1.95%
=================================  ====================  ===================

Hold cells and capture
----------------------

``make hold-cells`` on the release layout gave run 23's count::

    hold_cells: clock tree 1361, routing 2017, ECO 388, later 0
    hold_cells: 3766 hold cells, equal to the DEF's count

``make capture-timing``::

    capture: ring_rst_n setup slow 6412.3 ps, hold fast 22.6 ps
    capture: setup slow WNS 4645.6 ps, hold fast WNS 15.0 ps, hold slow WNS 27.3 ps, 0 hold endpoints below 0 at fast

The ``mbist`` drop variant gave 204.93 mW and 1.95% on VDD, 1.88% on VSS.
The project's checks passed: 16 chains of 1,112 to 1,113 flops, the scan
shift simulation of all 16 chains, the BIST results (``BIST_FAIL`` 00000
clean, 00040 and 20000 with a stuck bit), SLVT 19.53% and every one of the
3,784 macro pins at least 50 ps of setup slack (worst +527.6 ps), and the
floorplan check on the final layout. ``make sram-clock-report`` gave run
23's figures (input hold at FF +17.3 ps, read data hold at SS +28.6 ps).

Before and after
----------------

``make release-table-2.1`` compares this run with run 21, whose build folder
holds release 2.0's sign-off. Release 2.0's capture log, hold cell count and
SRAM clock report were written in run 22's rebuild of release 2.0, whose DEF
is run 21's file, and copied into run 21's folder for the table, which checks
the count's DEF digest against the DEF it reads. The table is
``runs/r24_release_table.rst``.

CI
--

``.ci/run`` on a fresh clone of commit c38c8dc, which has the same build
inputs as the release commit, passed 21 of 21 checks in 24 min 9 s (1,449
s), over the 20-minute aim. It ran beside this run's first layouts and
sign-off's parasitics, and beside ``make views RELEASE=2.1`` until 18:51, so
the machine was shared: its two function sign-offs took 277 and 297 s and
the two early sign-offs 290 and 267 s, against 261, 275, 223 and 222 s in the
local run of release 2.0 (20 min 38 s). Release 2.1 adds only the hold
count's bad-input test (2 s). Nothing left CI and nothing got faster, because
release 2.1 changes nothing up to placement: in this run the placed DEFs of
releases 2.0 and 2.1 are the same file (SHA-256 ``eac9db9b...``), and CI
already places release 2.0's.

Views
-----

``make views RELEASE=2.1`` ran in run 23's development build against run 23's
sign-off, at commit 0135daf, before this run, and every view check passed:
the abstract (311.904 x 196.560 um, 644 pins), Liberty at SS and FF, the
netlist, the flow's SPEF and sign-off's at SS and FF, and the plain SDC of
the three modes within 1.6 ps of sign-off's figures. The scan shift
simulation passed on all 16 chains (1,112 to 1,113 flops, 1,305 shift
cycles), and the BIST runs gave ``BIST_FAIL`` 00000 clean, 00040 with a stuck
bit in ``u_reference_store.g_bank[1].g_macro[2]`` and 20000 with one in
``u_prediction_store.g_macro[1]``. The layout that it read is this run's by
digest. The views were not written again in this run's build folder.

What was not run
----------------

No whole ``make signoff`` of all four configurations was run in one piece.
Release 2.0's views were not written again, and release 2.1's abstract was
compared with release 2.0's pin by pin by a one-off reading, not by a make
target.
