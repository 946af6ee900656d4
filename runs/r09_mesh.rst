Run 9: the supply mesh, widened
===============================

Run 7's mesh climbed from M5 to M8 through 0.288 um M6 straps under the M8
straps and 0.288 um M7 straps every 10.8 um. Sign-off's drop check found
3.07% on VSS at prediction macro 2 in ``func`` (the whole run) and in
``mbist`` (its variant), against a limit of 3%:

::

    fail drop/VSS: 3.0736 % (at most 3), 21.5 mV at u_prediction_store.g_macro[2].u_macro.g_narrow.u_macro (329.464, 190.464)

Run 6's direct M5 to M8 via stacks had dropped 1.64%, so the extra drop lay in
the current's path along M6 to the nearest M7 strap. Run 9 widens the M6
straps to 0.576 um, just under M6's width limit of 0.64 um, and puts an M7
pair over each M5 pair on the 5.4 um pitch. That takes 0.576 um of M6 under
each M8 strap and about 11% of the M7 tracks.

The flow ran from a clone of commit c3078dc with the new grid, at 8 threads:

=============================== =============================
Figure                          Run 9
=============================== =============================
Global route                    28 gcell edges over the adjusted capacity
Detailed route                  0 violations, 0 antenna violations
ECO stage                       no hold endpoint within 7 ps, nothing changed
Final cells, fill               148,952 cells, 183,410 fill
Flow's setup, hold              +16.1 ps (SS), +8.0 ps (FF)
=============================== =============================

Sign-off's ``mbist`` variant (``--only power,ir``):

::

    PASS  power        4 of 4 items passed, 1400 s
    PASS  ir           2 of 2 items passed, 1993 s
    drop/VDD: 1.8693 % (at most 3), 13.1 mV at u_original_store.g_bank[0].g_macro[0].u_macro.g_narrow.u_macro (96.984, 23.328)
    drop/VSS: 1.8547 % (at most 3), 13 mV at u_prediction_store.g_macro[2].u_macro.g_narrow.u_macro (329.464, 190.464)
    figures: power_mw=208.13

Of the 208.1 mW, 180.5 mW is macro power. The project's own checks on this
layout (``make checks-final``) passed: 16 chains of 1,112 to 1,113 flops
shifted, no control output unknown after reset in the RTL, the synthesized or
the final netlist, an SLVT share of 19.56% of 139,828 standard cells, and
SRAM-port slack of +567.6 ps (an estimate).
