#!/usr/bin/env python3
"""Kalman worker unit vectors"""

import argparse
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import arith  # noqa: E402

LOW = arith.LOW
HIGH = arith.HIGH
EDGES = [LOW, LOW + 1, -4096, -1, 0, 1, 4095, HIGH - 1, HIGH]


def signed18(value):
    return value & 0x3FFFF


def from18(value):
    value &= 0x3FFFF
    return value - (1 << 18) if value & (1 << 17) else value


def pack_node(node):
    word = 0
    word |= signed18(node["phi0"])
    word |= signed18(node["curv"]) << 18
    word |= signed18(node["z0"]) << 36
    word |= signed18(node["tanl"]) << 54
    for base, key in ((72, "phi"), (126, "z")):
        p00, p01, p11 = node[key]
        word |= signed18(p00) << base
        word |= signed18(p01) << (base + 18)
        word |= signed18(p11) << (base + 36)
    word |= node["chi2"] << 180
    word |= node["hits"] << 196
    word |= node["meta"] << 199
    return word


def pack_stub(stub):
    return signed18(stub["phi"]) | (signed18(stub["z"]) << 18) | (stub["r"] << 36)


def worker(node, stub, cut, notes):
    """Expected result word and failure flag of one slot"""
    phi_state = (node["phi0"], node["curv"]) + tuple(node["phi"])
    z_state = (node["z0"], node["tanl"]) + tuple(node["z"])
    phi_new, chi_phi = arith.update(phi_state, stub["r"], stub["phi"], arith.START_RPHI[3])
    z_new, chi_z = arith.update(z_state, stub["r"], stub["z"], arith.START_RZ[3])
    note_projection(phi_state, stub["r"], stub["phi"], arith.START_RPHI[3], notes)
    note_projection(z_state, stub["r"], stub["z"], arith.START_RZ[3], notes)
    increment = min(chi_phi + chi_z, 65535)
    if increment != chi_phi + chi_z:
        notes.add("increment saturated")
    if increment > cut:
        notes.add("cut failed")
        return pack_node(node), 1
    notes.add("cut passed")
    if increment == cut:
        notes.add("increment equal to cut")
    result = dict(node)
    result["phi0"], result["curv"] = phi_new[0], phi_new[1]
    result["z0"], result["tanl"] = z_new[0], z_new[1]
    result["phi"] = phi_new[2:]
    result["z"] = z_new[2:]
    result["chi2"] = min(node["chi2"] + increment, 65535)
    if node["chi2"] + increment > 65535:
        notes.add("chi2 saturated")
    result["hits"] = (node["hits"] + 1) & 7
    return pack_node(result), 0


def note_projection(state, r, m, variance, notes):
    """Record which saturations and clamps one projection reached"""
    x0, x1, p00, p01, p11 = state
    projection = x0 + ((x1 * r) >> 12)
    if arith.sat(projection) != projection:
        notes.add("projection saturated")
    residual = m - arith.sat(projection)
    if arith.sat(residual) != residual:
        notes.add("residual saturated")
    g0 = arith.sat(p00 + ((p01 * r) >> 12))
    g1 = arith.sat(p01 + ((p11 * r) >> 12))
    if g0 != p00 + ((p01 * r) >> 12) or g1 != p01 + ((p11 * r) >> 12):
        notes.add("gain input saturated")
    raw = g0 + ((g1 * r) >> 12) + variance
    if raw < 1:
        notes.add("variance not positive")
    elif raw > HIGH:
        notes.add("variance saturated")
    y1, e = arith.recip(max(1, min(raw, HIGH)))
    for g in (g0, g1):
        k = (g * y1) >> e
        if arith.sat(k) != k:
            notes.add("gain saturated")
    res = arith.sat(residual)
    if res * res > HIGH:
        notes.add("residual square saturated")
    chi = (arith.sat(res * res) * y1) >> (e + 12)
    if chi > HIGH:
        notes.add("chi saturated")
    k0 = arith.sat((g0 * y1) >> e)
    k1 = arith.sat((g1 * y1) >> e)
    for old, gain, factor, sign in ((x0, k0, res, 1), (x1, k1, res, 1), (p00, k0, g0, -1),
                                    (p01, k0, g1, -1), (p11, k1, g1, -1)):
        step = (gain * factor) >> 16
        if arith.sat(step) != step:
            notes.add("update product saturated")
        if arith.sat(old + sign * arith.sat(step)) != old + sign * arith.sat(step):
            notes.add("state saturated")


def random_state(rng, kind):
    if kind == "edge":
        return {
            "phi0": rng.choice(EDGES), "curv": rng.choice(EDGES),
            "z0": rng.choice(EDGES), "tanl": rng.choice(EDGES),
            "phi": [rng.choice(EDGES) for _ in range(3)],
            "z": [rng.choice(EDGES) for _ in range(3)],
        }
    if kind == "wide":
        draw = lambda: rng.randint(LOW, HIGH)  # noqa: E731
        return {
            "phi0": draw(), "curv": draw(), "z0": draw(), "tanl": draw(),
            "phi": [draw() for _ in range(3)], "z": [draw() for _ in range(3)],
        }
    if kind == "negative":
        # Negative covariances with r = 0 leave S = p00 + V below one
        return {
            "phi0": rng.randint(-5000, 5000), "curv": rng.randint(-5000, 5000),
            "z0": rng.randint(-5000, 5000), "tanl": rng.randint(-5000, 5000),
            "phi": [rng.randint(LOW, -17), rng.randint(-100, 100), rng.randint(LOW, HIGH)],
            "z": [rng.randint(LOW, -65), rng.randint(-100, 100), rng.randint(LOW, HIGH)],
        }
    state = {
        "phi0": rng.randint(-40000, 40000), "curv": rng.randint(-20000, 20000),
        "z0": rng.randint(-40000, 40000), "tanl": rng.randint(-20000, 20000),
        "phi": list(arith.START_RPHI[:3]), "z": list(arith.START_RZ[:3]),
    }
    # Run the start state through earlier layers for realistic covariances
    for _ in range(rng.randint(0, 3)):
        r = rng.randint(200, 4095)
        for key, x0, x1, variance in (("phi", "phi0", "curv", 16), ("z", "z0", "tanl", 64)):
            s = (state[x0], state[x1]) + tuple(state[key])
            m = arith.project(s[0], s[1], r) + rng.randint(-30, 30)
            new, _ = arith.update(s, r, m, variance)
            state[x0], state[x1] = new[0], new[1]
            state[key] = list(new[2:])
    return state


def make_slot(rng, kind):
    state = random_state(rng, "nominal" if kind in ("nominal", "huge", "cut") else kind)
    node = dict(state)
    node["chi2"] = rng.choice([0, rng.randint(0, 65535), 65535, rng.randint(60000, 65535)])
    node["hits"] = rng.randint(0, 7)
    node["meta"] = rng.getrandbits(57)
    r = 0 if kind == "negative" and rng.random() < 0.7 else rng.choice([0, 1, 4095, rng.randint(0, 4095)])
    if kind in ("wide", "edge"):
        m_phi = rng.choice(EDGES + [rng.randint(LOW, HIGH)])
        m_z = rng.choice(EDGES + [rng.randint(LOW, HIGH)])
    elif kind == "huge":
        m_phi = rng.choice([LOW, HIGH, rng.randint(LOW, HIGH)])
        m_z = rng.choice([LOW, HIGH, rng.randint(LOW, HIGH)])
    else:
        spread = rng.choice([4, 40, 400])
        m_phi = arith.sat(arith.project(node["phi0"], node["curv"], r) + rng.randint(-spread, spread))
        m_z = arith.sat(arith.project(node["z0"], node["tanl"], r) + rng.randint(-spread, spread))
    stub = {"phi": m_phi, "z": m_z, "r": r}
    cut = rng.choice([0x400, rng.randint(0, 65535), 65535, 0])
    if kind == "cut":
        # Place the cut on either side of the increment
        phi_state = (node["phi0"], node["curv"]) + tuple(node["phi"])
        z_state = (node["z0"], node["tanl"]) + tuple(node["z"])
        _, chi_phi = arith.update(phi_state, r, m_phi, 16)
        _, chi_z = arith.update(z_state, r, m_z, 64)
        increment = min(chi_phi + chi_z, 65535)
        cut = max(0, min(65535, increment + rng.choice([-1, 0, 1])))
    return node, stub, cut


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--count", type=int, default=20000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", default=str(ROOT / "build" / "worker" / "worker_vectors.hex"))
    args = parser.parse_args()

    rng = random.Random(args.seed)
    kinds = ["nominal"] * 6 + ["cut"] * 3 + ["huge"] * 2 + ["wide"] * 3 + ["edge"] * 2 + ["negative"] * 2
    notes_total = {}
    lines = []
    valid_count = 0

    # Write one line per capture slot, with runs of gaps
    while len(lines) < args.count:
        if rng.random() < 0.15:
            gap = rng.choice([1, 1, 2, 5])
            for _ in range(gap):
                junk = rng.getrandbits(256 + 48 + 16)
                lines.append(f"0{junk:080x}{0:064x}0")
            continue
        notes = set()
        node, stub, cut = make_slot(rng, rng.choice(kinds))
        expected, failed = worker(node, stub, cut, notes)
        for note in notes:
            notes_total[note] = notes_total.get(note, 0) + 1
        lines.append(f"1{pack_node(node):064x}{pack_stub(stub):012x}{cut:04x}{expected:064x}{failed:x}")
        valid_count += 1

    out = pathlib.Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("// generated by tests/unit/worker_vectors.py\n" + "\n".join(lines) + "\n")
    out.with_name(out.stem + "_count.hex").write_text(
        f"// generated by tests/unit/worker_vectors.py\n{len(lines):08x}\n")
    print(f"worker_vectors: {len(lines)} slots, {valid_count} valid, written to {out}")
    for note in sorted(notes_total):
        print(f"worker_vectors: {notes_total[note]:6d} {note}")


if __name__ == "__main__":
    main()
