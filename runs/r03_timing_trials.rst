Run 3: RTL path fixes at placement
==================================

The placed worst paths were shortened in the RTL, and each change was judged
by a placement of the whole block. Four trials ran with the same flow at a
fixed thread count.

======= ================================================ ======== ========= =========
Trial   RTL                                              WNS ps   TNS ps    Failing
======= ================================================ ======== ========= =========
base    as integrated                                    -52.1    -395      31
r1      gradient, solver update, coefficients, ready     -79.9    -3,678    241
r2      r1 plus accumulator pre-add and one-hot selects  -31.8    -733      103
r2b     r2 with the old interpolator and fetch           -138.1   -33,931   612
======= ================================================ ======== ========= =========

The gradient's position multiply was split over two stages, the accumulators
add the two lanes before the 40-bit sum, the solver registers the update sums
before rounding, the interpolator registers its coefficients, and the west
port forms each ready for all outcomes of the late handshake. These add three
cycles per pass. The 64x64 four-pass CU then takes 9,059 cycles against 9,222.

The trials showed that placement slack moved by 50 to 100 ps between runs
whose RTL barely differed (r2 against r2b), more than any single RTL change
gained. Synthesis builds each path to just meet its own estimate, which is 40
to 80 ps optimistic against placement, and the placement stage ran no timing
repair. Timing repair was therefore added to the placement stage (run 4), and
r2 was kept.
