Release 1.1 bench and model: bit 127 in the model and the cases, the saturation_mix case, and the reset, backpressure, mbist and crossing checks of the flag

diff --git a/design.json b/design.json
index 195c0d8..7b23182 100644
--- a/design.json
+++ b/design.json
@@ -66,7 +66,7 @@
       "+test=mbist +fakeram_fault_writes=20 +fakeram_fault_from_ns=100",
       "+test=mbist +fakeram_coupling_address=200",
       "+test=sizes",
-      "+test=cases +cases=degenerate,zero_first,saturation,edges,rounding",
+      "+test=cases +cases=degenerate,zero_first,saturation,saturation_mix,edges,rounding",
       "+test=sequence",
       "+test=backpressure +seed=1",
       "+test=reset",
diff --git a/model/README.rst b/model/README.rst
index 380d2be..cce8cb5 100644
--- a/model/README.rst
+++ b/model/README.rst
@@ -23,8 +23,11 @@ outputs ``h`` of each subblock, the prediction, ``gx`` and ``gy`` (already
 shifted, so ``Gx`` and ``Gy``), ``e``, ``error`` (``E``), ``phi`` per sample,
 the 27 or 14 sums and the cost. Sums are listed as the upper triangle of ``M``
 row by row, followed by ``r``. Passes that solve also give the solver's
-normalized matrix and each elimination step, ``theta``, the update and whether
-it is zero. Maps are indexed ``[y][x]``. Use ``--cu N`` to dump a single CU.
+normalized matrix and each elimination step, ``theta``, the update, whether
+it is zero and ``saturations``, the number of entries that ``sat32`` limited in
+that solve, with its parts ``scale_saturations`` and ``eliminate_saturations``.
+Result bit 127 is set when any solve of the CU has a count above zero. Maps are
+indexed ``[y][x]``. Use ``--cu N`` to dump a single CU.
 
 The synthetic pictures are sums of low-frequency sinusoids, and the original of
 each CU is the same picture sampled at a known affine displacement, so the
diff --git a/model/ame_model.py b/model/ame_model.py
index 5097695..1258374 100644
--- a/model/ame_model.py
+++ b/model/ame_model.py
@@ -340,6 +340,8 @@ def note_solver(trace, name, product, saturated):
     widths = trace.setdefault("product_bits", {})
     widths[name] = max(widths.get(name, 0), abs(product).bit_length() + 1)
     trace["saturations"] = trace.get("saturations", 0) + saturated
+    kind = "scale_saturations" if name == "scale_product" else "eliminate_saturations"
+    trace[kind] = trace.get(kind, 0) + saturated
 
 
 # Vector update
@@ -369,6 +371,7 @@ class VectorWidths(list):
 class CuResult:
     def __init__(self, desc, vectors, cost, passes, prediction, trace, stats):
         self.desc = desc
+        self.saturated = any(record.get("saturations", 0) for record in trace["passes"])
         self.vectors = vectors
         self.cost = cost
         self.passes = passes
@@ -383,6 +386,8 @@ class CuResult:
         value |= self.cost << 96
         value |= self.passes << 123
         value |= int(self.desc.six_parameter) << 126
+        # Flag a limited solver entry (release 1.1)
+        value |= int(self.saturated) << 127
         return value
 
     def latency_bound(self):
@@ -420,7 +425,10 @@ def run_cu(desc, window, original, keep_trace=False):
         used = 6 if desc.six_parameter else 4
         zero = all(component == 0 for component in update[:used])
         skipped = [k for k, step in enumerate(solver_trace["steps"]) if step["skipped"]]
-        record.update({"theta": theta, "update": update, "update_zero": zero, "skipped": skipped})
+        record.update({"theta": theta, "update": update, "update_zero": zero, "skipped": skipped,
+                       "saturations": solver_trace.get("saturations", 0),
+                       "scale_saturations": solver_trace.get("scale_saturations", 0),
+                       "eliminate_saturations": solver_trace.get("eliminate_saturations", 0)})
         if keep_trace:
             record["solver"] = solver_trace
         stats["updates"].append(update)
diff --git a/model/make_cases.py b/model/make_cases.py
index 5e7e9d1..cea904c 100644
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -57,6 +57,26 @@ class Staircase:
         return self.base + 0.5 * x + level
 
 
+class LoweredStaircase:
+    """A staircase from row `start` down, with a dark ramp above it that rises a level a row.
+
+    The ramp is flat across, so a solve on it skips the pivots of Gx alone, and its error moves the control points
+    down by the update limit of 16 pel. A 16-row CU then reaches the staircase after one pass for each 16 rows of
+    `start`. The staircase repeats every 16 rows, so it meets the original's row signs as it would at row 0.
+    """
+
+    def __init__(self, staircase, start, base=60.0, slope=1.0):
+        self.staircase = staircase
+        self.start = start
+        self.base = base
+        self.slope = slope
+
+    def value(self, x, y):
+        if y >= self.start:
+            return self.staircase.value(x, y - self.start)
+        return self.base + self.slope * y
+
+
 class RowSigns:
     """Full scale or zero by the sign of each row pair's change, mid-grey where it is zero."""
 
@@ -280,22 +300,61 @@ def rounding():
     return cus
 
 
-def staircase_cu(width, height, step, changes, sign, expect):
-    """A CU at zero motion on a staircase, whose original pushes the solver into saturation."""
+def staircase_cu(width, height, step, changes, sign, passes, limit=None, six=True, start=0):
+    """A CU at zero motion on a staircase, whose original pushes the solver into saturation.
+
+    The solves of the listed passes must saturate and no other, only in elimination, and the last solve must not
+    return a zero update. `limit` is the sign of a sat32 limit that some entry must reach.
+    """
     top = 0.5 * (width - 1) + sum(step + changes[(row // 2) % len(changes)] for row in range(1, height, 2))
     picture = Staircase(step, changes, int((1023 - top) // 2))
-    return Cu(width, height, True, [0] * 6, picture=picture, position=(0, 0), noise=0.0,
-              original_picture=RowSigns(changes, sign), expect={"saturation": expect})
+    if start:
+        picture = LoweredStaircase(picture, start)
+    expect = {"saturated_passes": passes, "scale_passes": [], "saturated_zero_update": False}
+    if limit is not None:
+        expect["saturation"] = limit
+    return Cu(width, height, six, [0] * 6, picture=picture, position=(0, 0), noise=0.0,
+              original_picture=RowSigns(changes, sign), expect=expect)
 
 
 def saturation():
     return [
-        staircase_cu(16, 16, 74, [1, 0, 1, 0, -1, -1, 0, 1], -1, 1),
-        staircase_cu(16, 16, 88, [1, -1, 1, -1, 1, 0, -1, 0], 1, -1),
-        staircase_cu(64, 16, 86, [0, 1, -1, -1, 0, 1, -1, 0], -1, 1),
-        staircase_cu(64, 16, 86, [0, 0, 1, 0, -1, 1, -1, 0], 1, -1),
-        staircase_cu(32, 16, 73, [0, 0, 1, -1, -1, -1, 1, 1], -1, 1),
-        staircase_cu(32, 16, 59, [1, 1, 0, 0, -1, 0, -1, 0], 1, -1),
+        staircase_cu(16, 16, 74, [1, 0, 1, 0, -1, -1, 0, 1], -1, [1], 1),
+        staircase_cu(16, 16, 88, [1, -1, 1, -1, 1, 0, -1, 0], 1, [1], -1),
+        staircase_cu(64, 16, 86, [0, 1, -1, -1, 0, 1, -1, 0], -1, [1], 1),
+        staircase_cu(64, 16, 86, [0, 0, 1, 0, -1, 1, -1, 0], 1, [1], -1),
+        staircase_cu(32, 16, 73, [0, 0, 1, -1, -1, -1, 1, 1], -1, [1], 1),
+        staircase_cu(32, 16, 59, [1, 1, 0, 0, -1, 0, -1, 0], 1, [1], -1),
+    ]
+
+
+def plain_cu(width, six, seed):
+    """A small textured CU with moderate motion, which no solve saturates."""
+    initial = [seed % 7 - 3, 5 - seed % 11, seed % 5 + 2, -(seed % 9), seed % 3 - 6, seed % 13 - 4]
+    true = [value + 10 + seed % 6 for value in initial]
+    return Cu(width, 16, six, initial if six else initial[:4], true if six else true[:4], seed=seed,
+              expect={"saturated_passes": []})
+
+
+# CUs that saturate in a chosen pass, between CUs that never saturate, so that
+# the result flag changes 1, 0, 1, 1, 0, 0, 1, 0, 1, 1, 0, 1, 0 from CU to CU.
+# CU 0 runs four passes and saturates in the first, and CU 1 is plain, for the
+# bench's resets.
+def saturation_mix():
+    return [
+        staircase_cu(16, 16, 74, [1, 0, 1, 0, -1, -1, 0, 1], 1, [1]),
+        plain_cu(16, False, 91),
+        staircase_cu(16, 16, 88, [1, -1, 1, -1, 1, 0, -1, 0], 1, [2], start=16),
+        staircase_cu(16, 16, 74, [1, 0, 1, 0, -1, -1, 0, 1], -1, [1], six=False),
+        plain_cu(32, True, 92),
+        plain_cu(16, True, 93),
+        staircase_cu(16, 16, 86, [0, 0, 1, 0, -1, 1, -1, 0], -1, [3], start=32),
+        plain_cu(16, False, 94),
+        staircase_cu(32, 16, 86, [0, 1, -1, -1, 0, 1, -1, 0], 1, [2], six=False, start=16),
+        staircase_cu(32, 16, 73, [0, 0, 1, -1, -1, -1, 1, 1], 1, [3], start=32),
+        plain_cu(16, True, 95),
+        staircase_cu(16, 16, 74, [1, 0, 1, 0, -1, -1, 0, 1], -1, [3], six=False, start=32),
+        plain_cu(16, False, 96),
     ]
 
 
@@ -320,6 +379,7 @@ CASES = {
     "zero_first": zero_first,
     "rounding": rounding,
     "saturation": saturation,
+    "saturation_mix": saturation_mix,
 }
 
 
@@ -362,6 +422,11 @@ def write_case(name, cus, directory):
         skipped = [record["skipped"] for record in result.trace["passes"] if "skipped" in record]
         if any(skipped):
             print("        skipped pivots per solve %s" % skipped)
+        saturations = [record["saturations"] for record in result.trace["passes"] if "saturations" in record]
+        if any(saturations):
+            scaled = [record["scale_saturations"] for record in result.trace["passes"] if "saturations" in record]
+            print("        saturated entries per solve %s (%s in scaling), result flag %d" % (
+                saturations, scaled, result.saturated))
         if "passes" in cu.expect and result.passes != cu.expect["passes"]:
             problems.append("CU %d ran %d passes, expected %d" % (index, result.passes, cu.expect["passes"]))
         if "edge" in cu.expect and edge_distance(result) > cu.expect["edge"]:
@@ -372,6 +437,23 @@ def write_case(name, cus, directory):
             print("        saturated solver entries of sign %s" % sorted(signs))
             if cu.expect["saturation"] not in signs:
                 problems.append("CU %d reaches no saturation of sign %d" % (index, cu.expect["saturation"]))
+        if "saturated_passes" in cu.expect:
+            passes = [record["pass"] for record in result.trace["passes"] if record.get("saturations")]
+            if passes != cu.expect["saturated_passes"]:
+                problems.append("CU %d saturates in passes %s, expected %s" % (index, passes,
+                                                                               cu.expect["saturated_passes"]))
+        if "scale_passes" in cu.expect:
+            passes = [record["pass"] for record in result.trace["passes"] if record.get("scale_saturations")]
+            if passes != cu.expect["scale_passes"]:
+                problems.append("CU %d saturates in scaling in passes %s, expected %s" % (
+                    index, passes, cu.expect["scale_passes"]))
+        if "saturated_zero_update" in cu.expect:
+            solves = [record for record in result.trace["passes"] if "theta" in record]
+            found = bool(solves) and solves[-1]["update_zero"] and solves[-1]["saturations"] > 0
+            if found != cu.expect["saturated_zero_update"]:
+                problems.append("CU %d %s a zero update from a saturating last solve, expected %s" % (
+                    index, "returns" if found else "does not return", "one" if cu.expect["saturated_zero_update"]
+                    else "none"))
         if "nonzero" in cu.expect and nonzero < cu.expect["nonzero"]:
             problems.append("CU %d has %d non-zero updates, expected %d" % (index, nonzero, cu.expect["nonzero"]))
 
diff --git a/tb/azurite_ame_tb_ports.svh b/tb/azurite_ame_tb_ports.svh
index 0b1e55b..d66668c 100644
--- a/tb/azurite_ame_tb_ports.svh
+++ b/tb/azurite_ame_tb_ports.svh
@@ -12,6 +12,7 @@
   int unsigned result_cycle [MAX_ORDER];
   int unsigned pred_last_cycle [MAX_ORDER];
   bit result_seen [MAX_ORDER];
+  bit result_flag [MAX_ORDER];
   bit result_risen [MAX_ORDER];
   int early_final_cycle [MAX_ORDER];
   bit pred_complete [MAX_ORDER];
@@ -247,6 +248,7 @@
     if (data !== result_mem[cu])
       fail($sformatf("stream CU %0d (case CU %0d) result %h, expected %h", result_pos, cu, data, result_mem[cu]));
     east_beats = east_beats + 1;
+    result_flag[result_pos] = data[127];
     result_seen[result_pos] = 1'b1;
     result_cycle[result_pos] = cycle;
     result_cost[result_pos] = int'(data[122:96]);
diff --git a/tb/azurite_ame_tb_tests.svh b/tb/azurite_ame_tb_tests.svh
index ea5a7b5..38c463c 100644
--- a/tb/azurite_ame_tb_tests.svh
+++ b/tb/azurite_ame_tb_tests.svh
@@ -46,9 +46,9 @@
   task automatic report_latencies();
     for (int pos = 0; pos < order_count; pos++)
       if (latency[pos] >= 0)
-        $display("  stream CU %0d (case CU %0d, %0dx%0d, %0d passes): latency %0d of %0d cycles", pos, order[pos],
-                 cu_width[order[pos]], cu_height[order[pos]], cu_passes(order[pos]), latency[pos],
-                 cu_bound(order[pos]));
+        $display("  stream CU %0d (case CU %0d, %0dx%0d, %0d passes, flag %0d): latency %0d of %0d cycles", pos,
+                 order[pos], cu_width[order[pos]], cu_height[order[pos]], cu_passes(order[pos]),
+                 result_mem[order[pos]][127], latency[pos], cu_bound(order[pos]));
   endtask
 
   // Pull the core reset phase_ns after a rising clk edge and wait until its ports are closed
@@ -253,12 +253,17 @@
     reg_expect(ADDRESS_BIST_FAIL, expected_fail, 32'h000f_ffff, "BIST fail bits after a CU");
     reg_expect(ADDRESS_CU_COUNT, 32'd2, 32'hffff_ffff, "CU count after the BIST");
 
-    // Clear the status and fail bits with a core reset
+    // Clear the status and fail bits with a core reset, with a CU waiting at the release
     core_reset_begin(0.3 * clk_period_ns);
+    stream_clear();
+    stream_add(0);
+    west_present();
     core_reset_end(20.0);
     wait_cycles(10);
     reg_expect(ADDRESS_BIST_STATUS, 32'h0, 32'hf, "BIST status after a core reset");
     reg_expect(ADDRESS_BIST_FAIL, 32'h0, 32'h000f_ffff, "BIST fail bits after a core reset");
+    wait_stream(stream_budget());
+    $display("first descriptor taken %0d cycles after the core reset pin rose", desc_cycle[0] - release_cycle);
 
     // Run the test again, which must count its cycles afresh and find the same faults
     $display("second BIST after the core reset");
@@ -293,7 +298,7 @@
   endtask
 
   // Random valid gaps and ready drops
-  task automatic test_backpressure();
+  task automatic backpressure_stream();
     desc_gap_percent = 40;
     ref_gap_percent = 25;
     orig_gap_percent = 35;
@@ -308,7 +313,36 @@
     orig_gap_percent = 0;
     result_drop_percent = 0;
     pred_drop_percent = 0;
+  endtask
+
+  task automatic test_backpressure();
+    int sizes_cus;
+    backpressure_stream();
     reg_expect(ADDRESS_CU_COUNT, case_cus, 32'hffff_ffff, "CU count");
+    sizes_cus = case_cus;
+
+    // Repeat with saturating and plain CUs in turn
+    load_case("saturation_mix");
+    backpressure_stream();
+    reg_expect(ADDRESS_CU_COUNT, sizes_cus + case_cus, 32'hffff_ffff, "CU count after saturation_mix");
+
+    // Hold a plain CU's result while a saturating CU runs its first pass
+    // A result that is not taken holds the engine only at the end of the next CU, so a flag that clears when a
+    // result leaves would clear in mid-CU here.
+    $display("result of a plain CU held while a saturating CU runs");
+    if (result_mem[0][127] !== 1'b1 || result_mem[1][127] !== 1'b0)
+      fail("case saturation_mix does not start with a saturating CU and a plain CU");
+    result_hold = 1'b1;
+    stream_clear();
+    stream_add(1);
+    stream_add(0);
+    watchdog_cycles = cycle + 3 * stream_budget();
+    while (ref_pos < 2 || orig_pos < 2) @(negedge clk);
+    wait_cycles(cu_width[0] * cu_height[0] / 2 + 256);
+    if (result_valid !== 1'b1 || result_pos != 0) fail("the plain CU's result is not held at the port");
+    result_hold = 1'b0;
+    wait_stream(stream_budget());
+    $display("flags %0d and %0d with the first result held", result_flag[0], result_flag[1]);
   endtask
 
   // BIST request with a CU half loaded and a drain held
@@ -616,6 +650,70 @@
     reg_expect(ADDRESS_ID, UNIT_ID, 32'hffff_ffff, "ID after an idle ring reset");
     reg_expect(ADDRESS_CU_COUNT, 32'd4, 32'hffff_ffff, "CU count kept over ring resets");
     test_mode_resets();
+    saturation_flag_resets();
+  endtask
+
+  // Add a CU and put its first beats up before the next rising clk edge
+  // The drivers take a transfer at the falling edge, so the fire flags are set here as the drivers would set them.
+  // That is only right while clk is low; otherwise the drivers put the beats up at the coming falling edge.
+  int unsigned sent_cycle = 0;
+
+  function automatic void stream_add_now(input int cu);
+    stream_add(cu);
+    sent_cycle = cycle;
+    if (clk === 1'b0) begin
+      west_present();
+      desc_fire = desc_valid && desc_ready === 1'b1;
+      ref_fire = ref_valid && ref_ready === 1'b1;
+      orig_fire = orig_valid && orig_ready === 1'b1;
+    end
+  endfunction
+
+  // Saturation flag of result bit 127 across resets
+  task automatic saturation_flag_resets();
+    int pass_cycles;
+    $display("saturation flag across a core reset and a ring reset");
+    load_case("saturation_mix");
+    if (result_mem[0][127] !== 1'b1 || result_mem[1][127] !== 1'b0 || cu_passes(0) < 3)
+      fail("case saturation_mix does not start with a saturating CU of three or more passes and a plain CU");
+    pass_cycles = cu_width[0] * cu_height[0] / 2 + 256;
+
+    // Reset the core after the first pass of a saturating CU
+    stream_clear();
+    stream_add(0);
+    while (ref_pos < 1 || orig_pos < 1) @(negedge clk);
+    wait_cycles(pass_cycles);
+    if (result_pos != 0) fail("the saturating CU finished before the core reset");
+    core_reset_begin(0.45 * clk_period_ns);
+    stream_clear();
+    stream_add(1);
+    west_present();
+    core_reset_end(20.0);
+    check_bounds = 1'b1;
+    wait_stream(stream_budget());
+    check_bounds = 1'b0;
+    $display("first descriptor taken %0d cycles after the core reset pin rose, its flag %0d",
+             desc_cycle[0] - release_cycle, result_flag[0]);
+
+    // Reset the ring alone in mid-CU of a saturating CU, and send the next CU at the release
+    stream_clear();
+    stream_add(0);
+    while (ref_pos < 1 || orig_pos < 1) @(negedge clk);
+    wait_cycles(pass_cycles);
+    ring_reset_begin(0.8);
+    fork
+      ring_reset_end(20.0);
+      begin
+        @(posedge ring_rst_n);
+        stream_add_now(1);
+      end
+    join
+    if (result_pos != 0) fail("the saturating CU finished before the ring reset ended");
+    wait_stream(stream_budget());
+    $display("descriptor sent at the ring reset release taken after %0d cycles", desc_cycle[1] - sent_cycle);
+    $display("flags %0d and %0d across the ring reset", result_flag[0], result_flag[1]);
+    reg_expect(ADDRESS_ID, UNIT_ID, 32'hffff_ffff, "ID after the ring reset");
+    reg_expect(ADDRESS_CU_COUNT, 32'd3, 32'hffff_ffff, "CU count after the flag resets");
   endtask
 
   // Both resets in test mode, where the synchronizers pass the pins straight through
@@ -789,9 +887,26 @@
     crossing_case(1'b0, 1'b0, 1'b0);
     crossing_case(1'b0, 1'b1, 1'b0, 1'b0);
     reset_drop_sweep();
+
+    // Send CUs in the first cycle after a core reset and after a ring reset
+    $display("CUs sent at the release of a core reset and of a ring reset");
+    core_reset_begin(0.4 * clk_period_ns);
     stream_clear();
-    stream_add_case();
+    stream_add(0);
+    west_present();
+    core_reset_end(20.0);
+    while (ref_pos < 1 || orig_pos < 1) @(negedge clk);
+    ring_reset_begin(1.4);
+    fork
+      ring_reset_end(20.0);
+      begin
+        @(posedge ring_rst_n);
+        stream_add_now(1);
+      end
+    join
     wait_stream(stream_budget());
+    $display("descriptor sent at the ring reset release taken after %0d cycles", desc_cycle[1] - sent_cycle);
+    reg_expect(ADDRESS_CU_COUNT, 32'd2, 32'hffff_ffff, "CU count after the last resets");
   endtask
 
   // Registers, hop counts and the next unit
diff --git a/tests/cases/README.rst b/tests/cases/README.rst
index d021aa4..2008a48 100644
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -45,6 +45,9 @@ Case           Contents
                reference
 ``saturation`` six 6-parameter CUs at zero motion whose solves reach the ``sat32``
                limits, three at the positive and three at the negative one
+``saturation`` thirteen small CUs whose result flag (bit 127) runs 1, 0, 1, 1, 0, 0,
+``_mix``       1, 0, 1, 1, 0, 1, 0, with saturation in pass 1, 2 or 3 and in both
+               models
 ============== =====================================================================
 
 The ``saturation`` CUs sit on a staircase. The window rises half a level a
@@ -55,9 +58,73 @@ pivot of ``Gy`` only just passes 1024, and the first unknown's entry in the
 right-hand column overflows as ``Gy`` and the later pivots are eliminated from
 it. The original is full scale or zero by the sign of each row pair's change,
 which turns the error towards that small part. The generator fails if a CU
-leaves no solver entry at the limit of the listed sign.
+leaves no solver entry at the limit of the listed sign, or if a CU saturates in
+any pass other than the first.
 
-The ``rounding`` CUs are drawn by number with ``drawn_cu`` in the generator. The
-numbers listed there were picked by scanning the first 1,200 draws with the
-model, and the generator fails if a listed CU no longer passes within 100/65536
-of a rounding boundary.
+The ``saturation_mix`` case places the staircase lower in the picture, 16 or 32
+rows below the CU, under a dark ramp that is flat across. A solve on the ramp
+skips the pivots of ``Gx`` alone and moves the control points down by the update
+limit of 16 pel, so the CU reaches the staircase in its second or third pass
+and saturates only there. (In the 4-parameter CU 11 the first update also
+zooms, and the second takes the zoom back.)
+A CU that saturates in pass 3 runs four passes, so pass 3 is its last solve.
+Between these CUs sit plain textured CUs that never saturate. The generator
+lists, for each CU of the case, the passes whose solves must saturate (none for
+the plain CUs), and fails if the model's trace differs.
+
+========= ============ ============ ====== =========================
+CU        Size         Model        Passes Saturated solves
+========= ============ ============ ====== =========================
+0         16x16        6-parameter  4      pass 1
+1         16x16        4-parameter  4      none
+2         16x16        6-parameter  4      pass 2
+3         16x16        4-parameter  3      pass 1
+4         32x16        6-parameter  4      none
+5         16x16        6-parameter  4      none
+6         16x16        6-parameter  4      pass 3
+7         16x16        4-parameter  4      none
+8         32x16        4-parameter  4      pass 2
+9         32x16        6-parameter  4      pass 3
+10        16x16        6-parameter  4      none
+11        16x16        4-parameter  4      pass 3
+12        16x16        4-parameter  4      none
+========= ============ ============ ====== =========================
+
+The testbench's resets use CU 0 and CU 1, so CU 0 must saturate in its first
+pass and run at least three, and CU 1 must be plain.
+
+Every saturation that these cases reach is in elimination, and every last
+solve that saturates moves a control point by the full limit of 16 pel. The
+generator checks both for each staircase CU (expectations ``scale_passes``, the
+passes whose solves must saturate in scaling, and ``saturated_zero_update``,
+whether the last solve saturates and still returns a zero update). A CU that
+saturates in its last solve is therefore one that saturates in pass 3 and runs
+four passes (CU 6, 9 and 11).
+
+No input is known that saturates in scaling or in a solve that returns a zero
+update, so neither is tested at the top level. The figures below are in the
+solver's Q16 units, against the limit of 2^31.
+
+* A zero update keeps every ``theta`` below 2^10. A right-hand entry that
+  saturates and is then cancelled to that level needs a coefficient of 2^21
+  between regressors, so the nearer case is an error near zero (``r`` is 0)
+  with a matrix entry beyond the limit. Such an entry sits in a row that is
+  already scaled and holds 2^16 times the coefficient of a later regressor on
+  the earlier pivots. On the staircase the coefficient is the product of two
+  ratios, ``Gy`` over ``Gx`` and ``Gy * y / H`` over the small part of ``Gy``,
+  each at most 128 because a pivot is at least 1024 and a diagonal below 2^24
+  after normalization. That bounds the entry by 2^30, and the staircases, with
+  the original equal to the reference at zero motion, reach 2^25.9 as built
+  (one pass each, with a zero update and no saturation) and 2^27.9 after a
+  search over their row levels, column ramps, ramp slope per row and
+  low-order polynomial terms (16x16 of both models, 32x16 and 32x32 of the
+  6-parameter one).
+* Scaling gives ``2^16 |b| / p``, at most ``2^16 ||E'|| / sqrt(p)``. That is 2^28
+  for a 16x16 CU and 2^30 for a 64x64 CU at full-scale error, and the cases
+  reach 2^25.3. A search over the staircases with a free original reached
+  2^25.5.
+
+Rounding in the solver can leave a pivot below its exact value by at most
+2^-14 of its diagonal, that is by 1024 at most, so a pivot that passes 1024
+is at least half its exact value. That raises both bounds to 2^30.5 and no
+further.
