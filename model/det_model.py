#!/usr/bin/env python3
import sys
from pathlib import Path

import numpy as np

USERS = 8
PORTS = 32
PAIRS = 4
SWEEPS = 3
STEP_BITS = 14
GROUP_SC = 4
BUNDLE_SC = 24
BEATS_PER_SC = PORTS // 2

# Over-relaxation of the pair step, w = RELAX_NUM / 2^RELAX_SHIFT
RELAX_NUM = 9
RELAX_SHIFT = 3

# Erasure of a branch pair whose raw determinant is 0 or below (not built)
ERASE_SINGULAR = False

# Longest product of a row over n that still rounds at n - 1 below sh 0
ROW_FIT_BITS = 6

# code: (bits, C, c1, c2, c3)
MODULATIONS = {
    0: (2, 46341, 0, 0, 0),
    1: (4, 20724, 2591, 0, 0),
    2: (6, 10112, 1264, 2528, 0),
    3: (8, 5026, 628, 1257, 2513),
}

REPO = Path(__file__).resolve().parent.parent
CASES = REPO / "tests" / "cases"


# NUMBER CONVENTIONS

def bitlen(value):
    return abs(value).bit_length()


def rnd(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def sat(value, width):
    top = (1 << (width - 1)) - 1
    return max(-top, min(top, value))


def wrap(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


def csat(a, width):
    return (sat(a[0], width), sat(a[1], width))


def crnd(a, shift):
    return (rnd(a[0], shift), rnd(a[1], shift))


def cadd(a, b):
    return (a[0] + b[0], a[1] + b[1])


def csub(a, b):
    return (a[0] - b[0], a[1] - b[1])


def conj(a):
    return (a[0], -a[1])


def product(a, b, conjugate=False):
    if conjugate:
        real = a[0] * b[0] + a[1] * b[1]
        imag = a[0] * b[1] - a[1] * b[0]
    else:
        real = a[0] * b[0] - a[1] * b[1]
        imag = a[0] * b[1] + a[1] * b[0]
    # The lane product is 24 bits wide. Only an unsaturated -2048 operand
    # reaches 2^23, so the wrap is kept to show that hazard.
    return (wrap(real, 24), wrap(imag, 24))


def accumulate(acc, value):
    return (wrap(acc[0] + value[0], 32), wrap(acc[1] + value[1], 32))


# INGRESS

def ingress(value):
    return sat(value, 12)


def ingress_complex(a):
    return (ingress(a[0]), ingress(a[1]))


# DIAGONAL PASS AND ROW SHIFTS

def diagonal(h):
    result = []
    for k in range(USERS):
        acc = (0, 0)
        for p in range(PORTS):
            acc = accumulate(acc, product(h[p][k], h[p][k], conjugate=True))
        result.append(acc[0])
    return result


def row_shifts(diag):
    top = bitlen(max(diag))
    return [max(0, (bitlen(value) + top + 1) // 2 - 13) for value in diag]


# GRAM ROWS

def gram_rows(h, shifts):
    rows = []
    for i in range(USERS):
        row = []
        for k in range(USERS):
            acc = (0, 0)
            for p in range(PORTS):
                acc = accumulate(acc, product(h[p][i], h[p][k], conjugate=True))
            row.append(csat(crnd(acc, shifts[k]), 16))
        rows.append(row)
    return rows


# PAIR INVERSES

def pair_inverse(gram, shifts, q):
    i, j = 2 * q, 2 * q + 1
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
        det = cross << d
    else:
        aii = sjj << -d
        ajj = sii << -d
        aij = (-sij[0], -sij[1])
        aji = (-(sji[0] << -2 * d), -(sji[1] << -2 * d))
        det = cross << -d
    det = max(det, 1)

    # normalization to 12-bit entries
    # The divider starts from w 2^(L-1) rather than 2^(L-1), with L the length
    # of det before the row shift. Below L = 4 the added term drops, so R
    # is not scaled there.
    n = bitlen(det)
    det0 = max(cross, 1)
    lead = (RELAX_NUM << (bitlen(det0) - 1)) >> RELAX_SHIFT
    recip = (lead << 16) // det0
    row_largest = (max(abs(aii), abs(aij[0]), abs(aij[1])) * recip,
                   max(abs(ajj), abs(aji[0]), abs(aji[1])) * recip)
    largest = max(row_largest)
    rows, sh, free_sh = pass_shift(n, largest, row_largest)
    erased = ERASE_SINGULAR and free_sh < 0 and cross < 1

    def part(value, row):
        if erased:
            return 0
        return sat(rnd(value * recip, rows[row]), 12)

    return {
        "ii": part(aii, 0),
        "jj": part(ajj, 1),
        "ij": (part(aij[0], 0), part(aij[1], 0)),
        "ji": (part(aji[0], 1), part(aji[1], 1)),
        "sh": sh,
        "free_sh": free_sh,
        "rows": rows,
        "erased": erased,
    }


def pass_shift(n, largest, row_largest):
    """s of row i and row j of P, sh of pass 1 and sh before its limits."""
    s = max(bitlen(largest) - 11, 0)
    free_sh = n - 1 - s
    sh = free_sh
    rows = (s, s)

    # Below 0 only sh is clamped. A row whose longest product fits in n + 6
    # bits rounds at the plain clamp's n - 1, so a strong user keeps its parts
    # beside a weak partner. Every other row keeps s, because a longer row
    # comes from a near-singular pair, which diverges with that row's full step.
    if sh < 0:
        sh = 0
        rows = tuple(n - 1 if bitlen(value) <= n + ROW_FIT_BITS else s for value in row_largest)
    if sh > 31:
        rows = (n - 32, n - 32)
        sh = 31
    return rows, sh, free_sh


# LLR SCALES

def llr_scale(diag_value, code, noise):
    if diag_value == 0:
        return 0, 0
    noise = noise or 1
    scale_c = MODULATIONS[code][1]
    nn = bitlen(noise)
    noise_recip = (1 << (nn + 15)) // noise
    u = diag_value * scale_c * noise_recip
    t = bitlen(u)
    mantissa = u >> (t - 15)
    exponent = nn + 56 - t
    if exponent < 0:
        mantissa = (1 << 15) - 1
        exponent = 0
    return mantissa, exponent


# PAIR WORD

PAIR_WORD_FIELDS = [    # name, low bit, width
    ("Pii", 0, 12),
    ("Pjj", 12, 12),
    ("PijI", 24, 12),
    ("PijQ", 36, 12),
    ("PjiI", 48, 12),
    ("PjiQ", 60, 12),
    ("sh", 72, 5),
    ("Mi", 77, 15),
    ("ei", 92, 6),
    ("Mj", 98, 15),
    ("ej", 113, 6),
    ("bi", 119, 4),
    ("bj", 123, 4),
]


def pack_pair_word(pair, mi, ei, mj, ej, bi, bj):
    values = {
        "Pii": pair["ii"], "Pjj": pair["jj"],
        "PijI": pair["ij"][0], "PijQ": pair["ij"][1],
        "PjiI": pair["ji"][0], "PjiQ": pair["ji"][1],
        "sh": pair["sh"], "Mi": mi, "ei": ei, "Mj": mj, "ej": ej,
        "bi": bi, "bj": bj,
    }
    word = 0
    for name, low, width in PAIR_WORD_FIELDS:
        value = values[name]
        signed = name.startswith("P")
        if signed:
            assert -(1 << (width - 1)) <= value < (1 << (width - 1)), name
        else:
            assert 0 <= value < (1 << width), name
        word |= (value & ((1 << width) - 1)) << low
    return word


def unpack_pair_word(word):
    values = {}
    for name, low, width in PAIR_WORD_FIELDS:
        value = (word >> low) & ((1 << width) - 1)
        if name.startswith("P"):
            value = wrap(value, width)
        values[name] = value
    return values


# MATCHED FILTER

def matched_filter(h, y, shifts):
    result = []
    for k in range(USERS):
        acc = (0, 0)
        for p in range(PORTS):
            acc = accumulate(acc, product(h[p][k], y[p], conjugate=True))
        result.append(csat(crnd(acc, shifts[k]), 23))
    return result


# PROJECTION

def projection(mf, gram, pairs, trace=None):
    r = [csat(value, 16) for value in mf]
    x = [(0, 0)] * USERS
    for sweep in range(SWEEPS):
        for q in range(PAIRS):
            i, j = 2 * q, 2 * q + 1
            pair = pairs[q]
            ri = csat(crnd(r[i], 4), 12)
            rj = csat(crnd(r[j], 4), 12)

            # pass 1
            sum_i = cadd(product((pair["ii"], 0), ri), product(pair["ij"], rj))
            sum_j = cadd(product(pair["ji"], ri), product((pair["jj"], 0), rj))
            di = csat(crnd(sum_i, pair["sh"]), STEP_BITS)
            dj = csat(crnd(sum_j, pair["sh"]), STEP_BITS)
            x[i] = csat(cadd(x[i], di), 16)
            x[j] = csat(cadd(x[j], dj), 16)

            # pass 2
            ei = csat(crnd(di, 2), 12)
            ej = csat(crnd(dj, 2), 12)
            for k in range(USERS):
                gki = csat(crnd(conj(gram[i][k]), 2), 12)
                gkj = csat(crnd(conj(gram[j][k]), 2), 12)
                acc = cadd(product(gki, ei), product(gkj, ej))
                r[k] = csat(csub(r[k], crnd(acc, 8)), 16)

            if trace is not None:
                trace.append({"step": sweep * PAIRS + q, "q": q, "di": di,
                              "dj": dj, "r": list(r), "x": list(x)})
    return x


# LLR UNIT

def llr_terms(value, code):
    bits, _, c1, c2, c3 = MODULATIONS[code]
    terms = [value]
    if bits >= 4:
        c_b = {4: c1, 6: c2, 8: c3}[bits]
        terms.append(c_b - abs(value))
    if bits >= 6:
        c_c = {6: c1, 8: c2}[bits]
        terms.append(c_c - abs(abs(value) - c_b))
    if bits == 8:
        terms.append(c1 - abs(abs(abs(value) - c3) - c2))
    return terms


def llr(x, code, mantissa, exponent):
    per_i = llr_terms(x[0], code)
    per_q = llr_terms(x[1], code)
    values = []
    for term_i, term_q in zip(per_i, per_q):
        values.append(term_i)
        values.append(term_q)
    return [sat(rnd(term * mantissa, exponent), 6) for term in values]


def llr_beat_data(values):
    data = 0
    for lane, value in enumerate(values):
        data |= (value & 0x3F) << (6 * lane)
    return data


# BUNDLE AND SET

def modulation_code(modulation, user):
    return (modulation >> (2 * user)) & 3


def bundle_setup(rows, modulation, noise):
    h = [[ingress_complex(value) for value in row] for row in rows]
    diag = diagonal(h)
    shifts = row_shifts(diag)
    gram = gram_rows(h, shifts)
    pairs = [pair_inverse(gram, shifts, q) for q in range(PAIRS)]
    scales = [llr_scale(diag[k], modulation_code(modulation, k), noise)
              for k in range(USERS)]
    words = []
    for q in range(PAIRS):
        i, j = 2 * q, 2 * q + 1
        words.append(pack_pair_word(pairs[q], scales[i][0], scales[i][1],
                                    scales[j][0], scales[j][1],
                                    shifts[i], shifts[j]))
    return {"h": h, "D": diag, "b": shifts, "S": gram, "pairs": pairs,
            "scales": scales, "words": words}


def set_setup(channel_set):
    rows = channel_set["rows"]
    bundles = []
    for start in range(0, len(rows), PORTS):
        bundles.append(bundle_setup(rows[start:start + PORTS],
                                    channel_set["modulation"],
                                    channel_set["noise"]))
    return bundles


def detect_subcarrier(bundle, samples, trace=None):
    y = [ingress_complex(value) for value in samples]
    mf = matched_filter(bundle["h"], y, bundle["b"])
    x = projection(mf, bundle["S"], bundle["pairs"], trace)
    return mf, x


def detect_symbol(bundles, channel_set, symbol, record=None):
    """LLR beats of one symbol, as (data, last, tuser) in stream order."""
    modulation = channel_set["modulation"]
    slot = symbol["slot"] & 3
    subcarriers = symbol["samples"]
    assert len(subcarriers) == BUNDLE_SC * len(bundles)
    beats = []
    for first in range(0, len(subcarriers), GROUP_SC):
        bundle = bundles[first // BUNDLE_SC]
        estimates = []
        for sc in range(first, first + GROUP_SC):
            trace = [] if record is not None else None
            mf, x = detect_subcarrier(bundle, subcarriers[sc], trace)
            estimates.append(x)
            if record is not None:
                record.append({"sc": sc, "Z": mf, "trace": trace})
        for q in range(PAIRS):
            for s in range(GROUP_SC):
                for k in (2 * q, 2 * q + 1):
                    mantissa, exponent = bundle["scales"][k]
                    values = llr(estimates[s][k], modulation_code(modulation, k),
                                 mantissa, exponent)
                    tuser = (slot << 4) | k
                    beats.append([llr_beat_data(values), 0, tuser])
    beats[-1][1] = 1
    return [tuple(beat) for beat in beats]


# FLOATING-POINT ZF

def zf_float(h, y):
    """x = G^-1 z in double precision, for an h of ports x users and y of ports x n.

    A user without channel is left out of G and gets x = 0.
    """
    h = np.asarray(h, dtype=complex)
    y = np.asarray(y, dtype=complex)
    present = np.flatnonzero(np.any(h != 0, axis=0))
    result = np.zeros((h.shape[1], y.shape[1]), dtype=complex)
    h = h[:, present]
    gram = h.conj().T @ h
    z = h.conj().T @ y
    system = np.concatenate([gram, z], axis=1)
    size = gram.shape[0]
    for col in range(size):
        pivot = col + int(np.argmax(np.abs(system[col:, col])))
        system[[col, pivot]] = system[[pivot, col]]
        system[col] /= system[col, col]
        for row in range(size):
            if row != col:
                system[row] -= system[row, col] * system[col]
    result[present] = system[:, size:]
    return result


def to_complex(values):
    return np.array([[complex(a[0], a[1]) for a in row] for row in values])


# CASE FILES

def raw12(value):
    return value & 0xFFF


def signed12(field):
    return wrap(field, 12)


def chan_line(row, last, first, slot):
    data = 0
    for k, (re, im) in enumerate(row):
        data |= raw12(re) << (24 * k)
        data |= raw12(im) << (24 * k + 12)
    word = data | (last << 192) | (((first << 2) | (slot & 3)) << 193)
    return f"{word:050x}"


def samp_line(pair, last, first, slot):
    data = (raw12(pair[0][0]) | (raw12(pair[0][1]) << 12)
            | (raw12(pair[1][0]) << 24) | (raw12(pair[1][1]) << 36))
    word = data | (last << 48) | (((first << 2) | (slot & 3)) << 49)
    return f"{word:013x}"


def llr_line(beat):
    data, last, tuser = beat
    return f"{data | (last << 48) | (tuser << 49):014x}"


def read_hex(path):
    values = []
    for line in path.read_text().splitlines():
        line = line.split("//")[0].strip()
        if line:
            values.append(int(line, 16))
    return values


def read_case(folder):
    """Channel sets and symbols of a case, decoded from its own stimulus files."""
    folder = Path(folder)
    counts = read_hex(folder / "count.hex")
    chan = read_hex(folder / "chan.hex")
    samp = read_hex(folder / "samp.hex")
    cfg = read_hex(folder / "cfg.hex")
    if len(counts) != 4 or counts[0] != len(chan) or counts[1] != len(samp) \
            or counts[3] != len(cfg):
        raise ValueError(f"{folder}: count.hex does not match the files")

    sets = []
    current = None
    for word in chan:
        row = []
        for k in range(USERS):
            row.append((signed12(word >> (24 * k)), signed12(word >> (24 * k + 12))))
        first = (word >> 195) & 1
        if first:
            current = {"slot": (word >> 193) & 3, "rows": []}
            sets.append(current)
        current["rows"].append(row)
    if len(sets) != len(cfg):
        raise ValueError(f"{folder}: {len(sets)} sets in chan.hex, {len(cfg)} in cfg.hex")
    for channel_set, word in zip(sets, cfg):
        channel_set["noise"] = word & 0xFFFF
        channel_set["modulation"] = word >> 16

    symbols = []
    current = None
    for word in samp:
        if (word >> 51) & 1:
            current = {"slot": (word >> 49) & 3, "ports": []}
            symbols.append(current)
        current["ports"].append(((signed12(word), signed12(word >> 12)),
                                 (signed12(word >> 24), signed12(word >> 36))))
    for symbol in symbols:
        ports = symbol.pop("ports")
        symbol["samples"] = []
        for start in range(0, len(ports), BEATS_PER_SC):
            samples = []
            for pair in ports[start:start + BEATS_PER_SC]:
                samples.extend(pair)
            symbol["samples"].append(samples)
    return sets, symbols


def assign_sets(sets, symbols):
    """Set index of every symbol, by the in-order rules of the interface."""
    result = []
    in_use = None
    waiting = 0
    for symbol in symbols:
        if in_use is None or sets[in_use]["slot"] != symbol["slot"]:
            if waiting >= len(sets) or sets[waiting]["slot"] != symbol["slot"]:
                raise ValueError(f"symbol of slot {symbol['slot']} has no set")
            in_use = waiting
            waiting += 1
        result.append(in_use)
    return result


def run_case(sets, symbols, record=None):
    """Expected LLR beats and the first LLR beat of every symbol."""
    setups = [set_setup(channel_set) for channel_set in sets]
    beats = []
    starts = []
    for index, set_index in enumerate(assign_sets(sets, symbols)):
        starts.append(len(beats))
        symbol_record = None
        if record is not None:
            symbol_record = []
            record.append({"symbol": index, "set": set_index, "subcarriers": symbol_record})
        beats.extend(detect_symbol(setups[set_index], sets[set_index],
                                   symbols[index], symbol_record))
    return setups, beats, starts


# DUMP

def complex_text(a):
    return f"{a[0]} {a[1]}"


def dump(case, outdir):
    """Write the model's intermediate values of a case for RTL debugging.

    The case is read from its own stimulus (chan.hex, samp.hex, cfg.hex),
    and the LLR beats are compared with its llr.hex. Every channel set n
    gets a file set<n>.txt, and every line is one label and its value.
    Numbers are decimal, complex values are I then Q, words are hex.

        set<n>.slot                      slot number of the set
        set<n>.bundles                   NB
        set<n>.modulation, .noise        bound configuration (hex)
        set<n>.bundle<m>.D<k>            diagonal D(k)
        set<n>.bundle<m>.b<k>            row shift b(k)
        set<n>.bundle<m>.S<i>.<k>        stored Gram entry S(i,k)
        set<n>.bundle<m>.pair<q>         127-bit pair word, 32 hex digits
        set<n>.bundle<m>.pair<q>.<field> its fields (Pii, Pjj, PijI, PijQ, PjiI,
                                         PjiQ, sh, Mi, ei, Mj, ej, bi, bj)
        set<n>.bundle<m>.M<k>, .e<k>     LLR scale of user k
        symbol<s>.set, .slot             set and slot of symbol s (line s of sym.hex)
        symbol<s>.sc<c>.Z<k>             MF buffer entry Z(k) of subcarrier c
        symbol<s>.sc<c>.step<t>.d<k>     delta of the two users of step t (0 to 11)
        symbol<s>.sc<c>.step<t>.r<k>     r(k) after step t
        symbol<s>.sc<c>.step<t>.x<k>     x(k) after step t
        symbol<s>.beat<n>                LLR beat n, the 14 hex digits of llr.hex line n

    Step t is sweep t // 4 and pair t % 4. Subcarrier c counts from 0 over
    the whole symbol, so its bundle is c // 24.
    """
    folder = Path(case)
    if not folder.is_dir():
        folder = CASES / case
    sets, symbols = read_case(folder)
    record = []
    setups, beats, starts = run_case(sets, symbols, record)
    outdir = Path(outdir)
    outdir.mkdir(parents=True, exist_ok=True)

    files = {}
    for n, (channel_set, bundles) in enumerate(zip(sets, setups)):
        lines = [
            f"set{n}.slot {channel_set['slot']}",
            f"set{n}.bundles {len(bundles)}",
            f"set{n}.modulation 0x{channel_set['modulation']:04x}",
            f"set{n}.noise 0x{channel_set['noise']:04x}",
        ]
        for m, bundle in enumerate(bundles):
            label = f"set{n}.bundle{m}"
            lines += [f"{label}.D{k} {bundle['D'][k]}" for k in range(USERS)]
            lines += [f"{label}.b{k} {bundle['b'][k]}" for k in range(USERS)]
            for i in range(USERS):
                lines += [f"{label}.S{i}.{k} {complex_text(bundle['S'][i][k])}"
                          for k in range(USERS)]
            for q in range(PAIRS):
                lines.append(f"{label}.pair{q} 0x{bundle['words'][q]:032x}")
                fields = unpack_pair_word(bundle["words"][q])
                lines += [f"{label}.pair{q}.{name} {value}" for name, value in fields.items()]
            for k in range(USERS):
                lines.append(f"{label}.M{k} {bundle['scales'][k][0]}")
                lines.append(f"{label}.e{k} {bundle['scales'][k][1]}")
        files[n] = lines

    for entry in record:
        s = entry["symbol"]
        lines = files[entry["set"]]
        lines.append(f"symbol{s}.set {entry['set']}")
        lines.append(f"symbol{s}.slot {symbols[s]['slot']}")
        for sub in entry["subcarriers"]:
            label = f"symbol{s}.sc{sub['sc']}"
            lines += [f"{label}.Z{k} {complex_text(sub['Z'][k])}" for k in range(USERS)]
            for step in sub["trace"]:
                prefix = f"{label}.step{step['step']}"
                q = step["q"]
                lines.append(f"{prefix}.d{2 * q} {complex_text(step['di'])}")
                lines.append(f"{prefix}.d{2 * q + 1} {complex_text(step['dj'])}")
                lines += [f"{prefix}.r{k} {complex_text(step['r'][k])}" for k in range(USERS)]
                lines += [f"{prefix}.x{k} {complex_text(step['x'][k])}" for k in range(USERS)]
        end = starts[s + 1] if s + 1 < len(starts) else len(beats)
        lines += [f"symbol{s}.beat{n} {llr_line(beats[n])}" for n in range(starts[s], end)]

    for n, lines in files.items():
        (outdir / f"set{n}.txt").write_text("\n".join(lines) + "\n")

    expected = read_hex(folder / "llr.hex")
    produced = [int(llr_line(beat), 16) for beat in beats]
    if expected != produced:
        mismatch = next((n for n, (a, b) in enumerate(zip(expected, produced)) if a != b),
                        min(len(expected), len(produced)))
        print(f"dump: {folder.name}: model differs from llr.hex at beat {mismatch}")
        return 1
    print(f"dump: {folder.name}: {len(files)} sets, {len(beats)} beats, written to {outdir}")
    return 0


def main(argv):
    if len(argv) == 4 and argv[1] == "dump":
        return dump(argv[2], argv[3])
    print("usage: det_model.py dump CASE OUTDIR", file=sys.stderr)
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv))
