#!/usr/bin/env python3
import argparse
import contextlib
import math
import sys
from fractions import Fraction
from pathlib import Path

import numpy as np

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
import det_model as model  # noqa: E402
import gen_cases  # noqa: E402

# LIMITS
ZF_TOLERANCE = 1e-9

# The arithmetic must stay 10 dB above the 30 dB post-ZF SNR at which
# 256-QAM works, so that it costs at most 0.4 dB.
ARITHMETIC_SQNR_DB = 40.0
WEAK_SQNR_DB = 30.0
WEAK_USER = 5

# The full-scale case forces rails into H and y independently, the
# small-determinant case gives six users a channel of a few LSBs, and the
# branch and singular cases' pairs take a scaled step that three sweeps do
# not finish, so their estimates lie far from ZF and only their bits are
# checked.
NOT_CHANNEL_MODEL = {"fullscale", "smalldet", "branch", "singular"}

# Pairs of the singular case that reach a contraction of 1 or more with the
# guarded part shift for each row, as (bundle, pair): their cause. They fail
# and are kept out of FIGURE contraction. The RY-2 pairs have a weak
# eigenvalue of P G at or below 0, which no scaling of P lifts. The other
# three have a raw det that rests on a coarse S(j,i) or S(i,j), so that a
# full step overshoots (guard residue) or the weak step does not move (RZ-1).
SINGULAR_MISSES = {
    (2, 0): "RY-2 correlated, free sh -4",
    (2, 2): "RY-2 raw det below 0",
    (3, 3): "RY-2 correlated, free sh -6",
    (4, 1): "guard residue, raw det 2364",
    (4, 2): "guard residue, raw det 2051",
    (5, 0): "RZ-1 near-singular, raw det 45",
}


def relaxation():
    return model.RELAX_NUM / (1 << model.RELAX_SHIFT)


def relaxation_text():
    return str(Fraction(model.RELAX_NUM, 1 << model.RELAX_SHIFT))


@contextlib.contextmanager
def unrelaxed():
    """The plain pair step, w = 1."""
    saved = model.RELAX_NUM, model.RELAX_SHIFT
    model.RELAX_NUM, model.RELAX_SHIFT = 1, 0
    try:
        yield
    finally:
        model.RELAX_NUM, model.RELAX_SHIFT = saved


def projection_float(gram, z):
    weight = relaxation()
    x = np.zeros_like(z)
    r = z.copy()
    for _ in range(model.SWEEPS):
        for q in range(model.PAIRS):
            pair = [k for k in (2 * q, 2 * q + 1) if gram[k, k] != 0]
            if not pair:
                continue
            delta = weight * np.linalg.solve(gram[np.ix_(pair, pair)], r[pair])
            x[pair] += delta
            r -= gram[:, pair] @ delta
    return x


def decide(x, code):
    points = np.array(gen_cases.POINTS[code])
    return int(np.argmin(np.abs(points - x)))


def sqnr_db(signal, error):
    if signal == 0:
        return math.nan
    if error == 0:
        return math.inf
    return 10 * math.log10(signal / error)


def measure(name, case):
    """Per-user figures of one case and the worst ZF deviation."""
    sets = case["sets"]
    symbols = case["symbols"]
    setups = [model.set_setup(channel_set) for channel_set in sets]
    users = range(model.USERS)
    signal = np.zeros(model.USERS)
    error_zf = np.zeros(model.USERS)
    error_projection = np.zeros(model.USERS)
    error_method = np.zeros(model.USERS)
    noise = np.zeros(model.USERS)
    errors_fixed = np.zeros(model.USERS, dtype=int)
    errors_float = np.zeros(model.USERS, dtype=int)
    worst_zf = 0.0
    absent_estimates = 0
    present_count = np.zeros(model.USERS)
    count = 0

    for index, set_index in enumerate(model.assign_sets(sets, symbols)):
        modulation = sets[set_index]["modulation"]
        for sc, samples in enumerate(symbols[index]["samples"]):
            bundle = setups[set_index][sc // model.BUNDLE_SC]
            h = model.to_complex(bundle["h"])
            y = np.array([complex(*model.ingress_complex(value)) for value in samples])

            # float ZF against numpy
            x_zf = model.zf_float(h, y[:, None])[:, 0]
            present = [k for k in users if bundle["D"][k] > 0]
            reference = np.zeros(model.USERS, dtype=complex)
            least_squares = np.zeros(model.USERS, dtype=complex)
            part = h[:, present]
            reference[present] = np.linalg.solve(part.conj().T @ part, part.conj().T @ y)
            least_squares[present] = np.linalg.lstsq(part, y, rcond=None)[0]
            scale = np.max(np.abs(reference))
            worst_zf = max(worst_zf, np.max(np.abs(x_zf - reference)) / scale,
                           np.max(np.abs(least_squares - reference)) / scale)

            # fixed point against float
            _, x = model.detect_subcarrier(bundle, samples)
            x_fixed = np.array([complex(*value) for value in x]) / 4096
            x_projection = projection_float(h.conj().T @ h, h.conj().T @ y)
            signal += np.abs(x_zf) ** 2
            error_zf += np.abs(x_fixed - x_zf) ** 2
            error_projection += np.abs(x_fixed - x_projection) ** 2
            error_method += np.abs(x_projection - x_zf) ** 2
            count += 1

            sent = case["sent"][index][sc]
            for k in users:
                if bundle["D"][k] == 0:
                    if x[k] != (0, 0):
                        absent_estimates += 1
                    continue
                code = model.modulation_code(modulation, k)
                present_count[k] += 1
                noise[k] += abs(x_zf[k] - gen_cases.POINTS[code][sent[k]]) ** 2
                errors_fixed[k] += decide(x_fixed[k], code) != sent[k]
                errors_float[k] += decide(x_zf[k], code) != sent[k]

    return {
        "count": count,
        "snr": [sqnr_db(present_count[k], noise[k]) for k in users],
        "sqnr_zf": [sqnr_db(signal[k], error_zf[k]) for k in users],
        "sqnr_projection": [sqnr_db(signal[k], error_projection[k]) for k in users],
        "sqnr_method": [sqnr_db(signal[k], error_method[k]) for k in users],
        "errors_fixed": errors_fixed.tolist(),
        "errors_float": errors_float.tolist(),
        "worst_zf": worst_zf,
        "absent_estimates": absent_estimates,
    }


def worst_user(values, leave_out=()):
    finite = [(value, k) for k, value in enumerate(values)
              if k not in leave_out and not math.isnan(value)]
    return min(finite)


def row(label, values, form):
    return f"  {label:22s}" + "".join(form.format(value) for value in values)


def contraction(gram, i, j, pair):
    """max|eig(I - P G 2^-(sh+16))| over the pair's users that pass 2 can move."""
    # Pass 2 rounds a diagonal of 1 to 0, so such a user's residual never
    # moves, whatever P is.
    users = [k for k in (i, j) if gram[k][k][0] >= 2]
    if not users:
        return None
    p = np.array([[pair["ii"], complex(*pair["ij"])], [complex(*pair["ji"]), pair["jj"]]])
    g = np.array([[complex(*model.conj(gram[m][k])) for m in (i, j)] for k in (i, j)])
    keep = [(i, j).index(k) for k in users]
    step = (p @ g)[np.ix_(keep, keep)] / 2.0 ** (pair["sh"] + 16)
    return float(np.max(np.abs(np.linalg.eigvals(np.eye(len(keep)) - step))))


def pair_steps(case):
    """Set, bundle, pair, free sh, contraction and erasure of every pair with a user."""
    found = []
    for index, channel_set in enumerate(case["sets"]):
        for bundle, setup in enumerate(model.set_setup(channel_set)):
            for q, pair in enumerate(setup["pairs"]):
                value = contraction(setup["S"], 2 * q, 2 * q + 1, pair)
                if value is not None:
                    found.append((index, bundle, q, pair["free_sh"], value, pair["erased"]))
    return found


def check_saturation():
    """Diagonals and stored Gram diagonals of rail inputs, which must be positive."""
    rails = [(-2048, -2048), (-2048, 0), (0, -2048), (-2048, 2047),
             (2047, -2048), (2047, 2047), (-2048, -2048), (-2048, -2048)]
    rows = [list(rails) for _ in range(model.PORTS)]
    h = [[model.ingress_complex(value) for value in row] for row in rows]
    diag = model.diagonal(h)
    shifts = model.row_shifts(diag)
    gram = model.gram_rows(h, shifts)
    failures = []
    for k in range(model.USERS):
        if diag[k] <= 0 or gram[k][k][0] <= 0:
            failures.append(f"user {k} with h = {rails[k]}: D = {diag[k]}, S(k,k) = {gram[k][k]}")
    return failures


def check_files(name, case, folder):
    files = gen_cases.case_files(case)
    for file_name, text in files.items():
        path = folder / name / file_name
        if not path.is_file():
            return f"{path} is missing"
        if path.read_text() != text:
            return f"{path} differs from the generator"
    return None


def perturb(stage):
    if stage == "clamp":
        per_row = model.pass_shift

        def released(n, largest, row_largest):
            rows, sh, free_sh = per_row(n, largest, row_largest)
            return ((n - 1, n - 1) if free_sh < 0 else rows), sh, free_sh

        model.pass_shift = released
    elif stage == "rows":
        per_row = model.pass_shift

        def scaled(n, largest, row_largest):
            rows, sh, free_sh = per_row(n, largest, row_largest)
            s = max(model.bitlen(largest) - 11, 0)
            return ((s, s) if free_sh < 0 else rows), sh, free_sh

        model.pass_shift = scaled
    elif stage == "guard":
        guarded = model.pass_shift

        def ungated(n, largest, row_largest):
            rows, sh, free_sh = guarded(n, largest, row_largest)
            if free_sh < 0:
                rows = tuple(max(model.bitlen(value) - 11, n - 1) for value in row_largest)
            return rows, sh, free_sh

        model.pass_shift = ungated
    elif stage == "ingress":
        model.ingress = lambda value: value
    elif stage == "step":
        model.STEP_BITS = 16
    elif stage == "sweeps":
        model.SWEEPS = 2
    elif stage == "zf":
        exact = model.zf_float
        model.zf_float = lambda h, y: exact(h, y) * (1 + 1e-6)


def main(argv):
    parser = argparse.ArgumentParser(description="Self-checks of the detector reference model.")
    parser.add_argument("--cases", default=str(model.CASES),
                        help="folder of the committed case files")
    parser.add_argument("--break", dest="broken",
                        choices=["ingress", "step", "sweeps", "zf", "clamp", "rows", "guard"],
                        help="perturb one stage to see the checks fail")
    args = parser.parse_args(argv)
    if args.broken:
        perturb(args.broken)
        print(f"stage '{args.broken}' perturbed")

    failures = []
    gains = {}
    cases = {name: builder() for name, builder in gen_cases.CASE_BUILDERS.items()}

    # CASE FILES
    for name, case in cases.items():
        try:
            problem = check_files(name, case, Path(args.cases))
        except (AssertionError, ValueError) as error:
            problem = f"{name}: the model stopped ({error!r})"
        if problem:
            failures.append(f"files: {problem}")

    # ZF, LOSS AND ERRORS
    print("SQNR in dB of the fixed-point estimate against double-precision ZF and against the")
    print("same three-sweep projection in double precision, SQNR of that projection against ZF,")
    print("post-ZF SNR in dB, and symbol errors of the fixed-point and ZF estimates")
    for name, case in cases.items():
        try:
            figures = measure(name, case)
        except (AssertionError, ValueError) as error:
            failures.append(f"(b) {name}: the model stopped ({error!r})")
            continue
        print(f"{name} ({figures['count']} subcarrier-symbols)")
        print(row("user", range(model.USERS), "{:>7d}"))
        print(row("post-ZF SNR", figures["snr"], "{:7.1f}"))
        print(row("SQNR against ZF", figures["sqnr_zf"], "{:7.1f}"))
        print(row("SQNR against projection", figures["sqnr_projection"], "{:7.1f}"))
        print(row("projection against ZF", figures["sqnr_method"], "{:7.1f}"))
        print(row("errors fixed", figures["errors_fixed"], "{:7d}"))
        print(row("errors ZF", figures["errors_float"], "{:7d}"))

        # GAIN OVER THE PLAIN STEP
        if name not in NOT_CHANNEL_MODEL:
            try:
                with unrelaxed():
                    released = measure(name, case)
            except (AssertionError, ValueError) as error:
                failures.append(f"(b) {name}: the model stopped at w = 1 ({error!r})")
                continue
            gains[name] = (released["sqnr_zf"], figures["sqnr_zf"])
            print(row("SQNR against ZF, w = 1", released["sqnr_zf"], "{:7.1f}"))

        if not figures["worst_zf"] < ZF_TOLERANCE:
            failures.append(f"(a) {name}: float ZF differs from numpy by {figures['worst_zf']:.2e}")
        if name not in NOT_CHANNEL_MODEL:
            for k, value in enumerate(figures["sqnr_projection"]):
                if math.isnan(value):
                    continue
                if not value >= ARITHMETIC_SQNR_DB:
                    failures.append(f"(b) {name}: user {k} arithmetic SQNR {value:.1f} dB "
                                    f"is below {ARITHMETIC_SQNR_DB} dB")
        if figures["absent_estimates"]:
            failures.append(f"(b) {name}: {figures['absent_estimates']} estimates of users "
                            "without channel are not 0")
        if name == "weak":
            value = figures["sqnr_zf"][WEAK_USER]
            if not value >= WEAK_SQNR_DB:
                failures.append(f"(c) weak: user {WEAK_USER} SQNR {value:.1f} dB "
                                f"is below {WEAK_SQNR_DB} dB")

    # SATURATION
    for problem in check_saturation():
        failures.append(f"(d) {problem}")
    for index, channel_set in enumerate(cases["fullscale"]["sets"]):
        rows = channel_set["rows"]
        for start in range(0, len(rows), model.PORTS):
            h = [[model.ingress_complex(value) for value in row]
                 for row in rows[start:start + model.PORTS]]
            diag = model.diagonal(h)
            gram = model.gram_rows(h, model.row_shifts(diag))
            if min(diag) <= 0 or min(gram[k][k][0] for k in range(model.USERS)) <= 0:
                failures.append(f"(d) fullscale set {index}: a Gram diagonal is not positive")

    # PAIR STEP CONTRACTION
    # An erased pair has P = 0 and a contraction of exactly 1, so it counts
    # only in contraction_all.
    print("Pair steps: pairs with a user, pairs below sh 0, free sh range, largest "
          "max|eig(I - P G 2^-(sh+16))| of the pairs taken and of every pair, pairs "
          "kept out and erased")
    every_taken = []
    every_value = []
    stopped = False
    for name, case in cases.items():
        try:
            steps = pair_steps(case)
        except (AssertionError, ValueError) as error:
            failures.append(f"(e) {name}: the model stopped ({error!r})")
            stopped = True
            continue
        taken = []
        kept_out = 0
        erased = 0
        for index, bundle, q, free_sh, value, gone in steps:
            pair = f"{name} set {index} bundle {bundle} pair ({2 * q},{2 * q + 1})"
            listed = name == "singular" and (bundle, q) in SINGULAR_MISSES
            if gone:
                erased += 1
                print(f"  {pair}: erased at free sh {free_sh}")
            elif listed and value >= 1:
                kept_out += 1
                failures.append(f"(e) {pair}: contraction {value:.4f} at free sh {free_sh}, "
                                f"kept out of FIGURE contraction ({SINGULAR_MISSES[bundle, q]})")
            else:
                taken.append(value)
                if not value < 1:
                    failures.append(f"(e) {pair}: contraction {value:.4f} at free sh {free_sh}")
                elif listed:
                    failures.append(f"(e) {pair}: contraction {value:.4f} at free sh {free_sh}, "
                                    "below 1 although listed as a miss")
        values = [value for *_, value, _ in steps]
        free = [free_sh for _, _, _, free_sh, _, _ in steps]
        below = sum(value < 0 for value in free)
        print(f"  {name:22s}{len(steps):5d}{below:5d}{min(free):5d}{max(free):5d}"
              f"{max(taken, default=0.0):9.4f}{max(values):9.4f}{kept_out:5d}{erased:5d}")
        every_taken += taken
        every_value += values
    if every_taken and not stopped:
        print(f"FIGURE contraction {max(every_taken):.4f}")
        print(f"FIGURE contraction_all {max(every_value):.4f}")

    # DETECTION GAIN
    # User 5 of the weak case stays out of the gain and is given on its own.
    print(f"Worst user's SQNR against ZF in dB at w = 1 (plain step) and at w = {relaxation_text()}")
    smallest = None
    for name, (released, relaxed) in gains.items():
        leave_out = (WEAK_USER,) if name == "weak" else ()
        before, user_before = worst_user(released, leave_out)
        after, user_after = worst_user(relaxed, leave_out)
        gain = after - before
        smallest = gain if smallest is None else min(smallest, gain)
        label = f"{name} others" if leave_out else name
        print(f"  {label:22s}{before:7.1f} u{user_before}{after:7.1f} u{user_after}  gain {gain:5.1f}")
    if "weak" in gains:
        before = gains["weak"][0][WEAK_USER]
        after = gains["weak"][1][WEAK_USER]
        print(f"  {f'weak u{WEAK_USER}':22s}{before:7.1f}   {after:7.1f}     gain {after - before:5.1f}")
    if smallest is not None and len(gains) == len(set(cases) - NOT_CHANNEL_MODEL):
        print(f"FIGURE detection_gain_db {smallest:.1f}")
    if "weak" in gains:
        print(f"FIGURE weak_user_db {gains['weak'][1][WEAK_USER]:.1f}")

    for failure in failures:
        print(f"FAIL {failure}")
    print("model check " + ("FAILED" if failures else "passed"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
