Azurite-AME interface
=====================

This document gives what you see at the ports and registers of
``azurite_ame``, fully enough to drive and check the block. The arithmetic
behind the results is in the specification (Azurite-AME specification).

Ports
-----

=========================== ====== ========= ======== ============================================
Port                        Dir    Clock     Edge     Use
=========================== ====== ========= ======== ============================================
``clk``                     in               west     core clock, 995.3 MHz
``rst_n``                   in     clk       west     core reset, active low, held at least 20 ns
``ring_clk``                in               west     register ring clock, 250 MHz
``ring_rst_n``              in     ring_clk  west     ring reset, active low, held at least 20 ns
``desc_data[127:0]``        in     clk       west     CU descriptor
``desc_valid``              in     clk       west
``desc_ready``              out    clk       west
``ref_data[127:0]``         in     clk       west     reference window, one word a beat
``ref_valid``               in     clk       west
``ref_ready``               out    clk       west
``orig_data[63:0]``         in     clk       west     original samples, four a beat
``orig_valid``              in     clk       west
``orig_ready``              out    clk       west
``ring_in_data[7:0]``       in     ring_clk  west     ring bytes from the previous unit
``ring_in_frame``           in     ring_clk  west     high on a frame's header byte
``scan_in[15:0]``           in     clk       west     scan chain inputs
``scan_en``                 in     clk       west     scan shift enable
``test_mode``               in               west     test mode, static
``result_data[127:0]``      out    clk       east     CU result
``result_valid``            out    clk       east
``result_ready``            in     clk       east
``pred_data[127:0]``        out    clk       east     prediction of the last pass, eight samples a beat
``pred_valid``              out    clk       east
``pred_ready``              in     clk       east
``ring_out_data[7:0]``      out    ring_clk  east     ring bytes to the next unit
``ring_out_frame``          out    ring_clk  east
``scan_out[15:0]``          out    clk       east     scan chain outputs
=========================== ====== ========= ======== ============================================

Every port is registered inside the block and no path runs from an input to an
output. A transfer takes place on a rising ``clk`` edge at which valid and
ready are both high. Valid never depends on ready, and once valid is high the
data holds until the transfer. The block's ready outputs may rise and fall in
any cycle.

Descriptor
----------

============ =====================================================================
Bits         Field
============ =====================================================================
1:0          width code, W = 16 << code (0, 1, 2; code 3 is taken as 2)
3:2          height code, H = 16 << code (as the width code)
4            model: 0 for 4 parameters, 1 for 6 parameters
15:5         reserved, send 0
31:16        v0x, 16-bit two's complement, 1/16 pel
47:32        v0y
63:48        v1x
79:64        v1y
95:80        v2x (unused in the 4-parameter model)
111:96       v2y (unused in the 4-parameter model)
127:112      reserved, send 0
============ =====================================================================

Input order
-----------

The block takes one CU at a time on its west side while the previous CU runs.

1. ``desc_ready`` is high from the next cycle whenever no accepted CU is still
   loading and no BIST is requested or running. A descriptor transfer starts the CU's loading.
2. ``ref_ready`` and ``orig_ready`` stay low until the CU's descriptor has been
   accepted. Samples sent earlier are not taken.
3. The window is sent on ``ref_data`` row by row, ``NW`` words a row and
   ``H + 64`` rows (``(H + 64) * NW`` beats). Sample ``k`` of a word is in bits
   ``10k + 9 : 10k``. Bits 127:120 are ignored. Word ``w`` of a row holds window
   columns ``12w`` to ``12w + 11``.
4. The original samples are sent on ``orig_data`` in raster order, four samples
   a beat (``W * H / 4`` beats). Sample ``k`` of a beat is in bits
   ``16k + 9 : 16k`` and bits ``16k + 15 : 16k + 10`` are ignored.
5. The two sample ports are independent, and either may finish first. The final
   beat of each is held (ready low) until the engine has finished the previous
   CU. The CU starts in the cycle in which the later of the two final beats is
   accepted.

The window lies around the CU displaced by the integer part of its initial
centre vector, as the specification defines: window sample (0, 0) is at
CU-relative position ``(-16 + ox, -32 + oy)``. The fetch stage must place it so.

Result
------

One result leaves for each CU, in CU order.

============ =====================================================================
Bits         Field
============ =====================================================================
15:0         v0x of the last pass
31:16        v0y
47:32        v1x
63:48        v1y
79:64        v2x (0 in the 4-parameter model)
95:80        v2y (0 in the 4-parameter model)
122:96       cost of the last pass, sum of ``|16 O - P|``
125:123      pass count, 1 to 4
126          model, as in the descriptor
127          ``saturated``: 1 when a solve of the CU saturated
============ =====================================================================

The Solver section of the Azurite-AME specification defines a saturated
solve.

With ``result_ready`` and ``pred_ready`` held high, ``result_valid`` rises at
most ``N(W * H / 2 + 256) + 6`` cycles after the CU's start, where N is its pass
count. The cycles are counted in rising ``clk`` edges, from the edge that
accepts the later of the CU's two final input beats to the first edge after
which ``result_valid`` is high. A result that is not taken holds the engine at the end of the next CU.

Prediction drain
----------------

The last pass's prediction leaves on ``pred_data`` in CU order, two beats per
subblock and subblocks in raster order. A beat holds eight 14-bit samples,
sample ``k`` in bits ``14k + 13 : 14k``: beat 0 of a subblock is its rows 0 and
1 (samples 0 to 3 row 0, left to right, then row 1), beat 1 its rows 2 and 3.
Bits 127:112 are 0. The result and the drain of a CU are independent, and
either may come first. A held ``pred_ready`` stalls the next CUs only when
their predictions reach a slot that is not yet drained, and nothing is
overwritten.

Register ring
-------------

The ring carries frames of six bytes on ``ring_in_data`` and
``ring_out_data``, one byte a ``ring_clk`` cycle, with ``*_frame`` high on the
header byte. Bytes between frames are ignored. The header is:

======= ==============================================================
Bits    Field
======= ==============================================================
7       answer: 0 for a command, 1 for an answer
6:4     command: 0 read, 1 write. In an answer, the status
3:0     hop count
======= ==============================================================

After the header come the address byte and four data bytes, the most
significant first.

A unit forwards an answer unchanged. It forwards a command whose hop count is
not zero with the hop count decreased by one. It consumes a command whose hop
count arrives as zero: nothing leaves for those six bytes, and once the access
is done the unit sends an answer frame with header ``{1, status, 0000}``, the
same address, and the read data (or, for a write, the data written). A byte
sampled on ``ring_in_data`` at a ``ring_clk`` edge is sampled on
``ring_out_data`` at the second edge after it, and so is its frame bit.

====== ==========================================================
Status Meaning
====== ==========================================================
0      done
1      unknown address or command; nothing changed
2      dropped, because the core domain was in reset or was reset
       while the command was in flight
====== ==========================================================

The ring controller must keep at most one command outstanding on the whole
ring and wait for its answer before it sends the next frame. An answer starts
only when the unit is not forwarding a frame. A frame that arrives while the
unit is sending its answer is dropped, and the ring status register counts it.

Registers
---------

======= =============== ====== ========================================================
Address Name            Access Fields
======= =============== ====== ========================================================
0x00    ``ID``          R      0x414D4531
0x01    ``CONTROL``     W      bit 0: write 1 to request a BIST. Reads 0.
0x02    ``BIST_STATUS`` R      bit 0 done, bit 1 running, bit 2 requested and waiting
                               for the block to empty, bit 3 any macro failed. Done is
                               cleared by the next request and by a core reset.
0x03    ``BIST_FAIL``   R      bits 19:0, one sticky fail bit a macro (below)
0x04    ``BIST_CYCLES`` R      clk cycles from the first BIST access to done
0x05    ``CU_COUNT``    R      results transferred (``result_valid`` and ``result_ready``
                               high at an edge) since the core reset, modulo 2^32
0x06    ``RING_STATUS`` R      bits 7:0 frames dropped (during an answer, or a command
                               while one is held), bits 15:8 commands dropped by a core
                               reset, both saturating at 255 and cleared by the ring reset
======= =============== ====== ========================================================

A write to a read-only register or an unknown address changes nothing and is
answered with status 1. Answers with status 1 or 2 echo the command's data
bytes, except that a read answered with status 1 returns 0. ``RING_STATUS`` is
kept in the ring domain, but a read of it while the core is in reset is
answered with status 2 like any other.

Fail bits 0 to 3 are reference bank A macros 0 to 3,
4 to 7 bank B, 8 to 15 the original store in the same order, and 16 to 19 the
prediction macros 0 to 3.

A BIST request closes ``desc_ready``. Accepted CUs finish, their results and
predictions leave, and then the test runs on all 20 macros. ``BIST_STATUS.done``
then rises, the west ports reopen and every store is empty. A request while a
BIST is requested or running changes nothing.

Resets
------

Each reset pin must stay low for at least 20 ns. A transfer may still complete
at the first three rising ``clk`` edges at which ``rst_n`` is low. From the
fourth such edge, ``desc_ready``, ``ref_ready``, ``orig_ready``,
``result_valid`` and ``pred_valid`` are low, and no transfer completes until
the fifth rising edge after ``rst_n`` rises. Every CU, result and prediction in
the block is then gone, and the first descriptor after the reset starts the
prediction store at slot 0. A core reset also aborts a BIST and clears
``BIST_STATUS``, ``BIST_FAIL`` and ``BIST_CYCLES``.

Each reset reaches the other clock domain only through synchronizers clocked
by that domain, so both ``clk`` and ``ring_clk`` must run while either reset
pin is low. No ring command may be sent to a unit whose ``clk`` is stopped.

A ring reset clears the ring node: ``ring_out_frame`` is low from the fourth
rising ``ring_clk`` edge at which ``ring_rst_n`` is low, a frame in the node is
lost, and frames arriving during the reset are ignored. The node takes frames
again from the fourth rising ``ring_clk`` edge after ``ring_rst_n`` rises, and a
header that arrives earlier is ignored. The core keeps running. A ring reset can cut an answer that is
leaving, and a command that was in flight may still have been carried out in
the core with no answer.

A command in flight when the core domain is reset is answered with status 2,
and so is a command that arrives while the core is in reset.
