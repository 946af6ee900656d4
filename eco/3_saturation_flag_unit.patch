Release 1.1 solver unit bench: the saturation output against the unit model, with constructed scale-only and row 4 and 5 cases

diff -ruN a/tests/unit/back/Makefile b/tests/unit/back/Makefile
--- a/tests/unit/back/Makefile	2026-12-23 02:25:17.553327448 +0000
+++ b/tests/unit/back/Makefile	2026-12-23 03:40:36.809062138 +0000
@@ -10,7 +10,7 @@
 RECIPROCAL_FILES := $(RTL)/ame_reciprocal.sv reciprocal_tb.sv
 BACK_FILES := $(RTL)/ame_reciprocal.sv $(RTL)/ame_solver.sv $(RTL)/ame_accumulator.sv $(RTL)/ame_gradient.sv back_tb.sv
 
-.PHONY: all reciprocal solver solver-bad solver-mutant-row4 back lint verilator
+.PHONY: all reciprocal solver solver-bad solver-mutant-row4 solver-mutant-scale back lint verilator
 
 all: lint reciprocal solver back verilator
 
@@ -60,6 +60,17 @@
 	    echo "solver-mutant-row4: the bench fails on row 4 without saturation, as it must"; \
 	  else echo "solver-mutant-row4: FAIL, the bench passed the solver without row 4's saturation"; exit 1; fi
 
+# Show the bench catching a saturation output that misses every scaled entry
+solver-mutant-scale:
+	@rm -rf $(BUILD_DIR)/solver_mutant_scale && mkdir -p $(BUILD_DIR)/solver_mutant_scale/rtl
+	cp $(RTL)/ame_solver.sv $(BUILD_DIR)/solver_mutant_scale/rtl/
+	patch -s -p1 -d $(BUILD_DIR)/solver_mutant_scale < solver_scale_mutant.patch
+	$(call run_solver,$(BUILD_DIR)/solver_mutant_scale,$(BUILD_DIR)/solver_mutant_scale/rtl/ame_solver.sv)
+	@cd $(BUILD_DIR)/solver_mutant_scale && \
+	  if [ "$$(cat solver.status)" -ne 0 ] && grep -q "FAIL case [0-9]* saturation output 0, the model gives 1 (scaling 1, elimination 0)" solver.log; then \
+	    echo "solver-mutant-scale: the bench fails on the saturation output without scaling, as it must"; \
+	  else echo "solver-mutant-scale: FAIL, the bench passed the saturation output without scaling"; exit 1; fi
+
 back:
 	@mkdir -p $(BUILD_DIR)
 	python3 back_cases.py $(BUILD_DIR) $(SEED)
diff -ruN a/tests/unit/back/back_tb.sv b/tests/unit/back/back_tb.sv
--- a/tests/unit/back/back_tb.sv	2026-12-23 02:25:17.553397239 +0000
+++ b/tests/unit/back/back_tb.sv	2026-12-23 03:41:21.544179668 +0000
@@ -120,6 +120,7 @@
         .sums_valid    (sums_valid),
         .sums          (sums),
         .pass_done     (pass_done),
+        .saturation    (),
         .update_zero   (update_zero),
         .update_dv0x   (update_dv[0]),
         .update_dv0y   (update_dv[1]),
diff -ruN a/tests/unit/back/solver_cases.py b/tests/unit/back/solver_cases.py
--- a/tests/unit/back/solver_cases.py	2026-12-23 02:25:17.553397239 +0000
+++ b/tests/unit/back/solver_cases.py	2026-12-23 03:40:18.037874414 +0000
@@ -10,7 +10,7 @@
 import ame_model as model
 
 
-def pack_sums(matrix, vector):
+def pack_sums(matrix, vector, extra=None):
     n = len(vector)
     full = [[0] * 6 for _ in range(6)]
     right = [0] * 6
@@ -18,6 +18,10 @@
         right[i] = vector[i]
         for j in range(n):
             full[i][j] = matrix[i][j]
+    for i, (coupling, value) in (extra or {}).items():
+        right[i] = value
+        for j in range(n):
+            full[i][j] = full[j][i] = coupling[j]
     values = [full[i][j] for i in range(6) for j in range(i, 6)] + right
     word = 0
     for index, value in enumerate(values):
@@ -25,7 +29,7 @@
     return word
 
 
-def expected_word(desc, matrix, vector, solve):
+def expected_word(desc, matrix, vector, solve, extra=None):
     if not solve:
         theta = [0] * 6
         update = [0] * 6
@@ -33,7 +37,7 @@
     else:
         theta = model.solve([row[:] for row in matrix], list(vector))
         update = model.vector_update(desc, theta)
-        theta = theta + [0] * (6 - len(theta))
+        theta = theta + [value for value, _ in extra_rows(matrix, vector, extra)]
         zero = int(all(value == 0 for value in update))
     word = 0
     for i, value in enumerate(theta):
@@ -128,13 +132,46 @@
 BASE = 1 << 20
 
 
+# Eliminate rows 4 and 5 of a 4-parameter solve as the hardware does
+# These rows hold no unknown, but the solver loads them from the sums and eliminates them with every pivot, so
+# theta4, theta5 and their row flags follow them. Each row gives its theta and its flags (bit 0 high, bit 1 low).
+def extra_rows(matrix, vector, extra):
+    n = len(vector)
+    if n == 6:
+        return []
+    trace = {}
+    model.solve([row[:] for row in matrix], list(vector), trace)
+    largest = max([matrix[i][i] for i in range(n)] + [abs(value) for value in vector])
+    rows = []
+    for i in (4, 5):
+        coupling, value = (extra or {}).get(i, ([0] * n, 0))
+        if abs(value).bit_length() > largest.bit_length():
+            sys.exit("solver cases: the right-hand side of row %d changes the normalization" % i)
+        row = [entry >> trace["shift"] for entry in coupling] + [value >> trace["shift"]]
+        if any(not LOW <= entry <= HIGH for entry in row):
+            sys.exit("solver cases: row %d does not load into 32 bits" % i)
+        flags = 0
+        for k, step in enumerate(trace["steps"]):
+            if step["skipped"]:
+                continue
+            for j in range(k + 1, n + 1):
+                raw = row[j] - ((row[k] * step["q"][j - k - 1] + (1 << 15)) >> 16)
+                flags |= int(raw > HIGH) | (int(raw < LOW) << 1)
+                row[j] = model.sat32(raw)
+        rows.append((row[n], flags))
+    return rows
+
+
 # Recompute the raw scaled and eliminated values from the model's trace
-def coverage(matrix, vector):
+# Bits 30 and 31 tell whether the CU's own rows saturated in scaling and in elimination. Their entries must add up
+# to the model's own count of limited values.
+def coverage(matrix, vector, extra=None):
     trace = {}
     model.solve([row[:] for row in matrix], list(vector), trace)
     n = len(vector)
     augmented = [row[:] for row in trace["normalized"]]
     eliminate_positive, eliminate_negative, scale_positive, scale_negative, skip = 0, 0, 0, 0, 0
+    scale_entries, eliminate_entries = 0, 0
     for k, step in enumerate(trace["steps"]):
         if step["skipped"]:
             skip |= 1 << k
@@ -144,6 +181,7 @@
             raw = (augmented[k][j] * step["reciprocal"] + (1 << (length - 2))) >> (length - 1)
             scale_positive |= (raw > HIGH) << k
             scale_negative |= (raw < LOW) << k
+            scale_entries += not LOW <= raw <= HIGH
         for i in range(n):
             if i == k:
                 continue
@@ -151,8 +189,15 @@
                 raw = augmented[i][j] - ((augmented[i][k] * step["q"][j - k - 1] + (1 << 15)) >> 16)
                 eliminate_positive |= (raw > HIGH) << i
                 eliminate_negative |= (raw < LOW) << i
+                eliminate_entries += not LOW <= raw <= HIGH
         augmented = [row[:] for row in step["matrix"]]
-    return eliminate_positive | (eliminate_negative << 6) | (scale_positive << 12) | (scale_negative << 18) | (skip << 24)
+    if scale_entries + eliminate_entries != trace.get("saturations", 0):
+        sys.exit("solver cases: %d limited entries against the model's %d" % (scale_entries + eliminate_entries, trace.get("saturations", 0)))
+    for row, (_, flags) in zip((4, 5), extra_rows(matrix, vector, extra)):
+        eliminate_positive |= (flags & 1) << row
+        eliminate_negative |= (flags >> 1) << row
+    return (eliminate_positive | (eliminate_negative << 6) | (scale_positive << 12) | (scale_negative << 18) | (skip << 24)
+            | (int(scale_entries > 0) << 30) | (int(eliminate_entries > 0) << 31))
 
 
 def diagonal_system(value=BASE):
@@ -202,16 +247,55 @@
     return matrix, vector, 1 << (k + 24)
 
 
+# Saturate the scaling of the last row without any elimination
+# Each earlier pivot of 1024 adds 0.44 times its right-hand side to the last row's, so the last row's scaled right-hand
+# side passes 2^31 while the earlier rows keep 2^30 + 0.44 * 2^31 after its elimination.
+def scale_only_case(n, sign):
+    last = n - 1
+    coupling = -sign * 450
+    matrix = [[0] * n for _ in range(n)]
+    vector = [0] * n
+    for k in range(last):
+        matrix[k][k] = 1024
+        matrix[k][last] = matrix[last][k] = coupling
+        vector[k] = TOP
+    matrix[last][last] = 1024 + last * ((coupling * coupling * 64 + (1 << 15)) >> 16) + 4
+    vector[last] = sign * TOP
+    scale_bit = 1 << (last + 12 if sign > 0 else last + 18)
+    return matrix, vector, None, scale_bit | (1 << 30), scale_bit | (3 << 30)
+
+
+# Saturate row 4 or 5 of a 4-parameter solve, whose own rows stay in range
+def extra_row_case(row, sign):
+    matrix = [[0] * 4 for _ in range(4)]
+    for i in range(4):
+        matrix[i][i] = BASE
+    matrix[0][0] = 1024
+    vector = [TOP, 0, 0, 0]
+    extra = {row: ([-sign << 18, 0, 0, 0], 0)}
+    row_bit = 1 << (row if sign > 0 else row + 6)
+    return matrix, vector, extra, row_bit, row_bit | (3 << 30)
+
+
 # Row 4 at pivot 5 is the last step's elimination, which no top-level case has taken out of range.
+# Each case gives the bits that its coverage word must hold within a mask.
 def constructed_cases():
     cases = []
     for t in range(6):
         for sign in (1, -1):
             for k in (t - 1, t + 1):
                 if 0 <= k < 6:
-                    cases.append(eliminate_case(t, k, sign))
-            cases.append(scale_case(t, sign))
-        cases.append(skip_case(t))
+                    matrix, vector, target = eliminate_case(t, k, sign)
+                    cases.append((matrix, vector, None, target, target))
+            matrix, vector, target = scale_case(t, sign)
+            cases.append((matrix, vector, None, target, target))
+        matrix, vector, target = skip_case(t)
+        cases.append((matrix, vector, None, target, target))
+    for sign in (1, -1):
+        cases.append(scale_only_case(6, sign))
+        cases.append(scale_only_case(4, sign))
+        for row in (4, 5):
+            cases.append(extra_row_case(row, sign))
     return cases
 
 
@@ -232,14 +316,15 @@
 
     # Constructed systems first, each checked for the count that it is built for
     if not arguments.without_constructed:
-        for matrix, vector, target in constructed_cases():
-            word = coverage(matrix, vector)
-            if not word & target:
-                sys.exit("solver cases: a constructed system misses its target %07x" % target)
-            desc = model.Descriptor(2, 2, True, [0] * 6)
-            sums.append(pack_sums(matrix, vector))
-            controls.append(2 | (2 << 2) | (1 << 4) | (1 << 5))
-            expected.append(expected_word(desc, matrix, vector, 1))
+        for matrix, vector, extra, target, mask in constructed_cases():
+            word = coverage(matrix, vector, extra)
+            if word & mask != target:
+                sys.exit("solver cases: a constructed system gives %08x in %08x, not %08x" % (word & mask, mask, target))
+            six = len(vector) == 6
+            desc = model.Descriptor(2, 2, six, [0] * 6)
+            sums.append(pack_sums(matrix, vector, extra))
+            controls.append(2 | (2 << 2) | (int(six) << 4) | (1 << 5))
+            expected.append(expected_word(desc, matrix, vector, 1, extra))
             flags.append(word)
         print("solver cases: %d constructed" % len(sums))
 
@@ -274,6 +359,13 @@
         counts = [sum((word >> (6 * group + row)) & 1 for word in flags) for row in range(6)]
         print("solver cases: %-12s %s" % (name, " ".join("%5d" % count for count in counts)))
 
+    # Print the solves that saturate in the CU's own rows
+    scale = [(word >> 30) & 1 for word in flags]
+    eliminate = [(word >> 31) & 1 for word in flags]
+    print("solver cases: solves saturated in scaling %d (%d only there), in elimination %d (%d only there)" % (
+        sum(scale), sum(s and not e for s, e in zip(scale, eliminate)),
+        sum(eliminate), sum(e and not s for s, e in zip(scale, eliminate))))
+
 
 if __name__ == "__main__":
     main()
diff -ruN a/tests/unit/back/solver_scale_mutant.patch b/tests/unit/back/solver_scale_mutant.patch
--- a/tests/unit/back/solver_scale_mutant.patch	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/unit/back/solver_scale_mutant.patch	2026-12-23 03:40:33.306034161 +0000
@@ -0,0 +1,13 @@
+Deliberate test bug: the scale-overflow test of the saturation output is held at 0,
+so that only an eliminated entry can raise it. The solver unit bench must fail on this.
+--- a/rtl/ame_solver.sv
++++ b/rtl/ame_solver.sv
+@@ -377,7 +377,7 @@
+         scale_overflow = 1'b0;
+         for (int b = 31; b < 49; b++) begin
+             if (6'(b) >= 6'd31 + {1'b0, scale_shift} && scale2_sum[b] != scale2_sum[49]) begin
+-                scale_overflow = 1'b1;
++                scale_overflow = 1'b0;
+             end
+         end
+         saturation = scale2_valid && scale_overflow;
diff -ruN a/tests/unit/back/solver_tb.sv b/tests/unit/back/solver_tb.sv
--- a/tests/unit/back/solver_tb.sv	2026-12-23 02:25:17.553397239 +0000
+++ b/tests/unit/back/solver_tb.sv	2026-12-23 03:40:27.597137604 +0000
@@ -16,6 +16,7 @@
     logic          sums_valid;
     logic [1079:0] sums;
     logic          pass_done;
+    logic          saturation;
     logic          update_zero;
     logic [15:0]   update_dv [6];
 
@@ -42,6 +43,16 @@
     string count_names [5] = '{"eliminate +    ", "eliminate -    ", "scale +        ", "scale -        ", "pivot skipped  "};
     int empty_counts;
 
+    // Saturation output of the running solve, and the solves counted by kind
+    logic solve_open;
+    logic saturation_seen;
+    logic saturation_expected;
+    int stray_saturations;
+    int scale_solves;
+    int scale_only_solves;
+    int eliminate_solves;
+    int eliminate_only_solves;
+
     ame_solver dut (
         .clk           (gated_clk),
         .rst_n         (rst_n),
@@ -53,6 +64,7 @@
         .sums_valid    (sums_valid),
         .sums          (sums),
         .pass_done     (pass_done),
+        .saturation    (saturation),
         .update_zero   (update_zero),
         .update_dv0x   (update_dv[0]),
         .update_dv0y   (update_dv[1]),
@@ -96,11 +108,31 @@
         end
     end
 
+    // Watch the saturation output in every cycle after reset
+    always @(negedge clk) begin
+        if (rst_n && saturation !== 1'b0) begin
+            if (solve_open && saturation === 1'b1) begin
+                saturation_seen = 1'b1;
+            end else begin
+                stray_saturations++;
+                errors++;
+                if (stray_saturations <= 10) $display("FAIL solver: saturation %b outside a solve at %0t", saturation, $time);
+            end
+        end
+    end
+
     // Run every case and compare theta and the update
     initial begin
         errors      = 0;
         cycles_six  = 0;
         cycles_four = 0;
+        solve_open            = 1'b0;
+        saturation_seen       = 1'b0;
+        stray_saturations     = 0;
+        scale_solves          = 0;
+        scale_only_solves     = 0;
+        eliminate_solves      = 0;
+        eliminate_only_solves = 0;
         $readmemh("solver_sums.hex", sums_memory);
         $readmemh("solver_control.hex", control_memory);
         $readmemh("solver_expected.hex", expected_memory);
@@ -129,6 +161,8 @@
             scale_positive     = '0;
             scale_negative     = '0;
             pivot_skipped      = '0;
+            saturation_seen    = 1'b0;
+            solve_open         = 1'b1;
             sums           = sums_memory[t];
             cu_width_code  = control_memory[t][1:0];
             cu_height_code = control_memory[t][3:2];
@@ -167,6 +201,22 @@
                 errors++;
                 $display("FAIL case %0d update_zero %0b", t, update_zero);
             end
+            solve_open = 1'b0;
+
+            // Compare the saturation output with the model's own rows
+            saturation_expected = |coverage_memory[t][31:30];
+            if (saturation_seen !== saturation_expected) begin
+                errors++;
+                $display("FAIL case %0d saturation output %0b, the model gives %0b (scaling %0b, elimination %0b)", t,
+                         saturation_seen, saturation_expected, coverage_memory[t][30], coverage_memory[t][31]);
+            end
+            if (saturation_seen) begin
+                scale_solves          += coverage_memory[t][30];
+                scale_only_solves     += coverage_memory[t][30] && !coverage_memory[t][31];
+                eliminate_solves      += coverage_memory[t][31];
+                eliminate_only_solves += coverage_memory[t][31] && !coverage_memory[t][30];
+            end
+
             observed = {pivot_skipped, scale_negative, scale_positive, eliminate_negative, eliminate_positive};
             if (observed !== coverage_memory[t][29:0]) begin
                 errors++;
@@ -197,6 +247,16 @@
             $display("FAIL solver: %0d of the 30 counts are zero", empty_counts);
         end
 
+        // Report the flagged solves by kind and fail on a kind that no solve reached
+        // A solve that saturates in both kinds cannot show a missing test of either, so each kind also needs a solve of
+        // its own.
+        $display("solver: saturation flagged in %0d solves in scaling (%0d only there), %0d in elimination (%0d only there)",
+                 scale_solves, scale_only_solves, eliminate_solves, eliminate_only_solves);
+        if (scale_solves == 0 || scale_only_solves == 0 || eliminate_solves == 0 || eliminate_only_solves == 0) begin
+            $display("FAIL solver: a saturation count by kind is zero");
+            empty_counts++;
+        end
+
         if (errors == 0 && empty_counts == 0) begin
             $display("PASS solver %0d cases", cases);
         end else begin
