Run 5: clock trees, routing and the first sign-off timing
=========================================================

The first pass through clock trees, routing and fill ran on a trial
floorplan (the committed one with the 3.024 um stack gap). Sign-off's slack
and electrical checks on it failed in two ways.

* Hold in ``shift`` at the fast corner missed by 13.2 ps on 33 endpoints, all
  on the ring crossing (``response_toggle`` into ``u_response_sync``). In
  ``shift`` both clocks come from the tester with one waveform, so the crossing
  is timed as a synchronous path, and the flow had repaired only ``func``.
* 241 ports met logic with no buffer (``electrical``, port buffers).

The flow then loaded all three modes at both corners as six scenes in every
stage after placement, so that each repair sees ``mbist`` and ``shift`` too,
delayed the ring clock at its port to within a few ps of the core clock's mean
arrival, and buffered the ports before the tree. The reset bypass paths in
``mbist`` and ``shift`` (-290 ps after the tree) were then repaired as well.

============================== =============== ===============
Sign-off slack, worst mode     First layout    Second layout
============================== =============== ===============
Setup, SS                      +25.6 ps        +30.4 ps
Hold, FF                       -13.2 ps        +5.9 ps
Electrical items               18 of 19        19 of 19
============================== =============== ===============

The same scripts then ran on the committed placement of run 4 with its scan
fix (``make final``, 12.8 minutes at 8 threads):

=================================== ============ ============ ============
Stage                               Setup SS     Hold FF      Cells
=================================== ============ ============ ============
Tree built, before repair           -120.5 ps    -42.1 ps     140,865
Tree repaired (8,577 hold buffers)  +17.8 ps     +6.1 ps      148,696
Global route repaired               +14.4 ps     +8.3 ps      150,674
Detailed route, extracted           +19.5 ps     +1.6 ps      150,674
Sign-off slack check                +24.6 ps     +2.3 ps
=================================== ============ ============ ============

Global routing ended with no overflow, and detailed routing with no violation
and no antenna fault. The clock tree of ``clk`` has 575 buffers, 316 to 336 ps
of latency at SS and 20 ps of skew. Each SRAM clock pin hangs on its own
BUFx16f beside a register leaf buffer within 15 um. The worst hold path (+2.3
ps) runs into a prediction macro's ``addr_in``. About 10,700 hold buffers went
mostly onto scan-in paths and SRAM inputs.
