Azurite-AME specification
=========================

Azurite-AME refines the control-point motion vectors of one affine coding unit
(CU) at a time for a VVC encoder core. It is one flat block, ``azurite_ame``, in
ASAP7, clocked at 995.3 MHz (1004.7 ps). It holds 20 SRAM macros. Reference fetch
abuts it on the west edge and mode decision sits across a channel on the east
edge. The ports, registers and ring frames are specified in the interface
document (Azurite-AME interface), and this document covers the function, the
arithmetic, the clocking and the floorplan.

Operation
---------

A CU descriptor, the CU's original samples and its reference window arrive on
three west ports. You must send the descriptor before any of its samples,
because it sets their address map. The window and the original samples are
written into the free half of two ping-pong stores while the previous CU is
still running. The final reference beat and the final original beat of a CU
are held (ready low) until the engine is free, so the CU starts in the cycle in
which its last input beat is accepted, on whichever port that is.

Each pass runs five stages in a pipeline.

1. The vector stage derives each 4x4 subblock's motion vector at 1/16 pel from
   the two or three control-point vectors.
2. The reference fetch reads the window around that vector, and the 6-tap
   separable interpolator writes the 4x4 prediction into the prediction store.
3. The gradient and error stage reads the prediction back, forms Sobel
   gradients and subtracts the original samples.
4. The accumulators add each sample's terms into the symmetric normal
   equations (27 sums of 40 bits for the 6-parameter model, 14 for the
   4-parameter model).
5. The solver runs fixed-point Gauss-Jordan elimination and returns the update
   to the control-point vectors.

Iteration stops after a pass whose update is zero, or after the fourth pass.
The fourth pass applies no update and its solve is skipped. The result carries
the vectors that the last pass predicted with, the cost of that prediction and
the pass count, so the result and the drained prediction always agree. The
result leaves on the east result port, and the last pass's prediction is
drained on the east prediction port in CU order.

``LANES`` is the number of prediction samples that the interpolator, the
gradient stage and the accumulators complete per cycle. It is 2, which is the
floor of the design. The first synthesis at two lanes gave about 120,000 cells
against a planned 50,000, mostly in the solver and the accumulators, so
``LANES`` stays at 2 and the planned size is corrected to about 120,000 cells.
Other values are not implemented.

Sizes and formats
-----------------

A CU is W x H luma samples with W and H each 16, 32 or 64. Samples are 10-bit
unsigned. Motion vectors are 16-bit two's complement in 1/16 pel. ``log2W`` and
``log2H`` are 4, 5 or 6.

The reference window of a CU holds ``WW = W + 32`` samples by ``WH = H + 64``
rows. Its sample (0, 0) lies at CU-relative position ``(-16 + ox, -32 + oy)``,
where ``(ox, oy)`` is the integer part (floor) of the CU's initial centre vector
defined below. The window is sent row by row in words of twelve samples,
``NW = ceil(WW / 12)`` words a row (4, 6 and 8 for W = 16, 32 and 64), so a CU
sends ``WH * NW`` reference beats. Samples of the last word that lie beyond
``WW`` are padding and are never used.

Vector stage
------------

The vector stage follows the VVC affine model. With the control-point vectors
``v0`` (top-left), ``v1`` (top-right) and ``v2`` (bottom-left)::

    dHorX = (v1x - v0x) << (7 - log2W)
    dHorY = (v1y - v0y) << (7 - log2W)
    4-parameter:  dVerX = -dHorY            dVerY = dHorX
    6-parameter:  dVerX = (v2x - v0x) << (7 - log2H)
                  dVerY = (v2y - v0y) << (7 - log2H)

For a point ``(xc, yc)`` in CU coordinates::

    tx  = (v0x << 7) + dHorX * xc + dVerX * yc
    ty  = (v0y << 7) + dHorY * xc + dVerY * yc
    mvx = clamp16((tx + 64 - (tx >= 0)) >> 7)
    mvy = clamp16((ty + 64 - (ty >= 0)) >> 7)

where ``>>`` is an arithmetic shift (floor), a comparison counts as 1 or 0, and
``clamp16`` limits to [-32768, 32767]. This is the rounding process for motion
vectors of ITU-T H.266, so a sum halfway between two 1/16 pel steps rounds
toward zero (tx = 64 gives 0, tx = -64 gives 0). A subblock whose top-left
sample is ``(xs, ys)`` uses the point ``(xs + 2, ys + 2)``. The initial centre
vector uses ``(W/2, H/2)`` with the descriptor's vectors and the same rounding,
and gives ``ox = mvcx >> 4`` and ``oy = mvcy >> 4``.
These stay fixed for the whole CU. Intermediate values need 27 bits.

Vectors are clamped to 16 bits, where VVC clips subblock vectors to 18 bits.
The block applies no fallback to the centre vector for a vector spread beyond
VVC's bandwidth limit, because that needs the prediction direction, which the
descriptor does not carry. The fallback is left to mode decision.

Subblocks are issued in raster order, at most one every 8 cycles.

Reference fetch and interpolation
---------------------------------

For sample ``(c, r)`` of a subblock (c, r in 0..3) with vector ``(mvx, mvy)``::

    X  = xs + c + (mvx >> 4) - ox + 16        fx = mvx & 15
    Y  = ys + r + (mvy >> 4) - oy + 32        fy = mvy & 15

Every reference coordinate is clamped to the window, columns to [0, WW - 1] and
rows to [0, WH - 1], before it is read. A subblock needs rows ``Y0 - 2`` to
``Y0 + 6`` and columns ``X0 - 2`` to ``X0 + 6``, where ``(X0, Y0)`` belongs to
sample (0, 0). The fetch reads them as five aligned row pairs and two
consecutive words a row, which is one access to each of the four macros of the
bank in each fetch cycle. The pair index is clamped to [0, WH/2 - 1], and the
first word is ``floor(clamp(X0 - 2) / 12)``.

The 6-tap coefficients ``C[f][k]`` apply to positions ``-2`` to ``+3``:

==== ========================== ==== ==========================
f    C[f][0..5]                 f    C[f][0..5]
==== ========================== ==== ==========================
0    0, 0, 64, 0, 0, 0          8    3, -11, 40, 40, -11, 3
1    1, -3, 63, 4, -2, 1        9    3, -10, 34, 45, -11, 3
2    1, -5, 62, 8, -3, 1        10   3, -10, 31, 47, -9, 2
3    2, -8, 60, 13, -4, 1       11   2, -8, 26, 52, -11, 3
4    3, -10, 58, 17, -5, 1      12   1, -5, 17, 58, -10, 3
5    3, -11, 52, 26, -8, 2      13   1, -4, 13, 60, -8, 2
6    2, -9, 47, 31, -10, 3      14   1, -3, 8, 62, -5, 1
7    3, -11, 45, 34, -10, 3     15   1, -2, 4, 63, -3, 1
==== ========================== ==== ==========================

The horizontal pass runs on each of the nine rows ``t`` (t = 0..8) and each
column ``c``::

    h[t][c] = (sum over k of C[fx][k] * S(clamp(Y0 - 2 + t), clamp(X0 + c - 2 + k))) >> 2

which fits 16 bits signed. The vertical pass gives the prediction::

    v = sum over k of C[fy][k] * h[r + k][c]
    P[r][c] = min(max((v + 32) >> 6, 0), 16383)

A prediction sample is 14-bit unsigned and equals 16 times the reference sample
at an integer vector. A 4x4 subblock needs 36 horizontal and 16 vertical
outputs, so two lanes take at least 5 horizontal and 2 vertical filters.

Gradient and error
------------------

The gradient stage reads the pass's prediction ``P`` of the whole CU back. A
neighbour outside the CU is replaced by the nearest CU sample (edge
replication). For each sample::

    gx = (P[y-1][x+1] + 2 P[y][x+1] + P[y+1][x+1]) - (P[y-1][x-1] + 2 P[y][x-1] + P[y+1][x-1])
    gy = (P[y+1][x-1] + 2 P[y+1][x] + P[y+1][x+1]) - (P[y-1][x-1] + 2 P[y-1][x] + P[y-1][x+1])
    Gx = gx >> 3        Gy = gy >> 3
    e  = 16 * O[y][x] - P[y][x]
    E  = e >> 1

where ``O`` is the original sample. ``Gx``, ``Gy`` and ``E`` fit 14 bits signed
(magnitude at most 8192).

The regressors use the sample's position ``(x, y)`` in the CU. For the
6-parameter model::

    phi = ( Gx, (Gx * x) >> log2W, (Gx * y) >> log2H,
            Gy, (Gy * x) >> log2W, (Gy * y) >> log2H )

For the 4-parameter model, with ``s = max(log2W, log2H)``::

    phi = ( Gx, Gy, (Gx * x + Gy * y) >> (s + 1), (Gy * x - Gx * y) >> (s + 1) )

Every regressor fits 14 bits signed.

Accumulation
------------

Over all samples of the CU the accumulators form, in 40-bit two's complement,
the upper triangle of ``M = sum phi phi^T`` (21 sums, or 10) and
``r = sum E phi`` (6 sums, or 4). No sum can overflow, since each product is at
most 2^26 in magnitude and a CU has at most 4096 samples. The cost of the pass
is ``sum |e|`` (27 bits). The sums are order independent, so the accumulation
order is free.

Solver
------

The solver finds ``theta`` from ``M theta = r`` with ``n`` unknowns (6 or 4),
in the following exact integer steps. ``>>`` is an arithmetic shift and
``sat32`` limits to [-2^31, 2^31 - 1].

1. Normalize. ``m`` is the largest of the diagonal entries and of the
   magnitudes of ``r``. ``sh = max(0, bitlen(m) - 24)``. Every entry of the
   augmented matrix ``A = [M | r]`` (rows ``i``, columns ``0..n``, the full
   symmetric matrix) becomes ``A[i][j] >> sh``.
2. For each pivot ``k`` from 0 to ``n - 1``:

   a. ``p = A[k][k]``. If ``p < 1024``, unknown ``k`` is skipped: its update is
      zero, and step ``k`` changes nothing.
   b. Otherwise ``L = bitlen(p)``, ``pn = p >> (L - 16)`` when ``L >= 16`` and
      ``pn = p << (16 - L)`` otherwise, and ``R = floor(2^31 / pn)``, so that
      ``2^15 <= pn < 2^16`` and ``2^15 <= R <= 2^16``.
   c. The pivot row is scaled for each column ``j`` from ``k + 1`` to ``n``::

          q[j] = sat32((A[k][j] * R + 2^(L-2)) >> (L - 1))

      which is ``A[k][j] / p`` with 16 fraction bits.
   d. Every other row ``i`` (``i != k``, skipped rows included) is updated for
      each column ``j`` from ``k + 1`` to ``n``::

          A[i][j] = sat32(A[i][j] - ((A[i][k] * q[j] + 2^15) >> 16))

   e. Then ``A[k][j] = q[j]`` for ``j`` from ``k + 1`` to ``n``.

3. ``theta[k]`` is ``A[k][n]`` for a pivot that was not skipped, and 0
   otherwise. It carries 16 fraction bits.

A solve saturates when any ``sat32`` of step 2c or 2d
limits its argument, that is when the exact value lies outside
[-2^31, 2^31 - 1]. Only the ``n`` rows and ``n + 1`` columns of the CU's own
system count, so rows 4 and 5, which the 4-parameter hardware also eliminates,
never set the flag. The result's ``saturated`` bit is 1 when any solve of the CU
saturated, the last solve included, whose update is zero. A fourth pass has no
solve. The flag clears when a CU starts and at a core reset, and a ring reset
leaves it unchanged. Mode decision can then keep the descriptor's vectors for a
CU whose refinement came from a saturated solve.

Column ``k`` is read only at step ``k``, so the order in which the columns of
one step are computed is free. All rows of one step use the old values of row
``k``.

Vector update
-------------

``theta`` is half the parameter update in pel (because ``E`` is half the
error). With ``rnd(t) = (t + 2^15) >> 16`` and each result limited to
[-256, 256], the control-point updates in 1/16 pel are, for the 6-parameter
model::

    dv0x = rnd(32 t0)              dv0y = rnd(32 t3)
    dv1x = rnd(32 t0 + 32 t1)      dv1y = rnd(32 t3 + 32 t4)
    dv2x = rnd(32 t0 + 32 t2)      dv2y = rnd(32 t3 + 32 t5)

and for the 4-parameter model, with ``u = 4 + log2W - s``::

    dv0x = rnd(32 t0)              dv0y = rnd(32 t1)
    dv1x = rnd(32 t0 + (t2 << u))  dv1y = rnd(32 t1 + (t3 << u))

The update is zero when every used component is zero (four for the
4-parameter model, six for the 6-parameter model). Otherwise each vector
becomes ``clamp16(v + dv)``, and ``v2`` is unused and reported as 0 in the
4-parameter model.

The stop rule: after pass 1, 2 or 3, a zero update ends the CU. After pass 4
the CU ends with no solve.

Cycle budget
------------

A W x H CU with N passes leaves its result at most ``N(W H / 2 + 256) + 6`` cycles
after its last input beat. With both east ready inputs held high, every CU
meets this bound, back to back. The worst pass overhead is at W = 64, where the
gradient stage trails the interpolator by one subblock row.

======================================================== ==========
Per-pass step at W = 64, LANES = 2                       Cycles
======================================================== ==========
Start to first prediction write (vector, fetch, filters) 16
Interpolation, one 4x4 subblock per 8 cycles             W H / 2
Gradient tail (one subblock row, 2W + 8)                 136
Gradient and accumulator pipeline                        16
Solver, 6-parameter (none on the fourth pass)            76
Vector update and restart                                7
Overhead total, against 256                              251
======================================================== ==========

The solver therefore has about 76 cycles for a 6 x 6 system. It uses a
row-parallel multiply-subtract datapath and a reciprocal with a short fixed
latency.

Memories
--------

Every macro is single-ported and takes one access per cycle. Each sits behind a
wrapper that holds its BIST multiplexer, input register, read capture register
and BIST comparator. A read issued to a wrapper in cycle ``t`` is in the
wrapper's capture register in cycle ``t + 3``.

============ ======= ================== ==================================== ===========================================================
Store        Macros  Kit macro          Word                                 Organisation
============ ======= ================== ==================================== ===========================================================
Reference    2 x 4   fakeram_256x128    twelve 10-bit samples (119:0)        row r, word w: macro 2(r mod 2) + (w mod 2), address 4 floor(r/2) + floor(w/2)
Original     2 x 4   fakeram_256x64     four 10-bit samples, 16-bit fields   row r, column c: macro r mod 4, address (W/4) floor(r/4) + floor(c/4)
Prediction   4       fakeram_256x64     four 14-bit samples (55:0)           subblock slot s, row r: macro r, address s
============ ======= ================== ==================================== ===========================================================

The prediction store is a circular buffer of 256 subblock slots. Each CU's
region starts at the slot after the previous CU's region, modulo 256, and
subblock ``b`` (raster order) of the CU lives in slot ``base + b``. Each pass
writes the CU's own region again. The vector stage issues subblock ``b`` only
when slot ``base + b`` holds no undrained prediction of an older CU, which with
both east ready inputs high never stalls. The store has three users, which
take each macro's port in this order: interpolator writes (one word a macro per
subblock), gradient reads (six words per subblock) and drain reads (two macros
a beat).

Clocks, resets and modes
------------------------

============================ ============ ========== =================================
Clock (SDC name and port)    Modes        Period     Notes
============================ ============ ========== =================================
``clk``                      func, mbist  1004.7 ps  core, MBIST at speed
``ring_clk``                 func, mbist  4000 ps    register ring, asynchronous to clk
``clk``, ``ring_clk``        shift        10,000 ps  both driven by the tester
============================ ============ ========== =================================

Uncertainty is 30 ps for setup and 8 ps for hold in every mode. Timing is
signed off at SS (0.63 V, 100 C) and FF with 5% OCV.

=========== ===================================================
Mode        Case analysis
=========== ===================================================
``func``    ``test_mode`` 0, ``scan_en`` 0, BIST select 0
``mbist``   ``test_mode`` 0, ``scan_en`` 0, BIST select 1
``shift``   ``test_mode`` 1, ``scan_en`` 1
=========== ===================================================

The BIST select is a register in the MBIST controller whose output drives a kit
buffer instantiated in the RTL (``u_select_buffer``), so that its output pin
survives synthesis. The constraints find that pin by query.

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Each is
sampled by a three-stage synchronizer in its own domain, and both assertion and
release are synchronous, because no ASAP7 scan flip-flop has an asynchronous
reset. The second stage closes the domain's ports (ready and east valid outputs
low, registered) one cycle before the third stage resets the logic, and they
reopen only after release. Every stage clock gate is forced open while its
domain is in reset, so that registers behind a closed gate still reset. In
``test_mode`` the synchronizer outputs follow the reset pins directly.

Each SRAM's clock pin has a buffer of its own, fed from a higher level of its
registers' tree than their leaf, so the macro is clocked at least 45 ps ahead
of that leaf at FF on the placement's wire estimate. The lead meets most of
the 50 ps input hold of the macro model, and the read data, which the macro
gives 218 ps after its clock at every corner, still meets hold at SS at the
registers that capture it.

A reset pin must be held low for at least 20 ns, which is five ``ring_clk``
periods and more than four ``clk`` cycles. This lets both ends of the ring
crossing see a reset of either domain before either end leaves it.

Crossings between ``clk`` and ``ring_clk`` use a request and acknowledge toggle
pair with held data. Both ends of the crossing are reset by either reset, each
synchronized into the crossing's own domain, so the toggles agree after a
reset of one domain alone. A ring command in flight across a core reset is
dropped and answered with an error status. Each crossing is bounded by
``set_max_delay -ignore_clock_latency`` of at most 1.0 ns with
``set_false_path -hold``. There are no clock groups.

A reset of the core domain alone discards every loaded and running CU, the
result register and the undrained predictions, aborts a running BIST and clears
its status. The ring keeps forwarding frames. A reset of the ring domain alone
clears the ring node and loses a frame in it, and the core keeps processing CUs
and a running BIST.

Test structures
---------------

Full scan uses 16 chains, balanced within 5% and stitched by placement from
``scan_in`` on the west edge to ``scan_out`` on the east edge. Once the clock
tree is built, each chain's core flops are stitched again leaf by leaf from
west to east, so that most hops join two flops of one leaf. A chain that
changes clock domain gets a lockup latch. Synchronizer stages are stitched
consecutively and never end a chain. The clock gates are ASAP7 ``ICGx*`` cells
behind ``ame_clock_gate``, one for each stage enable (vector, fetch and
interpolator, gradient, accumulators, solver, drain), with the test enable on
``scan_en``.

The MBIST controller runs March C- with four data backgrounds (solid,
checkerboard, row stripe, column stripe) on all 20 macros in parallel::

    up(w0); up(r0, w1); up(r1, w0); down(r0, w1); down(r1, w0); up(r0)

The backgrounds run in the order listed. At polarity 0 the solid background
is all zeros, the checkerboard has its odd bits set and inverted at odd
addresses, the row stripe is zeros at even addresses and ones at odd ones, and
the column stripe has its odd bits set in every word. Polarity 1 inverts each.

That takes 40 x 256 = 10,240 cycles plus the pipeline, against 12,000. It
broadcasts a narrow command (operation, address, polarity, background) through
one register stage in each wrapper. Each wrapper expands the background,
drives its macro through its multiplexer and compares its own read data into a
sticky fail bit. The functional read path sees only the comparator's extra load
and no multiplexer.

A BIST start request first stops the west ports from taking new descriptors.
CUs already accepted are completed and drained, and the test runs only once no
CU is running or loaded, the drain is finished and the result register is
empty. The west ports stay closed during the test, and afterwards every store
is empty.

Floorplan
---------

The first outline was sized from the first synthesis: 16,916 um2 of cells and
19,663 um2 of macros at 52% utilization needed 70,343 um2 of core, inside a
die of 339.984 x 213.840 um (72,702 um2). The outline is 15% smaller, of the
same 1.6:1 shape, long side east-west. Its core is 712 rows high, 307.584 x
192.240 um, inside a die of 311.904 x 196.560 um (61,308 um2) with a 2.16 um
margin all round, at 62.0% starting utilization.

=========================== =====================================================
Region                      Contents
=========================== =====================================================
West strip (58.4 um)        port registers, ring node, register block, reset synchronizers
North row, west part        reference store, four facing pairs, x 60.5 to 259.3 um
North row, east part        prediction store, two stacks of two, facing across one channel
South row, west part        original store, four facing pairs below the reference pairs
Spine (63.2 um high)        vector stage, fetch and interpolator under the reference row,
                            then gradient, MBIST, accumulators, solver and sequencer
East edge                   result and drain registers, below the prediction stacks
=========================== =====================================================

The macros of a pair face each other across a 14 um channel, bank A mirrored
(MY) and bank B unmirrored (R0), so that every macro's M4 pins open into the
channel that holds its input register, capture register and BIST comparator.
The channel's width comes from its load: two macros bring about 540 pins and
about 600 flip-flops with their hold buffers, roughly 400 um2 of cells, which
fill about half of the 11 um of rows left between the two 1.5 um halos. The
back-to-back sides of neighbouring pairs have no pins and stand 3 um apart.
Every macro keeps a 1.5 um halo, and every macro but the lower one of each
prediction stack is flush with the north or south core edge. The lower
prediction macros sit 3.024 um below the upper ones, which is 3 um rounded up
to the 48 nm M4 track pitch so that their pins stay on the routing tracks.

West ports enter on the west edge and east ports leave on the east edge below
the prediction stacks. Data therefore flows west to east along the spine, and
the wide reference reads run a short way south from each channel into the
interpolator after their capture register. A tap cell is placed in every row,
channel rows included, within the 30 um tap distance.

Power grid
----------

M1 and M2 carry the cell rails. M5 straps (0.12 um on a 5.4 um pitch) run over
cells and macros and join the macros' M4 supply stripes, and M8 and M9 (1.6 um
on a 20 um pitch) carry the mesh. The mesh climbs one layer at a time: M6
straps (0.576 um) lie under the M8 straps, and M7 straps (0.288 um on the M5
straps' 5.4 um pitch) join them to M8, so that no via stack leaves an M6 or M7
pad outside the layer's width rules. Signals use M1 to M7. The block's supply pins
are its M9 straps, from which the static drop is measured. It must stay within
3% of the supply on each rail in ``func`` and in ``mbist``, with every macro at
its estimate (8 mW for a 256x128 macro, 5 mW for a 256x64 one).

Verification
------------

The bit-exact reference model (``model/ame_model.py``) implements this
document and writes the test cases into ``tests/cases/``. The self-checking
testbench reads them, and is written from this document independently of the
RTL.
