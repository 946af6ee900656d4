Run 2: first placement and the threshold mix
============================================

The first placement of the whole block on the designed floorplan missed by
143 ps at the slow corner (ideal clocks, 5% OCV, scan flops in place). The
worst paths were the solver's elimination (``u_solver/eliminate1_high``,
-143 ps) and the interpolator's vertical sums (``u_interpolator/sum_right``,
-125 ps).

The netlist was mostly RVT. Synthesis prices leakage and chose RVT wherever
its own estimate allowed, which left no margin once the wires were placed.
RVT was barred in synthesis, so that LVT became the base threshold as the plan
intends, with SLVT on the critical paths.

======================= ============= =============
Figure                  RVT allowed   LVT base
======================= ============= =============
Cells                   112,623       118,275
SLVT share (synthesis)  (not kept)    27.7%
Placed WNS, func, SS    -143 ps       -38.9 ps
Placed TNS              (not kept)    -887 ps
Placed hold             (not kept)    +8.9 ps
======================= ============= =============

The SLVT share of 27.7% at synthesis sits close to the 28% limit. The
placement's repair moved cells back to LVT (16.4% placed), which is the
figure that the limit judges.
