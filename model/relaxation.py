#!/usr/bin/env python3
import argparse
import importlib.util
import math
import sys
from fractions import Fraction
from pathlib import Path

import numpy as np

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_model  # noqa: E402
import det_model as model  # noqa: E402
import gen_cases  # noqa: E402

USERS = model.USERS

# w = numerator / 2^shift
WEIGHTS = [(1, 0), (17, 4), (9, 3), (19, 4), (5, 2)]
UNRELAXED = 0

IN_ORDER = [(0, 1), (2, 3), (4, 5), (6, 7)]
PAIRINGS = ["in order", "weakest last", "coupling"]

# FRESH CHANNELS
# No committed case draws from this seed (gen_cases uses 101 to 110 and,
# for its spreads, 202, 303 to 306, 404, 909 and 1010).
SEED = 7001
CHANNELS = 48
WEAK_USER = check_model.WEAK_USER
DOWN_DB = 20
FRESH_RMS = 300

TARGET_DB = 30.0
SWEEP_LIMIT = 1000

UNRELAXED_WEIGHT = WEIGHTS[UNRELAXED]

# Taken off s in the scaled clamp by --break clamp, and off the row s of the
# per-row shift by --break rows, to see their checks fail.
CLAMP_ERROR = 0
ROW_ERROR = 0

# Longest product of a row over n that still rounds at n - 1 in the guarded
# part shift for each row
ROW_FIT_BITS = 6

# PARTIAL LOADS
# Seed 7002 is used by no committed case and by no other draw here.
LOAD_SEED = 7002
LOAD_CHANNELS = 32
LOAD_WEAK_USER = 1
LOAD_DOWN_DB = [0, 20, 30]
LOADS = [
    ("1 user", [1]),
    ("2 users, own pairs", [1, 2]),
    ("2 users, one pair", [0, 1]),
    ("3 users, own pairs", [1, 2, 4]),
    ("3 users, two pairs", [0, 1, 2]),
    ("4 users, own pairs", [1, 2, 4, 6]),
    ("4 users, two pairs", [0, 1, 2, 3]),
    ("7 users", [0, 1, 2, 3, 4, 5, 6]),
    ("8 users", list(range(USERS))),
]

# PAIRS NEAR THE SH CLAMP
CLAMP_SEED = 7003
CLAMP_DRAWS = 400
CLAMP_RMS = 700
CLAMP_FAMILIES = [    # label, user amplitudes, range of the pair's correlation
    ("pair (0,1) alone", [1, 1, 0, 0, 0, 0, 0, 0], (0.99, 0.999)),
    ("pair (0,1) 20 dB down, user 2", [0.1, 0.1, 1, 0, 0, 0, 0, 0], (0.85, 0.99)),
    ("pair (0,1) 30 dB down, user 2", [10 ** -1.5, 10 ** -1.5, 1, 0, 0, 0, 0, 0], (0.3, 0.95)),
]
CLAMP_GROUPS = ["below 0 at w = 1", "below 0 only when relaxed"]
REVIEW_PAIRS = [    # S(0,0), S(1,1), S(0,1), S(1,0) with b(0) = b(1)
    (5252, 5341, (5278, -60), (5278, 60)),
    (137, 124, (112, -7), (112, 7)),
]

# WEAK USER BESIDE A STRONG USER
# Seed 7005 is used by no committed case and by no other draw here.
WEAK_SEED = 7005
WEAK_DRAWS = 200
STRONG_RMS = 1200
WEAK_DOWN_DB = (40, 70)
WEAK_RHOS = (0.3, 0.9)    # odd draws, the even ones uncorrelated
WEAK_HALVES = ["weak 40 to 70 dB, uncorrelated", "weak 40 to 70 dB, rho 0.3 to 0.9"]


def weight_text(weight):
    return str(Fraction(weight[0], 1 << weight[1]))


def weight_value(weight):
    return weight[0] / (1 << weight[1])


# PAIR INVERSE WITH RELAXATION

def pair_inverse(gram, shifts, i, j, weight, lead_error=0, scaled_clamp=False, left_limit=0,
                 row_shift=False, erase_singular=False, row_guard=False):
    numerator, shift = weight
    sii = gram[i][i][0]
    sjj = gram[j][j][0]
    sij = gram[i][j]
    sji = gram[j][i]
    if sii == 0:
        sii = sjj
    if sjj == 0:
        sjj = sii
    d = shifts[j] - shifts[i]
    cross = sii * sjj - (sij[0] * sji[0] - sij[1] * sji[1])

    if d >= 0:
        aii = sjj << d
        ajj = sii << d
        aij = (-(sij[0] << 2 * d), -(sij[1] << 2 * d))
        aji = (-sji[0], -sji[1])
    else:
        aii = sjj << -d
        ajj = sii << -d
        aij = (-sij[0], -sij[1])
        aji = (-(sji[0] << -2 * d), -(sji[1] << -2 * d))
    det = max(cross << abs(d), 1)
    n = model.bitlen(det)

    # divider with a scaled lead
    det0 = max(cross, 1)
    lead = (numerator << (model.bitlen(det0) - 1)) >> shift
    lead += lead_error
    recip = (lead << 16) // det0

    largest = max(abs(aii), abs(ajj), abs(aij[0]), abs(aij[1]),
                  abs(aji[0]), abs(aji[1])) * recip
    s = max(model.bitlen(largest) - 11, 0)
    sh = n - 1 - s
    free_sh = sh
    clamped = False
    left = 0
    row_s = None
    erased = False
    if sh < 0:
        # The scaled clamp keeps s, so the whole pair step shrinks by 2^sh
        # instead of each part saturating on its own. Form (b) shifts the
        # pass-1 sum left by up to left_limit bits to win part of it back.
        if row_shift:
            # Each row of P takes its own s, never below the plain clamp's n - 1,
            # so the strong user of a pair keeps its part beside a weak partner.
            # With the guard, only a row whose longest product fits in
            # n + ROW_FIT_BITS bits takes n - 1, and any other row keeps s.
            lengths = [model.bitlen(max(abs(diagonal), abs(coupling[0]), abs(coupling[1])) * recip)
                       for diagonal, coupling in ((aii, aij), (ajj, aji))]
            if row_guard:
                row_s = [n - 1 if length <= n + ROW_FIT_BITS else s for length in lengths]
            else:
                row_s = [max(length - 11, n - 1) for length in lengths]
            row_s = tuple(max(value - ROW_ERROR, 0) for value in row_s)
            erased = erase_singular and cross < 1
        elif scaled_clamp:
            s -= CLAMP_ERROR
            left = min(-sh, left_limit)
        else:
            s = n - 1
        sh = 0
        clamped = True
    if sh > 31:
        s = n - 32
        sh = 31
        clamped = True
    rows = row_s or (s, s)

    limited = 0

    def part(value, row):
        nonlocal limited
        if erased:
            return 0
        raw = model.rnd(value * recip, rows[row])
        limited += abs(raw) > 2047
        return model.sat(raw, 12)

    return {
        "ii": part(aii, 0),
        "jj": part(ajj, 1),
        "ij": (part(aij[0], 0), part(aij[1], 0)),
        "ji": (part(aji[0], 1), part(aji[1], 1)),
        "s": s,
        "rows": rows,
        "erased": erased,
        "sh": sh,
        "left": left,
        "free_sh": free_sh,
        "recip": recip,
        "lead": lead,
        "det0": det0,
        "singular": cross < 1,
        "released_recip": (1 << (n + 15)) // det,
        "mlen": model.bitlen(largest),
        "product_len": model.bitlen(max(abs(sii), abs(sjj), abs(sij[0]), abs(sij[1]),
                                        abs(sji[0]), abs(sji[1])) * recip),
        "clamped": clamped,
        "limited": limited,
    }


# PROJECTION OVER ANY PAIRS

def projection(mf, gram, pairs, inverses):
    r = [model.csat(value, 16) for value in mf]
    x = [(0, 0)] * USERS
    limited = 0
    for sweep in range(model.SWEEPS):
        for (i, j), pair in zip(pairs, inverses):
            ri = model.csat(model.crnd(r[i], 4), 12)
            rj = model.csat(model.crnd(r[j], 4), 12)

            # pass 1
            sum_i = model.cadd(model.product((pair["ii"], 0), ri), model.product(pair["ij"], rj))
            sum_j = model.cadd(model.product(pair["ji"], ri), model.product((pair["jj"], 0), rj))
            raw_i = model.crnd(sum_i, pair["sh"])
            raw_j = model.crnd(sum_j, pair["sh"])
            left = pair.get("left", 0)
            if left:
                raw_i = (raw_i[0] << left, raw_i[1] << left)
                raw_j = (raw_j[0] << left, raw_j[1] << left)
            di = model.csat(raw_i, model.STEP_BITS)
            dj = model.csat(raw_j, model.STEP_BITS)
            limited += (di != raw_i) + (dj != raw_j)
            x[i] = model.csat(model.cadd(x[i], di), 16)
            x[j] = model.csat(model.cadd(x[j], dj), 16)

            # pass 2
            ei = model.csat(model.crnd(di, 2), 12)
            ej = model.csat(model.crnd(dj, 2), 12)
            for k in range(USERS):
                gki = model.csat(model.crnd(model.conj(gram[i][k]), 2), 12)
                gkj = model.csat(model.crnd(model.conj(gram[j][k]), 2), 12)
                acc = model.cadd(model.product(gki, ei), model.product(gkj, ej))
                r[k] = model.csat(model.csub(r[k], model.crnd(acc, 8)), 16)
    return x, limited


def projection_float(gram, z, pairs, w, sweeps=model.SWEEPS):
    """Three sweeps of x += w G_pair^-1 r_pair over every column of z at once (w may be per pair)."""
    x = np.zeros_like(z)
    r = z.copy()
    for _ in range(sweeps):
        x, r = sweep_float(gram, x, r, pairs, w)
    return x


def sweep_float(gram, x, r, pairs, w):
    weights = w if isinstance(w, (list, tuple)) else [w] * len(pairs)
    for pair, weight in zip(pairs, weights):
        pair = [k for k in pair if gram[k, k] != 0]
        if not pair:
            continue
        delta = weight * np.linalg.solve(gram[np.ix_(pair, pair)], r[pair])
        x[pair] += delta
        r -= gram[:, pair] @ delta
    return x, r


# PAIRINGS

def weakest_last(diag):
    return sorted(IN_ORDER, key=lambda pair: -min(diag[pair[0]], diag[pair[1]]))


def by_coupling(gram):
    power = np.real(np.diag(gram))
    scores = []
    for i in range(USERS):
        for j in range(i + 1, USERS):
            score = 0.0
            if power[i] > 0 and power[j] > 0:
                score = abs(gram[i, j]) ** 2 / (power[i] * power[j])
            scores.append((-score, i, j))
    scores.sort()
    free = set(range(USERS))
    pairs = []
    for _, i, j in scores:
        if i in free and j in free:
            pairs.append((i, j))
            free -= {i, j}
    return sorted(pairs)


def pairings(bundle, gram_float):
    return {
        "in order": IN_ORDER,
        "weakest last": weakest_last(bundle["D"]),
        "coupling": by_coupling(gram_float),
    }


# MEASUREMENT

class Figures:
    def __init__(self, bundles):
        variants = len(PAIRINGS) * len(WEIGHTS)
        self.signal = np.zeros((bundles, USERS))
        self.fixed = np.zeros((variants, bundles, USERS))
        self.double = np.zeros((variants, bundles, USERS))
        self.errors = np.zeros((variants, USERS), dtype=int)
        self.errors_zf = np.zeros(USERS, dtype=int)
        self.steps_limited = np.zeros(variants, dtype=int)
        self.present = np.zeros(USERS, dtype=bool)
        self.systems = []
        self.pairs = []
        self.count = 0

    def sqnr(self, error, bundle=None):
        if bundle is None:
            signal = self.signal.sum(axis=0)
            error = error.sum(axis=0)
        else:
            signal = self.signal[bundle]
            error = error[bundle]
        return np.array([check_model.sqnr_db(signal[k], error[k]) if self.present[k]
                         else math.nan for k in range(USERS)])

    def fixed_sqnr(self, pairing, weight):
        return self.sqnr(self.fixed[variant(pairing, weight)])

    def double_sqnr(self, pairing, weight):
        return self.sqnr(self.double[variant(pairing, weight)])


def variant(pairing, weight):
    return PAIRINGS.index(pairing) * len(WEIGHTS) + weight


def inverse_stats():
    return {weight: {"recip_min": None, "recip_max": 0, "mlen": 0, "product_len": 0,
                     "clamped": 0, "limited": 0, "count": 0}
            for weight in range(len(WEIGHTS))}


class Checks:
    def __init__(self, inverses):
        self.pairs = 0
        self.recip_mismatch = 0
        self.in_order_pairs = 0
        self.inverse_mismatch = 0
        self.columns = 0
        self.projection_mismatch = 0
        self.relabelled_mismatch = 0
        self.float_mismatch = 0.0
        self.inverses = inverses

    def note_inverse(self, weight, pair):
        stats = self.inverses[weight]
        stats["count"] += 1
        stats["recip_max"] = max(stats["recip_max"], pair["recip"])
        if stats["recip_min"] is None or pair["recip"] < stats["recip_min"]:
            stats["recip_min"] = pair["recip"]
        stats["mlen"] = max(stats["mlen"], pair["mlen"])
        stats["product_len"] = max(stats["product_len"], pair["product_len"])
        stats["clamped"] += pair["clamped"]
        stats["limited"] += pair["limited"]


def relabelled(rows, channel_set, pairs):
    """The released model's bundle with users reordered so that pairs fall on (0,1) (2,3) .."""
    order = [k for pair in pairs for k in pair]
    permuted = [[row[k] for k in order] for row in rows]
    return order, model.bundle_setup(permuted, channel_set["modulation"], channel_set["noise"])


def measure(sets, symbols, sent, checks, lead_error=0):
    assignment = model.assign_sets(sets, symbols)
    setups = [model.set_setup(channel_set) for channel_set in sets]
    figures = Figures(sum(len(bundles) for bundles in setups))
    slot = 0

    for set_index, (channel_set, bundles) in enumerate(zip(sets, setups)):
        members = [index for index, value in enumerate(assignment) if value == set_index]
        modulation = channel_set["modulation"]
        for m, bundle in enumerate(bundles):
            h = model.to_complex(bundle["h"])
            gram_float = h.conj().T @ h
            groups = pairings(bundle, gram_float)
            figures.pairs.append(groups)
            present = [k for k in range(USERS) if bundle["D"][k] > 0]
            figures.present[present] = True

            # pair inverses
            tables = {}
            for pairing, pairs in groups.items():
                for weight in range(len(WEIGHTS)):
                    inverses = [pair_inverse(bundle["S"], bundle["b"], i, j, WEIGHTS[weight],
                                             lead_error) for i, j in pairs]
                    tables[pairing, weight] = inverses
                    for pair in inverses:
                        checks.note_inverse(weight, pair)
                        if weight == UNRELAXED:
                            checks.pairs += 1
                            checks.recip_mismatch += pair["recip"] != pair["released_recip"]
            for q, pair in enumerate(tables["in order", UNRELAXED]):
                released = bundle["pairs"][q]
                checks.in_order_pairs += 1
                checks.inverse_mismatch += any(pair[key] != released[key]
                                               for key in ("ii", "jj", "ij", "ji", "sh"))
            rows = channel_set["rows"][m * model.PORTS:(m + 1) * model.PORTS]
            others = {pairing: relabelled(rows, channel_set, groups[pairing])
                      for pairing in PAIRINGS[1:]}

            # double precision
            columns = [(index, sc) for index in members
                       for sc in range(m * model.BUNDLE_SC, (m + 1) * model.BUNDLE_SC)]
            y = np.array([[complex(*model.ingress_complex(value))
                           for value in symbols[index]["samples"][sc]]
                          for index, sc in columns]).T
            x_zf = model.zf_float(h, y)
            z = h.conj().T @ y
            figures.systems.append((gram_float, z, x_zf))
            figures.signal[slot] += np.sum(np.abs(x_zf) ** 2, axis=1)
            for pairing, pairs in groups.items():
                for weight in range(len(WEIGHTS)):
                    x_double = projection_float(gram_float, z, pairs, weight_value(WEIGHTS[weight]))
                    figures.double[variant(pairing, weight), slot] += \
                        np.sum(np.abs(x_double - x_zf) ** 2, axis=1)
                    if pairing == "in order" and weight == UNRELAXED:
                        for column in range(len(columns)):
                            reference = check_model.projection_float(gram_float, z[:, column])
                            scale = max(np.max(np.abs(reference)), 1e-300)
                            checks.float_mismatch = max(
                                checks.float_mismatch,
                                np.max(np.abs(reference - x_double[:, column])) / scale)

            # fixed point
            for column, (index, sc) in enumerate(columns):
                samples = symbols[index]["samples"][sc]
                y_fixed = [model.ingress_complex(value) for value in samples]
                mf = model.matched_filter(bundle["h"], y_fixed, bundle["b"])
                released = model.projection(mf, bundle["S"], bundle["pairs"])
                checks.columns += 1
                for pairing, pairs in groups.items():
                    for weight in range(len(WEIGHTS)):
                        v = variant(pairing, weight)
                        x, limited = projection(mf, bundle["S"], pairs, tables[pairing, weight])
                        figures.steps_limited[v] += limited
                        if weight == UNRELAXED:
                            if pairing == "in order":
                                checks.projection_mismatch += x != released
                            else:
                                order, other = others[pairing]
                                _, x_other = model.detect_subcarrier(other, samples)
                                checks.relabelled_mismatch += any(
                                    x[order[n]] != x_other[n] for n in range(USERS))
                        x_fixed = np.array([complex(*value) for value in x]) / 4096
                        figures.fixed[v, slot] += np.abs(x_fixed - x_zf[:, column]) ** 2
                        if sent is None:
                            continue
                        for k in present:
                            code = model.modulation_code(modulation, k)
                            figures.errors[v, k] += \
                                check_model.decide(x_fixed[k], code) != sent[index][sc][k]
                if sent is not None:
                    for k in present:
                        code = model.modulation_code(modulation, k)
                        figures.errors_zf[k] += \
                            check_model.decide(x_zf[k, column], code) != sent[index][sc][k]
                figures.count += 1
            slot += 1
    return figures


def sweeps_to_target(figures, user, pairing, w):
    """Sweeps of the double-precision projection until the user reaches TARGET_DB against ZF."""
    states = []
    for system, groups in zip(figures.systems, figures.pairs):
        gram, z, x_zf = system
        states.append([gram, np.zeros_like(z), z.copy(), x_zf, groups[pairing]])
    signal = figures.signal.sum(axis=0)[user]
    for sweep in range(1, SWEEP_LIMIT + 1):
        error = 0.0
        for state in states:
            gram, x, r, x_zf, pairs = state
            state[1], state[2] = sweep_float(gram, x, r, pairs, w)
            error += np.sum(np.abs(state[1][user] - x_zf[user]) ** 2)
        if check_model.sqnr_db(signal, error) >= TARGET_DB:
            return sweep
    return None


# CASES

def committed_case(name, folder):
    """Inputs read back from the case files, and the sent points from the generator."""
    sets, symbols = model.read_case(folder / name)
    built = gen_cases.CASE_BUILDERS[name]()
    same = len(built["sets"]) == len(sets) and len(built["symbols"]) == len(symbols)
    same = same and all(a["rows"] == b["rows"] and a["noise"] == b["noise"]
                        and a["modulation"] == b["modulation"] and a["slot"] == b["slot"]
                        for a, b in zip(built["sets"], sets))
    same = same and all(a["samples"] == b["samples"] and a["slot"] == b["slot"]
                        for a, b in zip(built["symbols"], symbols))
    if not same:
        raise ValueError(f"{name}: case files differ from the generator, so the sent "
                         "points are unknown")
    return sets, symbols, built["sent"]


def fresh_cases():
    equal_codes = [gen_cases.QPSK, gen_cases.QPSK, gen_cases.QAM16, gen_cases.QAM16,
                   gen_cases.QAM64, gen_cases.QAM64, gen_cases.QAM256, gen_cases.QAM256]
    equal_rms = [FRESH_RMS] * USERS
    weak_codes = [gen_cases.QAM16] * USERS
    weak_codes[WEAK_USER] = gen_cases.QAM256
    weak_rms = [FRESH_RMS] * USERS
    weak_rms[WEAK_USER] = FRESH_RMS * 10 ** (-DOWN_DB / 20)
    configs = [(equal_codes, gen_cases.noise_for(FRESH_RMS, 27)),
               (weak_codes, gen_cases.noise_for(weak_rms[WEAK_USER], 27))]
    case = gen_cases.make_case(SEED, CHANNELS, [0, 1], 1, configs, [equal_rms, weak_rms])
    return {
        "equal": ([case["sets"][0]], [case["symbols"][0]], [case["sent"][0]]),
        "weak": ([case["sets"][1]], [case["symbols"][1]], [case["sent"][1]]),
    }


# BUNDLES OF A CASE

def bundle_columns(sets, symbols):
    """Every bundle of a case with the samples of the subcarrier-symbols it serves."""
    assignment = model.assign_sets(sets, symbols)
    for set_index, channel_set in enumerate(sets):
        members = [index for index, value in enumerate(assignment) if value == set_index]
        for m, bundle in enumerate(model.set_setup(channel_set)):
            samples = [symbols[index]["samples"][sc] for index in members
                       for sc in range(m * model.BUNDLE_SC, (m + 1) * model.BUNDLE_SC)]
            yield set_index, bundle, samples


def run_bundle(bundle, samples, variants):
    """Per-user ZF power and squared error of every variant, fixed point and double.

    A variant is (weight of each pair in order, scaled clamp).
    """
    h = model.to_complex(bundle["h"])
    y = np.array([[complex(*model.ingress_complex(value)) for value in column]
                  for column in samples]).T
    x_zf = model.zf_float(h, y)
    gram_float = h.conj().T @ h
    z = h.conj().T @ y
    filtered = [model.matched_filter(bundle["h"], [model.ingress_complex(value)
                                                    for value in column], bundle["b"])
                for column in samples]
    fixed = {}
    double = {}
    for name, (weights, scaled) in variants.items():
        inverses = [pair_inverse(bundle["S"], bundle["b"], i, j, weight, scaled_clamp=scaled)
                    for (i, j), weight in zip(IN_ORDER, weights)]
        x_double = projection_float(gram_float, z, IN_ORDER,
                                    [weight_value(weight) for weight in weights])
        double[name] = np.sum(np.abs(x_double - x_zf) ** 2, axis=1)
        error = np.zeros(USERS)
        for column, mf in enumerate(filtered):
            x, _ = projection(mf, bundle["S"], IN_ORDER, inverses)
            x_fixed = np.array([complex(*value) for value in x]) / 4096
            error += np.abs(x_fixed - x_zf[:, column]) ** 2
        fixed[name] = error
    return np.sum(np.abs(x_zf) ** 2, axis=1), fixed, double


def load_variants(bundle, relaxed):
    """Pair weights at w = 1, at the chosen w, and with w = 1 on a pair that has an absent user."""
    gated = [UNRELAXED_WEIGHT if min(bundle["D"][i], bundle["D"][j]) == 0 else relaxed
             for i, j in IN_ORDER]
    return {
        "w = 1": ([UNRELAXED_WEIGHT] * len(IN_ORDER), False),
        "relaxed": ([relaxed] * len(IN_ORDER), False),
        "option 1": (gated, False),
    }


def clamp_variants(relaxed):
    return {
        "w = 1": ([UNRELAXED_WEIGHT] * len(IN_ORDER), False),
        "relaxed": ([relaxed] * len(IN_ORDER), False),
        "scaled, w = 1": ([UNRELAXED_WEIGHT] * len(IN_ORDER), True),
        "scaled, relaxed": ([relaxed] * len(IN_ORDER), True),
    }


# PARTIAL LOADS

def load_cases():
    """One set per load and power profile, all users in 256-QAM, absent users at RMS 0."""
    labels = []
    configs = []
    amplitudes = []
    for name, users in LOADS:
        for down in LOAD_DOWN_DB:
            rms = [0.0] * USERS
            for k in users:
                rms[k] = FRESH_RMS
            if down:
                rms[LOAD_WEAK_USER] = FRESH_RMS * 10 ** (-down / 20)
            weakest = min(rms[k] for k in users)
            configs.append(([gen_cases.QAM256] * USERS, gen_cases.noise_for(weakest, 27)))
            amplitudes.append(rms)
            labels.append((name, down))
    case = gen_cases.make_case(LOAD_SEED, LOAD_CHANNELS, list(range(len(configs))), 1,
                               configs, amplitudes)
    return labels, case["sets"], case["symbols"]


def measure_loads(sets, symbols, relaxed):
    figures = [{"signal": np.zeros(USERS), "fixed": {}, "double": {}, "present": set()}
               for _ in sets]
    bundles = []
    for set_index, bundle, samples in bundle_columns(sets, symbols):
        signal, fixed, double = run_bundle(bundle, samples, load_variants(bundle, relaxed))
        entry = figures[set_index]
        entry["signal"] += signal
        entry["present"].update(k for k in range(USERS) if bundle["D"][k] > 0)
        for name in fixed:
            entry["fixed"][name] = entry["fixed"].get(name, 0) + fixed[name]
            entry["double"][name] = entry["double"].get(name, 0) + double[name]
        bundles.append((bundle, samples))
    return figures, bundles


def load_sqnr(entry, kind, name):
    return [check_model.sqnr_db(entry["signal"][k], entry[kind][name][k])
            if k in entry["present"] else math.nan for k in range(USERS)]


# PAIRS IN THE SH < 0 BRANCH

def correlated_channel(rng, amplitudes, rho):
    base = (rng.standard_normal((model.PORTS, USERS))
            + 1j * rng.standard_normal((model.PORTS, USERS))) / math.sqrt(2)
    base[:, 1] = rho * base[:, 0] + math.sqrt(1 - rho ** 2) * base[:, 1]
    channel = base * np.asarray(amplitudes) * CLAMP_RMS
    rows = [[gen_cases.quantize(value) for value in row] for row in channel]
    return rows, to_array(rows)


def to_array(rows):
    return np.array([[complex(*value) for value in row] for row in rows])


def clamp_family(rng, amplitudes, rhos):
    """Bundles of one family with noise-free 256-QAM samples, one bundle's subcarriers each."""
    points = np.array(gen_cases.POINTS[gen_cases.QAM256])
    modulation = gen_cases.modulation_word([gen_cases.QAM256] * USERS)
    present = np.asarray(amplitudes) != 0
    for _ in range(CLAMP_DRAWS):
        rows, channel = correlated_channel(rng, amplitudes, rng.uniform(*rhos))
        bundle = model.bundle_setup(rows, modulation, 1)
        samples = []
        for _ in range(model.BUNDLE_SC):
            sent = points[rng.integers(0, len(points), USERS)] * present
            samples.append([gen_cases.quantize(value) for value in channel @ sent])
        yield bundle, samples


def weak_family(rng):
    """Pair (0,1) with one user near full scale and the other 40 to 70 dB below it."""
    points = np.array(gen_cases.POINTS[gen_cases.QAM256])
    modulation = gen_cases.modulation_word([gen_cases.QAM256] * USERS)
    present = np.zeros(USERS)
    present[:2] = 1
    for draw in range(WEAK_DRAWS):
        half = draw % 2
        down = rng.uniform(*WEAK_DOWN_DB)
        rho = rng.uniform(*WEAK_RHOS) if half else 0.0
        strong = int(rng.integers(0, 2))
        base = (rng.standard_normal((model.PORTS, 2))
                + 1j * rng.standard_normal((model.PORTS, 2))) / math.sqrt(2)
        channel = np.zeros((model.PORTS, USERS), dtype=complex)
        channel[:, strong] = base[:, 0] * STRONG_RMS
        channel[:, 1 - strong] = ((rho * base[:, 0] + math.sqrt(1 - rho ** 2) * base[:, 1])
                                  * STRONG_RMS * 10 ** (-down / 20))
        rows = [[gen_cases.quantize(value) for value in row] for row in channel]
        channel = to_array(rows)
        bundle = model.bundle_setup(rows, modulation, 1)
        samples = []
        for _ in range(model.BUNDLE_SC):
            sent = points[rng.integers(0, len(points), USERS)] * present
            samples.append([gen_cases.quantize(value) for value in channel @ sent])
        yield WEAK_HALVES[half], strong, bundle, samples


def contraction(gram, i, j, pair):
    """max |eig(I - P G 2^(left-sh-16))| of one pair, G the exact conj(S) block.

    Only the users that pass 2 can move are taken. With S(k,k) at 0 or 1,
    rnd(S(k,k), 2) is 0, so pass 2 never takes the user's own step off its
    residual and its eigenvalue would be 1 whatever P is.
    """
    p = np.array([[pair["ii"], complex(*pair["ij"])], [complex(*pair["ji"]), pair["jj"]]])
    g = np.array([[complex(*model.conj(gram[m][k])) for m in (i, j)] for k in (i, j)])
    step = p @ g * 2.0 ** (pair.get("left", 0) - pair["sh"] - 16)
    movable = [n for n, k in enumerate((i, j)) if gram[k][k][0] >= 2]
    if not movable:
        return 0.0
    step = step[np.ix_(movable, movable)]
    return float(np.max(np.abs(np.linalg.eigvals(np.eye(len(movable)) - step))))


def clamp_pairs(source, relaxed):
    """Pairs in order that take the sh < 0 branch at w = 1 or only at the chosen w."""
    variants = clamp_variants(relaxed)
    counts = {"pairs": 0, "low": [0, 0], "saturated": [0, 0]}
    groups = {group: {"pairs": 0, "saturated": [0] * len(variants),
                      "eig": [[] for _ in variants], "sqnr": {name: [] for name in variants}}
              for group in CLAMP_GROUPS}
    for bundle, samples in source:
        found = []
        for i, j in IN_ORDER:
            counts["pairs"] += 1
            inverses = [pair_inverse(bundle["S"], bundle["b"], i, j, weights[0], scaled_clamp=scaled)
                        for weights, scaled in variants.values()]
            low = [pair["free_sh"] < 0 for pair in inverses[:2]]
            if not any(low):
                continue
            for n in range(2):
                counts["low"][n] += low[n]
                counts["saturated"][n] += low[n] and inverses[n]["limited"] > 0
            group = groups[CLAMP_GROUPS[0] if low[0] else CLAMP_GROUPS[1]]
            group["pairs"] += 1
            for n, pair in enumerate(inverses):
                group["saturated"][n] += pair["limited"] > 0
                group["eig"][n].append(contraction(bundle["S"], i, j, pair))
            found.append((i, j, group))
        if not found:
            continue
        signal, fixed, _ = run_bundle(bundle, samples, variants)
        for i, j, group in found:
            for k in (i, j):
                if bundle["D"][k] == 0:
                    continue
                for name, error in fixed.items():
                    group["sqnr"][name].append(check_model.sqnr_db(signal[k], error[k]))
    return counts, groups


def review_pair(sii, sjj, sij, sji, weight, scaled=False):
    gram = [[(0, 0)] * USERS for _ in range(USERS)]
    gram[0][0] = (sii, 0)
    gram[1][1] = (sjj, 0)
    gram[0][1] = sij
    gram[1][0] = sji
    pair = pair_inverse(gram, [0] * USERS, 0, 1, weight, scaled_clamp=scaled)
    return pair, contraction(gram, 0, 1, pair)


# SH < 0 BRANCH: CLAMP FORMS OF RELEASE 1.4
RELEASE_WEIGHT = (9, 3)
RELEASE_CASES = model.REPO / "build" / "eco" / "tests" / "cases"
# Stored Gram entries of the pairs of review rows RY-1 to RY-3:
# label, S(0,0), S(1,1), S(0,1), S(1,0), b(0), b(1).
REVIEW_BRANCH_PAIRS = [
    ("RY-1 full-scale user beside 1 LSB", 2, 8184, (0, 0), (0, 0), 5, 15),
    ("RY-1 16-QAM user beside D = 160", 10, 8176, (0, 0), (0, 0), 3, 13),
    ("RY-2 correlated, free sh -4", 5962, 5090, (5276, -1577), (5276, 1577), 10, 10),
    ("RY-2 correlated, free sh -3", 4605, 3277, (3662, -1287), (3662, 1287), 10, 10),
    ("RY-2 raw det below 0", 5257, 4819, (4882, 1225), (4882, -1225), 10, 10),
    ("RY-3 correlated, free sh -3", 7971, 4673, (5928, -1438), (5928, 1438), 9, 9),
]

FORMS = [    # label, scaled clamp, largest left shift of the pass-1 sum
    ("release 1.3", False, 0),
    ("(a)", True, 0),
    ("(b) 1", True, 1),
    ("(b) 2", True, 2),
    ("(b) 3", True, 3),
]
SHIFTED_FORMS = [label for label, _, limit in FORMS if limit]
ROW_FORMS = [    # label, erasure of a branch pair whose raw det is 0 or below
    ("per row", False),
    ("per row, erasure", True),
]
ROW_NAMES = [label for label, _ in ROW_FORMS]
ABSENT_OPTION = "(a), w = 1 on absent pairs"
RULE_RAISE_DB = 3.0
RULE_FALL_DB = 0.1


def form_inverses(bundle, weights, scaled, limit):
    return [pair_inverse(bundle["S"], bundle["b"], i, j, weight, scaled_clamp=scaled,
                         left_limit=limit)
            for (i, j), weight in zip(IN_ORDER, weights)]


def absent_pair(bundle, i, j):
    return bundle["S"][i][i][0] == 0 or bundle["S"][j][j][0] == 0


def form_tables(bundle, option=False):
    relaxed = [RELEASE_WEIGHT] * len(IN_ORDER)
    tables = {label: form_inverses(bundle, relaxed, scaled, limit)
              for label, scaled, limit in FORMS}
    for label, erasure in ROW_FORMS:
        tables[label] = [pair_inverse(bundle["S"], bundle["b"], i, j, RELEASE_WEIGHT,
                                      row_shift=True, erase_singular=erasure)
                         for i, j in IN_ORDER]
    if option:
        gated = [UNRELAXED_WEIGHT if absent_pair(bundle, i, j) else RELEASE_WEIGHT
                 for i, j in IN_ORDER]
        tables[ABSENT_OPTION] = form_inverses(bundle, gated, True, 0)
    return tables


def inverse_key(inverses):
    return tuple((pair["ii"], pair["jj"], pair["ij"], pair["ji"], pair["sh"], pair["left"])
                 for pair in inverses)


def form_errors(bundle, samples, tables):
    """Per-user ZF power and squared error against ZF of every table of pair inverses.

    Tables with the same pair words share one run of the projection.
    """
    h = model.to_complex(bundle["h"])
    y = np.array([[complex(*model.ingress_complex(value)) for value in column]
                  for column in samples]).T
    x_zf = model.zf_float(h, y)
    filtered = [model.matched_filter(bundle["h"], [model.ingress_complex(value)
                                                    for value in column], bundle["b"])
                for column in samples]
    runs = {}
    errors = {}
    for name, inverses in tables.items():
        key = inverse_key(inverses)
        if key not in runs:
            error = np.zeros(USERS)
            for column, mf in enumerate(filtered):
                x, _ = projection(mf, bundle["S"], IN_ORDER, inverses)
                x_fixed = np.array([complex(*value) for value in x]) / 4096
                error += np.abs(x_fixed - x_zf[:, column]) ** 2
            runs[key] = error
        errors[name] = runs[key]
    return np.sum(np.abs(x_zf) ** 2, axis=1), errors


class Tally:
    """Branch pairs, contraction and SQNR of one source for every table."""

    def __init__(self, names):
        self.pairs = 0
        self.free = {"-1": 0, "-2": 0, "lower": 0, "above 31": 0}
        self.lowest = None
        self.eig = {name: 0.0 for name in names}
        self.unstable = {name: 0 for name in names}
        self.saturated = {name: 0 for name in names}
        self.erased = {name: 0 for name in names}
        self.diverging = []
        self.branch_eig = {name: 0.0 for name in names}
        self.branch_unstable = {name: 0 for name in names}
        self.signal = np.zeros(USERS)
        self.error = {name: np.zeros(USERS) for name in names}
        self.present = np.zeros(USERS, dtype=bool)
        self.values = {name: [] for name in names}

    def note_pairs(self, bundle, tables):
        """Every pair in order, and the pairs whose free sh is below 0 at the release w."""
        branch = []
        for q, (i, j) in enumerate(IN_ORDER):
            self.pairs += 1
            free_sh = tables["release 1.3"][q]["free_sh"]
            if free_sh > 31:
                self.free["above 31"] += 1
            for name, inverses in tables.items():
                pair = inverses[q]
                if pair["erased"]:
                    self.erased[name] += 1
                    continue
                radius = contraction(bundle["S"], i, j, pair)
                self.eig[name] = max(self.eig[name], radius)
                self.unstable[name] += radius >= 1
                if free_sh < 0:
                    self.branch_eig[name] = max(self.branch_eig[name], radius)
                    self.branch_unstable[name] += radius >= 1
                self.saturated[name] += free_sh < 0 and pair["limited"] > 0
                if radius >= 1 and name == "(a)":
                    self.diverging.append((i, j, free_sh, pair["singular"], radius))
            if free_sh >= 0:
                continue
            self.free["-1" if free_sh == -1 else "-2" if free_sh == -2 else "lower"] += 1
            self.lowest = free_sh if self.lowest is None else min(self.lowest, free_sh)
            branch.append((i, j))
        return branch

    def note_users(self, bundle, signal, errors):
        self.signal += signal
        self.present |= np.asarray(bundle["D"]) > 0
        for name, error in errors.items():
            self.error[name] += error

    def note_branch(self, bundle, branch, signal, errors, users=None):
        for i, j in branch:
            for k in (i, j):
                if bundle["D"][k] == 0 or users is not None and k not in users:
                    continue
                for name, error in errors.items():
                    self.values[name].append(check_model.sqnr_db(signal[k], error[k]))

    def users(self, name):
        return [check_model.sqnr_db(self.signal[k], self.error[name][k])
                for k in range(USERS) if self.present[k]]

    def figure(self, name, per_pair=False):
        """Worst and mean user SQNR in dB, over users or over the users of branch pairs."""
        values = self.values[name] if per_pair else self.users(name)
        if not values:
            return None
        return min(values), float(np.mean(values))


def case_beats(sets, setups, symbols, form):
    """LLR beats of a case with one clamp form, in the order of llr.hex."""
    scaled, limit = form
    for bundles in setups:
        for bundle in bundles:
            bundle["pairs"] = form_inverses(bundle, [RELEASE_WEIGHT] * len(IN_ORDER),
                                            scaled, limit)
    beats = []
    for index, set_index in enumerate(model.assign_sets(sets, symbols)):
        beats.extend(model.detect_symbol(setups[set_index], sets[set_index], symbols[index]))
    return [int(model.llr_line(beat), 16) for beat in beats]


def release_cases(folder):
    """Release 1.3's case folders by name; the list is empty when any is missing."""
    if not folder.is_dir():
        return [], f"{folder} is not a folder"
    found = sorted(path.name for path in folder.iterdir() if (path / "count.hex").is_file())
    if not found:
        return [], f"{folder} holds no case"
    missing = [name for name in gen_cases.CASE_BUILDERS if name not in found]
    if missing:
        return [], f"{folder} lacks the cases {', '.join(missing)}"
    return found, None


def setup_columns(sets, setups, symbols):
    assignment = model.assign_sets(sets, symbols)
    for set_index, bundles in enumerate(setups):
        members = [index for index, value in enumerate(assignment) if value == set_index]
        for m, bundle in enumerate(bundles):
            samples = [symbols[index]["samples"][sc] for index in members
                       for sc in range(m * model.BUNDLE_SC, (m + 1) * model.BUNDLE_SC)]
            yield set_index, bundle, samples


# ARITHMETIC SPLIT
# Each step of the fixed point can be made exact, so that the loss against the
# double-precision projection is split by the step that adds it.
ARITHMETIC_CASES = ["strong", "wide"]
STEPS = [    # name, inexact form
    ("R", "floor of R"),
    ("P", "rnd and sat12 of the parts"),
    ("r rails", "sat12(rnd(r, 4)) of ri, rj"),
    ("e rails", "sat12(rnd(d, 2)) of ei, ej"),
    ("r rounding", "rnd(acc, 8) and sat16 of r"),
    ("d rounding", "rnd(sum, sh) of di, dj"),
    ("d rail", "sat14 of di, dj and sat16 of x"),
    ("G", "sat12(rnd(S, 2)) of Gki, Gkj"),
    ("inputs", "S and Z as stored, and sat16 of r(k) = Z(k)"),
]
STEP_NAMES = [name for name, _ in STEPS]
STEP_RAILS = ["d rail", "e rails"]


def half_up(value, shift):
    scale = float(1 << shift)
    return np.floor(np.real(value) / scale + 0.5) + 1j * np.floor(np.imag(value) / scale + 0.5)


def rail(value, width):
    top = float((1 << (width - 1)) - 1)
    return np.clip(np.real(value), -top, top) + 1j * np.clip(np.imag(value), -top, top)


def split_pair(gram, i, j, shifts, pair, weight, exact):
    """Pass-1 matrix of a pair in units of P, from the Gram entries given."""
    sii = gram[i, i].real or gram[j, j].real
    sjj = gram[j, j].real or gram[i, i].real
    sij = gram[i, j]
    sji = gram[j, i]
    d = shifts[j] - shifts[i]
    scale = 2.0 ** abs(d)
    if d >= 0:
        a = np.array([[sjj * scale, -sij * scale ** 2], [-sji, sii * scale]])
    else:
        a = np.array([[sjj * scale, -sij], [-sji * scale ** 2, sii * scale]])
    det0 = max(sii * sjj - (sij * sji).real, 1.0)
    if "R" in exact:
        recip = weight_value(weight) * 2.0 ** (model.bitlen(pair["det0"]) + 15) / det0
    else:
        recip = math.floor(pair["lead"] * 65536 / det0)
    if "P" in exact:
        return a * recip / 2.0 ** pair["s"]
    return rail(half_up(a * recip, pair["s"]), 12)


def split_projection(setup, pairs, weight, exact):
    """Projection of every column of a bundle in float, with the named steps exact."""
    bundle, z_fixed, z_exact, gram_exact = setup
    gram_fixed = np.array([[complex(*value) for value in row] for row in bundle["S"]])
    gram = gram_exact if "inputs" in exact else gram_fixed
    r = z_exact.copy() if "inputs" in exact else rail(z_fixed, 16)
    x = np.zeros_like(r)
    railed = np.zeros(USERS, dtype=int)
    if "G" in exact:
        pass_two = np.conj(gram) / 4
    else:
        pass_two = rail(half_up(np.conj(gram), 2), 12)
    for _ in range(model.SWEEPS):
        for (i, j), pair in zip(IN_ORDER, pairs):
            p = split_pair(gram, i, j, bundle["b"], pair, weight, exact)
            if "r rails" in exact:
                ri, rj = r[i] / 16, r[j] / 16
            else:
                ri, rj = rail(half_up(r[i], 4), 12), rail(half_up(r[j], 4), 12)
            sums = [p[0, 0] * ri + p[0, 1] * rj, p[1, 0] * ri + p[1, 1] * rj]
            if "d rounding" in exact:
                di, dj = [value * 2.0 ** (pair["left"] - pair["sh"]) for value in sums]
            else:
                di, dj = [half_up(value, pair["sh"]) * 2.0 ** pair["left"] for value in sums]
            if "d rail" in exact:
                x[i] += di
                x[j] += dj
            else:
                top = (1 << (model.STEP_BITS - 1)) - 1
                for k, value in ((i, di), (j, dj)):
                    railed[k] += np.sum(np.abs(np.real(value)) > top)
                    railed[k] += np.sum(np.abs(np.imag(value)) > top)
                di, dj = rail(di, model.STEP_BITS), rail(dj, model.STEP_BITS)
                x[i] = rail(x[i] + di, 16)
                x[j] = rail(x[j] + dj, 16)
            if "e rails" in exact:
                ei, ej = di / 4, dj / 4
            else:
                ei, ej = rail(half_up(di, 2), 12), rail(half_up(dj, 2), 12)
            acc = np.outer(pass_two[i], ei) + np.outer(pass_two[j], ej)
            if "r rounding" in exact:
                r = r - acc / 256
            else:
                r = rail(r - half_up(acc, 8), 16)
    return x, railed


def split_setup(bundle, samples):
    h = model.to_complex(bundle["h"])
    y = np.array([[complex(*model.ingress_complex(value)) for value in column]
                  for column in samples]).T
    gram_float = h.conj().T @ h
    z = h.conj().T @ y
    column_scale = 2.0 ** -np.asarray(bundle["b"], dtype=float)
    filtered = [model.matched_filter(bundle["h"], [model.ingress_complex(value)
                                                    for value in column], bundle["b"])
                for column in samples]
    z_fixed = np.array([[complex(*value) for value in mf] for mf in filtered]).T
    setup = (bundle, z_fixed, z * column_scale[:, None], gram_float * column_scale[None, :])
    return setup, filtered, gram_float, z, model.zf_float(h, y)


def split_configs():
    everything = set(STEP_NAMES)
    configs = {"as built": set(), "all exact": everything}
    for name in STEP_NAMES:
        configs[f"{name} exact"] = {name}
        configs[f"only {name}"] = everything - {name}
    # With di off its 14-bit rail, ei takes the rail instead and r misses
    # the step, so the two rails are also taken together.
    configs["step rails exact"] = set(STEP_RAILS)
    configs["only step rails"] = everything - set(STEP_RAILS)
    return configs


def arithmetic_split(cases, failures):
    """Per-user SQNR against the double-precision projection of the same w, form (a)."""
    configs = split_configs()
    results = {}
    for name in ARITHMETIC_CASES:
        sets, setups, symbols = cases[name]
        for weight in (UNRELAXED_WEIGHT, RELEASE_WEIGHT):
            signal = np.zeros(USERS)
            error = {config: np.zeros(USERS) for config in configs}
            present = np.zeros(USERS, dtype=bool)
            railed = np.zeros(USERS, dtype=int)
            steps = 0
            for _, bundle, samples in setup_columns(sets, setups, symbols):
                setup, filtered, gram_float, z, x_zf = split_setup(bundle, samples)
                pairs = form_inverses(bundle, [weight] * len(IN_ORDER), True, 0)
                if any(pair["free_sh"] < 0 for pair in pairs):
                    failures.append(f"{name}: a pair takes the sh < 0 branch, so the split "
                                    "is not that of the release")
                x_double = projection_float(gram_float, z, IN_ORDER, weight_value(weight))
                signal += np.sum(np.abs(x_zf) ** 2, axis=1)
                present |= np.asarray(bundle["D"]) > 0
                steps += 2 * model.SWEEPS * len(samples)
                for config, exact in configs.items():
                    x, clipped = split_projection(setup, pairs, weight, exact)
                    error[config] += np.sum(np.abs(x / 4096 - x_double) ** 2, axis=1)
                    if config == "as built":
                        railed += clipped
                        exact_model = np.array([[complex(*value) for value in
                                                 projection(mf, bundle["S"], IN_ORDER, pairs)[0]]
                                                for mf in filtered]).T
                        mismatch = int(np.sum(exact_model != x))
                        if mismatch:
                            failures.append(f"{name}, w = {weight_text(weight)}: the float "
                                            f"split differs from the bit-exact projection in "
                                            f"{mismatch} estimates")
                    if config == "all exact":
                        scale = max(np.max(np.abs(x_double)), 1e-300)
                        distance = np.max(np.abs(x / 4096 - x_double)) / scale
                        if not distance < 1e-9:
                            failures.append(f"{name}, w = {weight_text(weight)}: the exact "
                                            f"split lies {distance:.1e} from double precision")
            results[name, weight_text(weight)] = (present, {
                config: [check_model.sqnr_db(signal[k], error[config][k]) for k in range(USERS)]
                for config in configs}, railed, steps)
    return results


def contraction_study(args):
    failures = []
    folder = Path(args.release_cases)
    names, problem = release_cases(folder)
    if problem:
        print(f"FAIL release 1.3 cases: {problem}")
        print("contraction study FAILED")
        return 1

    form_names = [label for label, _, _ in FORMS]
    measured = form_names + ROW_NAMES
    every = measured + [ABSENT_OPTION]
    tallies = {}
    family_groups = {}

    # CASES OF RELEASE 1.3
    cases = {}
    identical = {}
    for name in names:
        try:
            sets, symbols = model.read_case(folder / name)
            expected = model.read_hex(folder / name / "llr.hex")
            setups = [model.set_setup(channel_set) for channel_set in sets]
            released = case_beats(sets, setups, symbols, (False, 0))
        except (OSError, ValueError, AssertionError, KeyError) as error:
            failures.append(f"{name}: cannot be measured ({error})")
            continue
        if released != expected:
            failures.append(f"{name}: release 1.3's clamp at w = 9/8 does not give the "
                            "case's llr.hex")
        identical[name] = case_beats(sets, setups, symbols, (True, 0)) == expected
        cases[name] = (sets, setups, symbols)
        tally = Tally(every)
        for _, bundle, samples in setup_columns(sets, setups, symbols):
            tables = form_tables(bundle, option=True)
            tally.note_pairs(bundle, tables)
            signal, errors = form_errors(bundle, samples, tables)
            tally.note_users(bundle, signal, errors)
        tallies[name] = tally

    # SELECTION DRAW
    for name, (sets, symbols, _) in fresh_cases().items():
        label = f"draw set {0 if name == 'equal' else 1}"
        tally = Tally(every)
        for _, bundle, samples in bundle_columns(sets, symbols):
            tables = form_tables(bundle, option=True)
            tally.note_pairs(bundle, tables)
            signal, errors = form_errors(bundle, samples, tables)
            tally.note_users(bundle, signal, errors)
        tallies[label] = tally

    # FAMILIES OF SEED 7003
    rng = np.random.default_rng(CLAMP_SEED)
    families = []
    for label, amplitudes, rhos in CLAMP_FAMILIES:
        tally = Tally(measured)
        groups = {group: Tally(measured) for group in CLAMP_GROUPS}
        for bundle, samples in clamp_family(rng, amplitudes, rhos):
            tables = form_tables(bundle)
            branch = tally.note_pairs(bundle, tables)
            if not branch:
                continue
            signal, errors = form_errors(bundle, samples, tables)
            tally.note_branch(bundle, branch, signal, errors)
            for i, j in branch:
                unrelaxed = pair_inverse(bundle["S"], bundle["b"], i, j, UNRELAXED_WEIGHT)
                group = groups[CLAMP_GROUPS[0] if unrelaxed["free_sh"] < 0 else CLAMP_GROUPS[1]]
                group.pairs += 1
                group.note_branch(bundle, [(i, j)], signal, errors)
        tallies[label] = tally
        family_groups[label] = groups
        families.append(label)

    # WEAK USER BESIDE A STRONG USER, SEED 7005
    # Kept apart from the tallies above, because form (a) is expected not to
    # contract on some of these pairs and that is a figure, not a failure.
    weak_tallies = {half: Tally(measured) for half in WEAK_HALVES}
    strong_tallies = {half: Tally(measured) for half in WEAK_HALVES}
    for half, strong, bundle, samples in weak_family(np.random.default_rng(WEAK_SEED)):
        tables = form_tables(bundle)
        branch = weak_tallies[half].note_pairs(bundle, tables)
        if not branch:
            continue
        signal, errors = form_errors(bundle, samples, tables)
        weak_tallies[half].note_branch(bundle, branch, signal, errors)
        strong_tallies[half].note_branch(bundle, branch, signal, errors, users=[strong])

    # PARTIAL LOADS
    load_labels, load_sets, load_symbols = load_cases()
    loads = {}
    load_tally = Tally(every)
    for set_index, bundle, samples in bundle_columns(load_sets, load_symbols):
        tables = form_tables(bundle, option=True)
        load_tally.note_pairs(bundle, tables)
        signal, errors = form_errors(bundle, samples, tables)
        tally = loads.setdefault(set_index, Tally(every))
        tally.note_users(bundle, signal, errors)
    tallies["partial loads"] = load_tally

    # TABLES: BRANCH PAIRS AND CONTRACTION
    sources = [name for name in tallies]
    print(f"Release 1.4 clamp forms at w = {weight_text(RELEASE_WEIGHT)}, pairs in order. "
          f"(a) keeps s = max(len(m) - 11, 0) with sh = 0, (b) k also shifts the pass-1 "
          f"sum left by min(-sh, k). Cases from {folder}: {', '.join(cases)}.")
    rows = []
    for name in sources:
        tally = tallies[name]
        rows.append([name, f"{tally.pairs}", f"{tally.free['-1']}", f"{tally.free['-2']}",
                     f"{tally.free['lower']}",
                     "-" if tally.lowest is None else f"{tally.lowest}",
                     f"{tally.free['above 31']}"])
    table(f"Pairs by free sh at w = {weight_text(RELEASE_WEIGHT)}",
          ["source", "pairs", "-1", "-2", "lower", "lowest", "above 31"], rows)
    lowest = min((tally.lowest for tally in tallies.values() if tally.lowest is not None),
                 default=None)
    above = sum(tally.free["above 31"] for tally in tallies.values())
    print(f"Lowest free sh {lowest}, free sh above 31 in {above} pairs")

    rows = []
    for name in sources:
        tally = tallies[name]
        rows.append([name] + [f"{tally.eig[form]:.3f} ({tally.unstable[form]})"
                              for form in form_names]
                    + [" / ".join(f"{tally.saturated[form]}" for form in form_names)])
    table("Largest max|eig(I - P G 2^(left-sh-16))| over every pair (pairs at 1 or more), "
          "and branch pairs with a part at the 12-bit rail",
          ["source"] + form_names + ["saturated"], rows)
    for name in sources:
        tally = tallies[name]
        for i, j, free_sh, singular, radius in tally.diverging:
            if singular:
                print(f"{name}: pair ({i},{j}) at free sh {free_sh}, its determinant clamped "
                      f"to 1, has max|eig| {radius:.4f} with (a)")
        regular = [radius for *_, singular, radius in tally.diverging if not singular]
        if regular:
            failures.append(f"{name}: {len(regular)} pairs do not contract with the scaled "
                            f"clamp (largest max|eig| {max(regular):.4f})")
        if tally.saturated["(a)"]:
            failures.append(f"{name}: {tally.saturated['(a)']} pairs in the branch have a part "
                            "at the 12-bit rail with the scaled clamp")

    # TABLES: SQNR OF THE FORMS
    items = []
    rows = []
    for name in families:
        figures = {form: tallies[name].figure(form, per_pair=True) for form in form_names}
        items.append((name, figures))
        rows.append([name, "both", f"{len(tallies[name].values['(a)'])}"]
                    + [f"{figures[form][0]:.1f} / {figures[form][1]:.1f}" for form in form_names])
        for group, tally in family_groups[name].items():
            if not tally.values["(a)"]:
                continue
            rows.append(["", group, f"{len(tally.values['(a)'])}"]
                        + ["{:.1f} / {:.1f}".format(*tally.figure(form, per_pair=True))
                           for form in form_names])
    for name in sources:
        if name in families or name == "partial loads":
            continue
        figures = {form: tallies[name].figure(form) for form in form_names}
        items.append((name, figures))
        rows.append([name, "all users", f"{int(tallies[name].present.sum())}"]
                    + [f"{figures[form][0]:.1f} / {figures[form][1]:.1f}" for form in form_names])
    for name, figures in items:
        for form, figure in figures.items():
            if figure is None or not all(math.isfinite(value) for value in figure):
                failures.append(f"{name}, {form}: no finite figure")
    table("SQNR against ZF in dB, bit-exact fixed point, worst / mean user (families: users "
          "of the pairs in the branch, per bundle)",
          ["source", "users", "count"] + form_names, rows, left=2)

    # MODEL HALF OF THE RULE
    print()
    chosen = []
    for form in SHIFTED_FORMS:
        changes = [(figures[form][0] - figures["(a)"][0], name) for name, figures in items]
        raise_db, raised = max(changes)
        fall_db, fallen = min(changes)
        holds = raise_db >= RULE_RAISE_DB and fall_db >= -RULE_FALL_DB
        print(f"Rule, model half, {form} against (a): largest raise of a worst user "
              f"{raise_db:+.1f} dB ({raised}), largest fall {fall_db:+.1f} dB ({fallen}): "
              + ("holds" if holds else "does not hold"))
        if holds:
            chosen.append(form)
    print("RULE model half: " + (f"holds for {', '.join(chosen)}" if chosen
                                 else "holds for no form (b), so form (a)"))

    print()
    for name, same in identical.items():
        branch = sum(tallies[name].free[key] for key in ("-1", "-2", "lower"))
        print(f"{name}: release 1.3's clamp gives llr.hex; (a) "
              + ("gives it too" if same else "differs from it")
              + f" ({branch} pairs in the branch)")

    # TABLES: ARITHMETIC SPLIT
    if all(name in cases for name in ARITHMETIC_CASES):
        split = arithmetic_split(cases, failures)
        for kind, title in (("exact", "the named step exact, the rest as built"),
                            ("only", "only the named step inexact")):
            names = STEP_NAMES + ["step rails"]
            rows = []
            for (name, label), (present, values, railed, steps) in split.items():
                for k in range(USERS):
                    if not present[k]:
                        continue
                    picked = [f"only {step}" if kind == "only" else f"{step} exact"
                              for step in names]
                    rows.append([name, f"{k}", label]
                                + [cell(values[config][k]) for config in ["as built"] + picked]
                                + ([cell(values["all exact"][k])] if kind == "only"
                                   else [f"{railed[k]}/{steps}"]))
            table(f"SQNR against the double-precision projection of the same w in dB, form (a), "
                  f"{title}",
                  ["case", "user", "w", "as built"] + names
                  + (["all exact"] if kind == "only" else ["d at rail"]), rows, left=3)
        print()
        print("Steps: " + "; ".join(f"{name}, {text}" for name, text in STEPS)
              + "; step rails, d rail and e rails together")
    else:
        failures.append(f"the arithmetic split needs the cases {', '.join(ARITHMETIC_CASES)}")

    # TABLES: ABSENT-PAIR OPTION
    rows = []
    worst_sets = {}
    for (load, down), set_index in zip(load_labels, range(len(load_labels))):
        tally = loads[set_index]
        figures = [tally.figure("(a)"), tally.figure(ABSENT_OPTION)]
        worst_sets[load, down] = figures
        rows.append([load, f"-{down} dB" if down else "equal"]
                    + [f"{value[0]:.1f} / {value[1]:.1f}" for value in figures]
                    + [f"{figures[1][0] - figures[0][0]:+.1f}"])
    table(f"Partial loads, seed {LOAD_SEED}, form (a): worst / mean user, SQNR against ZF in dB",
          ["load", f"u{LOAD_WEAK_USER}", f"w = {weight_text(RELEASE_WEIGHT)}", "option",
           "change"], rows, left=2)
    changes = [figures[1][0] - figures[0][0] for figures in worst_sets.values()]
    lowest_relaxed = min(figures[0][0] for figures in worst_sets.values())
    lowest_option = min(figures[1][0] for figures in worst_sets.values())
    print(f"Worst user over the partial-load sets: {lowest_relaxed:.1f} dB at "
          f"w = {weight_text(RELEASE_WEIGHT)}, {lowest_option:.1f} dB with the option. The "
          f"option raises {sum(change > 0.05 for change in changes)} sets, lowers "
          f"{sum(change < -0.05 for change in changes)} (largest fall {min(changes):+.1f} dB, "
          f"largest raise {max(changes):+.1f} dB)")
    rows = []
    lowered = []
    for name in sources:
        if name in families or name == "partial loads":
            continue
        figures = [tallies[name].figure("(a)"), tallies[name].figure(ABSENT_OPTION)]
        rows.append([name] + [f"{value[0]:.1f} / {value[1]:.1f}" for value in figures]
                    + [f"{figures[1][0] - figures[0][0]:+.1f}"])
        if figures[1][0] < figures[0][0] - 0.05:
            lowered.append(name)
    table("Full loads, form (a): worst / mean user, SQNR against ZF in dB",
          ["source", f"w = {weight_text(RELEASE_WEIGHT)}", "option", "change"], rows)
    print("Option against full loads: " + (f"lowers {', '.join(lowered)}" if lowered
                                           else "lowers no full-load case"))

    # TABLES: PER-ROW SHIFT AND THE WEAK-USER FAMILY
    rows = []
    for name, tally in weak_tallies.items():
        rows.append([name, f"{tally.pairs}", f"{tally.free['-1']}", f"{tally.free['-2']}",
                     f"{tally.free['lower']}",
                     "-" if tally.lowest is None else f"{tally.lowest}",
                     f"{tally.free['above 31']}"])
    table(f"Weak user beside a strong user, seed {WEAK_SEED}, {WEAK_DRAWS} draws: pairs by "
          f"free sh at w = {weight_text(RELEASE_WEIGHT)}",
          ["source", "pairs", "-1", "-2", "lower", "lowest", "above 31"], rows)

    rows = []
    for name, tally in list(tallies.items()) + list(weak_tallies.items()):
        rows.append([name] + [f"{tally.eig[form]:.3f} ({tally.unstable[form]})"
                              for form in measured]
                    + [f"{tally.erased[ROW_NAMES[1]]}"]
                    + [" / ".join(f"{tally.saturated[form]}" for form in measured)])
    table("Largest max|eig(I - P G 2^(left-sh-16))| over every pair that is not erased, G the "
          "exact conj(S) block, users with S(k,k) >= 2 (pairs at 1 or more), erased pairs, and "
          "branch pairs with a part at the 12-bit rail",
          ["source"] + measured + ["erased", "saturated"], rows)

    entries = []    # source, users, tally, per pair, forms not yet checked
    for name in families:
        entries.append((name, "both", tallies[name], True, ROW_NAMES))
        for group, tally in family_groups[name].items():
            if tally.values["(a)"]:
                entries.append(("", group, tally, True, ROW_NAMES))
    for name in WEAK_HALVES:
        entries.append((name, "both", weak_tallies[name], True, measured))
        entries.append(("", "strong", strong_tallies[name], True, measured))
    for name in sources:
        if name not in families and name != "partial loads":
            entries.append((name, "all users", tallies[name], False, ROW_NAMES))
    rows = []
    source = ""
    for name, users, tally, per_pair, unchecked in entries:
        source = name or source
        figures = {form: tally.figure(form, per_pair=per_pair) for form in measured}
        count = len(tally.values["(a)"]) if per_pair else int(tally.present.sum())
        rows.append([name, users, f"{count}"]
                    + ["-" if figures[form] is None else "{:.1f} / {:.1f}".format(*figures[form])
                       for form in measured])
        for form in unchecked:
            figure = figures[form]
            if figure is None or not all(math.isfinite(value) for value in figure):
                failures.append(f"{source}, {users}, {form}: no finite figure")
    table("SQNR against ZF in dB, bit-exact fixed point, worst / mean user, with the per-row "
          "shift and the weak-user family (families: users of the pairs in the branch, per "
          "bundle; strong: the strong user alone)",
          ["source", "users", "count"] + measured, rows, left=2)

    # REVIEW PAIRS
    rows = []
    for label, sii, sjj, sij, sji, bi, bj in REVIEW_BRANCH_PAIRS:
        gram = [[(0, 0)] * USERS for _ in range(USERS)]
        gram[0][0] = (sii, 0)
        gram[1][1] = (sjj, 0)
        gram[0][1] = sij
        gram[1][0] = sji
        shifts = [bi, bj] + [0] * (USERS - 2)
        row = [label]
        for scaled, per_row in ((False, False), (True, False), (True, True)):
            pair = pair_inverse(gram, shifts, 0, 1, RELEASE_WEIGHT, scaled_clamp=scaled, row_shift=per_row)
            row.append(f"{pair['ii']} {pair['jj']} {contraction(gram, 0, 1, pair):.4f}")
        rows.append(row[:1] + [f"{pair['free_sh']}"] + row[1:])
    table("Typed-in pairs of the review, w = 9/8: Pii Pjj and max|eig| (G exact conj(S), users with "
          "S(k,k) >= 2)", ["pair", "free sh", "release 1.3", "(a)", "per row"], rows)

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print("contraction study FAILED")
        return 1
    print("contraction study passed")
    return 0


# SH < 0 BRANCH: PART SHIFT FOR EACH ROW (RELEASE 1.5)
ROWSHIFT_COPY = model.REPO / "build" / "rowshift"
CLAMP_COPY = model.REPO / "build" / "clamp"
UNGATED = "per row, ungated"
GUARDED = "per row, guarded"
GUARDED_ERASURE = "guarded, erasure"
ROWSHIFT_ROW_FORMS = [    # label, row guard, erasure of a branch pair whose raw det is 0 or below
    (UNGATED, False, False),
    (GUARDED, True, False),
    (GUARDED_ERASURE, True, True),
]
ROW_SHIFTS = [label for label, _, _ in ROWSHIFT_ROW_FORMS]
ROWSHIFT_FORMS = ["release 1.3", "(a)"] + ROW_SHIFTS
CLAMP_CASE_NAMES = list(gen_cases.CASE_BUILDERS) + ["smalldet", "branch"]
ROWSHIFT_CASE_NAMES = CLAMP_CASE_NAMES + ["singular"]
STIMULUS_FILES = ["count.hex", "chan.hex", "samp.hex", "cfg.hex", "sym.hex"]
# Seed 7006 is used by no committed case and by no other draw here.
PAIR_SEED = 7006
PAIR_DRAWS = 100000
RULE_STRONG_DB = 1.0
# Near-singular pairs of review row RZ-1 and the two pairs
# that the row guard still lets through, as REVIEW_BRANCH_PAIRS.
GUARD_PAIRS = [
    ("RZ-1 near-singular, raw det 1136", 15, 6132, (19, 1), (4773, -157), 5, 13),
    ("RZ-1 near-singular, raw det 45", 9, 4380, (9, 0), (4375, -170), 3, 12),
    ("guard residue, raw det 2364", 5946, 3, (5158, -46), (3, 0), 13, 2),
    ("guard residue, raw det 2051", 5489, 3, (3604, 36), (4, 0), 13, 3),
]
# Near-singular draw: pair (0,1) alone, one user at an RMS of 300 to 1400
# and the other below it. Seed 7007 is used by no committed case and by no
# other draw here.
NEAR_SEED = 7007
NEAR_DRAWS = 10000    # per family
NEAR_FAMILIES = ["40 to 70 dB, rho 0.9 to 0.9999", "0 to 3 dB, rho 0.97 to 0.9999",
                 "30 to 72 dB, rho 0.8 to 0.99", "30 to 72 dB, any rho"]
NEAR_MARGIN = 0.05    # a pair diverges when it reaches 1 and exceeds (a) by this


def row_forms(bundle, i, j):
    return {label: pair_inverse(bundle["S"], bundle["b"], i, j, RELEASE_WEIGHT, row_shift=True,
                                row_guard=guard, erase_singular=erasure)
            for label, guard, erasure in ROWSHIFT_ROW_FORMS}


def rowshift_tables(bundle):
    relaxed = [RELEASE_WEIGHT] * len(IN_ORDER)
    tables = {"release 1.3": form_inverses(bundle, relaxed, False, 0),
              "(a)": form_inverses(bundle, relaxed, True, 0)}
    rows = [row_forms(bundle, i, j) for i, j in IN_ORDER]
    for label in ROW_SHIFTS:
        tables[label] = [forms[label] for forms in rows]
    return tables


def table_beats(sets, setups, symbols, name):
    """LLR beats of a case with the pair inverses of one table, in the order of llr.hex."""
    for bundles in setups:
        for bundle in bundles:
            bundle["pairs"] = rowshift_tables(bundle)[name]
    beats = []
    for index, set_index in enumerate(model.assign_sets(sets, symbols)):
        beats.extend(model.detect_symbol(setups[set_index], sets[set_index], symbols[index]))
    return [int(model.llr_line(beat), 16) for beat in beats]


def copy_problem(folder, names):
    cases = folder / "tests" / "cases"
    if not cases.is_dir():
        return f"{cases} is not a folder"
    missing = [name for name in names if not (cases / name / "count.hex").is_file()]
    if missing:
        return f"{cases} lacks the cases {', '.join(missing)}"
    if not (folder / "model" / "det_model.py").is_file():
        return f"{folder / 'model' / 'det_model.py'} is missing"
    return None


def copy_model(path):
    """The det_model of a patched copy, under a name of its own."""
    spec = importlib.util.spec_from_file_location("copy_det_model", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def random_pair(rng):
    """Stored entries of pair (0,1) and row shifts: mostly a drawn Gram near rank 1, else any entries."""
    shifts = [int(rng.integers(0, 16))] * 2
    if rng.random() < 0.5:
        shifts[1] = int(rng.integers(0, 16))
    if rng.random() < 0.85:
        diag = np.exp(rng.uniform(0, math.log(2 ** 28), 2))
        rho = 1 - 10 ** rng.uniform(-7, 0) if rng.random() < 0.8 else rng.uniform(0, 1)
        cross = rho * math.sqrt(diag[0] * diag[1]) * np.exp(1j * rng.uniform(0, 2 * math.pi))
        sii, sjj = (min(8191, round(value / 2 ** shift)) for value, shift in zip(diag, shifts))
        sij = tuple(model.sat(round(value / 2 ** shifts[1]), 16) for value in (cross.real, cross.imag))
        sji = tuple(model.sat(round(value / 2 ** shifts[0]), 16) for value in (cross.real, -cross.imag))
    else:
        sii, sjj = (int(value) for value in rng.integers(0, 8192, 2))
        sij = tuple(int(value) for value in rng.integers(-8191, 8192, 2))
        sji = tuple(int(value) for value in rng.integers(-8191, 8192, 2))
    return typed_gram(sii, sjj, sij, sji), shifts + [0] * (USERS - 2)


def typed_gram(sii, sjj, sij, sji):
    gram = [[(0, 0)] * USERS for _ in range(USERS)]
    gram[0][0] = (sii, 0)
    gram[1][1] = (sjj, 0)
    gram[0][1] = sij
    gram[1][0] = sji
    return gram


def same_parts(ours, theirs):
    return all(ours[key] == theirs[key] for key in ("ii", "jj", "ij", "ji", "sh", "free_sh"))


def step_cause(gram, i, j, pair):
    """Eigenvalues of P G 2^-(sh+16) and the reason for one at or below 0."""
    p = np.array([[pair["ii"], complex(*pair["ij"])], [complex(*pair["ji"]), pair["jj"]]])
    g = np.array([[complex(*model.conj(gram[m][k])) for m in (i, j)] for k in (i, j)])
    values = sorted(np.linalg.eigvals(p @ g * 2.0 ** (-pair["sh"] - 16)), key=lambda value: value.real)
    raw = gram[i][i][0] * gram[j][j][0] - (gram[i][j][0] * gram[j][i][0]
                                           - gram[i][j][1] * gram[j][i][1])
    parts = round((p[0, 0] * p[1, 1] - p[0, 1] * p[1, 0]).real)
    if raw < 1:
        cause = f"stored block not positive definite (raw det {raw})"
    elif parts < 1:
        cause = f"12-bit parts give det P = {parts} (raw det {raw})"
    elif values[-1].real > 1:
        cause = f"step overshoots (det P = {parts}, raw det {raw})"
    else:
        cause = f"weak step at 0 (det P = {parts}, raw det {raw})"
    return values, cause


def near_pair(rng, family):
    """Gram block and row shifts of pair (0,1) of one draw of a near-singular family."""
    amplitude = rng.uniform(300, 1400)
    if family == 0:
        down = rng.uniform(40, 70)
        rho = 1 - 10 ** rng.uniform(-4, -1)
    elif family == 1:
        down = rng.uniform(0, 3)
        rho = 1 - 10 ** rng.uniform(-4, math.log10(0.03))
    elif family == 2:
        down = rng.uniform(30, 72)
        rho = rng.uniform(0.8, 0.99)
    else:
        down = rng.uniform(30, 72)
        rho = [0.0, rng.uniform(0, 1), 1 - 10 ** rng.uniform(-4, -0.5)][int(rng.integers(0, 3))]
    strong = int(rng.integers(0, 2))
    base = (rng.standard_normal((model.PORTS, 2))
            + 1j * rng.standard_normal((model.PORTS, 2))) / math.sqrt(2)
    channel = np.zeros((model.PORTS, 2), dtype=complex)
    channel[:, strong] = base[:, 0] * amplitude
    channel[:, 1 - strong] = ((rho * base[:, 0] + math.sqrt(1 - rho ** 2) * base[:, 1])
                              * amplitude * 10 ** (-down / 20))
    h = [[model.ingress_complex(gen_cases.quantize(value)) for value in row] for row in channel]

    def entry(i, k):
        acc = (0, 0)
        for p in range(model.PORTS):
            acc = model.accumulate(acc, model.product(h[p][i], h[p][k], conjugate=True))
        return acc

    diag = [entry(k, k)[0] for k in range(2)]
    if min(diag) == 0:
        return None
    shifts = model.row_shifts(diag + [0] * (USERS - 2))
    gram = [[(0, 0)] * USERS for _ in range(USERS)]
    for i in range(2):
        for k in range(2):
            gram[i][k] = model.csat(model.crnd(entry(i, k), shifts[k]), 16)
    return gram, shifts


def near_draw(draws):
    """Branch pairs of the near-singular families, contraction of (a) and both per-row forms."""
    rng = np.random.default_rng(NEAR_SEED)
    forms = ["(a)", UNGATED, GUARDED]
    counts = {family: {"draws": 0, "branch": 0, "(a) >= 1": 0,
                       **{f"{form} {what}": 0 for form in forms[1:]
                          for what in ("worse", "diverging", "rescued")},
                       **{f"{form} ratio": 0.0 for form in forms[1:]}}
              for family in NEAR_FAMILIES}
    for family, label in enumerate(NEAR_FAMILIES):
        tally = counts[label]
        for _ in range(draws):
            found = near_pair(rng, family)
            tally["draws"] += 1
            if found is None:
                continue
            gram, shifts = found
            pairs = {"(a)": pair_inverse(gram, shifts, 0, 1, RELEASE_WEIGHT, scaled_clamp=True)}
            if pairs["(a)"]["free_sh"] >= 0:
                continue
            for form, guard in ((UNGATED, False), (GUARDED, True)):
                pairs[form] = pair_inverse(gram, shifts, 0, 1, RELEASE_WEIGHT, row_shift=True,
                                           row_guard=guard)
            radius = {form: contraction(gram, 0, 1, pair) for form, pair in pairs.items()}
            base = radius["(a)"]
            tally["branch"] += 1
            tally["(a) >= 1"] += base >= 1
            for form in forms[1:]:
                value = radius[form]
                tally[f"{form} worse"] += base < 1 <= value
                tally[f"{form} diverging"] += value >= 1 and value > max(base, 1) + NEAR_MARGIN
                tally[f"{form} rescued"] += value < 1 <= base
                tally[f"{form} ratio"] = max(tally[f"{form} ratio"], value / max(base, 1))
    total = {key: sum(tally[key] for tally in counts.values()) for key in counts[NEAR_FAMILIES[0]]}
    total[f"{UNGATED} ratio"] = max(tally[f"{UNGATED} ratio"] for tally in counts.values())
    total[f"{GUARDED} ratio"] = max(tally[f"{GUARDED} ratio"] for tally in counts.values())
    counts["all"] = total
    return counts


def rowshift_study(args):
    failures = []
    copies = [("release 1.5", Path(args.rowshift_copy), ROWSHIFT_CASE_NAMES),
              ("release 1.4", Path(args.clamp_copy), CLAMP_CASE_NAMES)]
    for label, folder, names in copies:
        problem = copy_problem(folder, names)
        if problem:
            print(f"FAIL {label} copy: {problem}")
            print("rowshift study FAILED")
            return 1
    new_cases = Path(args.rowshift_copy) / "tests" / "cases"
    old_cases = Path(args.clamp_copy) / "tests" / "cases"
    try:
        patched = copy_model(Path(args.rowshift_copy) / "model" / "det_model.py")
        built_erasure = patched.ERASE_SINGULAR
    except (OSError, ImportError, SyntaxError, AttributeError) as error:
        print(f"FAIL release 1.5 model cannot be loaded ({error!r})")
        print("rowshift study FAILED")
        return 1
    built_form = GUARDED_ERASURE if built_erasure else GUARDED

    # RANDOM PAIRS AGAINST THE MODEL OF THE COPY
    rng = np.random.default_rng(PAIR_SEED)
    compared = [(GUARDED, False), (GUARDED_ERASURE, True)]
    equal = {label: 0 for label, _ in compared}
    drawn = {"branch": 0, "singular": 0, "erased": 0, "low": 0, "high": 0, "guarded": 0}
    for _ in range(args.pairs):
        gram, shifts = random_pair(rng)
        ours = row_forms({"S": gram, "b": shifts}, 0, 1)
        for label, erasure in compared:
            patched.ERASE_SINGULAR = erasure
            equal[label] += same_parts(ours[label], patched.pair_inverse(gram, shifts, 0))
        pair = ours[GUARDED]
        drawn["branch"] += pair["free_sh"] < 0
        drawn["singular"] += pair["free_sh"] < 0 and pair["singular"]
        drawn["erased"] += ours[GUARDED_ERASURE]["erased"]
        drawn["guarded"] += not same_parts(pair, ours[UNGATED])
        drawn["low"] = min(drawn["low"], pair["free_sh"])
        drawn["high"] = max(drawn["high"], pair["free_sh"])
    patched.ERASE_SINGULAR = built_erasure
    print(f"Part shift for each row, w = {weight_text(RELEASE_WEIGHT)}. Release 1.5 copy "
          f"{args.rowshift_copy} (erasure {'on' if built_erasure else 'off'}), release 1.4 copy "
          f"{args.clamp_copy}.")
    print(f"Random pairs, seed {PAIR_SEED}: {args.pairs}, {drawn['branch']} in the branch "
          f"(free sh {drawn['low']} to {drawn['high']}), {drawn['singular']} of them with a raw "
          f"det of 0 or below, {drawn['erased']} erased, {drawn['guarded']} where the guard "
          "changes a part")
    for label, _ in compared:
        print(f"  {label}: parts, sh and free sh equal release 1.5's pair_inverse on "
              f"{equal[label]} of {args.pairs}")
        if equal[label] != args.pairs:
            failures.append(f"random pairs, {label}: {args.pairs - equal[label]} pairs differ "
                            "from release 1.5's pair_inverse")

    # CASES OF RELEASES 1.5 AND 1.4
    tallies = {}
    erased_users = []
    case_rows = []
    case_bundles = []    # case, set/bundle, bundle, tables, ZF power, errors
    for name in ROWSHIFT_CASE_NAMES:
        try:
            sets, symbols = model.read_case(new_cases / name)
            expected = model.read_hex(new_cases / name / "llr.hex")
            setups = [model.set_setup(channel_set) for channel_set in sets]
            theirs = [patched.set_setup(channel_set) for channel_set in sets]
        except (OSError, ValueError, AssertionError, KeyError) as error:
            failures.append(f"{name}: cannot be measured ({error!r})")
            continue
        pairs = mismatched = 0
        changed = {GUARDED: [], UNGATED: []}
        for set_index, (bundles, copied) in enumerate(zip(setups, theirs)):
            for m, (bundle, other) in enumerate(zip(bundles, copied)):
                tables = rowshift_tables(bundle)
                for q, (i, j) in enumerate(IN_ORDER):
                    pairs += 1
                    mismatched += not same_parts(tables[built_form][q], other["pairs"][q])
                    for form, found in changed.items():
                        if inverse_key(tables["(a)"][q:q + 1]) != inverse_key(tables[form][q:q + 1]):
                            found.append(f"{set_index}/{m}/({i},{j})")
        if mismatched:
            failures.append(f"{name}: {mismatched} of {pairs} pair inverses differ from release "
                            "1.5's model")
        if table_beats(sets, setups, symbols, built_form) != expected:
            failures.append(f"{name}: the guarded per-row shift does not give release 1.5's llr.hex")
        row = [name, f"{len(expected)}"] + [" ".join(found) or "-" for found in changed.values()]
        if name in CLAMP_CASE_NAMES:
            old = model.read_hex(old_cases / name / "llr.hex")
            for file_name in STIMULUS_FILES:
                if (old_cases / name / file_name).read_text() != \
                        (new_cases / name / file_name).read_text():
                    failures.append(f"{name}: {file_name} differs from release 1.4's")
            if table_beats(sets, setups, symbols, "(a)") != old:
                failures.append(f"{name}: the scaled clamp does not give release 1.4's llr.hex")
            moved = [n for n, (a, b) in enumerate(zip(old, expected)) if a != b]
            users = sorted({(old[n] >> 49) & 15 for n in moved})
            row += [f"{len(moved)}", " ".join(f"u{k}" for k in users) or "-"]
        else:
            row += ["new case", "-"]
        case_rows.append(row)

        tally = Tally(ROWSHIFT_FORMS)
        seen = {}
        for set_index, bundle, samples in setup_columns(sets, setups, symbols):
            m = seen.get(set_index, 0)
            seen[set_index] = m + 1
            tables = rowshift_tables(bundle)
            tally.note_pairs(bundle, tables)
            signal, errors = form_errors(bundle, samples, tables)
            tally.note_users(bundle, signal, errors)
            erased_users += erased_figures(name, f"{set_index}/{m}", bundle, tables, signal, errors)
            case_bundles.append((name, f"{set_index}/{m}", bundle, tables, signal, errors))
        tallies[name] = tally

    # SELECTION DRAW
    for name, (sets, symbols, _) in fresh_cases().items():
        label = f"draw set {0 if name == 'equal' else 1}"
        tally = Tally(ROWSHIFT_FORMS)
        for m, (_, bundle, samples) in enumerate(bundle_columns(sets, symbols)):
            tables = rowshift_tables(bundle)
            tally.note_pairs(bundle, tables)
            signal, errors = form_errors(bundle, samples, tables)
            tally.note_users(bundle, signal, errors)
            erased_users += erased_figures(label, m, bundle, tables, signal, errors)
        tallies[label] = tally

    # FAMILIES OF SEED 7003
    rng = np.random.default_rng(CLAMP_SEED)
    families = []
    for label, amplitudes, rhos in CLAMP_FAMILIES:
        tally = Tally(ROWSHIFT_FORMS)
        for m, (bundle, samples) in enumerate(clamp_family(rng, amplitudes, rhos)):
            tables = rowshift_tables(bundle)
            branch = tally.note_pairs(bundle, tables)
            if not branch:
                continue
            signal, errors = form_errors(bundle, samples, tables)
            tally.note_branch(bundle, branch, signal, errors)
            erased_users += erased_figures(label, m, bundle, tables, signal, errors)
        tallies[label] = tally
        families.append(label)

    # WEAK USER BESIDE A STRONG USER, SEED 7005
    weak_tallies = {half: Tally(ROWSHIFT_FORMS) for half in WEAK_HALVES}
    strong_tallies = {half: Tally(ROWSHIFT_FORMS) for half in WEAK_HALVES}
    draws = weak_family(np.random.default_rng(WEAK_SEED))
    for m, (half, strong, bundle, samples) in enumerate(draws):
        tables = rowshift_tables(bundle)
        branch = weak_tallies[half].note_pairs(bundle, tables)
        if not branch:
            continue
        signal, errors = form_errors(bundle, samples, tables)
        weak_tallies[half].note_branch(bundle, branch, signal, errors)
        strong_tallies[half].note_branch(bundle, branch, signal, errors, users=[strong])
        erased_users += erased_figures(half, m, bundle, tables, signal, errors)

    # NEAR-SINGULAR DRAW, SEED 7007
    near = near_draw(args.near_draws)

    # TABLES: CASE FILES
    table("Cases of release 1.5: LLR beats, pairs whose parts change from (a) with the guarded "
          "and the ungated per-row shift (set/bundle/pair), and LLR beats that differ from "
          "release 1.4's (users)",
          ["case", "beats", "guarded changes", "ungated changes", "beats changed", "users"],
          case_rows)
    if not any("differs from release 1.4's" in text for text in failures):
        print("The stimulus files (" + ", ".join(STIMULUS_FILES) + ") of the release 1.4 cases "
              "are unchanged")

    # TABLES: BRANCH PAIRS AND CONTRACTION
    every = dict(tallies)
    every.update(weak_tallies)
    rows = []
    for name, tally in every.items():
        rows.append([name, f"{tally.pairs}", f"{tally.free['-1']}", f"{tally.free['-2']}",
                     f"{tally.free['lower']}", "-" if tally.lowest is None else f"{tally.lowest}"])
    table(f"Pairs by free sh at w = {weight_text(RELEASE_WEIGHT)}",
          ["source", "pairs", "-1", "-2", "lower", "lowest"], rows)
    rows = []
    for name, tally in every.items():
        rows.append([name] + [f"{tally.eig[form]:.3f} ({tally.unstable[form]})"
                              for form in ROWSHIFT_FORMS]
                    + [f"{tally.branch_unstable[UNGATED]} / {tally.branch_unstable[GUARDED]}",
                       f"{tally.erased[GUARDED_ERASURE]}",
                       " / ".join(f"{tally.saturated[form]}" for form in ROWSHIFT_FORMS)])
    table("Largest max|eig(I - P G 2^-(sh+16))| over every pair that is not erased, G the exact "
          "conj(S) block, users with S(k,k) >= 2 (pairs at 1 or more), branch pairs at 1 or more "
          "with the ungated / guarded per-row shift, erased pairs, and branch pairs with a part "
          "at the 12-bit rail", ["source"] + ROWSHIFT_FORMS
          + ["branch >= 1", "erased", "saturated"], rows)

    # TABLES: NEAR-SINGULAR DRAW
    rows = []
    for label, tally in near.items():
        rows.append([label, f"{tally['draws']}", f"{tally['branch']}", f"{tally['(a) >= 1']}"]
                    + [f"{tally[f'{form} {what}']}" for form in (UNGATED, GUARDED)
                       for what in ("worse", "diverging", "rescued")]
                    + [f"{tally[f'{form} ratio']:.3f}" for form in (UNGATED, GUARDED)])
    table(f"Near-singular draw, seed {NEAR_SEED}, pair (0,1) alone: branch pairs, pairs at 1 or "
          "more with (a), and for the ungated and guarded per-row shift the pairs at 1 or more "
          f"where (a) is below 1 (worse), at 1 or more and {NEAR_MARGIN} above (a) and 1 "
          "(diverging), below 1 where (a) is not (rescued), and the largest ratio to (a) or 1",
          ["family", "draws", "branch", "(a) >= 1", "ungated worse", "diverging", "rescued",
           "guarded worse", "diverging", "rescued", "ratio ungated", "guarded"], rows)

    # TABLES: PAIRS THAT STAY AT 1 OR MORE
    rows = []
    user_rows = []
    for name, where, bundle, tables, signal, errors in case_bundles:
        gram = bundle["S"]
        for q, (i, j) in enumerate(IN_ORDER):
            radius = {form: contraction(gram, i, j, tables[form][q]) for form in ROWSHIFT_FORMS}
            if name != "singular" and radius[GUARDED] < 1 and radius[UNGATED] < 1:
                continue
            if gram[i][i][0] == 0 and gram[j][j][0] == 0:
                continue
            pair = tables[GUARDED][q]
            values, cause = step_cause(gram, i, j, pair)
            rows.append([name, where, f"({i},{j})",
                         f"{gram[i][i][0]} {gram[j][j][0]} {gram[i][j][0]}{gram[i][j][1]:+d}j",
                         f"{bundle['b'][i]} {bundle['b'][j]}", f"{pair['free_sh']}"]
                        + ["erased" if tables[form][q]["erased"] else f"{radius[form]:.4f}"
                           for form in ROWSHIFT_FORMS]
                        + [" ".join(f"{value.real:.4f}" for value in values),
                           cause if radius[GUARDED] >= 1 else "-"])
            for k in (i, j):
                if bundle["D"][k] > 0:
                    user_rows.append([name, where, f"({i},{j})", f"u{k}"]
                                     + [f"{check_model.sqnr_db(signal[k], errors[form][k]):.1f}"
                                        for form in ROWSHIFT_FORMS])
    table("Pairs of singular, and pairs of other cases at 1 or more with a per-row shift: "
          "max|eig| per form, eigenvalues of P G 2^-(sh+16) with the guarded shift, and the "
          "cause of a guarded pair at 1 or more",
          ["case", "set/bundle", "pair", "S(i,i) S(j,j) S(i,j)", "b", "free sh"] + ROWSHIFT_FORMS
          + ["eig(P G)", "cause"], rows, left=3)
    table("Users of those pairs, SQNR against ZF in dB over their own bundle",
          ["case", "set/bundle", "pair", "user"] + ROWSHIFT_FORMS, user_rows, left=4)

    # TYPED-IN PAIRS AGAINST THE PAIRS OF SINGULAR
    rebuilt = {}
    for name, where, bundle, tables, _, _ in case_bundles:
        if name != "singular":
            continue
        gram = bundle["S"]
        for i, j in IN_ORDER:
            entries = (gram[i][i][0], gram[j][j][0], gram[i][j], gram[j][i])
            rebuilt[entries] = (where, i, j, bundle)
    rows = []
    for label, sii, sjj, sij, sji, bi, bj in REVIEW_BRANCH_PAIRS + GUARD_PAIRS:
        gram = typed_gram(sii, sjj, sij, sji)
        typed = {"S": gram, "b": [bi, bj] + [0] * (USERS - 2)}
        row = [label, f"{bi} {bj}"] + [f"{contraction(gram, 0, 1, row_forms(typed, 0, 1)[form]):.4f}"
                                       for form in (UNGATED, GUARDED)]
        found = rebuilt.get((sii, sjj, sij, sji))
        if found is None:
            rows.append(row + ["not rebuilt", "-", "-", "-"])
            continue
        where, i, j, bundle = found
        pairs = row_forms(bundle, i, j)
        rows.append(row + [f"{where} ({i},{j})", f"{bundle['b'][i]} {bundle['b'][j]}"]
                    + [f"{contraction(bundle['S'], i, j, pairs[form]):.4f}"
                       for form in (UNGATED, GUARDED)])
    table("Typed-in pairs of the reviews and the pairs of singular with the same S entries, "
          "max|eig| with the ungated and the guarded per-row shift",
          ["pair", "typed b", "ungated", "guarded", "singular", "b", "ungated", "guarded"], rows)
    if any(row[4] == "not rebuilt" for row in rows):
        failures.append("singular: a typed-in pair of the reviews has no pair with its S entries")

    # TABLES: SQNR
    entries = []    # source, users, tally, per pair
    for name in families:
        entries.append((name, "branch pairs", tallies[name], True))
    for name in WEAK_HALVES:
        entries.append((name, "branch pairs", weak_tallies[name], True))
        entries.append((name, "strong", strong_tallies[name], True))
    for name in tallies:
        if name not in families:
            entries.append((name, "all users", tallies[name], False))
    rows = []
    figures = {}
    for name, users, tally, per_pair in entries:
        found = {form: tally.figure(form, per_pair=per_pair) for form in ROWSHIFT_FORMS}
        figures[name, users] = found
        count = len(tally.values["(a)"]) if per_pair else int(tally.present.sum())
        rows.append([name, users, f"{count}"]
                    + ["-" if value is None else "{:.1f} / {:.1f}".format(*value)
                       for value in found.values()])
        for form, value in found.items():
            if value is None or not all(math.isfinite(number) for number in value):
                failures.append(f"{name}, {users}, {form}: no finite figure")
    table(f"SQNR against ZF in dB at w = {weight_text(RELEASE_WEIGHT)}, bit-exact fixed point, "
          f"worst / mean user (families: users of the branch pairs, per bundle; strong: the "
          f"strong user alone)", ["source", "users", "count"] + ROWSHIFT_FORMS, rows, left=2)

    rows = [[source, f"{bundle}", f"({i},{j})", f"u{k}", f"{before:.1f}", f"{after:.1f}"]
            for source, bundle, i, j, k, before, after in erased_users]
    table("Users of erased pairs, SQNR against ZF in dB of their bundle",
          ["source", "bundle", "pair", "user", "guarded", "with erasure"], rows, left=4)

    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        print("rowshift study FAILED")
        return 1

    # RULES
    def change(name, users, form, base):
        new, old = figures[name, users][form], figures[name, users][base]
        return new[0] - old[0], new[1] - old[1]

    compared = [name for name in tallies if name not in families] + families
    users_of = {name: "branch pairs" if name in families else "all users" for name in compared}
    erasure_sources = [(name, users_of[name]) for name in compared] \
        + [(half, "branch pairs") for half in WEAK_HALVES]
    rows = []
    for name, users in erasure_sources:
        rows.append([name] + ["{:+.2f} / {:+.2f}".format(*change(name, users, form, base))
                              for form, base in ((GUARDED, "(a)"), (UNGATED, "(a)"),
                                                 (GUARDED_ERASURE, GUARDED))])
    table("Change of the worst / mean user in dB", ["source", "guarded against (a)",
                                                    "ungated against (a)",
                                                    "erasure against guarded"], rows)

    print()
    verdicts = []
    for form in (GUARDED, UNGATED):
        built = form == GUARDED
        strong = [(half, change(half, "strong", form, "release 1.3")) for half in WEAK_HALVES]
        holds = all(abs(value) <= RULE_STRONG_DB for _, pair in strong for value in pair)
        verdicts.append((form, holds))
        print(f"Rule 1, {form} (seed 7005 strong user within 1 dB of release 1.3): "
              + ", ".join(f"{half} worst {pair[0]:+.1f} dB, mean {pair[1]:+.1f} dB"
                          for half, pair in strong) + (": holds" if holds else ": does not hold"))
        unstable = {half: weak_tallies[half].branch_unstable[form] for half in WEAK_HALVES}
        holds = not any(unstable.values())
        verdicts.append((form, holds))
        print(f"Rule 2, {form} (every branch pair of seed 7005 below 1): "
              + ", ".join(f"{half} {unstable[half]} pairs at 1 or more (largest "
                          f"{weak_tallies[half].branch_eig[form]:.3f})" for half in WEAK_HALVES)
              + (": holds" if holds else ": does not hold"))
        falls = [(min(change(name, users_of[name], form, "(a)")), name) for name in compared]
        worst_fall, fallen = min(falls)
        holds = worst_fall >= -RULE_FALL_DB
        verdicts.append((form, holds))
        print(f"Rule 3, {form} (no case, draw set or seed 7003 family loses more than "
              f"{RULE_FALL_DB} dB against release 1.4): largest fall {worst_fall:+.2f} dB "
              f"({fallen}) over {len(compared)} sources" + (": holds" if holds else ": does not hold"))
        if built:
            print("Rule 4 (timing of the new logic at SS): not measured by this study")

    falls = [(min(change(name, users, GUARDED_ERASURE, GUARDED)), name)
             for name, users in erasure_sources]
    worst_fall, fallen = min(falls)
    holds = worst_fall >= -RULE_FALL_DB
    verdicts.append(("erasure", holds))
    print(f"Erasure rule 1 (lowers no case, draw set or family by more than {RULE_FALL_DB} dB "
          f"against the guarded per-row shift alone): largest fall {worst_fall:+.2f} dB ({fallen})"
          + (": holds" if holds else ": does not hold"))
    if erased_users:
        before = min(value for *_, value, _ in erased_users)
        after = min(value for *_, value in erased_users)
        holds = after > before
        print(f"Erasure rule 2 (users of erased pairs, worst higher with the erasure): "
              f"{len(erased_users)} users, worst {before:.1f} dB without and {after:.1f} dB with"
              + (": holds" if holds else ": does not hold"))
    else:
        holds = False
        print("Erasure rule 2: no pair is erased, so it cannot hold")
    verdicts.append(("erasure", holds))
    for form in (GUARDED, UNGATED):
        built = all(holds for name, holds in verdicts if name == form)
        print(f"RULE {form}, model rules 1 to 3: " + ("hold" if built else "do not all hold")
              + ("; rule 4 is measured on the database" if form == GUARDED else ""))
    erase = all(holds for name, holds in verdicts if name == "erasure")
    print("RULE erasure: " + ("both hold" if erase else "does not hold"))
    print("rowshift study passed")
    return 0


def erased_figures(source, index, bundle, tables, signal, errors):
    """Users of the pairs that the erasure takes out, with their bundle's SQNR against ZF."""
    found = []
    for q, (i, j) in enumerate(IN_ORDER):
        if not tables[GUARDED_ERASURE][q]["erased"]:
            continue
        for k in (i, j):
            if bundle["D"][k] == 0:
                continue
            found.append((source, index, i, j, k,
                          check_model.sqnr_db(signal[k], errors[GUARDED][k]),
                          check_model.sqnr_db(signal[k], errors[GUARDED_ERASURE][k])))
    return found


# TABLES

def worst(values):
    finite = [(value, k) for k, value in enumerate(values) if not math.isnan(value)]
    return min(finite)


def cell(value, user=None):
    return f"{value:.1f}" if user is None else f"{value:.1f} u{user}"


def table(title, header, rows, left=1):
    widths = [max(len(str(row[c])) for row in [header] + rows) for c in range(len(header))]
    print()
    print(title)
    for row in [header] + rows:
        texts = [str(text).ljust(width) if c < left else str(text).rjust(width)
                 for c, (text, width) in enumerate(zip(row, widths))]
        print("  " + "   ".join(texts).rstrip())


def finite_or_fail(name, values, present, failures):
    for k in range(USERS):
        if present[k] and not math.isfinite(values[k]):
            failures.append(f"{name}: user {k} has no finite figure ({values[k]})")


def main(argv):
    parser = argparse.ArgumentParser(description="Over-relaxation of the pair step, "
                                     "fixed point and double precision against ZF.")
    parser.add_argument("--cases", default=str(model.CASES),
                        help="folder of the committed case files")
    parser.add_argument("--break", dest="broken", choices=["lead", "clamp", "rows"],
                        help="add 1 to the divider's lead to see the w = 1 checks fail, "
                        "take 1 from s in the scaled clamp to see the clamp checks fail, or "
                        "take 1 from the row s of the per-row shift to see its checks fail")
    parser.add_argument("--study", choices=["relaxation", "contraction", "rowshift"],
                        default="relaxation",
                        help="the choice of w (release 1.3), the clamp forms of the "
                        "sh < 0 branch, the arithmetic split and the absent-pair option "
                        "(release 1.4), or the part shift for each row and the erasure "
                        "(release 1.5)")
    parser.add_argument("--release-cases", default=str(RELEASE_CASES),
                        help="folder of release 1.3's case files, for --study contraction")
    parser.add_argument("--rowshift-copy", default=str(ROWSHIFT_COPY),
                        help="release 1.5's patched copy, for --study rowshift")
    parser.add_argument("--clamp-copy", default=str(CLAMP_COPY),
                        help="release 1.4's patched copy, for --study rowshift")
    parser.add_argument("--pairs", type=int, default=PAIR_DRAWS,
                        help="random pairs compared with release 1.5's model, for --study rowshift")
    parser.add_argument("--near-draws", type=int, default=NEAR_DRAWS,
                        help="draws of each near-singular family, for --study rowshift")
    args = parser.parse_args(argv)
    global CLAMP_ERROR, ROW_ERROR
    CLAMP_ERROR = 1 if args.broken == "clamp" else 0
    ROW_ERROR = 1 if args.broken == "rows" else 0
    if args.study == "contraction":
        return contraction_study(args)
    if args.study == "rowshift":
        return rowshift_study(args)
    lead_error = 1 if args.broken == "lead" else 0
    failures = []
    inverses = inverse_stats()
    checks = {"fresh": Checks(inverses), "committed": Checks(inverses)}
    labels = [weight_text(weight) for weight in WEIGHTS]

    # FRESH DRAW
    fresh_inputs = fresh_cases()
    fresh = {name: measure(*inputs, checks["fresh"], lead_error)
             for name, inputs in fresh_inputs.items()}
    for name, figures in fresh.items():
        for weight in range(len(WEIGHTS)):
            for pairing in PAIRINGS:
                finite_or_fail(f"fresh {name}", figures.fixed_sqnr(pairing, weight),
                               figures.present, failures)
                finite_or_fail(f"fresh {name}", figures.double_sqnr(pairing, weight),
                               figures.present, failures)

    equal = fresh["equal"]
    weak = fresh["weak"]
    rows = []
    score = []
    base_worst = [worst(equal.sqnr(equal.fixed[variant("in order", UNRELAXED)], b))[0]
                  for b in range(CHANNELS)]
    for weight, label in enumerate(labels):
        fixed = equal.fixed_sqnr("in order", weight)
        double = equal.double_sqnr("in order", weight)
        weak_fixed = weak.fixed_sqnr("in order", weight)
        weak_double = weak.double_sqnr("in order", weight)
        others = [value for k, value in enumerate(weak_fixed) if k != WEAK_USER]
        per_channel = [worst(equal.sqnr(equal.fixed[variant("in order", weight)], b))[0]
                       for b in range(CHANNELS)]
        falls = sum(value < base - 0.05 for value, base in zip(per_channel, base_worst))
        rows.append([label, cell(*worst(fixed)), cell(*worst(double)),
                     f"{min(double):.1f} .. {max(double):.1f}",
                     f"{falls}/{CHANNELS}",
                     cell(weak_fixed[WEAK_USER]), cell(weak_double[WEAK_USER]),
                     cell(min(others))])
        score.append((worst(fixed)[0], weak_fixed[WEAK_USER]))
    print(f"Selection draw: seed {SEED}, {CHANNELS} channels of {model.PORTS} x {USERS} "
          f"Rayleigh per set, one symbol of {model.BUNDLE_SC} subcarriers each "
          f"({equal.count} and {weak.count} subcarrier-symbols), pairs in order")
    print("Set 0: every user at RMS 300, workload modulations, noise for 27 dB post-ZF SNR.")
    print(f"Set 1: user {WEAK_USER} {DOWN_DB} dB down in 256-QAM, others 16-QAM, "
          f"noise for 27 dB on user {WEAK_USER}.")
    table("SQNR against ZF in dB (fixed = bit-exact model, double = double precision; "
          "falls = channels whose worst user is below w = 1)",
          ["w", "set 0 fixed", "double", "users double", "falls",
           f"set 1 u{WEAK_USER} fx", "double", "others fx"],
          rows)

    # The equal-power worst user decides, and a w that loses weak-user SQNR
    # against w = 1 in the fixed point is not taken.
    allowed = [weight for weight in range(len(WEIGHTS))
               if score[weight][1] >= score[UNRELAXED][1]]
    chosen = max(allowed, key=lambda weight: score[weight][0])
    print()
    print(f"Chosen by the worst user of set 0 in fixed point: w = {labels[chosen]} "
          f"({score[chosen][0]:.1f} dB against {score[UNRELAXED][0]:.1f} dB at w = 1; "
          f"user {WEAK_USER} of set 1 {score[chosen][1]:.1f} dB against "
          f"{score[UNRELAXED][1]:.1f} dB)")

    # COMMITTED CASES
    folder = Path(args.cases)
    committed = {}
    committed_inputs = {}
    for name in gen_cases.CASE_BUILDERS:
        try:
            sets, symbols, sent = committed_case(name, folder)
            committed[name] = measure(sets, symbols, sent, checks["committed"], lead_error)
            committed_inputs[name] = (sets, symbols)
        except (OSError, ValueError, AssertionError) as error:
            failures.append(f"{name}: cannot be measured ({error})")
    for name, figures in committed.items():
        for weight in range(len(WEIGHTS)):
            for pairing in PAIRINGS:
                finite_or_fail(name, figures.fixed_sqnr(pairing, weight), figures.present,
                               failures)
                finite_or_fail(name, figures.double_sqnr(pairing, weight), figures.present,
                               failures)

    print()
    print("Committed cases (tests/cases), not used to choose w. Users without channel are "
          "left out.")
    fixed_rows = []
    double_rows = []
    error_rows = []
    for name, figures in committed.items():
        fixed = [figures.fixed_sqnr("in order", weight) for weight in range(len(WEIGHTS))]
        double = [figures.double_sqnr("in order", weight) for weight in range(len(WEIGHTS))]
        fixed_rows.append([name] + [cell(*worst(values)) for values in fixed])
        double_rows.append([name] + [cell(*worst(values)) for values in double])
        if name == "weak":
            others = [[value if k != WEAK_USER else math.nan for k, value in enumerate(values)]
                      for values in fixed]
            fixed_rows.append([f"weak u{WEAK_USER}"]
                              + [cell(values[WEAK_USER]) for values in fixed])
            fixed_rows.append(["weak others"] + [cell(*worst(values)) for values in others])
            others = [[value if k != WEAK_USER else math.nan for k, value in enumerate(values)]
                      for values in double]
            double_rows.append([f"weak u{WEAK_USER}"]
                              + [cell(values[WEAK_USER]) for values in double])
            double_rows.append(["weak others"] + [cell(*worst(values)) for values in others])
        if name in check_model.NOT_CHANNEL_MODEL:
            error_rows.append([name] + [f"{'-'}"] * (len(WEIGHTS) + 1))
            continue
        error_rows.append([name] + [f"{figures.errors[variant('in order', w)].sum()}"
                                    for w in range(len(WEIGHTS))]
                          + [f"{figures.errors_zf.sum()}"])
        if name == "weak":
            error_rows.append([f"weak u{WEAK_USER}"]
                              + [f"{figures.errors[variant('in order', w)][WEAK_USER]}"
                                 for w in range(len(WEIGHTS))]
                              + [f"{figures.errors_zf[WEAK_USER]}"])
    table("Worst user's SQNR against ZF in dB, bit-exact fixed point, pairs in order",
          ["case"] + [f"w = {label}" for label in labels], fixed_rows)
    table("Worst user's SQNR against ZF in dB, double precision, pairs in order",
          ["case"] + [f"w = {label}" for label in labels], double_rows)
    table("Symbol errors, all users, fixed point per w and ZF",
          ["case"] + [f"w = {label}" for label in labels] + ["ZF"], error_rows)

    # USERS THAT LOSE
    print()
    print(f"Users below their w = 1 figure at w = {labels[chosen]}, fixed point, pairs in order:")
    for name, figures in committed.items():
        before = figures.fixed_sqnr("in order", UNRELAXED)
        after = figures.fixed_sqnr("in order", chosen)
        losers = [f"u{k} {before[k]:.1f} to {after[k]:.1f} dB" for k in range(USERS)
                  if figures.present[k] and after[k] < before[k] - 0.05]
        print(f"  {name}: " + (", ".join(losers) if losers else "none"))

    # PAIR INVERSES
    inverse_rows = []
    steps = {weight: sum(figures.steps_limited[variant("in order", weight)]
                         for figures in committed.values()) for weight in range(len(WEIGHTS))}
    for weight, label in enumerate(labels):
        stats = inverses[weight]
        inverse_rows.append([label, f"{stats['count']}", f"{stats['recip_min']}",
                             f"{stats['recip_max']}", f"{stats['product_len']}",
                             f"{stats['mlen']}",
                             f"{stats['clamped']}", f"{stats['limited']}",
                             f"{steps[weight]}"])
    table("Pair inverses of every bundle and pairing (committed and fresh), and step "
          "parts at the 14-bit limit (committed, pairs in order)",
          ["w", "pairs", "R min", "R max", "len(|S| R)", "len(m)", "sh limited",
           "P at 12 bit",
           "steps at 14"], inverse_rows)
    if max(stats["recip_max"] for stats in inverses.values()) >= 1 << 17:
        failures.append("R does not fit the 17-bit quotient")

    # WEAK-USER CANDIDATES
    candidate_rows = []
    groups = {}
    for name, figures in list(committed.items()) + [("fresh set 0", equal),
                                                    ("fresh set 1", weak)]:
        row = [name]
        for pairing in PAIRINGS:
            fixed = figures.fixed_sqnr(pairing, chosen)
            double = figures.double_sqnr(pairing, chosen)
            row += [cell(*worst(fixed)), cell(*worst(double))]
        candidate_rows.append(row)
        if name in ("weak", "fresh set 1"):
            row = [f"{name} u{WEAK_USER}"]
            for pairing in PAIRINGS:
                row += [cell(figures.fixed_sqnr(pairing, chosen)[WEAK_USER]),
                        cell(figures.double_sqnr(pairing, chosen)[WEAK_USER])]
            candidate_rows.append(row)
        groups[name] = figures.pairs[0]
    table(f"Worst user's SQNR against ZF in dB at w = {labels[chosen]}: pairs in order, "
          "weakest pair last (a), pairs by coupling (b)",
          ["case", "order fixed", "double", "(a) fixed", "double", "(b) fixed", "double"],
          candidate_rows)
    error_rows = []
    for name, figures in committed.items():
        if name in check_model.NOT_CHANNEL_MODEL:
            continue
        error_rows.append([name] + [f"{figures.errors[variant(p, chosen)].sum()}"
                                    for p in PAIRINGS] + [f"{figures.errors_zf.sum()}"])
    table(f"Symbol errors at w = {labels[chosen]}, fixed point, and ZF",
          ["case", "in order", "(a)", "(b)", "ZF"], error_rows)
    if "weak" in committed:
        print()
        print("Pairs of the weak case: (a) " + " ".join(map(str, groups["weak"]["weakest last"]))
              + ", (b) " + " ".join(map(str, groups["weak"]["coupling"])))

    # WEAK USER: BEST THREE SWEEPS AND SWEEPS TO TARGET
    reach_rows = []
    for name, figures in [("weak", committed.get("weak")), ("fresh set 1", weak)]:
        if figures is None:
            continue
        best = max(((figures.double_sqnr(pairing, weight)[WEAK_USER], pairing, weight)
                    for pairing in PAIRINGS for weight in range(len(WEIGHTS))))
        print()
        print(f"{name}: user {WEAK_USER} after three sweeps in double precision, best "
              f"{best[0]:.1f} dB ({best[1]}, w = {labels[best[2]]})")
        table(f"{name}: user {WEAK_USER}, three sweeps, double precision",
              ["pairing"] + [f"w = {label}" for label in labels],
              [[pairing] + [cell(figures.double_sqnr(pairing, weight)[WEAK_USER])
                            for weight in range(len(WEIGHTS))] for pairing in PAIRINGS])
        for pairing in PAIRINGS:
            for weight in (UNRELAXED, chosen):
                needed = sweeps_to_target(figures, WEAK_USER, pairing,
                                          weight_value(WEIGHTS[weight]))
                text = f"over {SWEEP_LIMIT}" if needed is None else str(needed)
                reach_rows.append([name, pairing, labels[weight], text])
    table(f"Sweeps for user {WEAK_USER} to reach {TARGET_DB:.0f} dB against ZF, double precision",
          ["case", "pairing", "w", "sweeps"], reach_rows, left=2)

    # PARTIAL LOADS
    relaxed = WEIGHTS[chosen]
    names = {"w = 1": "w = 1", "relaxed": f"w = {labels[chosen]}",
             "option 1": "option 1"}
    load_labels, load_sets, load_symbols = load_cases()
    loads, load_bundles = measure_loads(load_sets, load_symbols, relaxed)
    rows = []
    for (load, down), entry in zip(load_labels, loads):
        row = [load, f"-{down} dB" if down else "equal"]
        for name in names:
            fixed = load_sqnr(entry, "fixed", name)
            double = load_sqnr(entry, "double", name)
            for k in entry["present"]:
                if math.isnan(fixed[k]) or math.isnan(double[k]):
                    failures.append(f"load {load}, {name}: user {k} has no figure")
            row.append(f"{cell(*worst(fixed))} / {cell(worst(double)[0])}")
            row.append(f"{cell(fixed[LOAD_WEAK_USER])} / {cell(double[LOAD_WEAK_USER])}"
                       if down else "-")
        rows.append(row)
    print()
    print(f"Partial loads: seed {LOAD_SEED}, {LOAD_CHANNELS} channels of {model.PORTS} x "
          f"{USERS} Rayleigh per set, one symbol of {model.BUNDLE_SC} subcarriers each, "
          f"256-QAM, absent users at RMS 0, user {LOAD_WEAK_USER} down where given. Option 1 "
          f"(not built) keeps w = 1 on a pair with an absent user.")
    header = ["load", f"u{LOAD_WEAK_USER}"]
    for name in names.values():
        header += [f"{name} worst fx / dbl", f"u{LOAD_WEAK_USER} fx / dbl"]
    table("SQNR against ZF in dB, pairs in order", header, rows, left=2)

    # PAIRS IN THE SH < 0 BRANCH
    rows = []
    for sii, sjj, sij, sji in REVIEW_PAIRS:
        for weight, scaled, label in ((UNRELAXED_WEIGHT, False, "w = 1"),
                                      (relaxed, False, names["relaxed"]),
                                      (relaxed, True, f"{names['relaxed']} scaled")):
            pair, radius = review_pair(sii, sjj, sij, sji, weight, scaled)
            raw = [model.rnd(value * pair["recip"], pair["s"]) for value in (sjj, sii, -sij[0])]
            rows.append([f"{sii} {sjj} {sij[0]}{sij[1]:+d}j", label, f"{pair['recip']}",
                         f"{pair['free_sh']}", f"{pair['sh']}", f"{pair['ii']} ({raw[0]})",
                         f"{pair['jj']} ({raw[1]})",
                         f"{pair['ij'][0]}{pair['ij'][1]:+d}j ({raw[2]})", f"{pair['limited']}",
                         f"{radius:.3f}"])
    table("Typed-in pairs, d = 0: R, free sh, P (before saturation), saturated parts and "
          "max|eig(I - P G 2^-(sh+16))|",
          ["S00 S11 S01", "w", "R", "free sh", "sh", "Pii", "Pjj", "Pij", "saturated",
           "eig"], rows, left=2)

    sources = [(name, list(bundle_columns(sets, symbols)))
               for name, (sets, symbols) in committed_inputs.items()]
    sources = [(name, [(bundle, samples) for _, bundle, samples in found])
               for name, found in sources]
    for name, (sets, symbols, _) in fresh_inputs.items():
        sources.append((f"selection draw, {name}",
                        [(bundle, samples) for _, bundle, samples in bundle_columns(sets, symbols)]))
    sources.append(("partial loads", load_bundles))
    rng = np.random.default_rng(CLAMP_SEED)
    for label, amplitudes, rhos in CLAMP_FAMILIES:
        sources.append((label, list(clamp_family(rng, amplitudes, rhos))))

    count_rows = []
    group_rows = []
    for name, source in sources:
        counts, groups = clamp_pairs(source, relaxed)
        count_rows.append([name, f"{counts['pairs']}", f"{counts['low'][0]}",
                           f"{counts['low'][1]}", f"{counts['saturated'][0]}",
                           f"{counts['saturated'][1]}"])
        for group_name, group in groups.items():
            if not group["pairs"]:
                continue
            row = [name, group_name, f"{group['pairs']}",
                   " / ".join(f"{value}" for value in group["saturated"]),
                   " / ".join(f"{max(values):.2f}" for values in group["eig"]),
                   " / ".join(f"{sum(value >= 1 for value in values)}"
                              for values in group["eig"]),
                   f"{len(group['sqnr']['w = 1'])}"]
            for values in group["sqnr"].values():
                if not all(math.isfinite(value) for value in values):
                    failures.append(f"{name}: a user of a pair in the sh < 0 branch has no "
                                    "finite figure")
                row.append(f"{np.mean(values):.1f} / {min(values):.1f}")
            group_rows.append(row)
    print()
    print(f"Pairs in order whose free sh is below 0. The scaled clamp (not built) keeps "
          f"s = max(len(m) - 11, 0) with sh = 0. Families from seed {CLAMP_SEED}, "
          f"{CLAMP_DRAWS} channels each, 256-QAM without noise.")
    table("Pairs in the sh < 0 branch and those with a saturated part",
          ["source", "pairs", "sh<0 w=1", f"sh<0 {labels[chosen]}", "saturated w=1",
           f"saturated {labels[chosen]}"], count_rows)
    table(f"Pairs in the sh < 0 branch, at w = 1 / {labels[chosen]} / scaled w = 1 / scaled "
          f"{labels[chosen]}: pairs with a saturated part, largest max|eig(I - P G "
          f"2^-(sh+16))|, pairs at eig >= 1, and SQNR against ZF of their users in dB, "
          f"fixed point, mean / worst",
          ["source", "group", "pairs", "saturated", "largest eig", "eig >= 1", "users",
           "w = 1", names["relaxed"], "scaled, w = 1", f"scaled, {names['relaxed']}"],
          group_rows, left=2)

    # CHECKS
    print()
    for source, check in checks.items():
        print(f"w = 1, {source}: R from the lead equals 2^(n+15) // det on "
              f"{check.pairs - check.recip_mismatch} of {check.pairs} pairs of every pairing, "
              f"and P and sh equal the released pair_inverse on "
              f"{check.in_order_pairs - check.inverse_mismatch} of {check.in_order_pairs} "
              "pairs in order")
        print(f"w = 1, {source}: the projection in order equals the released model on "
              f"{check.columns - check.projection_mismatch} of {check.columns} "
              f"subcarrier-symbols, (a) and (b) equal it on relabelled users on "
              f"{2 * check.columns - check.relabelled_mismatch} of {2 * check.columns}")
        print(f"w = 1, {source}: the double-precision sweeps lie within "
              f"{check.float_mismatch:.1e} of check_model.projection_float")
        if check.recip_mismatch or check.inverse_mismatch:
            failures.append(f"w = 1, {source}: {check.recip_mismatch} reciprocals and "
                            f"{check.inverse_mismatch} pair inverses differ from the "
                            "released model")
        if check.projection_mismatch or check.relabelled_mismatch:
            failures.append(f"w = 1, {source}: {check.projection_mismatch} projections in "
                            f"order and {check.relabelled_mismatch} relabelled ones differ "
                            "from the released model")
        if not check.float_mismatch < 1e-9:
            failures.append(f"w = 1, {source}: double-precision sweeps differ by "
                            f"{check.float_mismatch:.1e}")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print("relaxation study FAILED")
        return 1
    print(f"CHOSEN w = {labels[chosen]}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
