Run 8: hold ECO on the routed database
======================================

Run 7's whole sign-off failed hold on four input-port paths, all alike:
``ref_data[104]`` through its port buffer and an ``AO32x1`` into
``u_west_port.ref_write_data[104]``. The input delay counts from the mean
clock arrival (215 ps), and the capture flop sits on a leaf 37 ps later.

::

    fail hold/func/TT: -0.001928 ns (at least 0), ref_data[104] to u_west_port.ref_write_data[104]$_DFFE_PP_/D; 4 of 37458 endpoints miss, by 0.005131 ns in all
    fail hold/func/FF: -0.001234 ns (at least 0), ref_data[104] to u_west_port.ref_write_data[104]$_DFFE_PP_/D; 3 of 37458 endpoints miss, by 0.003115 ns in all

The flow's own extraction had the same path at +2.6 ps at FF, so sign-off
reads it 3.8 ps worse there, and the flow does not load TT. The ECO stage
(``make eco``, between routing and final) reads the routed database and puts
one ``BUFx2`` ahead of each hold endpoint within 7 ps in any scene, then
legalizes and routes the touched nets again.

A first try with the repair command and a 10 ps margin inserted 3,203
buffers, and one with 7 ps inserted 1,373, most of them on scan paths that
already met the margin. The stage now buffers the endpoints it finds, one each.
On run 7's routed database it buffered six endpoints:

::

    eco: round 1, u_west_port.ref_write_data[104]$_DFFE_PP_/D at 2.6 ps took a delay buffer
    eco: round 1, u_west_port.ref_write_data[109]$_DFFE_PP_/D at 3.6 ps took a delay buffer
    eco: round 1, u_west_port.ref_write_data[82]$_DFFE_PP_/D at 3.6 ps took a delay buffer
    eco: round 1, u_west_port.ref_write_data[71]$_DFFE_PP_/D at 4.7 ps took a delay buffer
    eco: round 1, u_gradient.gradient_column[1]$_DFF_P_/SI at 6.2 ps took a delay buffer
    eco: round 1, u_west_port.ref_write_data[118]$_DFFE_PP_/D at 6.5 ps took a delay buffer
    eco: 147755 instances, 12 nets routed again
    eco: 0 router violations, 0 antenna violations

Sign-off's timing checks on the patched layout (``--only
slack,electrical,parasitics,clocks``):

::

    PASS  electrical   19 of 19 items passed, 2354 s
    PASS  parasitics   3 of 3 items passed, 2371 s
    PASS  slack        54 of 54 items passed, 2376 s

=========== ============ ============ ============
Mode        Setup SS     Hold TT      Hold FF
=========== ============ ============ ============
func        +23.9 ps     +5.3 ps      +3.3 ps
mbist       +23.9 ps     +5.3 ps      +3.3 ps
shift       +193.1 ps    +5.3 ps      +3.3 ps
=========== ============ ============ ============

Hold at SS is +11.7 ps in every mode. The project's own checks on this layout
passed: chains of 1,112 to 1,113 flops, scan shift, the four-state reset check
on the RTL, the synthesized and the final netlists, and SRAM-port slack of
+606.7 ps (an estimate).
