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

``make views`` writes the hand-off views of release 2.2 into ``build/views/``,
from the final layout in ``build/final/``. Run it after ``make signoff``,
because it delivers sign-off's parasitics and checks the plain SDC against
sign-off's figures. The figures below are those of the views written against
the sign-off of run 26.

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
from sign-off's figure for that mode and corner:

========= ========== ========== ========== ==========
Mode      Setup SS   Setup SS   Hold FF    Hold FF
          plain SDC  sign-off   plain SDC  sign-off
========= ========== ========== ========== ==========
``func``  +30.8 ps   +30.8 ps   +11.1 ps   +11.1 ps
``mbist`` +30.8 ps   +30.8 ps   +11.1 ps   +11.1 ps
``shift`` +127.9 ps  +127.4 ps  +13.7 ps   +11.1 ps
========= ========== ========== ========== ==========

The port delays are counted from the ungated register whose clock arrival is
nearest the mean. A register behind a stage clock gate passes no clock edge in
OpenSTA while ``shift`` holds the gate's test enable at 1, and port delays
counted from it would leave the ports untimed in that mode.

The check also compares setup at FF and hold at SS, which the table leaves
out. The largest difference of all is 3.0 ps, on hold at SS in each mode,
where the plain SDC reads +17.7 ps against sign-off's +14.8 ps.

Use the sign-off SPEF files for your own timing. The flow's extraction in
``azurite_ame.spef`` holds 189.8 pF
of net capacitance, against 174.0 pF
in sign-off's, and the timing views are written from it. In the views'
sessions it gives the worst setup at SS and the worst hold at FF in the table
below, against sign-off's +30.8 ps and
+11.1 ps in ``func``.

The project's own constraints in ``constraints/`` are what sign-off reads.
``func.sdc``, ``mbist.sdc`` and ``shift.sdc`` each set the mode's values and
then source ``common.tcl``, which sources the sign-off command's SDC helper,
so they can't be read without it. Take the plain SDC instead.

The timing views leave out exceptions that end on a clock (the ring crossing
bounds), since the model has no paths inside the block. Every arc of the views
starts or ends at a port.

Figures of the views, with the registers' mean clock arrival from the SRAM
clock report of the final layout:

================================================= ================= =================
Figure                                            Slow (SS)         Fast (FF)
================================================= ================= =================
Worst setup slack in the view's session           +19.3 ps          +307.6 ps
Worst hold slack in the view's session            +22.0 ps          +8.0 ps
Minimum period of ``clk``                         985.4 ps          584.6 ps
Mean clock arrival at the registers from ``clk``  352.5 ps          212.7 ps
``result_data`` clock-to-output, least slew, load 429.7 to 625.9 ps 258.9 to 349.6 ps
``clk`` pin capacitance                           13.1 fF           13.3 fF
================================================= ================= =================

The scan inputs keep their arcs in the ``func`` views, because a hold check
at a scan input is not removed by holding ``scan_en`` at 0.

Outline and pins
----------------

The abstract is a ``CLASS BLOCK`` macro of 311.904 x 196.560 um. Every layer
that the block uses, M1 to M9, is blocked over the whole outline, so you route
nothing across the block and reach its signal pins only at the west and east
edges. The block carries signals on M1 to M7 and its supplies on M8 and M9.

The 642 signal pins lie on M4 and M6 and abut the edge, 357 on the west edge
and 285 on the east edge. ``flow/pins.tcl`` fixes each group's edge and
layers, and the pin placer chooses the positions along the edge at the
floorplan, for the netlist at hand. Release 2.2's outline, edges and layers
are those of releases 2.0 and 2.1, and so are its supply pins, but 566 of its
642 signal pins sit elsewhere along their edge, because the repaired netlist
was laid out afresh. A top planned with release 2.1 must therefore route to the
new positions, and one planned with release 1.0 or 1.1 must place and route
the block again. The table gives the span of each group along its edge,
measured from the south edge of the outline, from release 2.2's abstract
(``flow/pin_table.py``). Take the exact positions from the abstract.

================================================ ==== ====== ==============
Ports                                            Edge Layers Span in y (um)
================================================ ==== ====== ==============
``desc_data``                                    west M4, M6 80.3 to 193.3
``ref_data``                                     west M4, M6 4.0 to 182.8
``orig_data``                                    west M4, M6 4.4 to 191.8
west valid and ready                             west M4, M6 77.1 to 80.7
``scan_in``                                      west M4, M6 3.1 to 3.9
``scan_en``                                      west M4     98.0
``clk``                                          west M4     105.6
``ring_clk``, ring inputs, resets, ``test_mode`` west M4, M6 48.7 to 72.8
``result_data``                                  east M4, M6 50.2 to 104.6
``pred_data``                                    east M4, M6 56.1 to 95.0
east valid and ready                             east M4, M6 72.9 to 75.0
``ring_out_*``                                   east M4, M6 50.9 to 56.6
``scan_out``                                     east M4, M6 96.1 to 97.6
================================================ ==== ====== ==============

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

Each SRAM is clocked from a higher level of the ``clk`` tree, ahead of the
registers' mean arrival at FF
(56.6 to 85.7 ps), so that the
macros' input hold needs few delay cells (Azurite-AME specification, section
Clocks, resets and modes). The copies that feed the macros load the tree's
upper nets, which makes the registers' mean clock arrival later, so take the
latency from the views and not from an earlier release.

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
held at the values in Modes). Each is a bound of at most 1 ns with no hold
check. ``make exception-report`` counts, on the final database, the endpoints
that each one covers, 833 (54, 54 and 725)
over the three modes. Each endpoint lies under two exceptions, the bound and
the cut hold check, so sign-off's ``excepted_endpoints``,
1,666, counts each twice. The sign-off command
does not list its endpoints, so the two counts were not matched one by one.

======================= =========== ==================================== ================================================================
From                    Modes       Endpoints                            What they are
======================= =========== ==================================== ================================================================
``clk`` to ``ring_clk`` func, mbist 37 in each                           Register ring crossing. The ring node's captured answer (32
                                                                         data bits and 2 status bits), the synchronizers of the response
                                                                         toggle and of the core reset in the ring domain, and the scan
                                                                         input of the ring reset synchronizer's first stage, which starts
                                                                         the chain that holds the ring domain.
``ring_clk`` to ``clk`` func, mbist 13 in each                           Register ring crossing. The register block's held command (8
                                                                         address bits, the write flag and a data bit), the synchronizers
                                                                         of the request toggle and of the ring reset in the core domain,
                                                                         and one scan input behind the lockup latch of that chain.
``rst_n``               func, mbist 2 in each                            The first stage of the core reset synchronizer and its bypass
                                                                         gate.
``rst_n``               shift       646                                  The same, and every register that the core reset reaches
                                                                         through the bypass, since ``test_mode`` is 1.
``ring_rst_n``          func, mbist 2 in each                            The first stage of the ring reset synchronizer and its bypass
                                                                         gate.
``ring_rst_n``          shift       79                                   The same, the ring node's registers and one register of the
                                                                         register block, reached through the bypass.
======================= =========== ==================================== ================================================================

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
a 20 um pitch, running north to south over the core: 16 of each from 2.2 to
194.4 um.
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

========= ======== ======== ======== ==================
Mode      Power    Drop VDD Drop VSS Workload
========= ======== ======== ======== ==================
``func``  227.9 mW 1.95%    1.87%    ``+test=workload``
``mbist`` 203.9 mW 1.95%    1.87%    ``+test=mbist``
========= ======== ======== ======== ==================

Both are the sign-off command's power and IR checks, at the typical corner,
on the final layout, with the testbench run given as the workload simulated
on the final netlist, ``func`` in the sign-off itself and ``mbist`` in its
variant. The ``mbist`` figure is the average over that whole testbench run
(25.7 us), which holds
two tests of all 20 macros of about 10.3 us each, with CUs and a core reset
between them.

The sign-off command counts each macro twice: once by its own Liberty power
(2.81 mW for each macro in ``func``) and once by the
specification's estimate, which it adds on top. Of
180.3 mW of macro power in ``func``, 124.0 mW
are the estimates (eight 256x128 macros at 8 mW and twelve 256x64 macros at
5 mW) and the rest the macros' Liberty. With each macro at its estimate alone,
as the specification counts it, the ``func`` power is
171.6 mW. The drop grows
with the current, so the drops in the table bound the drops at that power.
The worst drop lies at a macro, so the figures are estimates either way.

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
high at up to 100 MHz on both clocks with one waveform. The chains of the
final layout hold 1,114 to 1,115 flip-flops each, 17,838 in all. Each chain takes a band of the placement, and once the clock tree
is built its core flip-flops are stitched again leaf by leaf of the tree. The
ASAP7 scan flip-flop has only an inverted output, so each flip-flop inverts
the data that it passes on, and a chain returns its input inverted where it
holds an odd number of inversions. One lockup latch sits where a chain passes
from the ``ring_clk`` flip-flops to the ``clk`` flip-flops. The chain order is
in the netlist.

Scan capture is timed by the flow and not by sign-off, so it is not one of
the signed-off modes in the table above. ``constraints/capture.sdc`` sets
``test_mode`` 1, ``scan_en`` 0 and both clocks on one 10 ns waveform, times
the ring crossing as synchronous and the reset pins as data, with setup and
hold. ``make capture-timing`` times it on the final database at SS for setup
and at SS and FF for hold. The capture scenes are among those of every hold
repair, so that capture needs no tester restriction and no masked flop:

======================= =========== ==========
Paths                   Setup at SS Hold at FF
======================= =========== ==========
All                     +4,678.6 ps +15.0 ps
``clk`` to ``ring_clk`` +6,606.1 ps +41.4 ps
``ring_clk`` to ``clk`` +4,808.1 ps +23.6 ps
From ``rst_n``          +6,307.5 ps +23.6 ps
From ``ring_rst_n``     +6,439.5 ps +24.4 ps
======================= =========== ==========

The hold at SS is +24.0 ps. The flow
has no TT corner for capture.

MBIST
-----

The memory BIST tests all 20 macros in parallel with March C- and four data
backgrounds. You start it and read its results through the register ring
(Azurite-AME interface, section Registers). Write 1 to bit 0 of ``CONTROL``, then
read ``BIST_STATUS`` until ``done`` is set. ``BIST_STATUS`` shows running
until done rises, with no cycle between. ``BIST_FAIL`` holds one sticky
fail bit a macro, and ``BIST_CYCLES`` the ``clk`` cycles that the test took.
A request first closes ``desc_ready``, lets every accepted CU finish and
drain, a descriptor taken as the request lands among them, and only then runs
the test, so you can request it at any time. The west ports were closed for
10,260 cycles in the testbench's MBIST run on the RTL,
against the specification's 12,000, and for
10,260 cycles in the simulation of the
final netlist.

BIST and scan results
---------------------

``make views`` also simulates the final netlist with the kit's cell models
and the macro models, and writes the hand-off's BIST and scan results into
``results/``: ``summary.txt``, ``scan_shift.txt`` with each chain's pattern
and result, and ``mbist.txt``. The check fails unless every chain returns its
pattern and each MBIST run gives the status and fail bits below:

==================== ===========================================================================
Run                  Result
==================== ===========================================================================
Scan shift           16 of 16 chains pass, lengths 1,114 to 1,115, 1,307 shift cycles
MBIST, clean         ``BIST_STATUS`` 1 (done), ``BIST_FAIL`` 00000, ``BIST_CYCLES`` 10,252
MBIST, 256x128 fault ``BIST_STATUS`` 9 (done, fail), ``BIST_FAIL`` 00040, ``BIST_CYCLES`` 10,252
MBIST, 256x64 fault  ``BIST_STATUS`` 9 (done, fail), ``BIST_FAIL`` 20000, ``BIST_CYCLES`` 10,252
==================== ===========================================================================

The scan run shifts one pattern through all 16 chains at once with
``test_mode`` and ``scan_en`` high, and each chain returns it after exactly
its traced length, inverted where the chain holds an odd number of
inversions. The MBIST runs request the test through the register ring as in
the previous section. A planted fault is a bit stuck in one macro of each
size, and it sets exactly that macro's bit of ``BIST_FAIL``: bit 6 for
``u_reference_store.g_bank[1].g_macro[2]`` (bit 37 at address 90 stuck at 1),
bit 17 for ``u_prediction_store.g_macro[1]`` (bit 21 at address 17 stuck at
0). ``BIST_CYCLES`` counts the test itself, and the west ports stay closed
from the request to the end of the test.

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
