Run 10: the slew repair in a whole ``make signoff``
===================================================

Run 9's routed layout failed sign-off's electrical check at SS in every mode.
Six loads of the ``test_mode`` input buffer (a BUFx2) saw a slew of 0.337 ns
against the limit of 0.32 ns. Case analysis holds ``test_mode`` in every mode,
and the flow's repairs skip nets with a constant, so the net was never
repaired. The ECO stage now runs ``repair_design`` with ``test_mode`` and
``scan_en`` free, and then sets each mode's case values again.

``make signoff`` ran in a fresh clone of commit c4888ea with an empty build
folder, at 8 threads for the flow and ``-j 4`` for the sign-off, beside the
locked limits, so the lock was compared.

=============================== =============================
Figure                          Run 10
=============================== =============================
Synthesized cells               119,170, of which 17,803 registers
Starting utilization            51.91%
Scan chains                     16 of 1,112 to 1,113 flops, 1 lockup latch
Placement WNS before, after     -62.8 ps, +32.2 ps
After the clock trees           setup +22.2 ps, hold +6.1 ps
Global route                    28 gcell edges over the adjusted capacity
Detailed route                  0 violations, 0 antenna violations
ECO stage                       2 nets rerouted
Final instances                 332,362 (148,953 cells, 183,409 fill)
Flow's setup, hold              +16.1 ps (SS), +8.0 ps (FF), +21.9 ps hold (SS)
Shift mode setup at SS          +154.1 ps
GDS merge                       0 errors
=============================== =============================

The layout picture was byte-identical to run 9's.

The sign-off
------------

The verdicts that the run printed before it was cut off, with the seconds
from its start:

::

    N/A   rebuilt, frozen, antenna
    PASS  lock         2 of 2 items passed
    PASS  size         86 s
    PASS  design       108 s
    PASS  structure    135 s
    PASS  grid         234 s
    PASS  crossings    9 of 9 items passed, 369 s
    PASS  placement    901 s
    PASS  lvs          1255 s
    PASS  bench        16 of 16 items passed, 1318 s
    PASS  equiv        1998 s
    PASS  coverage     2765 s
    PASS  macros       2872 s
    PASS  electrical   19 of 19 items passed, 3335 s
    PASS  parasitics
    PASS  slack        54 of 54 items passed, 3350 s
    PASS  corners
    PASS  power        3576 s
    PASS  ir           2 of 2 items passed, 4408 s
            drop/VDD: 1.89 % in func
            drop/VSS: 1.85 % in func

The slew repair closed the electrical check, and the wider mesh of run 9
brought the worst ``func`` drop from run 7's 3.07% on VSS to 1.89% on VDD.
Before the next verdict came, the machine was replaced, and the run stopped
with ``rtl``, ``routing``, ``gatesim``, ``drc``, ``mutants``, ``clocks``,
``sdc``, ``constrained``, ``exceptions``, ``goals``, ``faults`` and ``record``
unreported, and the ``mbist`` part and the project's checks on the final
layout not started. Its build folder and log went with the machine. The
figures above were copied from the log while the run was going, and their
items' text was not kept. Run 10 is not a whole ``make signoff``.
