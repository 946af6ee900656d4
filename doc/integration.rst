Azurite-AME integration
=======================

You place ``azurite_ame`` in the encoder core as one hard block. Reference
fetch abuts its west edge and mode decision sits across a channel on its east
edge. This guide tells you which views the block is handed over with, what the
block was closed to at its ports and supplies, and how to hold it in each mode.
What the ports and registers do is specified in the interface document
(Azurite-AME interface), and the function, clocking and floorplan in the
specification (Azurite-AME specification).

Views
-----

``make views`` writes the hand-off views of release 1.1 into ``build/views/``,
``make views RELEASE=2.0`` those of release 2.0, the compact layout, into
``build/compact/views/``, and ``make views RELEASE=2.1`` those of release 2.1,
the compact layout with fewer hold cells, into ``build/compact_hold/views/``.
They come from the final layout of the functional ECO
(``build/functional_eco/final/``), which adds the result's ``saturated`` flag
to the signed-off layout of release 1.0 without moving any of its cells. ``make
views RELEASE=1.0`` writes those of release 1.0 from ``build/final/`` instead.
Both releases have the same ports, pins, outline, modes and constraints, so
this guide holds for both, and the figures below name the run they come from.
Run ``make views`` after ``make signoff``, because it delivers sign-off's
parasitics and checks the plain SDC against sign-off's figures. The files of run 17, the release run, are listed
with their sizes in its record in ``runs/``.

=========================== =========================================================
File                        Contents
=========================== =========================================================
``azurite_ame.gds``         layout, a copy of the final GDS
``azurite_ame.lef``         abstract: outline, signal and supply pins, obstructions
``azurite_ame_slow.lib``    timing view at SS (0.63 V, 100 C), mode ``func``
``azurite_ame_fast.lib``    timing view at FF, mode ``func``
``azurite_ame.v``           final netlist, scan chains stitched, without fill cells
``azurite_ame.spef``        parasitics of the flow's extraction, read for the views
``azurite_ame_SS.spef``     parasitics that sign-off extracted at SS (maximum RC)
``azurite_ame_FF.spef``     parasitics that sign-off extracted at FF (minimum RC)
``sdc/azurite_ame_*.sdc``   plain SDC of the modes ``func``, ``mbist`` and ``shift``
``constraints/``            the project's own SDC of the three modes and capture
``results/``                BIST and scan simulation results of the final netlist
``release.txt``             the release, the layout and sign-off run, and the commit of the views
=========================== =========================================================

The Liberty views model mode ``func`` alone, with ``test_mode`` and
``scan_en`` held at 0 and the BIST select at 0. You must time the other modes
yourself, with the netlist, the sign-off SPEF of each corner and the plain
SDC of each mode: ``shift``
at 100 MHz on both clocks, ``mbist`` (the functional periods with the BIST
select at 1), and scan capture, which has no plain SDC (see Scan).

Each timing view is written in a session of its own, with one corner's
libraries loaded, the final parasitics read and the clock trees propagated.
With both corners in one session, the fast view would take the slow corner's
minimum period, and with some tools its clock-to-output, which hides hold
misses at your level. The views are written from
a copy of the functional constraints without ``set_driving_cell``, because the
model would otherwise count the slow input driver into every arc, the clock
port's too. ``make views`` then checks that the clock-to-output of every
``result_data`` bit and the minimum period of ``clk`` are larger in the slow
view than in the fast one.

Each plain SDC stands alone. It holds every clock, budget, load, case
analysis and exception of its mode as a number or a port, with the port
delays already placed at the mean clock arrival at the block's registers, so
your timing tool reads it with no other file. Times are in ps and loads in
fF. ``make views`` reads each one into a fresh timing session with only the
final netlist, the sign-off SPEF of the corner and the kit's and the macros'
Liberty, and fails if its worst setup or hold at SS or FF lies more than 5 ps
from sign-off's figure for that mode and corner. For release 1.1, on run 19's
layout against run 19's sign-off of the ECO configuration:

=========== ========== ============ ========== ============
Mode        Setup SS   Setup SS     Hold FF    Hold FF
            plain SDC  sign-off     plain SDC  sign-off
=========== ========== ============ ========== ============
``func``    +24.5 ps   +24.5 ps     +12.2 ps   +11.9 ps
``mbist``   +24.5 ps   +24.5 ps     +12.2 ps   +11.9 ps
``shift``   +152.8 ps  +154.5 ps    +12.2 ps   +11.9 ps
=========== ========== ============ ========== ============

For release 2.0, on run 20's layout against run 20's sign-off of the compact
configuration (run 21's layout is the same file):

=========== ========== ============ ========== ============
Mode        Setup SS   Setup SS     Hold FF    Hold FF
            plain SDC  sign-off     plain SDC  sign-off
=========== ========== ============ ========== ============
``func``    +25.0 ps   +25.0 ps     +13.1 ps   +13.1 ps
``mbist``   +25.0 ps   +25.0 ps     +13.1 ps   +13.1 ps
``shift``   +194.5 ps  +192.2 ps    +13.4 ps   +13.1 ps
=========== ========== ============ ========== ============

For release 2.1, on run 23's layout against run 23's sign-off of its
configuration (``make views RELEASE=2.1``):

=========== ========== ============ ========== ============
Mode        Setup SS   Setup SS     Hold FF    Hold FF
            plain SDC  sign-off     plain SDC  sign-off
=========== ========== ============ ========== ============
``func``    +29.3 ps   +29.3 ps     +11.1 ps   +11.1 ps
``mbist``   +29.3 ps   +29.3 ps     +11.1 ps   +11.1 ps
``shift``   +113.2 ps  +112.7 ps    +11.1 ps   +11.1 ps
=========== ========== ============ ========== ============

In release 2.0 the register nearest the mean clock arrival sits behind a
clock gate, which passes no clock edge in OpenSTA while ``shift`` holds the
gate's test enable at 1. The plain SDC therefore counts its port delays from
the ungated register whose arrival is nearest, 0.1 ps away, so that the
ports stay timed in every mode (run 20).

The check also compares setup at FF and hold at SS, which the table leaves
out. The largest difference of all is in ``shift`` hold at SS, +30.6 ps with
the plain SDC against sign-off's +26.8 ps (+30.4 against +27.0 ps for release
1.0 in run 17). It is within the tolerance, and its cause was not traced.

Use the sign-off SPEF files for your own timing. The flow's extraction in
``azurite_ame.spef`` holds 184.3 pF of net capacitance in run 17, against
168.6 pF in sign-off's, and the timing views are written from it. In the
views' sessions of run 17 it gave a worst setup at SS of +16.1 ps and a worst
hold at FF of +14.4 ps in ``func``, against sign-off's +24.5 ps and
+11.8 ps.

The project's own constraints in ``constraints/`` are what sign-off reads.
``func.sdc``, ``mbist.sdc`` and ``shift.sdc`` each set the mode's values and
then source ``common.tcl``, which sources the sign-off command's SDC helper,
so they can't be read without it. Take the plain SDC instead.

The timing views leave out exceptions that end on a clock (the ring crossing
bounds), since the model has no paths inside the block. Every arc of the views
starts or ends at a port.

Figures of the views that ``make views`` wrote in run 17 for release 1.0,
with the mean clock arrival at the registers from run 17's sign-off. Release
1.1's views of run 19's layout give the same figures within 0.1 ps:

=================================================== ============== ==============
Figure                                              Slow (SS)      Fast (FF)
=================================================== ============== ==============
Worst setup slack in the view's session             16.1 ps        295.3 ps
Worst hold slack in the view's session              24.1 ps        14.4 ps
Minimum period of ``clk``                           988.6 ps       585.9 ps
Mean clock arrival at the registers from ``clk``    341 ps         213 ps
``result_data`` clock-to-output, least slew, load   405 to 579 ps  246 to 335 ps
``clk`` pin capacitance                             15.6 fF        16.1 fF
=================================================== ============== ==============

The scan inputs keep their arcs in the ``func`` views, because a hold check
at a scan input is not removed by holding ``scan_en`` at 0.

Outline and pins
----------------

The abstract is a ``CLASS BLOCK`` macro of 339.984 x 213.840 um in releases
1.0 and 1.1, and 311.904 x 196.560 um in release 2.0. Every layer
that the block uses, M1 to M9, is blocked over the whole outline, so you route
nothing across the block and reach its signal pins only at the west and east
edges. The block carries signals on M1 to M7 and its supplies on M8 and M9.

The 642 signal pins lie on M4 and M6 and abut the edge, 357 on the west edge
and 285 on the east edge, in every release. The tables give the span of each
group along its edge, measured from the south edge of the outline, from the
abstracts that ``make views`` wrote (``flow/pin_table.py``). Take the exact
positions from the abstract.

Releases 1.0 and 1.1 (run 19's layout):

================================================ ==== ====== ==============
Ports                                            Edge Layers Span in y (um)
================================================ ==== ====== ==============
``desc_data``                                    west M4, M6 5.7 to 210.7
``ref_data``                                     west M4, M6 3.9 to 200.1
``orig_data``                                    west M4, M6 4.4 to 37.8
west valid and ready                             west M4, M6 98.6 to 102.3
``scan_in``                                      west M4, M6 3.1 to 3.9
``scan_en``                                      west M6     99.3
``clk``                                          west M6     117.4
``ring_clk``, ring inputs, resets, ``test_mode`` west M4, M6 71.9 to 92.9
``result_data``                                  east M4, M6 73.5 to 121.8
``pred_data``                                    east M4, M6 79.2 to 114.8
east valid and ready                             east M4, M6 95.9 to 100.7
``ring_out_*``                                   east M4, M6 74.1 to 78.2
``scan_out``                                     east M4, M6 104.5 to 107.6
================================================ ==== ====== ==============

Release 2.0 (the compact layout of runs 20 and 21):

================================================ ==== ====== ==============
Ports                                            Edge Layers Span in y (um)
================================================ ==== ====== ==============
``desc_data``                                    west M4, M6 78.1 to 193.3
``ref_data``                                     west M4, M6 4.0 to 182.0
``orig_data``                                    west M4, M6 4.4 to 191.8
west valid and ready                             west M4, M6 138.6 to 143.1
``scan_in``                                      west M4, M6 3.1 to 3.9
``scan_en``                                      west M4     90.3
``clk``                                          west M4     107.0
``ring_clk``, ring inputs, resets, ``test_mode`` west M4, M6 147.5 to 156.3
``result_data``                                  east M4, M6 49.1 to 104.1
``pred_data``                                    east M4, M6 55.2 to 92.5
east valid and ready                             east M4, M6 84.3 to 100.8
``ring_out_*``                                   east M4, M6 104.1 to 104.6
``scan_out``                                     east M4, M6 94.6 to 96.8
================================================ ==== ====== ==============

Release 2.0's abstract differs from release 1.1's in its outline, in every
pin position and in its supply straps (see Supply and IR drop), so a top that
was planned with release 1.1's abstract must be placed and routed to the block
again. The ports, layers, edges, modes, constraints and timing targets are
the same.

Release 2.1's abstract equals release 2.0's: the same outline, and each of
the 644 pins, the supply pins among them, has the same shapes on the same
layers. Run 23 compared the PIN sections of the two abstracts that ``make
views`` wrote, text for text after joining white space, with a one-off reading
that is not a make target. A
top planned with release 2.0 takes release 2.1 without a new plan, and the
table above holds for both.

Clocks and resets
-----------------

================ ============ ========== =========================================
Clock            Modes        Period     Notes
================ ============ ========== =========================================
``clk``          func, mbist  1004.7 ps  core and at-speed MBIST, 995.3 MHz
``ring_clk``     func, mbist  4000 ps    register ring, asynchronous to ``clk``
both             shift        10,000 ps  driven by the tester with one waveform
================ ============ ========== =========================================

Both clocks enter on the west edge and have their own trees inside the block.
Their uncertainty was 30 ps for setup and 8 ps for hold. The views give the
tree delays, so you balance your tree to the block's clock pin with them.

In release 2.1 each SRAM is clocked from a higher level of the ``clk`` tree,
58 to 106 ps ahead of the registers' mean arrival at FF, so that the macros'
input hold needs few delay cells (Azurite-AME specification, section Clocks,
resets and modes). The copies that feed the macros load the tree's upper
nets, so the registers' mean clock arrival is 24 ps later at FF (202.6 ps)
and 32 ps later at SS (326.1 ps) than in release 2.0 (run 23, ``make
sram-clock-report``). Take the latency from release 2.1's own views.

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Each is
synchronized inside the block in its own domain, with synchronous assertion
and release, so you can drive them from either clock domain or from none. Each reset must be held low
for at least 20 ns (Azurite-AME interface, section Resets), which is five
``ring_clk`` periods and lets both ends of the ring crossing see a reset of
either domain. The reset inputs were bounded to 1 ns with no hold check.

Each reset reaches the other domain only through synchronizers clocked by that
domain, so both ``clk`` and ``ring_clk`` must run while either reset pin is
low. With ``clk`` stopped, a ring command for the unit is never answered, and
the one outstanding command then holds every unit on the ring. With
``ring_clk`` stopped, a core reset clears only the core end of the ring
crossing, and the core runs the last held command again. Send no ring command
to a unit whose ``clk`` is stopped.

Timing exceptions
-----------------

The constraints hold two kinds of exception besides the case analysis of
each mode (``test_mode``, ``scan_en`` and the BIST select buffer's output,
held at the values in Modes). ``make exception-report`` counts, on the final
database, the endpoints that each one covers. The table gives them for the
layout of release 1.1 (run 19's), 832 endpoints over the three modes, one
more than release 1.0's 831 of run 17: the ``saturated`` flag register, which
the core reset reaches through the bypass in ``shift``. Each endpoint lies
under two exceptions, the bound and the cut hold check, and sign-off's
``excepted_endpoints`` of 1,664 is twice 832 (1,662 in run 17). The sign-off
command does not list its endpoints, so the two counts were not matched one by
one.

================================== ============ ========= =================================================
Exception                          Modes        Endpoints Reason
================================== ============ ========= =================================================
``clk`` to ``ring_clk``: at most   func, mbist  37 each   Register ring crossing. The ring node's captured
1 ns, no hold check                                       answer (32 data bits and 2 status bits), the
                                                          synchronizers of the response toggle and of the
                                                          core reset in the ring domain, and the scan input
                                                          of the ring reset synchronizer's first stage,
                                                          which starts chain 3 at ``scan_in[3]``.
``ring_clk`` to ``clk``: at most   func, mbist  13 each   Register ring crossing. The register block's held
1 ns, no hold check                                       command (8 address bits, the write flag and a
                                                          data bit), the synchronizers of the request
                                                          toggle and of the ring reset in the core domain,
                                                          and one scan input behind chain 3's lockup latch.
``rst_n``: at most 1 ns, no hold   func, mbist  2 each    The first stage of the core reset synchronizer
check                                                     and its bypass gate.
                                   shift        645       The same, and every register that the core reset
                                                          reaches through the bypass, since ``test_mode``
                                                          is 1.
``ring_rst_n``: at most 1 ns, no   func, mbist  2 each    The first stage of the ring reset synchronizer
hold check                                                and its bypass gate.
                                   shift        79        The same, the ring node's registers and one
                                                          register of the register block, reached through
                                                          the bypass.
================================== ============ ========= =================================================

No path between two registers of one clock lies under a crossing bound. The
clock bounds start at one clock and end at the other, so they cover only
crossings, and each of those is a toggle with held data, or a synchronizer,
or a scan input, which ``scan_en`` holds off in these modes. In ``shift``
both clocks share one waveform and the crossing is timed as synchronous, with
setup and hold. The reset bounds start at a port. In ``func`` and ``mbist``
they end at the synchronizers alone. In ``shift`` the bound of 1 ns is
tighter than the 10 ns period, so it relaxes no setup check, and the hold
checks that it cuts start at reset pins that the tester holds static through
shift.

Port budgets and loads
----------------------

The block was closed to the port delays below, which the constraints of each
mode set. Each is the time that your side of the port may take, counted from
the mean clock arrival at the block's registers, and the block's own side was
closed in the rest of the period. The least delay of every port is 0.

=================================== ============= ================= ===========
Ports                               Clock         Delay             Output load
=================================== ============= ================= ===========
west data, valid and ready          ``clk``       400 ps            5 fF
east data and valid                 ``clk``       450 ps            15 fF
``result_ready``, ``pred_ready``    ``clk``       450 ps
``ring_in_*``, ``ring_out_*``       ``ring_clk``  2 ns              5 fF
scan ports and ``test_mode``        ``clk``       30% of the period 5 fF
every port in ``shift``             both          3 ns (30%)
=================================== ============= ================= ===========

Every input was driven by ``BUFx4_ASAP7_75t_L``. Drive each input with a cell
at least that strong, and keep the load of each output within the table, or
time the port again with your own driver and load. Every port is registered
inside the block and no path runs from an input to an output.

Supply and IR drop
------------------

The supply pins ``VDD`` and ``VSS`` are the block's M9 straps, 1.6 um wide on
a 20 um pitch, running north to south over the core: 17 of each from 2.2 to
211.7 um in releases 1.0 and 1.1, and 16 of each from 2.2 to 194.4 um in
release 2.0.
Connect your grid to every strap. M8 and M9 carry the block's mesh and M5
reaches the macros.

The static drop is measured from the straps, with every macro counted at
its estimate (8 mW for a 256x128 macro, 5 mW for a 256x64 one) and its own
Liberty power, as the next paragraphs explain, and must stay
within 3% of the supply on each rail in ``func`` and in ``mbist``
(Azurite-AME specification, section Power grid). The drop of your grid down
to the straps adds to the block's own, so the chip's budget for each rail is
shared between the two levels. The block uses the share in the table below,
and your grid must hold the rest.

=========== ======== ========== ======== =====================================================
Mode        Power    Drop VDD   Drop VSS Run
=========== ======== ========== ======== =====================================================
``func``    228.2 mW 1.89%      1.85%    run 19, release 1.1, workload ``test=workload``
``mbist``   207.8 mW 1.87%      1.86%    run 19's ``mbist`` part of release 1.1, ``+test=mbist``
=========== ======== ========== ======== =====================================================

Release 2.0 gave 228.7 mW with drops of 1.95% on VDD and 1.87% on VSS in
``func``, and 208.6 mW with 2.05% and 1.90% in ``mbist`` (run 20's sign-off
and ``mbist`` variant of the compact configuration). Its grid has one strap
pair fewer over a core that is 8% narrower, and the drop grows by at most 0.18
points. Release 1.0 gave 228.2 mW and 207.6 mW with the same drops within 0.01% in
run 17 and again in run 19.

Both runs are the sign-off command's power and IR checks, at the typical
corner, on the final layout, with the testbench run given as the workload
simulated on the final netlist. The ``mbist`` figure is the average over its
whole testbench run of 24.5 us, which holds two tests of all 20 macros, of
10.3 us each, with two CUs and a core reset between them.

The sign-off command counts each macro twice: once by its own Liberty power
(2.81 mW for every macro in run 17's ``func`` workload, 2.68 mW internal and
0.13 mW leakage) and once by the specification's estimate,
which it adds on top. Of run 17's 180.3 mW of macro power in ``func``,
124.0 mW are the estimates (eight 256x128 macros at 8 mW and twelve 256x64
macros at 5 mW) and 56.3 mW the macros' Liberty. With each macro at its
estimate alone, as the specification counts it, the ``func`` power is
171.9 mW. The drop grows with the current, so the drops in the table bound
the drops at that power. The worst drop lies at a macro, so the figures are
estimates either way.

Modes
-----

================ ============== ============ ====================================
Mode             ``test_mode``  ``scan_en``  BIST select
================ ============== ============ ====================================
``func``         0              0            0
``mbist``        0              0            1
``shift``        1              1            not used
================ ============== ============ ====================================

Tie or drive ``test_mode`` and ``scan_en`` low in the functional and MBIST
modes, because the block was timed with both held at 0 there. The BIST select
is a register inside the block. It is 0 after the core reset and rises only
while a BIST requested through the register ring runs, so you hold it by not
requesting a BIST. In ``test_mode`` the reset synchronizers are bypassed and
the reset pins act directly on the registers' reset logic. The resets are
synchronous, so a shift works with either level (the scan results below were
shifted with both resets low), but the tester must hold both resets static
through shift and high through a capture that should not reset the
registers.

Scan
----

The block has 16 scan chains, each from ``scan_in[i]`` on the west edge to
``scan_out[i]`` on the east edge, shifted with ``scan_en`` and ``test_mode``
high at up to 100 MHz on both clocks with one waveform. The chains of release
1.1's final layout hold 1,112 to 1,114 flip-flops each (17,804 in all, from
the chain check of run 19). The ``saturated`` flag register joined chain 9,
which release 1.0 ended with 1,113 (17,803 in all). The compact layout of
release 2.0 was stitched afresh, into chains of 1,112 to 1,113 flip-flops
(17,804, run 20). Release 2.1 keeps release 2.0's chains and their lengths,
and orders each chain's core flip-flops leaf by leaf of the clock tree, so
the order inside each chain differs from release 2.0's. The ASAP7 scan flip-flop has only an
inverted output, so each flip-flop inverts the data that it passes on, and a
chain returns its input inverted where it holds an odd number of inversions. One lockup latch sits where a
chain passes from the ``ring_clk`` flip-flops to the ``clk`` flip-flops. The
chain order is in the netlist.

Scan capture is timed by the flow and not by sign-off, so it is not one of
the signed-off modes in the table above. ``constraints/capture.sdc`` sets
``test_mode`` 1, ``scan_en`` 0 and both clocks on one 10 ns waveform, times
the ring crossing as synchronous and the reset pins as data, with setup and
hold. ``make capture-timing`` times it on the final database at SS for setup
and FF for hold. On the final layout of release 1.1 (run 19's) no path fails,
so no flop needs masking. On the compact layout of release 2.0 one path
fails hold: ``ring_rst_n`` to the first stage of the ring reset
synchronizer, ``u_ring_reset.stage[0]``, by 18.8 ps at FF and 27.1 ps at SS.
Its input delay counts from the mean arrival of ``ring_clk`` at the
registers, and that flop is clocked 23 ps later than the mean at FF. In
capture, change ``ring_rst_n`` at least 30 ps after the ``ring_clk`` edge, or
mask that flop's captured value. Release 2.1 repairs capture hold with the
other modes, so it needs neither (below). Capture was timed again on both layouts
with the report's per-port lines taking the worst over every clock group
(they had taken the first group alone):

=============================== ================ =============== ================ ===============
Paths                           Setup at SS 1.1  Hold at FF 1.1  Setup at SS 2.0  Hold at FF 2.0
=============================== ================ =============== ================ ===============
All                             +4,708.7 ps      +14.4 ps        +4,666.5 ps      -18.8 ps
``clk`` to ``ring_clk``         +6,637.8 ps      +26.9 ps        +6,613.1 ps      +23.7 ps
``ring_clk`` to ``clk``         +4,820.8 ps      +26.6 ps        +4,848.6 ps      +21.8 ps
From ``rst_n``                  +6,337.8 ps      +26.1 ps        +6,311.9 ps      +38.5 ps
From ``ring_rst_n``             +6,459.8 ps      +20.5 ps        +6,468.0 ps      -18.8 ps
=============================== ================ =============== ================ ===============

In release 1.1 the worst hold path ends at the scan input of a data flop in
one reference store macro's wrapper
(``u_reference_store.g_bank[0].g_macro[3].u_macro``, ``macro_data[84]``).
Capture holds ``scan_en`` at 0, so that input carries no data then, but its
path is timed all the same. The hold figure at SS is +19.1 ps in release 1.1
and -27.1 ps in release 2.0, on the reset path above. Release 1.0's figures
(run 17) differ from release 1.1's by at most 6.6 ps.

In release 2.1 the capture scenes are among those of every hold repair, so no
path fails and no tester restriction applies (run 23, ``make capture-timing
RELEASE=2.1``):

=============================== ================ ===============
Paths                           Setup at SS 2.1  Hold at FF 2.1
=============================== ================ ===============
All                             +4,645.6 ps      +15.0 ps
``clk`` to ``ring_clk``         +6,617.5 ps      +22.4 ps
``ring_clk`` to ``clk``         +4,841.7 ps      +25.7 ps
From ``rst_n``                  +6,336.2 ps      +22.4 ps
From ``ring_rst_n``             +6,412.3 ps      +22.6 ps
=============================== ================ ===============

Its hold at SS is +27.3 ps. The flow has no TT corner for capture.

MBIST
-----

The memory BIST tests all 20 macros in parallel with March C- and four data
backgrounds. You start it and read its results through the register ring
(Azurite-AME interface, section Registers). Write 1 to bit 0 of ``CONTROL``, then
read ``BIST_STATUS`` until ``done`` is set. ``BIST_FAIL`` holds one sticky
fail bit a macro, and ``BIST_CYCLES`` the ``clk`` cycles that the test took.
A request first closes ``desc_ready``, lets accepted CUs finish and drain, and
only then runs the test, so you can request it at any time. The west ports
were closed for 10,258 cycles in the testbench's MBIST run, against the
specification's 12,000. That count came from the RTL in run 17's bench check
and again from the final netlist in the simulation of its ``mbist`` part.

BIST and scan results
---------------------

``make views`` also simulates the final netlist with the kit's cell models
and the macro models, and writes the hand-off's BIST and scan results into
``results/``: ``summary.txt``, ``scan_shift.txt`` with each chain's pattern
and result, and ``mbist.txt``. Run 17's results, with excerpts in ``runs/``:

======================== ==========================================================================
Run                      Result
======================== ==========================================================================
Scan shift               16 of 16 chains pass, 1,112 to 1,113 flops, 1,305 shift cycles
MBIST, clean             ``BIST_STATUS`` 1 (done), ``BIST_FAIL`` 00000, ``BIST_CYCLES`` 10,252
MBIST, 256x128 fault     ``BIST_STATUS`` 9 (done, fail), ``BIST_FAIL`` 00040, ``BIST_CYCLES`` 10,252
MBIST, 256x64 fault      ``BIST_STATUS`` 9 (done, fail), ``BIST_FAIL`` 20000, ``BIST_CYCLES`` 10,252
======================== ==========================================================================

The scan run shifts one pattern through all 16 chains at once with
``test_mode`` and ``scan_en`` high, and each chain returns it after exactly
its traced length, inverted where the chain holds an odd number of
inversions. The MBIST runs request the test through the register ring as in
the previous section. A planted fault is a bit stuck in one macro of each
size, and it sets exactly that macro's bit of ``BIST_FAIL``: bit 6 for
``u_reference_store.g_bank[1].g_macro[2]`` (bit 37 at address 90 stuck at 1),
bit 17 for ``u_prediction_store.g_macro[1]`` (bit 21 at address 17 stuck at
0). ``BIST_CYCLES`` counts the test itself, and the west ports stay closed for
10,258 cycles, from the request to the end of the test.

What is estimated
-----------------

The SRAM macros (``fakeram_256x128`` and ``fakeram_256x64``) have abstract
views only. Their Liberty has a typical corner alone, which the block times at
SS and FF with a 10% derate each way, so every figure that involves a macro
pin, the functional SRAM-port slack among them, is an estimate. The macro
cells in the GDS are empty, so you must merge the real macros' layout before
your own DRC and LVS. The macros' power is the specification's estimate added
to their abstract Liberty power (see Supply and IR drop), not a measurement,
and so are the IR-drop figures that rest on it.
