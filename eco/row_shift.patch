diff --git a/model/check_model.py b/model/check_model.py
index 2be07b9..47972a1 100755
--- a/model/check_model.py
+++ b/model/check_model.py
@@ -24,9 +24,25 @@ WEAK_USER = 5
 
 # The full-scale case forces rails into H and y independently, the
 # small-determinant case gives six users a channel of a few LSBs, and the
-# branch case's pairs take a scaled step that three sweeps do not finish, so
-# their estimates lie far from ZF and only their bits are checked.
-NOT_CHANNEL_MODEL = {"fullscale", "smalldet", "branch"}
+# branch and singular cases' pairs take a scaled step that three sweeps do
+# not finish, so their estimates lie far from ZF and only their bits are
+# checked.
+NOT_CHANNEL_MODEL = {"fullscale", "smalldet", "branch", "singular"}
+
+# Pairs of the singular case that reach a contraction of 1 or more with the
+# guarded part shift for each row, as (bundle, pair): their cause. They fail
+# and are kept out of FIGURE contraction. The RY-2 pairs have a weak
+# eigenvalue of P G at or below 0, which no scaling of P lifts. The other
+# three have a raw det that rests on a coarse S(j,i) or S(i,j), so that a
+# full step overshoots (guard residue) or the weak step does not move (RZ-1).
+SINGULAR_MISSES = {
+    (2, 0): "RY-2 correlated, free sh -4",
+    (2, 2): "RY-2 raw det below 0",
+    (3, 3): "RY-2 correlated, free sh -6",
+    (4, 1): "guard residue, raw det 2364",
+    (4, 2): "guard residue, raw det 2051",
+    (5, 0): "RZ-1 near-singular, raw det 45, as in release 1.4",
+}
 
 
 def relaxation():
@@ -173,14 +189,14 @@ def contraction(gram, i, j, pair):
 
 
 def pair_steps(case):
-    """Set, bundle, pair, free sh and contraction of every pair with a user."""
+    """Set, bundle, pair, free sh, contraction and erasure of every pair with a user."""
     found = []
     for index, channel_set in enumerate(case["sets"]):
         for bundle, setup in enumerate(model.set_setup(channel_set)):
             for q, pair in enumerate(setup["pairs"]):
                 value = contraction(setup["S"], 2 * q, 2 * q + 1, pair)
                 if value is not None:
-                    found.append((index, bundle, q, pair["free_sh"], value))
+                    found.append((index, bundle, q, pair["free_sh"], value, pair["erased"]))
     return found
 
 
@@ -213,13 +229,32 @@ def check_files(name, case, folder):
 
 def perturb(stage):
     if stage == "clamp":
-        scaled = model.pass_shift
+        per_row = model.pass_shift
 
-        def released(n, largest):
-            s, sh, free_sh = scaled(n, largest)
-            return (n - 1 if free_sh < 0 else s), sh, free_sh
+        def released(n, largest, row_largest):
+            rows, sh, free_sh = per_row(n, largest, row_largest)
+            return ((n - 1, n - 1) if free_sh < 0 else rows), sh, free_sh
 
         model.pass_shift = released
+    elif stage == "rows":
+        per_row = model.pass_shift
+
+        def scaled(n, largest, row_largest):
+            rows, sh, free_sh = per_row(n, largest, row_largest)
+            s = max(model.bitlen(largest) - 11, 0)
+            return ((s, s) if free_sh < 0 else rows), sh, free_sh
+
+        model.pass_shift = scaled
+    elif stage == "guard":
+        guarded = model.pass_shift
+
+        def ungated(n, largest, row_largest):
+            rows, sh, free_sh = guarded(n, largest, row_largest)
+            if free_sh < 0:
+                rows = tuple(max(model.bitlen(value) - 11, n - 1) for value in row_largest)
+            return rows, sh, free_sh
+
+        model.pass_shift = ungated
     elif stage == "ingress":
         model.ingress = lambda value: value
     elif stage == "step":
@@ -236,7 +271,7 @@ def main(argv):
     parser.add_argument("--cases", default=str(model.CASES),
                         help="folder of the committed case files")
     parser.add_argument("--break", dest="broken",
-                        choices=["ingress", "step", "sweeps", "zf", "clamp"],
+                        choices=["ingress", "step", "sweeps", "zf", "clamp", "rows", "guard"],
                         help="perturb one stage to see the checks fail")
     args = parser.parse_args(argv)
     if args.broken:
@@ -318,26 +353,51 @@ def main(argv):
                 failures.append(f"(d) fullscale set {index}: a Gram diagonal is not positive")
 
     # PAIR STEP CONTRACTION
-    print("Pair steps: pairs with a user, pairs below sh 0, free sh range and largest "
-          "max|eig(I - P G 2^-(sh+16))|")
-    largest = None
+    # An erased pair has P = 0 and a contraction of exactly 1, so it counts
+    # only in contraction_all.
+    print("Pair steps: pairs with a user, pairs below sh 0, free sh range, largest "
+          "max|eig(I - P G 2^-(sh+16))| of the pairs taken and of every pair, pairs "
+          "kept out and erased")
+    every_taken = []
+    every_value = []
+    stopped = False
     for name, case in cases.items():
         try:
             steps = pair_steps(case)
         except (AssertionError, ValueError) as error:
             failures.append(f"(e) {name}: the model stopped ({error!r})")
+            stopped = True
             continue
-        values = [value for *_, value in steps]
-        free = [free_sh for _, _, _, free_sh, _ in steps]
+        taken = []
+        kept_out = 0
+        erased = 0
+        for index, bundle, q, free_sh, value, gone in steps:
+            pair = f"{name} set {index} bundle {bundle} pair ({2 * q},{2 * q + 1})"
+            listed = name == "singular" and (bundle, q) in SINGULAR_MISSES
+            if gone:
+                erased += 1
+                print(f"  {pair}: erased at free sh {free_sh}")
+            elif listed and value >= 1:
+                kept_out += 1
+                failures.append(f"(e) {pair}: contraction {value:.4f} at free sh {free_sh}, "
+                                f"kept out of FIGURE contraction ({SINGULAR_MISSES[bundle, q]})")
+            else:
+                taken.append(value)
+                if not value < 1:
+                    failures.append(f"(e) {pair}: contraction {value:.4f} at free sh {free_sh}")
+                elif listed:
+                    failures.append(f"(e) {pair}: contraction {value:.4f} at free sh {free_sh}, "
+                                    "below 1 although listed as a miss")
+        values = [value for *_, value, _ in steps]
+        free = [free_sh for _, _, _, free_sh, _, _ in steps]
         below = sum(value < 0 for value in free)
-        print(f"  {name:22s}{len(steps):5d}{below:5d}{min(free):5d}{max(free):5d}{max(values):8.4f}")
-        largest = max(values) if largest is None else max(largest, max(values))
-        for index, bundle, q, free_sh, value in steps:
-            if not value < 1:
-                failures.append(f"(e) {name} set {index} bundle {bundle} pair ({2 * q},{2 * q + 1}): "
-                                f"contraction {value:.4f} at free sh {free_sh}")
-    if largest is not None:
-        print(f"FIGURE contraction {largest:.4f}")
+        print(f"  {name:22s}{len(steps):5d}{below:5d}{min(free):5d}{max(free):5d}"
+              f"{max(taken, default=0.0):9.4f}{max(values):9.4f}{kept_out:5d}{erased:5d}")
+        every_taken += taken
+        every_value += values
+    if every_taken and not stopped:
+        print(f"FIGURE contraction {max(every_taken):.4f}")
+        print(f"FIGURE contraction_all {max(every_value):.4f}")
 
     # DETECTION GAIN
     # User 5 of the weak case stays out of the gain and is given on its own.
diff --git a/model/det_model.py b/model/det_model.py
index 1aab38c..f4e3039 100755
--- a/model/det_model.py
+++ b/model/det_model.py
@@ -17,6 +17,12 @@ BEATS_PER_SC = PORTS // 2
 RELAX_NUM = 9
 RELAX_SHIFT = 3
 
+# Erasure of a branch pair whose raw determinant is 0 or below (not built)
+ERASE_SINGULAR = False
+
+# Longest product of a row over n that still rounds at n - 1 below sh 0
+ROW_FIT_BITS = 6
+
 # code: (bits, C, c1, c2, c3)
 MODULATIONS = {
     0: (2, 46341, 0, 0, 0),
@@ -168,37 +174,47 @@ def pair_inverse(gram, shifts, q):
     det0 = max(cross, 1)
     lead = (RELAX_NUM << (bitlen(det0) - 1)) >> RELAX_SHIFT
     recip = (lead << 16) // det0
-    largest = max(abs(aii), abs(ajj), abs(aij[0]), abs(aij[1]),
-                  abs(aji[0]), abs(aji[1])) * recip
-    s, sh, free_sh = pass_shift(n, largest)
+    row_largest = (max(abs(aii), abs(aij[0]), abs(aij[1])) * recip,
+                   max(abs(ajj), abs(aji[0]), abs(aji[1])) * recip)
+    largest = max(row_largest)
+    rows, sh, free_sh = pass_shift(n, largest, row_largest)
+    erased = ERASE_SINGULAR and free_sh < 0 and cross < 1
 
-    def part(value):
-        return sat(rnd(value * recip, s), 12)
+    def part(value, row):
+        if erased:
+            return 0
+        return sat(rnd(value * recip, rows[row]), 12)
 
     return {
-        "ii": part(aii),
-        "jj": part(ajj),
-        "ij": (part(aij[0]), part(aij[1])),
-        "ji": (part(aji[0]), part(aji[1])),
+        "ii": part(aii, 0),
+        "jj": part(ajj, 1),
+        "ij": (part(aij[0], 0), part(aij[1], 0)),
+        "ji": (part(aji[0], 1), part(aji[1], 1)),
         "sh": sh,
         "free_sh": free_sh,
+        "rows": rows,
+        "erased": erased,
     }
 
 
-def pass_shift(n, largest):
-    """s of the six parts, sh of pass 1 and sh before its limits."""
+def pass_shift(n, largest, row_largest):
+    """s of row i and row j of P, sh of pass 1 and sh before its limits."""
     s = max(bitlen(largest) - 11, 0)
     free_sh = n - 1 - s
     sh = free_sh
+    rows = (s, s)
 
-    # Below 0 only sh is clamped. s stays, so the parts keep their ratio
-    # and the pair's whole step shrinks by 2^free_sh.
+    # Below 0 only sh is clamped. A row whose longest product fits in n + 6
+    # bits rounds at release 1.3's n - 1, so a strong user keeps its parts
+    # beside a weak partner. Every other row keeps s, because a longer row
+    # comes from a near-singular pair, which diverges with that row's full step.
     if sh < 0:
         sh = 0
+        rows = tuple(n - 1 if bitlen(value) <= n + ROW_FIT_BITS else s for value in row_largest)
     if sh > 31:
-        s = n - 32
+        rows = (n - 32, n - 32)
         sh = 31
-    return s, sh, free_sh
+    return rows, sh, free_sh
 
 
 # LLR SCALES
diff --git a/model/gen_cases.py b/model/gen_cases.py
index 100b364..ead7d6d 100755
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -302,6 +302,263 @@ def case_branch():
                      draw=branch_channel)
 
 
+# Pairs of the reviews that the pair inverses leave near or at a
+# contraction of 1, and two that the row guard still lets through, rebuilt
+# from channels. A pair is given by its stored
+# Gram entries (S(2q,2q), S(2q+1,2q+1), S(2q,2q+1), S(2q+1,2q), b(2q),
+# b(2q+1)), or by the free sh of a correlated pair of equal users, or is
+# None when absent. The row shifts of a bundle follow from its largest
+# diagonal, so pairs with the same b share a bundle. A weak user beside a
+# strong one is built from the two users' entries on every port.
+# The review typed in b(0) = 3 for the 16-QAM pair, which no channel gives
+# beside S(1,1) = 8176 at b(1) = 13: D = 160 has b(0) = 4, and b(0) = 3
+# needs D below 64, so S(0,0) of at most 8.
+SINGULAR_RMS = 250    # D below 2^22, so b stays that of RY-3
+SINGULAR_BUNDLES = [
+    [("RY-1 full-scale user beside 1 LSB", (2, 8184, (0, 0), (0, 0), 5, 15), ((1, 1), (2047, 2047))),
+     None, None, None],
+    [("RY-1 16-QAM user beside D = 160", (10, 8176, (0, 0), (0, 0), 4, 13), ((1, 2), (1023, 1023))),
+     None, None, None],
+    [("RY-2 correlated, free sh -4", (5962, 5090, (5276, -1577), (5276, 1577), 10, 10), None),
+     ("RY-2 correlated, free sh -3", (4605, 3277, (3662, -1287), (3662, 1287), 10, 10), None),
+     ("RY-2 raw det below 0", (5257, 4819, (4882, 1225), (4882, -1225), 10, 10), None),
+     None],
+    [("RY-3 correlated, free sh -3", (7971, 4673, (5928, -1438), (5928, 1438), 9, 9), None),
+     ("correlated, free sh -4", -4, None),
+     ("correlated, free sh -5", -5, None),
+     ("correlated, free sh -6", -6, None)],
+    [("RZ-1 near-singular, raw det 1136", (15, 6132, (19, 1), (4773, -157), 5, 13), None),
+     ("guard residue, raw det 2364", (5946, 3, (5158, -46), (3, 0), 13, 2), None),
+     ("guard residue, raw det 2051", (5489, 3, (3604, 36), (4, 0), 13, 3), None),
+     None],
+    [("RZ-1 near-singular, raw det 45", (9, 4380, (9, 0), (4375, -170), 3, 12), None),
+     None, None, None],
+    # Rows of n + 7, n + 6 and n + 5 bits beside a weak partner, on both
+    # sides of the row guard. The full-scale pair sets b of the bundle, which
+    # puts the other strong users' stored diagonals there.
+    [("row guard, row j at n + 7", (2, 392, (0, 0), (0, 0), 4, 11), ((0, 1), (112, 112))),
+     ("row guard, row i at n + 6", (784, 4, (0, 0), (0, 0), 12, 5), ((224, 224), (0, 2))),
+     ("row guard, row j at n + 5", (8, 1600, (0, 0), (0, 0), 6, 12), ((0, 4), (320, 320))),
+     ("full-scale pair", (4096, 4096, (0, 0), (0, 0), 14, 14), ((1024, 1024), (1024, 1024)))],
+]
+SINGULAR_OWN_DRAW = 6    # first bundle with a generator of its own
+SINGULAR_TRIES = 4000
+WEAK_DIAGONAL = 1 << 12    # users below it are drawn as integers first
+WEAK_ENTRY_LIMIT = 1900    # largest strong entry built on a weak one
+
+
+def window(stored, shift):
+    """Values v with rnd(v, shift) = stored."""
+    if shift == 0:
+        return stored, stored
+    return (stored << shift) - (1 << (shift - 1)), (stored << shift) + (1 << (shift - 1)) - 1
+
+
+def orthogonal_pair(rng, weak, strong):
+    """A weak and a strong user whose cross Gram entry is exactly 0.
+
+    Ports come in pairs on which the strong user repeats and the weak user
+    changes sign, so the two columns are orthogonal whatever the draws.
+    """
+    first = []
+    second = []
+    for _ in range(model.PORTS // 2):
+        w = (rng.choice((-1, 1)) * weak[0], rng.choice((-1, 1)) * weak[1])
+        if rng.random() < 0.5:
+            w = (w[1], w[0])
+        s = (rng.choice((-1, 1)) * strong[0], rng.choice((-1, 1)) * strong[1])
+        first += [complex(*w), complex(-w[0], -w[1])]
+        second += [complex(*s), complex(*s)]
+    return first, second
+
+
+def float_start(rng, limits):
+    """A float pair with the Gram at the middle of the windows, rounded.
+
+    Where the middle has no positive determinant, the diagonals start high
+    and the cross entry low in their windows.
+    """
+    def point(low, high, toward):
+        return low + (high - low) * (0.5 + 0.4 * toward)
+
+    for lean in (0.0, 1.0):
+        di = point(*limits[0], lean)
+        dj = point(*limits[1], lean)
+        cross = complex(*[point(low, high, -lean if (low + high) > 0 else lean)
+                          for low, high in limits[2:]])
+        rest = dj - abs(cross) ** 2 / di
+        if rest > 64:
+            break
+    else:
+        raise AssertionError("the windows of the stored entries hold no positive determinant")
+    base = [gaussian(rng, 1) for _ in range(model.PORTS)]
+    other = [gaussian(rng, 1) for _ in range(model.PORTS)]
+    norm = math.sqrt(sum(abs(value) ** 2 for value in base))
+    base = [value / norm for value in base]
+    along = sum(value.conjugate() * o for value, o in zip(base, other))
+    other = [o - along * value for value, o in zip(base, other)]
+    norm = math.sqrt(sum(abs(value) ** 2 for value in other))
+    first = [value * math.sqrt(di) for value in base]
+    beta = cross / di
+    second = [beta * f + math.sqrt(rest) * o / norm for f, o in zip(first, other)]
+    return [[list(quantize(value)) for value in column] for column in (first, second)]
+
+
+def weak_start(rng, limits, weak):
+    """Integer columns with the weak user's diagonal exact and the strong column built on it.
+
+    Rounding a float column of a few LSBs moves the cross entry by far more
+    than the search can walk back, so the weak column is drawn as integers.
+    Its entries stay small enough that the strong user's multiple of them
+    stays inside 12 bits, and the rest of the strong column goes on the
+    ports that the weak user leaves empty, so that it adds nothing to the
+    cross entry.
+    """
+    strong = 1 - weak
+    target = sum(limits[weak]) // 2
+    cross = complex(*[(low + high) / 2 for low, high in limits[2:]])
+    scale = (cross if weak == 0 else cross.conjugate()) / target
+    rest = sum(limits[strong]) / 2 - abs(cross) ** 2 / target
+    assert rest > 0, "the windows of the stored entries hold no positive determinant"
+    largest = (WEAK_ENTRY_LIMIT / abs(scale)) ** 2
+    entries = sorted(((a, b) for a in range(8) for b in range(8) if 0 < a * a + b * b <= largest),
+                     key=lambda value: value[0] ** 2 + value[1] ** 2, reverse=True)
+    ports = list(range(model.PORTS))
+    rng.shuffle(ports)
+    columns = [[[0, 0] for _ in range(model.PORTS)] for _ in range(2)]
+    left = target
+    used = []
+    for port in ports:
+        if not left:
+            break
+        a, b = next(value for value in entries if value[0] ** 2 + value[1] ** 2 <= left)
+        left -= a * a + b * b
+        columns[weak][port] = [rng.choice((-1, 1)) * a, rng.choice((-1, 1)) * b]
+        used.append(port)
+    assert not left, "the weak user's diagonal needs more ports"
+    empty = [port for port in ports if port not in used]
+    other = {port: gaussian(rng, 1) for port in empty}
+    norm = math.sqrt(sum(abs(value) ** 2 for value in other.values()))
+    for port in range(model.PORTS):
+        value = scale * complex(*columns[weak][port])
+        if port in other:
+            value += math.sqrt(rest) * other[port] / norm
+        columns[strong][port] = list(quantize(value))
+    return columns
+
+
+def gram_pair(rng, entries):
+    """Integer columns whose Gram rounds to the stored entries given.
+
+    A starting pair is moved one LSB at a time into the rounding windows.
+    It is a rounded float pair, or integer columns built on the weak user
+    where one user has a few LSBs.
+    """
+    sii, sjj, sij, sji, bi, bj = entries
+    limits = [window(sii, bi), window(sjj, bj)]
+    real = (window(sij[0], bj), window(sji[0], bi))
+    imag = (window(sij[1], bj), tuple(-value for value in reversed(window(sji[1], bi))))
+    limits.append((max(real[0][0], real[1][0]), min(real[0][1], real[1][1])))
+    limits.append((max(imag[0][0], imag[1][0]), min(imag[0][1], imag[1][1])))
+    assert all(low <= high for low, high in limits), "windows of S(i,j) and S(j,i) do not meet"
+
+    weak = 0 if limits[0][1] <= limits[1][1] else 1
+    if limits[weak][1] < WEAK_DIAGONAL:
+        h = weak_start(rng, limits, weak)
+    else:
+        h = float_start(rng, limits)
+
+    def gram():
+        d0 = sum(a * a + b * b for a, b in h[0])
+        d1 = sum(a * a + b * b for a, b in h[1])
+        real = sum(a * c + b * d for (a, b), (c, d) in zip(*h))
+        imag = sum(a * d - b * c for (a, b), (c, d) in zip(*h))
+        return [d0, d1, real, imag]
+
+    def miss(values):
+        return sum(max(0, low - value, value - high)
+                   for value, (low, high) in zip(values, limits))
+
+    current = miss(gram())
+    steps = 0
+    while current:
+        best = None
+        for column in range(2):
+            for port in range(model.PORTS):
+                for part in range(2):
+                    for delta in (-1, 1):
+                        h[column][port][part] += delta
+                        score = miss(gram())
+                        h[column][port][part] -= delta
+                        if best is None or score < best[0]:
+                            best = (score, column, port, part, delta)
+        if best[0] >= current:
+            column, port, part = rng.randrange(2), rng.randrange(model.PORTS), rng.randrange(2)
+            h[column][port][part] += rng.choice((-1, 1))
+        else:
+            h[best[1]][best[2]][best[3]] += best[4]
+        current = miss(gram())
+        steps += 1
+        assert steps < 2000, "no channel found for the stored entries"
+    return [[complex(*value) for value in column] for column in h]
+
+
+def singular_channel(rng, bundle):
+    channel = [[0j] * model.USERS for _ in range(model.PORTS)]
+
+    # Later bundles leave the case's generator alone, so that adding one
+    # keeps the samples and LLRs of the bundles before it.
+    if bundle >= SINGULAR_OWN_DRAW:
+        rng = random.Random(bundle)
+
+    def place(q, columns):
+        for row, first, second in zip(channel, *columns):
+            row[2 * q] = first
+            row[2 * q + 1] = second
+
+    for q, entry in enumerate(SINGULAR_BUNDLES[bundle]):
+        if entry is None or not isinstance(entry[1], tuple):
+            continue
+        _, target, users = entry
+        if users:
+            place(q, orthogonal_pair(rng, *users))
+        else:
+            place(q, gram_pair(rng, target))
+
+    # Correlated pairs are drawn until their free sh is the one asked for.
+    for q, entry in enumerate(SINGULAR_BUNDLES[bundle]):
+        if entry is None or isinstance(entry[1], tuple):
+            continue
+        for _ in range(SINGULAR_TRIES):
+            rho = 1 - 10 ** rng.uniform(-5.5, -2.5)
+            angle = rng.uniform(0, 2 * math.pi)
+            turn = complex(math.cos(angle), math.sin(angle))
+            first = [gaussian(rng, 1) for _ in range(model.PORTS)]
+            second = [rho * turn * f + math.sqrt(1 - rho ** 2) * gaussian(rng, 1) for f in first]
+            place(q, [[complex(*quantize(value * SINGULAR_RMS)) for value in column]
+                      for column in (first, second)])
+            rows = [[quantize(value) for value in row] for row in channel]
+            if model.bundle_setup(rows, 0, 1)["pairs"][q]["free_sh"] == entry[1]:
+                break
+        else:
+            raise AssertionError(f"{entry[0]}: no draw reaches free sh {entry[1]}")
+    return channel
+
+
+def case_singular():
+    case = make_case(113, len(SINGULAR_BUNDLES), [0], 1, [([QAM16] * 8, noise_for(BRANCH_RMS, 30))],
+                     [None], draw=singular_channel)
+    for bundle, setup in enumerate(model.set_setup(case["sets"][0])):
+        for q, entry in enumerate(SINGULAR_BUNDLES[bundle]):
+            if entry is None or not isinstance(entry[1], tuple):
+                continue
+            i, j = 2 * q, 2 * q + 1
+            got = (setup["S"][i][i][0], setup["S"][j][j][0], setup["S"][i][j], setup["S"][j][i],
+                   setup["b"][i], setup["b"][j])
+            assert got == entry[1], f"{entry[0]}: the channel gives {got}"
+    return case
+
+
 CASE_BUILDERS = {
     "workload": case_workload,
     "short": case_short,
@@ -315,6 +572,7 @@ CASE_BUILDERS = {
     "absent": case_absent,
     "smalldet": case_smalldet,
     "branch": case_branch,
+    "singular": case_singular,
 }
 
 
@@ -377,8 +635,34 @@ def main(argv):
                 if min(free) < 0:
                     print(f"{'':10s} set {index} bundle {bundle} free sh "
                           + ", ".join(f"({2 * q},{2 * q + 1}) {value}" for q, value in enumerate(free)))
+                    labels = SINGULAR_BUNDLES[bundle] if name == "singular" else [None] * model.PAIRS
+                    for line in branch_lines(setup, labels):
+                        print(f"{'':12s}{line}")
     return 0
 
 
+def branch_lines(setup, labels):
+    """Stored entries, free sh and contraction of the pairs below a free sh of 0."""
+    # check_model imports this module, so it is imported only here.
+    import check_model
+
+    def text(value):
+        return f"{value[0]}{value[1]:+d}j"
+
+    lines = []
+    gram = setup["S"]
+    for q, pair in enumerate(setup["pairs"]):
+        if pair["free_sh"] >= 0:
+            continue
+        i, j = 2 * q, 2 * q + 1
+        value = check_model.contraction(gram, i, j, pair)
+        lines.append(f"({i},{j}) S {gram[i][i][0]} {gram[j][j][0]} {text(gram[i][j])} "
+                     f"{text(gram[j][i])} b {setup['b'][i]} {setup['b'][j]} free sh "
+                     f"{pair['free_sh']} contraction "
+                     + ("-" if value is None else f"{value:.4f}")
+                     + (f" {labels[q][0]}" if labels[q] else ""))
+    return lines
+
+
 if __name__ == "__main__":
     sys.exit(main(sys.argv[1:]))
diff --git a/rtl/det_recip.sv b/rtl/det_recip.sv
index 5b53fd5..615e879 100644
--- a/rtl/det_recip.sv
+++ b/rtl/det_recip.sv
@@ -591,11 +591,32 @@ module det_recip
   assign s_free = (len_max < 6'd11) ? 8'sd0 : 8'(len_max) - 8'sd11;
   assign sh_free = 8'(det_full_len) - 8'sd1 - s_free;
 
-  // Below 0 only sh is clamped. s stays, so the parts keep their ratio and
-  // the pair's whole step shrinks by 2^sh_free.
+  // PART SHIFT OF EACH ROW
+  // Below a free sh of 0, a row of P whose longest product is at most n + 6
+  // bits long rounds at n - 1, as in release 1.3. Its parts stay below 2^7
+  // there, so a strong user keeps them beside a weak partner. Other rows
+  // keep s_free, and a near-singular pair, whose rows are both long, keeps
+  // the scaled step. Parts 0, 2 and 3 are row i, and size_done sees a
+  // product when part already names the next one.
+  logic [5:0]        len_row_i;               // longest product of row i, with k
+  logic [5:0]        len_row_j;
+  logic signed [7:0] floor_i;                 // len_row_i - k
+  logic signed [7:0] floor_j;
+  logic              done_row_j;
+  logic              part_row_j;
+  logic [5:0]        len_row;
+  logic              row_fits;
+
+  assign done_row_j = (part == 3'd0) || (part == 3'd2) || (part == 3'd5);
+  assign part_row_j = (part == 3'd1) || (part == 3'd4) || (part == 3'd5);
+  assign floor_i = 8'(len_row_i) - finish_arg;
+  assign floor_j = 8'(len_row_j) - finish_arg;
+  assign len_row = part_row_j ? len_row_j : len_row_i;
+  assign row_fits = {1'b0, len_row} <= {1'b0, det_full_len} + 7'd6;
+
   always_comb begin
     if (sh_free < 0) begin
-      s = s_free;
+      s = row_fits ? 8'(det_full_len) - 8'sd1 : s_free;
       sh = 5'd0;
     end else if (sh_free > 31) begin
       s = 8'(det_full_len) - 8'sd32;
@@ -616,6 +637,17 @@ module det_recip
     end else if (size_done && !acc_zero && (signed'(8'(product_len)) > size_floor)) begin
       len_max <= product_len + finish_arg[5:0];
     end
+    if (state == DET_CLAMP) begin
+      len_row_i <= '0;
+      len_row_j <= '0;
+    end else if (size_done && !acc_zero) begin
+      if (!done_row_j && (signed'(8'(product_len)) > floor_i)) begin
+        len_row_i <= product_len + finish_arg[5:0];
+      end
+      if (done_row_j && (signed'(8'(product_len)) > floor_j)) begin
+        len_row_j <= product_len + finish_arg[5:0];
+      end
+    end
   end
 
   always_ff @(posedge run_clock) begin
diff --git a/tb/det_slice_tb.sv b/tb/det_slice_tb.sv
index 4b89e5c..de01d2b 100644
--- a/tb/det_slice_tb.sv
+++ b/tb/det_slice_tb.sv
@@ -188,7 +188,7 @@ module det_slice_tb;
 
     case_name = name;
 
-    path = $sformatf("build/clamp/tests/cases/%s/count.hex", name);
+    path = $sformatf("build/rowshift/tests/cases/%s/count.hex", name);
     require_file(path);
     for (int i = 0; i < 4; i++)
       count_mem[i] = {1'b1, 32'h0};
@@ -208,7 +208,7 @@ module det_slice_tb;
       finish_run();
     end
 
-    path = $sformatf("build/clamp/tests/cases/%s/chan.hex", name);
+    path = $sformatf("build/rowshift/tests/cases/%s/chan.hex", name);
     require_file(path);
     for (int i = 0; i < CHAN_BEATS_MAX; i++)
       chan_mem[i] = {1'b1, 200'h0};
@@ -219,7 +219,7 @@ module det_slice_tb;
     if (lines != chan_beats)
       fail($sformatf("%s has %0d lines, count.hex says %0d", path, lines, chan_beats));
 
-    path = $sformatf("build/clamp/tests/cases/%s/samp.hex", name);
+    path = $sformatf("build/rowshift/tests/cases/%s/samp.hex", name);
     require_file(path);
     for (int i = 0; i < SAMP_BEATS_MAX; i++)
       samp_mem[i] = {1'b1, 52'h0};
@@ -230,7 +230,7 @@ module det_slice_tb;
     if (lines != samp_beats)
       fail($sformatf("%s has %0d lines, count.hex says %0d", path, lines, samp_beats));
 
-    path = $sformatf("build/clamp/tests/cases/%s/llr.hex", name);
+    path = $sformatf("build/rowshift/tests/cases/%s/llr.hex", name);
     require_file(path);
     for (int i = 0; i < LLR_BEATS_MAX; i++)
       llr_mem[i] = {1'b1, 56'h0};
@@ -241,7 +241,7 @@ module det_slice_tb;
     if (lines != llr_beats)
       fail($sformatf("%s has %0d lines, count.hex says %0d", path, lines, llr_beats));
 
-    path = $sformatf("build/clamp/tests/cases/%s/cfg.hex", name);
+    path = $sformatf("build/rowshift/tests/cases/%s/cfg.hex", name);
     require_file(path);
     for (int i = 0; i < SETS_MAX; i++)
       cfg_mem[i] = {1'b1, 32'h0};
@@ -252,7 +252,7 @@ module det_slice_tb;
     if (lines != set_count)
       fail($sformatf("%s has %0d lines for %0d channel sets", path, lines, set_count));
 
-    path = $sformatf("build/clamp/tests/cases/%s/sym.hex", name);
+    path = $sformatf("build/rowshift/tests/cases/%s/sym.hex", name);
     require_file(path);
     for (int i = 0; i < SYMBOLS_MAX; i++)
       sym_mem[i] = {1'b1, 32'h0};
@@ -954,7 +954,7 @@ module det_slice_tb;
   endtask
 
   task automatic run_core_reset();
-    watchdog_cycles = 45000;
+    watchdog_cycles = 60000;
     load_case("short");
     start_case();
     release_set(0, 0);
@@ -1084,7 +1084,7 @@ module det_slice_tb;
   endtask
 
   task automatic run_fullscale();
-    watchdog_cycles = 45000;
+    watchdog_cycles = 60000;
     play_case("fullscale");
 
     // pair determinants below 8 and P at the rail
@@ -1102,6 +1102,14 @@ module det_slice_tb;
     core_reset_release();
     check_first_cycle(1'b1, 1'b1);
     stream_sets();
+
+    // weak partners and near-singular pairs of the review
+    core_reset_assert();
+    load_case("singular");
+    start_case();
+    core_reset_release();
+    check_first_cycle(1'b1, 1'b1);
+    stream_sets();
   endtask
 
   task automatic run_strong_weak();
