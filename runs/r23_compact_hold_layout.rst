Run 23: the first layouts of release 2.1
========================================

Run 23 laid out release 2.0's netlist in release 2.0's outline with the
layout variant ``compact_hold`` (``flow/compact_hold.mk``), counted its hold
cells with ``make hold-cells`` and signed off the layout that was kept. Every
flow stage ran at 8 threads, and a layout from floorplan to GDS took about 11
minutes. Four layouts were made. The third is the one kept, at commit e7f81f6.

========================================  ======  =======  =====  ======  ===========
Layout                                    Clock   Routing  ECO    Total   Kept
                                          tree
========================================  ======  =======  =====  ======  ===========
Release 2.0 (run 22)                      8,708   2,246    1,903  12,857
1: macro buffer on an upper tree net      6,978   n/a      n/a    n/a     stopped
2: copy on the ancestor, 60 ps            4,343   3,031    2,093  9,467   no
3: as 2 at 45 ps, chains by leaf          1,361   2,017    388    3,766   yes
4: as 3 with repeaters and pads           1,781   1,410    376    3,567   no
========================================  ======  =======  =====  ======  ===========

Macro clocks
------------

In release 2.0 each SRAM's clock buffer shares the input of the earliest leaf
near the macro, so the macro is clocked with its registers. At FF each of the
1,992 macro inputs then needs about 40 ps more than its data path gives
(run 22's clock tree stage before repair: -40.3 ps), and the ECO asks for 15
ps on top, which is 3.56 cells an input.

The first layout hung the macro's buffer, beside the macro, on the input net
of an ancestor of that leaf, at 60 ps of lead on the placement's estimate.
Each of those nets then carried long branches to up to eight macros, and the
registers' mean clock arrival at SS went from 306 to 333 ps. Hold before
repair got worse (-54 ps) and the clock tree stage still took 6,978 cells, so
the run was stopped. From the second layout on, a copy of the ancestor sits
on the ancestor (``sram_clock_source_*``), so the tree's net gains a short
stub and one input, and the copy drives the macro's buffer over the long
wire. The copy climbs one level at a time until the lead is met on the
placement's estimate, and the log gives each macro's level:

    cts: u_original_store.g_bank\[1\].g_macro\[0\]... clocked from clkbuf_leaf_0_clk, 5 levels above leaf clkbuf_leaf_218_clk, 87.3 ps ahead of the leaf at FF
    cts: u_prediction_store.g_macro\[0\]... clocked from clkbuf_0_clk, 7 levels above leaf clkbuf_leaf_245_clk, 24.8 ps ahead of the leaf at FF

The second layout removed the SRAM input cells almost entirely, but the
routing stage and the ECO added more than before. A trace of its DEF, made by
hand and not by the count script, put about 4,400 cells on data inputs, 3,650
of them on the registers that capture the macros' read data (``rdata``). The
macro gives its read data 218 ps after its clock at every corner, because
the kit's model has one table, while the tree's lead grows by half again at
SS. A macro clocked 100 ps ahead at FF leaves its read data about 0 ps of
hold at SS, and the extracted leads were 20 to 45 ps larger than the
placement's estimate, which prices the long branch too slow. The lead is
therefore bounded on both sides: at least the input hold at FF, at most the
read data's hold at SS.

The third layout asks for 45 ps on the estimate. ``make sram-clock-report``
gives the result on the final layout, against release 2.0 rebuilt:

==========================================  ============  ============
Worst over the 20 macros                    Release 2.0   Release 2.1
==========================================  ============  ============
Registers' mean clock arrival, FF and SS    178.6, 294.2  202.6, 326.1
Macro clock arrival at FF                   about 184     97.0 to 145.1
Input hold at FF (ps)                       +14.9         +17.3
Read data hold at SS (ps)                   +152.1        +28.6
Read data hold at FF (ps)                   +168.0        +88.1
Input setup at SS (ps)                      +592.6        +527.6
Read data setup at SS (ps)                  +663.5        +732.4
==========================================  ============  ============

The loads of the copies on the upper tree nets (2.26 fF each, up to seven on
one net) make the whole tree about 24 ps later at FF and 32 ps later at SS.
The tree itself is that of release 2.0, and the ports' budgets follow the
mean arrival. The input setup pays 65 ps of its margin, and the SRAM-port
check gives every one of the 3,784 macro pins at least 50 ps.

Scan chains
-----------

Run 22 showed that scan input cells sit on hops between two leaves, where the
5% derate on both unshared branches costs 5 to 10 ps. After the tree is
built, the third layout restitches each chain's core flops leaf by leaf: the
chain keeps its flops, the ring segment and lockup latch stay at its head,
each synchronizer's stages stay together and in order, and the leaf groups
run from west to east by their mean place. Placement's repairs had put some
scan inputs behind an inverter or buffer of the flop's output, so the trace
follows those, and a buffer or inverter left without loads is removed::

    cts: scan hops between leaves 8360 before and 1052 after ordering by leaf

The clock tree stage found 353 endpoints with hold violations, against 2,963
in release 2.0. Scan input cells fell from 5,139 to 1,031, and 729 hops carry
them, 246 of them within one leaf. The chains keep 1,112 to 1,113 flops, and
the scan check, the scan shift simulation of all 16 chains and the BIST
simulation passed on the final netlist (``make checks-compact-hold``).

Scan capture
------------

The capture mode joins the scenes of the clock tree and routing repairs and
the ECO's loop. ``make capture-timing`` on the third layout::

    capture: ring_rst_n setup slow 6412.3 ps, hold fast 22.6 ps
    capture: setup slow WNS 4645.6 ps, hold fast WNS 15.0 ps, hold slow WNS 27.3 ps, 0 hold endpoints below 0 at fast

The ECO's loop repaired capture hold to its 15 ps margin. Release 2.0 gave
-18.8 ps at FF and -27.1 ps at SS on ``ring_rst_n``.

The count of the kept layout
----------------------------

==========  ==========  =======  ===  =====  =========
Class       clock tree  routing  ECO  Total  Endpoints
==========  ==========  =======  ===  =====  =========
SRAM input  358         0        0    358    357
reset       4           8        0    12     5
scan input  417         231      383  1,031  744
data input  582         1,778    5    2,365  835
total       1,361       2,017    388  3,766
==========  ==========  =======  ===  =====  =========

3,766 cells are 29.3% of release 2.0's 12,857, under the target of at most
6,428. The data input class grew from 624 to 2,365: 1,255 of its cells are
bound at SS in every mode, most on the read data registers of the five
macros whose lead came out largest (the two lower prediction macros, which
climbed to the root, and three macros at 67 to 87 ps on the estimate). They
are the cost of the earlier macro clock and are kept, since the SRAM input
class they trade against was 7,088 cells.

The fourth layout tried to take that cost back: a repeater every 40 um on
the long branches, so that their estimate comes closer to extraction's, and
pad buffers beside the macro for a lead above 60 ps. It gave 3,567 cells,
but moved them back to the SRAM inputs (1,890) from the read data (769),
because the repeated branches came out slower and the prediction macros
reached only 10 to 26 ps of lead at the root. It also added about 70 clock
buffers and made the tree 24 ps later again at SS. The saving of 199 cells
did not justify a second change of the clock network before the release run,
so the third layout's settings stand. The fourth layout was not signed off.

Picture
-------

``make hold-cells-picture`` draws where the hold cells sit, release 2.0 on
the left (run 22) and the kept layout on the right, at one scale:

.. image:: ../doc/hold_cells_compare.png
   :width: 700

The SRAM input cells of release 2.0 (red) fill the channels between the
macro pairs. In release 2.1 they remain beside one macro pair, and the read
data cells (green) sit at the macros that lead most.

Sign-off
--------

``make signoff-compact-hold SIGNOFF_FLAGS=--record`` signed off the third
layout in the development build in 92 minutes and wrote the configuration's
rows of ``runs/signoff.csv``::

    SIGNOFF PASS azurite_ame_compact_hold: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record check had no rows to compare yet. Against run 21's release 2.0:

================================  ===================  ===================
Figure                            Release 2.0          This layout
================================  ===================  ===================
Setup at SS, func (ps)            +25.0                +29.3
Hold at FF, TT, SS (ps)           +13.1, +21.8, +29.8  +11.1, +21.5, +28.4
Shift setup at SS (ps)            +192.2               +112.7
Standard cell area (um2)          20,322               19,605
Wire length (um)                  1,095,426            1,073,305
Power, func (mW)                  228.74               228.63
Drop, func (%)                    1.95                 1.95
================================  ===================  ===================

Hold at FF is 2.0 ps lower than release 2.0's and stays above 0. Shift setup
lost 80 ps because the restitched chains' hops between leaf groups are
longer, and the shift clock's 10 ns leave it far from a limit. The goals on
cell area (at most 20,321.99 um2) and wire length (at most 1,095,425.7 um)
passed.
