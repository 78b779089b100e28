"""Bit-exact model of the QR lane: Householder prefixes and finishes, and the four trailing Grams of a group."""

import math

ROWS = 64
COLUMNS = 8
IDENTITY_SHIFT = 12

# load order of the eight columns: user u stream s is column 2u + s
# local column order of copy B: physical column = local column ^ 4
PREFIX_COLUMNS = [0, 1, 2, 3, 4, 5, 6, 7]
FINISHES = ([4, 5, 6, 7], [6, 7, 4, 5])


# number formats

def saturate(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def operand(x):
    """12-bit MAC operand of a stored 16-bit value."""
    return saturate((x + 4) >> 3, 12)


def magnitude_length(x):
    return (x if x >= 0 else ~x).bit_length()


def fits(value, bits, signed=True):
    if signed:
        return -(1 << (bits - 1)) <= value < (1 << (bits - 1))
    return 0 <= value < (1 << bits)


# seed tables

def rsqrt_seed_table():
    """1/sqrt(v) at the centre of each of 96 intervals of [1/4, 1), Q1.15."""
    return [int(math.floor(2 ** 15 / math.sqrt((i + 0.5) / 128) + 0.5)) if i >= 32 else 0 for i in range(128)]


def reciprocal_seed_table():
    """1/d at the centre of each of 128 intervals of [1, 2), Q0.15."""
    return [int(math.floor(2 ** 15 / (1 + (i + 0.5) / 128) + 0.5)) for i in range(128)]


RSQRT_SEED = rsqrt_seed_table()
RECIPROCAL_SEED = reciprocal_seed_table()


# reflector scalars

class Reflector:
    """Scalars of one reflector: exponent E, sigma mantissa s, sign of Re x0, and K = Km * 2^(2 - L - 2E)."""

    def __init__(self, norm, x0):
        xr, xi = x0
        assert norm >= 1 and fits(norm, 30, signed=False)

        # norm to [1/4, 1)
        self.exponent = (norm.bit_length() + 1) >> 1
        v = (norm << (30 - 2 * self.exponent)) >> 14
        assert fits(v, 16, signed=False) and v >= 1 << 14

        # reciprocal square root and sigma
        y0 = RSQRT_SEED[v >> 9]
        b = (v * y0) >> 16
        c = (b * y0) >> 15
        g = 3 * (1 << 15) - c
        self.y1 = (y0 * g) >> 16
        self.s = (b * g) >> 16
        assert fits(self.y1, 17, signed=False) and fits(self.s, 15, signed=False)
        assert fits(g, 18, signed=False)

        # D' = |x0 + sgn sigma|^2 over 2^2E
        self.sign = 1 if xr >= 0 else -1
        shift = 15 - self.exponent
        xrn = abs(xr) << shift
        xin = xi << shift
        assert fits(xrn, 15, signed=False) and fits(xin, 16)
        n0n = ((xr * xr + xi * xi) << (2 * shift)) >> 14
        t = (self.s * xrn) >> 13
        d = v + n0n + t
        assert fits(d, 18, signed=False) and d >= 1 << 14

        # 1/D' by seed and one Newton step
        self.length = d.bit_length()
        dn = d << (16 - self.length) if self.length <= 16 else d >> (self.length - 16)
        z0 = RECIPROCAL_SEED[(dn >> 8) & 0x7F]
        e = (dn * z0) >> 15
        f = (1 << 16) - e
        h = (self.y1 * z0) >> 15
        g2 = (h * f) >> 15
        assert fits(f, 17, signed=False) and fits(g2, 17, signed=False)

        # K = (sigma + sgn conj x0) / (sigma D')
        cr = self.s + xrn
        ci = -self.sign * xin
        self.kr = (cr * g2) >> 15
        self.ki = (ci * g2) >> 15
        assert fits(self.kr, 18) and fits(self.ki, 18)
        self.scalars = dict(exponent=self.exponent, v=v, y0=y0, b=b, c=c, y1=self.y1, s=self.s, d=d,
                            dn=dn, z0=z0, e=e, h=h, g=g2, kr=self.kr, ki=self.ki, length=self.length)

    def column_term(self, dot, pivot_operand):
        """T = S_x + sgn sigma a_p, normalized to 16-bit mantissas and a shared exponent."""
        shift = 15 - self.exponent
        tr = dot[0] + self.sign * ((self.s * pivot_operand[0]) >> shift)
        ti = dot[1] + self.sign * ((self.s * pivot_operand[1]) >> shift)
        assert fits(tr, 32) and fits(ti, 32)
        exponent = max(0, max(magnitude_length(tr), magnitude_length(ti)) - 15)
        return tr >> exponent, ti >> exponent, exponent

    def weight(self, term):
        """w = K T as a 12-bit complex mantissa and the right shift ew' applied after the MAC's 2^8 pre-shift."""
        tr, ti, exponent = term
        pr = self.kr * tr - self.ki * ti
        pi = self.kr * ti + self.ki * tr
        assert fits(pr, 35) and fits(pi, 35)
        length = max(magnitude_length(pr), magnitude_length(pi))
        shift = length - 11
        if shift >= 0:
            wr, wi = pr >> shift, pi >> shift
        else:
            wr, wi = pr << -shift, pi << -shift
        ew = self.length + 2 * self.exponent - 5 - shift - exponent
        return wr, wi, max(0, min(31, ew + 8))


# MAC arithmetic

def complex_dot(x, a, first):
    """sum over rows >= first of conj(x_i) a_i."""
    re = im = 0
    for i in range(first, ROWS):
        re += x[i][0] * a[i][0] + x[i][1] * a[i][1]
        im += x[i][0] * a[i][1] - x[i][1] * a[i][0]
    return re, im


def squared_norm(x, first):
    return sum(x[i][0] * x[i][0] + x[i][1] * x[i][1] for i in range(first, ROWS))


def update(a, x, w):
    """a - w x in stored units, rounded half up and saturated to 16 bits."""
    wr, wi, shift = w
    product_re = wr * x[0] - wi * x[1]
    product_im = wr * x[1] + wi * x[0]
    out = []
    for value, product in ((a[0], product_re), (a[1], product_im)):
        scaled = (product << 9) >> shift
        out.append(saturate((2 * value - scaled) >> 1, 16))
    return tuple(out)


# factorization

class Trace:
    """Optional record of the lane's decisions, for debugging the RTL against the model."""

    def __init__(self):
        self.events = []

    def add(self, kind, **fields):
        self.events.append(dict(kind=kind, **fields))


def qr_run(matrix, columns, factors, pivot, threshold, trace=None, name=""):
    """Factor columns[:factors] in place from row pivot down; returns the final pivot row and the identity flags."""
    identity = []
    for j in range(factors):
        column = columns[j]
        x = [(operand(v[0]), operand(v[1])) for v in matrix[column]]
        norm = squared_norm(x, pivot)
        if norm <= threshold[column]:
            identity.append(True)
            if trace:
                trace.add("identity", run=name, step=j, column=column, pivot=pivot, norm=norm)
            continue
        identity.append(False)
        reflector = Reflector(norm, x[pivot])
        if trace:
            trace.add("reflector", run=name, step=j, column=column, pivot=pivot, norm=norm, x0=x[pivot],
                      **reflector.scalars)
        for k in columns[j + 1:]:
            a = [(operand(v[0]), operand(v[1])) for v in matrix[k]]
            dot = complex_dot(x, a, pivot)
            term = reflector.column_term(dot, a[pivot])
            w = reflector.weight(term)
            if trace:
                trace.add("column", run=name, step=j, column=k, dot=dot, ap=a[pivot], term=term, w=w)
            for i in range(pivot + 1, ROWS):
                matrix[k][i] = update(matrix[k][i], x[i], w)
        pivot += 1
    return pivot, identity


def gram(matrix, first_column, second_column, pivot):
    a = [(operand(v[0]), operand(v[1])) for v in matrix[first_column]]
    b = [(operand(v[0]), operand(v[1])) for v in matrix[second_column]]
    g00 = squared_norm(a, pivot)
    g11 = squared_norm(b, pivot)
    g01_re, g01_im = complex_dot(a, b, pivot)
    return g00, g11, g01_re, g01_im


def columns_of(beats):
    """The 8 x 64 stored samples of a load: beat b holds rows 4(b mod 16) to +3 of column b div 16."""
    assert len(beats) == 128
    matrix = [[None] * ROWS for _ in range(COLUMNS)]
    for b, beat in enumerate(beats):
        for k, (i, q) in enumerate(beat):
            assert -32768 <= i < 32768 and -32768 <= q < 32768
            matrix[b // 16][4 * (b % 16) + k] = (i, q)
    return matrix


def original_thresholds(matrix):
    """Identity threshold of each column: its squared operand norm over all rows, shifted right by 12."""
    out = []
    for column in matrix:
        x = [(operand(v[0]), operand(v[1])) for v in column]
        out.append(squared_norm(x, 0) >> IDENTITY_SHIFT)
    return out


def lane_group(beats, trace=None, details=None):
    """Grams (g00, g11, g01_re, g01_im) of users 3, 2, 1, 0 of a load of 128 normalized beats."""
    loaded = columns_of(beats)
    threshold = original_thresholds(loaded)
    results = []
    for copy in range(2):
        local = [list(loaded[c ^ (4 * copy)]) for c in range(COLUMNS)]
        local_threshold = [threshold[c ^ (4 * copy)] for c in range(COLUMNS)]
        name = "AB"[copy]
        pivot, identity = qr_run(local, PREFIX_COLUMNS, 4, 0, local_threshold, trace, name + "prefix")
        if details is not None:
            details.append(dict(run=name + "prefix", pivot=pivot, identity=identity))
        for f, finish in enumerate(FINISHES):
            work = [list(column) for column in local]
            end, identity = qr_run(work, finish, 2, pivot, local_threshold, trace, name + "finish%d" % f)
            if details is not None:
                details.append(dict(run=name + "finish%d" % f, pivot=end, identity=identity))
            result = gram(work, finish[2], finish[3], end)
            if trace:
                trace.add("gram", run=name + "finish%d" % f, pivot=end, gram=result)
            results.append(result)
    return results


# double-precision reference

REFERENCE_ORDER = {3: (0, 1, 2), 2: (0, 1, 3), 1: (2, 3, 0), 0: (2, 3, 1)}


def lane_group_reference(beats):
    """Grams of users 3, 2, 1, 0 in operand units squared, in double precision.

    Each user is projected onto the null space of the other three, whose columns are orthogonalized in the lane's order
    by modified Gram-Schmidt. A column whose residual has at most 2^-12 of its original squared norm adds no direction,
    which is the lane's identity rule, so repeated users and dependent streams are handled as the lane handles them.
    """
    import numpy as np

    loaded = columns_of(beats)
    h = np.array([[complex(i, q) / 8.0 for (i, q) in column] for column in loaded]).T
    results = []
    for user in (3, 2, 1, 0):
        basis = []
        for other in REFERENCE_ORDER[user]:
            for column in (2 * other, 2 * other + 1):
                x = h[:, column].copy()
                original = np.vdot(x, x).real
                for q in basis:
                    x -= q * np.vdot(q, x)
                residual = np.vdot(x, x).real
                if residual > original * 2.0 ** -IDENTITY_SHIFT and residual > 0:
                    basis.append(x / np.sqrt(residual))
        own = h[:, 2 * user:2 * user + 2].copy()
        for q in basis:
            own -= np.outer(q, q.conj() @ own)
        g = own.conj().T @ own
        results.append((g[0, 0].real, g[1, 1].real, g[0, 1].real, g[0, 1].imag))
    return results
