Run 4: timing repair at placement, flat synthesis
=================================================

With the RTL of run 3, the placement stage gained a setup repair after its
design repair, and synthesis became flat. The equivalence proof of the RTL
against a hierarchical netlist ended with no answer, even with a 30-minute
budget, while the flat netlist was proved in about 1.5 minutes. Per-unit counts
now come from a separate hierarchical synthesis (``make synth-units``).

=============================== =============== ===============
Figure (func, SS, ideal clocks) Before repair   After repair
=============================== =============== ===============
WNS                             -67.6 ps        +29.3 ps
TNS                             -8.07 ns        0
Hold                            +6.5 ps         +6.5 ps
SLVT share of placed cells      (synthesis 27.7%)  17.5%
=============================== =============== ===============

The worst paths before repair were the gradient's counter-selected
multiplexer into its Sobel adder tree (``u_gradient.compute_count[0]`` to
``gradient_y[1][12]``, about 30 logic levels), the solver's pivot select into
the first elimination multiply, the interpolator's vertical sums and the
reciprocal's seed stage. The repair closed them with sizing and SLVT swaps and
left the SLVT share well under the 28% limit.

The same run showed two flow faults, both fixed before the next one. The scan
stitcher did not recognise synchronizer stages, because the database keeps the
netlist's escaped brackets in instance names, so the stages were stitched
apart (the chain check reported six synchronizers). And the lower prediction
macros sat 3.0 um below the upper ones, which put their pins off the 48 nm M4
track grid, so the detailed router stopped (DRT-0073). The gap is now
3.024 um.
