Run 26: the release run of release 2.2
======================================

Run 26 laid out the repaired RTL of run 25 from an empty build folder and
signed it off at the release bars. It ran in a clean clone of the project
beside the locked limits, at 8 threads for the flow and ``-j 4`` for the
sign-off command.

The first ``make signoff NUM_CORES=8 SIGNOFF_JOBS=4 SIGNOFF_FLAGS="--release
--record"`` at commit f3cbb82 built the layout, synthesis to GDS in 14
minutes, and stopped at the sign-off, which refuses ``--record`` with
``--release`` ("CI and releases compare figures with the record"). The record
was then taken from release 2.1's rows (commit e299856, which changes only
``runs/signoff.csv``), the clone moved to that commit, and ``make signoff
NUM_CORES=8 SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--release`` ran again in the same
folder. Every layout stage was current by its stamps, so the layout is the
first invocation's. The second invocation ended with exit 0 after 8,671 s::

    SIGNOFF PASS azurite_ame: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff: every part passed

``make views`` then ran in the same folder at commit 3afb75e, the release
commit, after a first attempt stopped at the plain SDC of mode ``func``: the
tree builder had driven part of the ``ring_clk`` tree with an inverter pair,
which the writer's search for ungated registers did not pass. The writer now
passes inverters, and every view check passed. Its results step had also
collided with the release run's own, which was running in the same folder at
that moment, so ``make views`` was run once more after the release run ended.
The layout's digests are in ``runs/r26_layouts.sha256`` (DEF 4c85d25a...,
GDS 68129b72...).

Release 2.2 against release 2.1
-------------------------------

Release 2.1's figures are those of run 24. Both layouts have the same
settings, outline and goals, so the differences come from the repaired
netlist, which synthesis made 1,572 cells smaller and 34 registers larger.

==================================== ======================= =======================
Figure                               Release 2.1 (run 24)    Release 2.2 (run 26)
==================================== ======================= =======================
Setup at SS, func                    +29.3 ps                +30.8 ps
Hold at FF, TT, SS                   +11.1, +21.5, +28.4 ps  +11.1, +15.3, +14.8 ps
Shift setup at SS                    +112.7 ps               +127.4 ps
Cells after synthesis (sign-off)     121,228                 119,656
Standard cell area                   19,605 um2              19,391 um2
Wire length                          1,073,305 um            1,057,218 um
Power, func                          228.63 mW               227.88 mW
Power, mbist                         204.93 mW               203.88 mW
Drop VDD, VSS, func                  1.95%, 1.87%            1.95%, 1.87%
Hold cells on the final DEF          3,766                   2,563
Data input hold cells                2,365                   1,377
Scan input hold cells                1,031                   976
SRAM input hold cells                358                     193
Capture hold at SS, FF               +27.3, +15.0 ps         +24.0, +15.0 ps
SRAM-port setup slack (estimate)     +527.6 ps               +550.3 ps
SLVT share                           19.53%                  18.79%
Edges over adjusted capacity         9                       46
Cycles ``desc_ready`` is closed      10,258                  10,260
around a BIST (bench)
==================================== ======================= =======================

Hold at SS fell by 13.6 ps, to a path from ``desc_data[53]`` into the west
port's vector register, and hold at TT by 6.2 ps on the same path. The
router's overflow rose from 9 to 46 edges, all with free tracks, and detailed
routing ended with no violation. Neither was traced further.

Other figures: the worst hold at FF runs from the original store's read data
to the gradient unit's sample register (``u_gradient.next_orig``); the
registers' mean clock arrival is 212.7 ps at FF and 352.5 ps at SS (``make
sram-clock-report``), and the macros are clocked 56.6 to 85.7 ps ahead of it
at FF; the timing repairs added 5,780 buffers (3,320 at placement, 2,457 at
the clock tree stage, 3 at routing); the exception report counts 833
endpoints under a bound (54, 54 and 725); the plain SDC lie within 3.0 ps of
sign-off.

The abstract keeps the outline, pin edges, layers and supply straps, but 566
of the 642 signal pins moved along their edge against release 2.1's, by a
comparison of the two final DEFs' pins (release 2.1's from a rebuild whose
DEF equals run 24's by SHA-256). The pin placer places them anew for each
netlist, so this is a listed weakness.

Parts
-----

====================== ======= ==============================================================
Part                   Outcome Figures
====================== ======= ==============================================================
final                  pass    layout built by the first invocation
signoff-main           pass    29 passed at the release bars, goals and record within bounds
signoff-mbist          pass    203.9 mW, drop 1.95% VDD, 1.87% VSS
checks-final           pass    reset check on RTL, synthesized and final netlists; 16 chains of
                               1,114 to 1,115; scan shift; SLVT 18.79%; SRAM ports +550.3 ps
check-floorplan-final  pass    utilization 61.76%, 712 rows, halos, taps, 642 pins
handoff-results        pass    scan shift 16 of 16; BIST clean and with a fault in a macro of
                               each size; ``BIST_CYCLES`` 10,252, ports closed 10,260 cycles
capture-timing         pass    hold +15.0 ps at FF, +24.0 ps at SS
hold-cells             pass    2,563 (clock tree 1,272, routing 948, ECO 343)
sram-clock-report      pass    input hold at FF at least +20.6 ps, read data hold at SS +29.7 ps
====================== ======= ==============================================================

The whole run took about 158 minutes of machine time: 14 for the layout, 145
for the parts that followed. ``.ci/run`` on a fresh clone of e299856 passed
15 of 15 checks in 14 min 46 s while the sign-off ran beside it.
