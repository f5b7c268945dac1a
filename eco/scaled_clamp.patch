diff --git a/model/check_model.py b/model/check_model.py
index a145126..2be07b9 100755
--- a/model/check_model.py
+++ b/model/check_model.py
@@ -22,10 +22,11 @@ ARITHMETIC_SQNR_DB = 40.0
 WEAK_SQNR_DB = 30.0
 WEAK_USER = 5
 
-# The full-scale case forces rails into H and y independently, and the
-# small-determinant case gives six users a channel of a few LSBs, so their
-# estimates lie far outside the constellation and only their bits are checked.
-NOT_CHANNEL_MODEL = {"fullscale", "smalldet"}
+# The full-scale case forces rails into H and y independently, the
+# small-determinant case gives six users a channel of a few LSBs, and the
+# branch case's pairs take a scaled step that three sweeps do not finish, so
+# their estimates lie far from ZF and only their bits are checked.
+NOT_CHANNEL_MODEL = {"fullscale", "smalldet", "branch"}
 
 
 def relaxation():
@@ -157,6 +158,32 @@ def row(label, values, form):
     return f"  {label:22s}" + "".join(form.format(value) for value in values)
 
 
+def contraction(gram, i, j, pair):
+    """max|eig(I - P G 2^-(sh+16))| over the pair's users that pass 2 can move."""
+    # Pass 2 rounds a diagonal of 1 to 0, so such a user's residual never
+    # moves, whatever P is.
+    users = [k for k in (i, j) if gram[k][k][0] >= 2]
+    if not users:
+        return None
+    p = np.array([[pair["ii"], complex(*pair["ij"])], [complex(*pair["ji"]), pair["jj"]]])
+    g = np.array([[complex(*model.conj(gram[m][k])) for m in (i, j)] for k in (i, j)])
+    keep = [(i, j).index(k) for k in users]
+    step = (p @ g)[np.ix_(keep, keep)] / 2.0 ** (pair["sh"] + 16)
+    return float(np.max(np.abs(np.linalg.eigvals(np.eye(len(keep)) - step))))
+
+
+def pair_steps(case):
+    """Set, bundle, pair, free sh and contraction of every pair with a user."""
+    found = []
+    for index, channel_set in enumerate(case["sets"]):
+        for bundle, setup in enumerate(model.set_setup(channel_set)):
+            for q, pair in enumerate(setup["pairs"]):
+                value = contraction(setup["S"], 2 * q, 2 * q + 1, pair)
+                if value is not None:
+                    found.append((index, bundle, q, pair["free_sh"], value))
+    return found
+
+
 def check_saturation():
     """Diagonals and stored Gram diagonals of rail inputs, which must be positive."""
     rails = [(-2048, -2048), (-2048, 0), (0, -2048), (-2048, 2047),
@@ -185,7 +212,15 @@ def check_files(name, case, folder):
 
 
 def perturb(stage):
-    if stage == "ingress":
+    if stage == "clamp":
+        scaled = model.pass_shift
+
+        def released(n, largest):
+            s, sh, free_sh = scaled(n, largest)
+            return (n - 1 if free_sh < 0 else s), sh, free_sh
+
+        model.pass_shift = released
+    elif stage == "ingress":
         model.ingress = lambda value: value
     elif stage == "step":
         model.STEP_BITS = 16
@@ -201,7 +236,7 @@ def main(argv):
     parser.add_argument("--cases", default=str(model.CASES),
                         help="folder of the committed case files")
     parser.add_argument("--break", dest="broken",
-                        choices=["ingress", "step", "sweeps", "zf"],
+                        choices=["ingress", "step", "sweeps", "zf", "clamp"],
                         help="perturb one stage to see the checks fail")
     args = parser.parse_args(argv)
     if args.broken:
@@ -282,6 +317,28 @@ def main(argv):
             if min(diag) <= 0 or min(gram[k][k][0] for k in range(model.USERS)) <= 0:
                 failures.append(f"(d) fullscale set {index}: a Gram diagonal is not positive")
 
+    # PAIR STEP CONTRACTION
+    print("Pair steps: pairs with a user, pairs below sh 0, free sh range and largest "
+          "max|eig(I - P G 2^-(sh+16))|")
+    largest = None
+    for name, case in cases.items():
+        try:
+            steps = pair_steps(case)
+        except (AssertionError, ValueError) as error:
+            failures.append(f"(e) {name}: the model stopped ({error!r})")
+            continue
+        values = [value for *_, value in steps]
+        free = [free_sh for _, _, _, free_sh, _ in steps]
+        below = sum(value < 0 for value in free)
+        print(f"  {name:22s}{len(steps):5d}{below:5d}{min(free):5d}{max(free):5d}{max(values):8.4f}")
+        largest = max(values) if largest is None else max(largest, max(values))
+        for index, bundle, q, free_sh, value in steps:
+            if not value < 1:
+                failures.append(f"(e) {name} set {index} bundle {bundle} pair ({2 * q},{2 * q + 1}): "
+                                f"contraction {value:.4f} at free sh {free_sh}")
+    if largest is not None:
+        print(f"FIGURE contraction {largest:.4f}")
+
     # DETECTION GAIN
     # User 5 of the weak case stays out of the gain and is given on its own.
     print(f"Worst user's SQNR against ZF in dB at w = 1 (release 1.2) and at w = {relaxation_text()}")
diff --git a/model/det_model.py b/model/det_model.py
index 645e017..1aab38c 100755
--- a/model/det_model.py
+++ b/model/det_model.py
@@ -170,14 +170,7 @@ def pair_inverse(gram, shifts, q):
     recip = (lead << 16) // det0
     largest = max(abs(aii), abs(ajj), abs(aij[0]), abs(aij[1]),
                   abs(aji[0]), abs(aji[1])) * recip
-    s = max(bitlen(largest) - 11, 0)
-    sh = n - 1 - s
-    if sh < 0:
-        s = n - 1
-        sh = 0
-    if sh > 31:
-        s = n - 32
-        sh = 31
+    s, sh, free_sh = pass_shift(n, largest)
 
     def part(value):
         return sat(rnd(value * recip, s), 12)
@@ -188,9 +181,26 @@ def pair_inverse(gram, shifts, q):
         "ij": (part(aij[0]), part(aij[1])),
         "ji": (part(aji[0]), part(aji[1])),
         "sh": sh,
+        "free_sh": free_sh,
     }
 
 
+def pass_shift(n, largest):
+    """s of the six parts, sh of pass 1 and sh before its limits."""
+    s = max(bitlen(largest) - 11, 0)
+    free_sh = n - 1 - s
+    sh = free_sh
+
+    # Below 0 only sh is clamped. s stays, so the parts keep their ratio
+    # and the pair's whole step shrinks by 2^free_sh.
+    if sh < 0:
+        sh = 0
+    if sh > 31:
+        s = n - 32
+        sh = 31
+    return s, sh, free_sh
+
+
 # LLR SCALES
 
 def llr_scale(diag_value, code, noise):
diff --git a/model/gen_cases.py b/model/gen_cases.py
index 8af3055..100b364 100755
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -63,11 +63,12 @@ def quantize(value):
     return (re, im)
 
 
-def make_case(seed, bundles, slots, symbols, configs, amplitudes, force=None):
+def make_case(seed, bundles, slots, symbols, configs, amplitudes, force=None, draw=None):
     """Channel sets, symbols and transmitted point indices of one case.
 
     configs[n] is (modulation codes, noise power) of set n, amplitudes[n]
     the users' RMS channel amplitudes. force edits the raw fields in place.
+    draw(rng, bundle) gives a bundle's channel in place of independent users.
     """
     rng = random.Random(seed)
     sets = []
@@ -82,9 +83,12 @@ def make_case(seed, bundles, slots, symbols, configs, amplitudes, force=None):
         assert 0 < noise < 1 << 16
         channels = []
         rows = []
-        for _ in range(bundles):
-            channel = [[gaussian(rng, amplitudes[index][k] ** 2) for k in range(model.USERS)]
-                       for _ in range(model.PORTS)]
+        for bundle in range(bundles):
+            if draw is None:
+                channel = [[gaussian(rng, amplitudes[index][k] ** 2) for k in range(model.USERS)]
+                           for _ in range(model.PORTS)]
+            else:
+                channel = draw(rng, bundle)
             channels.append(channel)
             rows.extend([quantize(value) for value in row] for row in channel)
         sets.append({"slot": slot, "modulation": modulation_word(codes),
@@ -264,6 +268,40 @@ def case_smalldet():
                      force=force_small_det)
 
 
+# Pairs in the sh < 0 branch of the pair inverses. Each entry gives a
+# bundle's pairs as (level of user 2q in dB, level of user 2q+1 in dB,
+# correlation of the two), with None for an absent pair and a level of
+# None for an absent user. Users of different pairs are independent.
+BRANCH_RMS = 300
+BRANCH_BUNDLES = [
+    [(0, 0, 0.999), None, None, None],
+    [(0, 0, 0.99), (0, 0, 0.995), (0, 0, 0.998), (0, 0, 0.999)],
+    [(0, -30, 0.3), (-30, 0, 0.7), (0, -30, 0.9), (-30, 0, 0.95)],
+    [(-20, -20, 0.99), (0, None, 0), (0, 0, 0.999), None],
+]
+
+
+def branch_channel(rng, bundle):
+    channel = [[0j] * model.USERS for _ in range(model.PORTS)]
+    for q, pair in enumerate(BRANCH_BUNDLES[bundle]):
+        if pair is None:
+            continue
+        levels = [0 if db is None else BRANCH_RMS * 10 ** (db / 20) for db in pair[:2]]
+        rho = pair[2]
+        for row in channel:
+            first = gaussian(rng, 1)
+            second = rho * first + math.sqrt(1 - rho ** 2) * gaussian(rng, 1)
+            row[2 * q] = first * levels[0]
+            row[2 * q + 1] = second * levels[1]
+    return channel
+
+
+def case_branch():
+    noise = noise_for(BRANCH_RMS, 30)
+    return make_case(112, len(BRANCH_BUNDLES), [0], 1, [([QAM64] * 8, noise)], [None],
+                     draw=branch_channel)
+
+
 CASE_BUILDERS = {
     "workload": case_workload,
     "short": case_short,
@@ -276,6 +314,7 @@ CASE_BUILDERS = {
     "realign": case_realign,
     "absent": case_absent,
     "smalldet": case_smalldet,
+    "branch": case_branch,
 }
 
 
@@ -332,6 +371,12 @@ def main(argv):
         counts = [int(line, 16) for line in files["count.hex"].splitlines()[1:]]
         print(f"{name:10s} chan {counts[0]:5d}  samp {counts[1]:5d}  llr {counts[2]:5d}  "
               f"sets {counts[3]}  clipped {case['clipped']}/{case['fields']}")
+        for index, channel_set in enumerate(case["sets"]):
+            for bundle, setup in enumerate(model.set_setup(channel_set)):
+                free = [pair["free_sh"] for pair in setup["pairs"]]
+                if min(free) < 0:
+                    print(f"{'':10s} set {index} bundle {bundle} free sh "
+                          + ", ".join(f"({2 * q},{2 * q + 1}) {value}" for q, value in enumerate(free)))
     return 0
 
 
diff --git a/rtl/det_recip.sv b/rtl/det_recip.sv
index d58826a..5b53fd5 100644
--- a/rtl/det_recip.sv
+++ b/rtl/det_recip.sv
@@ -591,9 +591,11 @@ module det_recip
   assign s_free = (len_max < 6'd11) ? 8'sd0 : 8'(len_max) - 8'sd11;
   assign sh_free = 8'(det_full_len) - 8'sd1 - s_free;
 
+  // Below 0 only sh is clamped. s stays, so the parts keep their ratio and
+  // the pair's whole step shrinks by 2^sh_free.
   always_comb begin
     if (sh_free < 0) begin
-      s = 8'(det_full_len) - 8'sd1;
+      s = s_free;
       sh = 5'd0;
     end else if (sh_free > 31) begin
       s = 8'(det_full_len) - 8'sd32;
diff --git a/tb/det_slice_tb.sv b/tb/det_slice_tb.sv
index 2ca5ea7..4b89e5c 100644
--- a/tb/det_slice_tb.sv
+++ b/tb/det_slice_tb.sv
@@ -188,7 +188,7 @@ module det_slice_tb;
 
     case_name = name;
 
-    path = $sformatf("build/eco/tests/cases/%s/count.hex", name);
+    path = $sformatf("build/clamp/tests/cases/%s/count.hex", name);
     require_file(path);
     for (int i = 0; i < 4; i++)
       count_mem[i] = {1'b1, 32'h0};
@@ -208,7 +208,7 @@ module det_slice_tb;
       finish_run();
     end
 
-    path = $sformatf("build/eco/tests/cases/%s/chan.hex", name);
+    path = $sformatf("build/clamp/tests/cases/%s/chan.hex", name);
     require_file(path);
     for (int i = 0; i < CHAN_BEATS_MAX; i++)
       chan_mem[i] = {1'b1, 200'h0};
@@ -219,7 +219,7 @@ module det_slice_tb;
     if (lines != chan_beats)
       fail($sformatf("%s has %0d lines, count.hex says %0d", path, lines, chan_beats));
 
-    path = $sformatf("build/eco/tests/cases/%s/samp.hex", name);
+    path = $sformatf("build/clamp/tests/cases/%s/samp.hex", name);
     require_file(path);
     for (int i = 0; i < SAMP_BEATS_MAX; i++)
       samp_mem[i] = {1'b1, 52'h0};
@@ -230,7 +230,7 @@ module det_slice_tb;
     if (lines != samp_beats)
       fail($sformatf("%s has %0d lines, count.hex says %0d", path, lines, samp_beats));
 
-    path = $sformatf("build/eco/tests/cases/%s/llr.hex", name);
+    path = $sformatf("build/clamp/tests/cases/%s/llr.hex", name);
     require_file(path);
     for (int i = 0; i < LLR_BEATS_MAX; i++)
       llr_mem[i] = {1'b1, 56'h0};
@@ -241,7 +241,7 @@ module det_slice_tb;
     if (lines != llr_beats)
       fail($sformatf("%s has %0d lines, count.hex says %0d", path, lines, llr_beats));
 
-    path = $sformatf("build/eco/tests/cases/%s/cfg.hex", name);
+    path = $sformatf("build/clamp/tests/cases/%s/cfg.hex", name);
     require_file(path);
     for (int i = 0; i < SETS_MAX; i++)
       cfg_mem[i] = {1'b1, 32'h0};
@@ -252,7 +252,7 @@ module det_slice_tb;
     if (lines != set_count)
       fail($sformatf("%s has %0d lines for %0d channel sets", path, lines, set_count));
 
-    path = $sformatf("build/eco/tests/cases/%s/sym.hex", name);
+    path = $sformatf("build/clamp/tests/cases/%s/sym.hex", name);
     require_file(path);
     for (int i = 0; i < SYMBOLS_MAX; i++)
       sym_mem[i] = {1'b1, 32'h0};
@@ -1084,7 +1084,7 @@ module det_slice_tb;
   endtask
 
   task automatic run_fullscale();
-    watchdog_cycles = 30000;
+    watchdog_cycles = 45000;
     play_case("fullscale");
 
     // pair determinants below 8 and P at the rail
@@ -1094,6 +1094,14 @@ module det_slice_tb;
     core_reset_release();
     check_first_cycle(1'b1, 1'b1);
     stream_sets();
+
+    // pairs whose free sh is below 0
+    core_reset_assert();
+    load_case("branch");
+    start_case();
+    core_reset_release();
+    check_first_cycle(1'b1, 1'b1);
+    stream_sets();
   endtask
 
   task automatic run_strong_weak();
