Run 20: the first compact layout
================================

Run 20 laid out the netlist of release 1.1's patched source in the outline
of release 2.0 with the layout variant ``compact`` (commit fb5197c), and
judged it at placement, at global route and by a whole sign-off. It also
tried a smaller outline to find what would limit a further shrink. Every
flow stage ran at 8 threads (``make compact-final NUM_CORES=8``), and the
whole run from floorplan to GDS took 6 min 11 s.

Outline
-------

The die is 311.904 x 196.560 um (61,308 um2, 84.3% of release 1.0's 72,702
um2) around a core of 307.584 x 192.240 um, 712 rows of 0.27 um. The macros
keep the arrangement of release 1.0, placed from the core's edges by the same
script, so only the strips between them shrink::

    floorplan: cells 16977.3 um2, macros 19662.7 um2, core 307.584 x 192.240 um, utilization 61.97%
    floorplan: west strip 58.38 um, north row 249.20 um

The plan's 61.8% assumed 16,860 um2 of cells, and the patched source
synthesizes to 16,977 um2, so the variant's settings give 62.0% as its
starting utilization, which the floorplan check holds within one point. The
floorplans of the two releases, drawn at one scale by ``make
floorplan-compare-picture``:

.. image:: ../doc/floorplan_compare.png
   :width: 700

First placement
---------------

Timing repair at placement took the worst setup from -69.8 ps to +30.5 ps
(release 1.0: -62.8 ps to +32.2 ps). The worst endpoints are those of release
1.0, the interpolator's left sums and the vector stage's points, none of them
limited by wire::

    u_interpolator.sum_left[0][22]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  945.65  915.15   30.50 (MET)
    u_interpolator.sum_left[1][19]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  945.47  914.31   31.16 (MET)
    u_interpolator.even_left[0][17]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  942.82  909.84   32.98 (MET)
    u_vector_stage.point_y[29]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  950.43  916.58   33.85 (MET)
    u_solver.scale1_low[32]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  945.71  911.72   34.00 (MET)

The region report (``make compact-region-report``, ``flow/placement_report.py``)
gives the cell density in each region's free area and the wire density,
estimated from each net's bounding box (RUDY, in um of wire per um2):

================== ================ ================ ============== ==============
Region             Density 1.0      Density 2.0      Wire mean 1.0  Wire mean 2.0
================== ================ ================ ============== ==============
West strip         36.6%            54.2%            16.8           24.9
Spine              50.5%            57.6%            23.2           28.7
East part          21.8%            50.5%            7.7            18.0
North channels     38.7%            45.4%            15.0           16.5
South channels     48.5%            52.9%            14.5           15.8
Whole core         40.3%            53.6%            13.1           16.4
================== ================ ================ ============== ==============

The peak wire density is in the west strip in both layouts, at the west port
registers (95.1 in release 1.0, 90.1 here). The east part under the
prediction stacks changed most, from 22% to 51%, and the spine is the densest
region. Both maps use one colour scale:

.. image:: r20_release10_wire_density.png
   :width: 440

.. image:: r20_compact_wire_density.png
   :width: 440

Clock tree and routing
----------------------

Nothing was tight enough to need a change, so the first placement went on to
the clock trees and routing with the settings of release 1.0. Global routing
left 6 gcell edges over their adjusted capacity (26 in release 1.0), and 5
after the repairs, none of them real overflow. The router finished with no
violation::

    cts_repaired: setup slow WNS 25.4 ps TNS 0.0 ps, hold fast WNS 6.3 ps TNS 0.0 ps, hold slow WNS 18.7 ps, 148404 instances, area 39875 um2
    global_route_repaired: setup slow WNS 11.3 ps TNS 0.0 ps, hold fast WNS 7.9 ps TNS 0.0 ps, hold slow WNS 24.4 ps, 151026 instances, area 40085 um2
    route: 0 router violations, 0 antenna violations
    detailed_route: setup slow WNS 16.0 ps TNS 0.0 ps, hold fast WNS 6.7 ps TNS 0.0 ps, hold slow WNS 23.6 ps, 300171 instances, area 40085 um2
    eco: setup slow WNS 16.1 ps TNS 0.0 ps, hold fast WNS 14.7 ps TNS 0.0 ps, hold slow WNS 31.8 ps, 302509 instances, area 40224 um2

The hold ECO added 1,903 delay cells (1,738 in release 1.0). After fill, the
cells take 57.4% of the area that macros and halos leave free (43.2% in
release 1.0), as the plan expected, and the west strip 55.7%, the spine 59.0%
and the east part 52.5% (``make compact-region-report-final``).

Sign-off
--------

``make signoff-compact SIGNOFF_FLAGS=--record`` took 80 minutes at ``-j 4``
and wrote the configuration's rows of ``runs/signoff.csv``::

    PASS  equiv        6 of 6 items passed, 1521 s
    PASS  power        4 of 4 items passed, 1528 s
    PASS  ir           2 of 2 items passed, 1855 s
    PASS  bench        15 of 15 items passed, 1900 s
    PASS  slack        54 of 54 items passed, 1976 s
    PASS  routing      6 of 6 items passed, 3344 s
    PASS  gatesim      22 of 22 items passed, 3483 s
    PASS  drc          3 of 3 items passed, 4302 s
    PASS  mutants      2 of 2 items passed, 4640 s
    PASS  rtl          7 of 7 items passed, 4831 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_cu64_cycles=9058 bench_mbist_cycles=10258 synth_cells=1.2123e+05 die_area_um2=61308 core_area_um2=59130 cell_area_um2=20322 wire_length_um=1.0954e+06 power_mw=228.74 period_ns=1.0047 setup_slack_ns=0.024999 hold_slack_ns=0.013126 timed_endpoints=1.135e+05 exceptions=13 excepted_endpoints=1666 max_delays_ns=1
    SIGNOFF PASS azurite_ame_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed as well (lock, size, placement, structure, grid,
design, coverage, lvs, crossings, macros, parasitics, electrical, corners,
clocks, constrained, exceptions and sdc). The ``mbist`` variant gave 208.6
mW and drops of 2.05% on VDD and 1.90% on VSS. The project's checks on the
final layout (``make checks-compact``) passed: the floorplan check on the
final DEF, the four-state reset check on the patched RTL, its synthesized
netlist and the compact final netlist, 16 chains of 1,112 to 1,113 flops
(17,804), the scan shift through all 16, SLVT 17.66%, SRAM-port slack of at
least 592.6 ps (an estimate on the abstract macro models), and the BIST
results with sound macros and with a planted fault in one macro of each
size.

Plain constraints
-----------------

The first ``make views RELEASE=2.0`` failed its check of the plain ``shift``
SDC: setup at SS read +227.1 ps against sign-off's +192.2 ps. The constraints
count port delays from the register nearest the mean clock arrival, and here
that register (``u_accumulator.sum[1][8]``) sits behind a stage clock gate.
In ``shift`` the gates' test enable is held at 1, and OpenSTA then passes no
clock edge through a gate, so in the check's session every port delay of the
plain file was dropped and the reset ports went untimed. Release 1.1's
register was on the ungated tree. The plain SDC writer now moves port delays
from a gated register to the ungated one whose arrival is nearest at both
corners (0.1 ps apart here), and the check then read +194.5 ps against
+192.2 ps. An integrator who reads the plain ``shift`` file in OpenSTA would
otherwise have had no port timed in that mode.

A further shrink
----------------

A trial build of the same netlist in a core of 293.760 x 183.600 um (85 snap
steps, die 298.080 x 187.920 um, 56,015 um2, 77% of release 1.0's, starting
utilization 67.9%), made with the variant and the outline given on the make
command line at 4 threads in a scratch build folder, reached detailed routing
with no router violation and +16.7 ps of setup, but its hold ECO stopped with
one endpoint under the 15 ps margin after three rounds, and 2,329 delay cells.
Its global routing had 23 gcell edges over capacity after repair, 22 of them
in the west strip between x = 17 and 28 um, where the west port registers
meet the ports. The west strip's placed density rose to 64.5% and its wire
density peaked at 89.6, against 62.8% and 31.3 mean in the spine. The west
strip is therefore the resource that limits a further shrink: at 44.6 um
wide it holds the port registers of 357 west pins and 91% of the solver's
3,206 registers (87% in the compact layout, 94% in release 1.0). A smaller
outline would need the solver kept out of the strip by a region, or the
port registers spread along the edge.
