Run 18: the functional ECO of release 1.1
=========================================

Release 1.1 makes bit 127 of the result the ``saturated`` flag. The change is
made as an ECO on the final database of release 1.0: the RTL, bench and model
changes are patches in ``eco/``, which ``make functional-eco-source`` applies to
a copy, and ``make functional-eco`` copies the new logic into the 1.0 database
(``flow/functional_eco.tcl``). Run 18 is the first pass of that stage and the
sign-off of its layout, on the 1.0 build of run 17 (the same DEF and GDS), at
8 threads for the flow and ``-j 4`` for the sign-off.

Cones
-----

The patched copy was synthesized with the 1.0 script and settings (121,248
cells against 1.0's 119,170, most of the difference being synthesis' own
choices in unchanged logic, which the ECO does not take). Against the 1.0
netlist it has one new register, ``u_sequencer.cu_saturated``, and the changed
register ``u_sequencer.result_word[127]``. ``flow/functional_eco_cones.py``
walked back from their inputs to registers, ports and cells that the RTL
instantiates::

    functional_eco_cones: changed u_sequencer.result_word[127]$_DFFE_PP_; added u_sequencer.cu_saturated$_DFFE_PP_
    functional_eco_cones: 194 cone cells, 1 new registers, 155 boundary nets

The 155 boundary nets are the outputs of 1.0 registers: bits 47 to 65 of the
six ``eliminate2_sum`` rows, bits 31 to 49 of ``scale2_sum``, the reciprocal's
``result_length``, the valid and pivot registers of the two stages, the
sequencer's state, ``cu_solve``, ``cu_model6``, ``update_zero``, ``pass_done``,
``cu_start``, the core reset and its test-mode bypass gate, and the output of
the ``test_mode`` port buffer.

Placement, clock, scan and hold
-------------------------------

The script copied the 194 cells under the prefix ``feco_``, added the flag as
a scan flop (``SDFHx1``) under its netlist name, moved the input of
``result_word[127]`` to the new logic and removed the one gate that held it
at 0::

    functional_eco: u_sequencer.result_word[127]$_DFFE_PP_/D moves from _091395_ to feco__069619_
    functional_eco: removed _199420_ (AND2x2_ASAP7_75t_L)
    functional_eco: u_sequencer.cu_saturated$_DFFE_PP_ clocked from leaf clknet_leaf_162_clk of port clk, 12.0 um away
    functional_eco: u_sequencer.cu_saturated$_DFFE_PP_ shifts ahead of u_accumulator.sum\[1\]\[28\]$_DFFE_PP_, 0.3 um away
    functional_eco: round 1, u_sequencer.cu_saturated$_DFFE_PP_/SI at 1.1 ps took a delay buffer
    functional_eco: round 2, u_sequencer.cu_saturated$_DFFE_PP_/SI at 15.0 ps took a delay buffer
    functional_eco: 1 slew, capacitance and fanout violations before repair
    functional_eco: 0 slew, capacitance and fanout violations after repair
    functional_eco: 197 cells added, 218 removed (183653 fill cells put back), 0 moved

The synthesized netlist clocks the flag from the ``clk`` port, so the script
took the nearest leaf whose buffers lead back to that port and not to a clock
gate (finding E1). The flag went into chain 9 ahead of the nearest core flop,
which made that chain 1,114 flops long. The scan input of the flag then met
hold at FF by 1.1 ps on sign-off's 1.0 parasitics, and two delay buffers took
it past the 15 ps margin that release 1.0 was repaired to.

The first layout of the run had no slew repair. Its sign-off passed, but a
check added to the script afterwards found the input of ``result_word[127]``
at 329 ps of slew against the 320 ps limit, on placement estimates before
legalization: the multiplexer that drives it sits among the sequencer's
registers, and ``result_word[127]`` lies at the east port. The second layout
repairs it. Every start cell is marked do-not-touch and locked first, so the
repair resized that multiplexer alone (``feco__182624_``, ``AO32x1`` to
``AO32x2`` in SLVT). Locking came first because the repair's own legalization
had moved 12 fill cells in the trial that did not lock them.

Every 1.0 cell was locked while the new cells were legalized. The fill and
decap cells were taken out first, and the 183,653 that no new cell covers
went back under their own names and places, so that 217 fill and decap cells
(165 of them decap cells) and the one gate are all that the ECO removes. The
sign-off command does not count fill cells, so its ``frozen`` figures are 197
cells added, 1 removed, 0 resized and 0 moved.

Paths and the flag's register stage
-----------------------------------

Before routing, on sign-off's 1.0 parasitics and placement estimates for the
new nets, the slowest new path ran from the reciprocal's ``result_length[0]``
through the scale-overflow test and 18 cells to the flag's input, with 96 ps
of setup slack at SS. The flag is therefore registered directly, with no
stage of its own. On the first routed layout, with sign-off's extraction and
5% OCV (``openroad`` on sign-off's database and SPEF of the layout check), the
new paths have::

    u_sequencer.cu_saturated$_DFFE_PP_/D       setup SS +131.0 ps   hold FF  +76.1 ps
    u_sequencer.result_word[127]$_DFFE_PP_/D   setup SS +438.5 ps   hold FF +118.1 ps
    u_sequencer.cu_saturated$_DFFE_PP_/SI      setup SS +786.3 ps   hold FF  +25.6 ps
    u_accumulator.sum[1][28]$_DFFE_PP_/SI      setup SS +763.0 ps   hold FF  +27.7 ps

Routing
-------

The wires of the 354 nets that the ECO touched (new nets, the register
outputs that gained a load, the clock leaf, the scan nets and the shift enable
net) were taken off, and the incremental global route and the detailed
router put them back with 0 violations. The router also moved neighbours, so
sign-off counts 699 nets rerouted in the first layout and 723 in the second.
The stage took about a minute and the final views 49 s. The flow's final
report matches release 1.0's, but for setup in ``shift`` at SS (148.1 ps
against 154.1 ps). That worst path is the same in both, a bounded path into
``u_east_port.pred_valid``, which arrives 5.9 ps later. The new cone loads the
core reset's bypass gate and the ``test_mode`` buffer, which is the likely
cause; the path was not traced further::

    final: setup slow WNS 16.1 ps TNS 0.0 ps, hold fast WNS 14.4 ps TNS 0.0 ps, hold slow WNS 26.0 ps, 335127 instances, area 40106 um2

A picture of the new cells on the die is ``runs/r18_functional_eco.png``
(``flow/functional_eco_picture.py``). They spread from the solver's six
elimination rows in the west of the core to the sequencer's result register.

.. image:: r18_functional_eco.png
   :width: 600

Sign-off of the first layout
----------------------------

The first layout was signed off in parts, without the function checks, whose
bench was still being written: ``--only`` the layout, logic and timing
checks at ``-j 4`` (78 minutes), then power and drop, and then the figures
for ``runs/signoff.csv`` with ``--record``. The first part named the power
workload by the run name of release 1.0, which the patched copy's runs no
longer carry (each ends in ``case_folder=cases``), so power and drop could
not run there, and goals missed the bench's figures. The configuration now
gives the workload as plusargs, and the second part passed::

    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 74 s
    PASS  placement    4 of 4 items passed, 78 s
    PASS  grid         7 of 7 items passed, 137 s
    PASS  crossings    9 of 9 items passed, 250 s
    PASS  frozen       7 of 7 items passed, 341 s
    ERROR power        0 of 1 items passed, 342 s
    ERROR ir           0 of 1 items passed, 342 s
    PASS  equiv        6 of 6 items passed, 526 s
    PASS  lvs          7 of 7 items passed, 574 s
    PASS  macros       11 of 11 items passed, 726 s
    PASS  parasitics   3 of 3 items passed, 1491 s
    PASS  electrical   19 of 19 items passed, 1491 s
    PASS  slack        54 of 54 items passed, 1497 s
    PASS  corners      14 of 14 items passed, 1497 s
    PASS  routing      6 of 6 items passed, 2175 s
    PASS  drc          3 of 3 items passed, 3965 s
    PASS  rtl          7 of 7 items passed, 4088 s
    PASS  exceptions   3 of 3 items passed, 4606 s
    PASS  constrained  26 of 26 items passed, 4608 s
    PASS  clocks       24 of 24 items passed, 4608 s
    PASS  sdc          33 of 33 items passed, 4609 s
    ERROR goals        5 of 7 items passed, 0 s
    figures: die_area_um2=72702 core_area_um2=70328 cell_area_um2=20178 wire_length_um=1.0518e+06 period_ns=1.0047 setup_slack_ns=0.024458 hold_slack_ns=0.012233 timed_endpoints=1.135e+05 exceptions=13 excepted_endpoints=1664 max_delays_ns=1

    PASS  power        4 of 4 items passed, 829 s
    PASS  ir           2 of 2 items passed, 1192 s
    drop/VDD 1.8873 % (at most 3), 13.2 mV at u_original_store.g_bank[0].g_macro[0].u_macro.g_narrow.u_macro (96.984, 23.328)
    drop/VSS 1.854 % (at most 3), 13 mV at u_prediction_store.g_macro[2].u_macro.g_narrow.u_macro (329.464, 190.464)
    figures: power_mw=228.21 ... macro_power_mw=180.31

Worst slack per mode and corner, from the sign-off reports of this run and of
run 17 (ps):

====== ====== ============= =============
Mode   Corner Setup 1.0/1.1 Hold 1.0/1.1
====== ====== ============= =============
func   SS     24.5 / 24.5   27.0 / 26.8
func   TT     246.0 / 244.9 19.4 / 19.4
func   FF     299.7 / 300.5 11.8 / 12.2
mbist  SS     24.5 / 24.5   27.0 / 26.8
shift  SS     158.3 / 153.5 27.0 / 26.8
shift  FF     487.9 / 486.4 11.8 / 12.2
====== ====== ============= =============

Two more endpoints are excepted (1,664 against 1,662): the flag is reset from
the core reset, whose paths the reset exceptions cover. The power check still
counts each macro twice, 180.31 mW of macro power against 180.3 mW in run 17,
so the pending 'tool:' row stands after this second try.

The mutant draws of the patched RTL, the bench checks of the flag and the
faults they catch are in the testbench notes (``tests/bench/README.rst``,
Release 1.1). The default draw passes with 27 of 30, and seed 11 misses the
bar with 25 of 30; its new survivor, the scale-overflow test, is caught by
the solver's unit bench (``make functional-eco-unit``), since no input at the
ports reaches a saturation in scaling.

The project's checks on the first layout (``make checks-functional-eco``)::

    reset_x: PASS, 6 control outputs known for 400 core cycles after release   (patched RTL, ECO synthesis and final netlists)
    scan chains: lengths 1112 to 1114, spread 0.18% (limit 5.0%)
    scan chains: PASS, 16 chains, 17804 flops
    scan_shift: PASS, 16 chains shifted
    slvt: PASS, SLVT share 19.32% within the limit of 28%
    sram_port_slack: PASS, 3784 macro pins at or above 50 ps   (worst 567.5 ps, estimate)

``make views`` on the first layout, checked against this run's layout
sign-off, gave the plain SDC within 3.6 ps of sign-off in every mode and
corner (shift hold at SS 30.4 ps against 26.8 ps) and the BIST and scan
results: 16 of 16 chains shifted (1,306 shift cycles), a clean BIST with
``BIST_FAIL`` 00000 in 10,252 cycles, and the two planted faults found in
their own macros (00040 and 20000).

The second layout is signed off whole in run 19.
