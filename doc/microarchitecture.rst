Azurite-AME microarchitecture
=============================

The block is built from the units below, one module per file in ``rtl/``. This
document gives the signals between the units, so that each unit can be built
and tested on its own. All units run on ``clk`` (or a gated copy of it) with
the core domain's synchronous, active-low logic reset ``rst_n``, except the
ring node, which runs on ``ring_clk``.

Units
-----

======================== ========================================================================
Module                   Function
======================== ========================================================================
``azurite_ame``          top: ports, reset synchronizers, clock gates, stores, wiring
``ame_west_port``        descriptor, reference and original input registers, ping-pong fill
``ame_sequencer``        CU start, passes, stop rule, vector update, result
``ame_vector_stage``     window offset, subblock vectors, subblock issue
``ame_reference_fetch``  reference read addresses, capture, sample selection with clamping
``ame_interpolator``     horizontal and vertical 6-tap filters, prediction writes
``ame_reference_store``  eight reference wrappers, write from the west port, bank select
``ame_original_store``   eight original wrappers, write from the west port, bank select
``ame_prediction_store`` four prediction wrappers, port arbitration, slot tracking
``ame_gradient``         prediction and original reads, Sobel gradients, error, regressors
``ame_accumulator``      27 products a lane, 40-bit sums, cost
``ame_solver``           normalization, Gauss-Jordan elimination, vector update
``ame_reciprocal``       pivot reciprocal, seed table and one Newton step, exact
``ame_east_port``        result register, prediction drain
``ame_ring_node``        ring frames, hop count, answers, ring end of the crossing
``ame_register_block``   core end of the crossing, registers
``ame_mbist``            March C- sequencer, BIST select register and buffer
``ame_sram_wrapper``     one macro with its input register, BIST multiplexer, capture, comparator
``ame_reset_sync``       three-stage reset synchronizer with a test bypass
``ame_sync``             bit synchronizer
``ame_clock_gate``       ICG cell wrapper
======================== ========================================================================

Common conventions
------------------

* A vector of per-macro fields is packed with macro 0 in the low bits, so macro
  ``m``'s address is ``addr[8m + 7 : 8m]``.
* A read issued to a wrapper in cycle ``t`` is in its capture register
  (``rdata``) in cycle ``t + 3``. The reference and original stores add one
  register after the bank multiplexer, so their data arrives in cycle ``t + 4``.
* A pulse is high for exactly one cycle.
* Each gated unit has an output ``clock_enable``, which is high in every cycle
  at the end of which any of its registers must change. The top ORs it with the
  domain's reset and drives the unit's clock through ``ame_clock_gate``.
  ``clock_enable`` may depend on the unit's own registers and inputs.

CU parameters
-------------

The sequencer holds these for the running CU and drives them to every unit.

========================= ======= ==========================================================
Signal                    Width   Meaning
========================= ======= ==========================================================
``cu_width_code``         2       W = 16 << code (0 to 2)
``cu_height_code``        2       H = 16 << code
``cu_model6``             1       6-parameter model
``cu_base_slot``          8       prediction slot of subblock 0
``cu_bank``               1       ping-pong half of the reference and original stores
``cu_first_pass``         1       the pass is the CU's first
``cu_solve``              1       the pass ends with a solve (0 on the fourth pass)
``cu_v0x`` ... ``cu_v2y`` 16 each vectors of this pass
========================= ======= ==========================================================

``pass_start`` is a pulse that starts a pass. The parameters are stable from
that cycle until the pass ends.

Front end (vector stage, fetch, interpolator)
---------------------------------------------

=========================== ====== ===== ====================================================================
Signal                      Width  Dir   Meaning
=========================== ====== ===== ====================================================================
``next_slot``               8      out   prediction slot of the next subblock to issue
``issue_enable``            1      in    slot ``next_slot`` may be written; issue only while it is high
``ref_read_valid``          1      out   read the four macros of bank ``cu_bank``
``ref_read_addr``           32     out   address for each macro
``ref_read_data``           480    in    word of each macro, four cycles after the request
``pred_write_valid``        1      out   write one prediction word (at most one a cycle)
``pred_write_row``          2      out   subblock row, which is the macro
``pred_write_slot``         8      out   slot
``pred_write_data``         56     out   four 14-bit samples, column 0 in the low bits
``sb_written``              1      out   pulse: all four rows of the next subblock (raster order) are written
``front_idle``              1      out   no subblock of the pass is in flight or left to issue
=========================== ====== ===== ====================================================================

The vector stage computes ``ox`` and ``oy`` on the first pass of a CU and holds
them for its later passes. Its sums start with 63 in place of the half step of
64, which rounds a positive tie toward zero, and a negative sum whose low seven
bits are all ones adds one as a carry into the phase and the window position,
so every point rounds as the specification's Vector stage does. ``issue_enable`` is used in the cycle in which it is
given, so it must depend on the registered ``next_slot`` alone. ``sb_written``
is high in the cycle of the subblock's row 3 write. ``front_idle`` is a
register: it falls in the cycle after ``pass_start`` and rises in the cycle
after the pass's last ``sb_written``. When the first word of a fetch is the last
word of a row, the second read is unused and its address stays inside the row
pair. Inside the front end the vector stage hands ``subblock_*`` to the fetch,
and the fetch hands ``taps_*`` (two rows of nine samples a cycle, with the
phases) to the interpolator.

Back end (gradient, accumulators, solver)
-----------------------------------------

============================ ======= ==== ========================================================================
Signal                       Width   Dir  Meaning
============================ ======= ==== ========================================================================
``sb_written``               1       in   from the front end
``pred_read_valid``          4       out  read request on each prediction macro
``pred_read_slot``           32      out  slot for each macro
``pred_read_grant``          4       in   the request is taken this cycle (no write to that macro)
``pred_read_data``           224     in   each macro's capture register, three cycles after a granted request
``orig_read_valid``          1       out  read the four original macros of bank ``cu_bank``
``orig_read_addr``           8       out  subblock index, which is the address in every macro
``orig_read_data``           256     in   word of each macro, four cycles after the request
``pass_done``                1       out  pulse: the pass's sums are complete, and so is its solve if ``cu_solve``
``pass_cost``                27      out  sum of ``|16 O - P|``, valid with ``pass_done``
``update_zero``              1       out  every used update component is zero
``update_dv0x`` ... ``dv2y`` 16 each out  update of each vector component, valid with ``pass_done``
============================ ======= ==== ========================================================================

Inside the back end the gradient stage feeds the accumulators, and the
accumulators feed the solver.

=========================== ====== ===================== ======================================================
Signal                      Width  From, to              Meaning
=========================== ====== ===================== ======================================================
``sample_valid``            1      gradient, accumulator two samples' terms are valid
``sample_last``             1      gradient, accumulator the last samples of the pass
``sample_phi``              168    gradient, accumulator regressors, lane ``l`` term ``t`` at bit ``84l + 14t``
``sample_error``            28     gradient, accumulator ``E`` of each lane
``sample_magnitude``        28     gradient, accumulator ``|e|`` of each lane
``sums_valid``              1      accumulator, solver   the pass's sums are complete
``sums``                    1080   accumulator, solver   upper triangle of M in row order, then r
=========================== ====== ===================== ======================================================

``pass_cost`` comes from ``ame_accumulator``, and ``pass_done`` and the
updates from ``ame_solver``. A pending prediction read request holds until it is granted. The gradient stage
raises ``pred_read_valid`` only for a subblock whose neighbours below are
written (counted by ``sb_written``) or which lies in the CU's last subblock row.

Control path
------------

The west port tells the sequencer of a CU start (``cu_start`` with the
``start_*`` fields) once ``engine_free`` allows it. The sequencer gives the
prediction store each CU's region (``region_start``, ``region_end``) and marks
its end with ``cu_finish``. The east port takes the result word through
``result_write`` and ``result_word``, holds the engine with ``result_full``, and
reports each result sent with ``result_sent``, which ``CU_COUNT`` counts. The
drain reads the prediction store through ``drain_request``, ``drain_grant``,
``drain_available``, ``drain_data_valid`` and ``drain_data``.

The solver also raises ``saturation`` in each cycle in which its
scale or elimination stage limits an entry of the CU's own system. The
sequencer holds a ``cu_saturated`` flag on the ungated clock, clears it at each
CU start and at a core reset, sets it on ``saturation`` and copies it into bit
127 of the result word when the CU finishes. The solver's clock gate is closed
in the cycle that starts a CU, which is why the flag is not kept in the solver.
Its path from the solver's stage registers has 131 ps of setup slack at SS in
the first layout of the ECO (run 18), so it needs no stage of its own.

Prediction store
----------------

The store takes the front end's writes first, then the gradient's reads, then
the drain's reads, on each macro separately. ``issue_enable`` is high when
``next_slot`` holds no undrained prediction of an older CU. The drain reads
slots in order from the oldest undrained slot up to the end of the region of
the last finished CU.

MBIST and register ring
-----------------------

=========================== ====== ===== ===============================================================
Signal                      Width  Dir   Meaning
=========================== ====== ===== ===============================================================
``bist_request``            1      in    pulse from the register block
``block_idle``              1      in    no CU loaded or running, drain finished, result register empty
``bist_close``              1      out   close the descriptor port, from the request until done
``bist_select``             1      out   from ``u_select_buffer``: the wrappers take the BIST command
``bist_command``            13     out   broadcast command to every wrapper
``bist_running``            1      out   the test is running
``bist_cycles``             14     out   cycles from the first BIST access to done
``bist_done``               1      out   pulse at the end of the test
=========================== ====== ===== ===============================================================

``ame_mbist`` judges ``block_idle`` only from the third cycle after it leaves
idle, because ``desc_ready`` falls one cycle after ``bist_close`` and
``block_idle`` is a register. A descriptor taken in those cycles then shows in
``block_idle``, and the test waits for it. The register block reads done from
``bist_done`` as well as from its held bit, so ``BIST_STATUS`` goes from
running to done in one cycle.

The 20 sticky fail bits of the wrappers go to the register block. The field
layout of ``bist_command`` is private to ``ame_mbist`` and
``ame_sram_wrapper``.

The ring node and the register block meet at a request and acknowledge toggle
pair. The ring end holds the request toggle, the write flag, the address and
the write data. The core end holds the acknowledge toggle, the status
(dropped, unknown address) and the read data. Each side takes the other's
fields only after it has seen the other's toggle change through ``ame_sync``.
The ring node serves ``RING_STATUS`` itself from ring-domain counters.
