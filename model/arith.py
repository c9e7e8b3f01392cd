"""Fixed-point arithmetic of the Kalman update"""

LOW = -(1 << 17)
HIGH = (1 << 17) - 1

# initial covariance and measurement variance: (p00, p01, p11, V)
START_RPHI = (2048, 0, 2048, 16)
START_RZ = (8192, 0, 8192, 64)

RECIP_TABLE = [(1 << 25) // (2 * index + 513) for index in range(256)]


def sat(value):
    return max(LOW, min(HIGH, value))


def mul(a, b, shift):
    # Python's >> on negative integers floors, as the hardware truncates
    return sat((a * b) >> shift)


def project(x0, x1, r):
    return sat(x0 + mul(x1, r, 12))


def residual(x0, x1, r, m):
    return sat(m - project(x0, x1, r))


def recip(s):
    if s < 1:
        s = 1
    exponent = s.bit_length() - 1
    normal = s << (16 - exponent)
    index = (normal >> 8) - 256
    y0 = RECIP_TABLE[index]
    t = (normal * y0) >> 16
    d = (1 << 17) - t
    y1 = (y0 * d) >> 16
    return y1, exponent


def update(state, r, m, variance):
    """One projection's update; state is (x0, x1, p00, p01, p11)"""
    x0, x1, p00, p01, p11 = state
    res = residual(x0, x1, r, m)
    g0 = sat(p00 + mul(p01, r, 12))
    g1 = sat(p01 + mul(p11, r, 12))
    hs = sat(g0 + mul(g1, r, 12))
    s = sat(hs + variance)
    y1, e = recip(s)
    k0 = sat((g0 * y1) >> e)
    k1 = sat((g1 * y1) >> e)
    rr = mul(res, res, 0)
    chi = sat((rr * y1) >> (e + 12))
    new_state = (
        sat(x0 + mul(k0, res, 16)),
        sat(x1 + mul(k1, res, 16)),
        sat(p00 - mul(k0, g0, 16)),
        sat(p01 - mul(k0, g1, 16)),
        sat(p11 - mul(k1, g1, 16)),
    )
    return new_state, chi


def in_window(seed, stub, window_phi, window_z):
    """Screen test of one stub against the seed's own state"""
    phi0, curv, z0, tanl = seed
    phi, z, r = stub
    res_phi = residual(phi0, curv, r, phi)
    res_z = residual(z0, tanl, r, z)
    return abs(res_phi) <= window_phi and abs(res_z) <= window_z
