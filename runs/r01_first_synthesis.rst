Run 1: first synthesis and the lane count
=========================================

The first synthesis of the whole RTL at the slow corner gave 112,623 cells,
against the plan's 50,000 cells and the specification's own estimate of
64,000. The solver and the accumulators account for most of it. The
accumulators hold 54 products of 14 x 14 bits and 27 three-input 40-bit sums,
as planned. The solver came out at three times its estimate, because the
specified arithmetic keeps 32-bit entries, so each row has a 32 x 33 bit
multiplier, and the matrix registers need wide read and write multiplexers.

=========================== ========= ========== ===============
Unit (floorplan of run 3)   Cells     Area um2   Plan estimate
=========================== ========= ========== ===============
Solver and reciprocal       40,985    5,235      13,000
Accumulators                28,926    4,080      28,000
Interpolator                12,734    1,934      9,000 (with fetch)
Reference fetch             4,879     593
Gradient                    7,707     1,199      6,000 (with the rest)
Stores and wrappers         14,056    2,198      8,000
Ports, sequencer, vector    6,443     752
MBIST, ring, registers      1,136     158
Total                       119,740   16,553     64,000
=========================== ========= ========== ===============

Two lanes is the floor of the design, so ``LANES`` stays at 2 and the planned
size is corrected to about 120,000 cells in the specification. The locked
limits give a planned size of 100,000 cells, and the synthesized netlist may
hold 1.5 times that, so the count passes the size check with room. Nothing was
padded or cut.

The outline follows from this synthesis: 16,553 um2 of cells and 19,663 um2 of
macros at 52% give a core of 332.2 x 209.5 um.
