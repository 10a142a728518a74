# Dawsonite-VPC reference model

LINES = 8
ENTRIES = 28
BEATS = 16
PIVOT_MIN = 4096

ERROR_FRAMING = 1 << 0
ERROR_PIVOT = 1 << 1
ERROR_OVERFLOW = 1 << 2
ERROR_ABORTED = 1 << 3
ERROR_REFUSED_BUSY = 1 << 4
ERROR_REFUSED_BIST = 1 << 5
ERROR_REFUSED_INVALID = 1 << 6
ERROR_REFUSED_MASK = 1 << 7


class Flags:
    def __init__(self):
        self.overflow = False
        self.group = None
        self.clamps = []
        self.past_error = []

    # Record where a clamp changed a value, as group, name, indices and the value before the clamp
    def clamp(self, site, value):
        self.overflow = True
        site = site or ("unnamed",)
        self.clamps.append((self.group, site[0], site[1:], value))

    # Keep the values past a failing pivot or gamma apart, since their clamps set no overflow
    def past(self):
        scratch = Flags()
        scratch.group = self.group
        return scratch


class PivotError(Exception):
    def __init__(self, where, line, value):
        super().__init__(f"{where} pivot error at line {line}: {value}")
        self.where = where
        self.line = line
        self.value = value


def note(trace, name, value, *index):
    if trace is not None:
        trace.append((name, index, value))


# Integer helpers

def rnd(x, s):
    return (x + (1 << (s - 1))) >> s


def sat16(x, flags=None, site=None):
    if x > 32767 or x < -32768:
        if flags is not None:
            flags.clamp(site, x)
        return 32767 if x > 0 else -32768
    return x


def usat24(x, flags=None, site=None):
    if x > 0xFFFFFF or x < 0:
        if flags is not None:
            flags.clamp(site, x)
        return 0xFFFFFF if x > 0 else 0
    return x


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def cscale(a, k):
    return (a[0] * k, a[1] * k)


def conj(a):
    return (a[0], -a[1])


def cadd(a, b):
    return (a[0] + b[0], a[1] + b[1])


def csub(a, b):
    return (a[0] - b[0], a[1] - b[1])


def crnd(a, s):
    return (rnd(a[0], s), rnd(a[1], s))


def csat16(a, flags=None, site=None):
    result = (sat16(a[0]), sat16(a[1]))
    if result != a and flags is not None:
        flags.clamp(site, a)
    return result


def active_lines(mask):
    return [line for line in range(LINES) if mask >> line & 1]


# Reciprocal seed and refinement

RECIP_TABLE = [(2 ** 22 + (64 + k) // 2) // (64 + k) for k in range(65)]


def recip(x, flags=None, trace=None, site=None):
    if x <= 0:
        if flags is not None:
            flags.clamp(site, x)
        return 0xFFFFFF
    e = x.bit_length() - 1
    m = (x << (23 - e)) & 0xFFFFFF
    i = (m >> 17) & 0x3F
    f = (m >> 9) & 0xFF
    y0 = RECIP_TABLE[i] - (((RECIP_TABLE[i] - RECIP_TABLE[i + 1]) * f + 128) >> 8)
    err = ((1 << 40) - m * y0) >> 16
    y1 = (y0 * err + (1 << 16)) >> 17
    s = 13 - e
    y = y1 << s if s >= 0 else rnd(y1, -s)
    note(trace, "recip", (x, e, m, i, f, y0, err, y1, y))
    return usat24(y, flags, site)


# Factor representation

class Factor:
    def __init__(self):
        self.l = [[(0, 0)] * LINES for _ in range(LINES)]
        self.d = [0] * LINES
        self.r = [0] * LINES

    def copy(self):
        other = Factor()
        other.l = [list(row) for row in self.l]
        other.d = list(self.d)
        other.r = list(self.r)
        return other

    def mask(self):
        return sum(1 << line for line in range(LINES) if self.d[line] != 0)

    def __eq__(self, other):
        return self.l == other.l and self.d == other.d and self.r == other.r


def entry_index(i, j):
    return 7 * j - j * (j - 1) // 2 + (i - j - 1)


def entry_lines(e):
    for j in range(LINES - 1):
        for i in range(j + 1, LINES):
            if entry_index(i, j) == e:
                return i, j
    raise ValueError(e)


# Store field map

def pack_factor(factor):
    bits = 0
    for j in range(LINES - 1):
        for i in range(j + 1, LINES):
            re, im = factor.l[i][j]
            field = (re & 0xFFFF) | (im & 0xFFFF) << 16
            bits |= field << (32 * entry_index(i, j))
    for line in range(LINES):
        bits |= factor.d[line] << (896 + 24 * line)
        bits |= factor.r[line] << (1088 + 24 * line)
    word_mask = (1 << 640) - 1
    return bits & word_mask, bits >> 640


def signed16(x):
    return x - 0x10000 if x & 0x8000 else x


def unpack_factor(word0, word1):
    bits = word0 | word1 << 640
    factor = Factor()
    for j in range(LINES - 1):
        for i in range(j + 1, LINES):
            field = bits >> (32 * entry_index(i, j)) & 0xFFFFFFFF
            factor.l[i][j] = (signed16(field & 0xFFFF), signed16(field >> 16))
    for line in range(LINES):
        factor.d[line] = bits >> (896 + 24 * line) & 0xFFFFFF
        factor.r[line] = bits >> (1088 + 24 * line) & 0xFFFFFF
    return factor


# Stream beats

def pack_entry(value):
    return (value[0] & 0xFFFF) | (value[1] & 0xFFFF) << 16


def pack_matrix(matrix):
    beats = []
    for b in range(BEATS):
        row = b // 2
        beat = 0
        for q in range(4):
            beat |= pack_entry(matrix[row][4 * (b % 2) + q]) << (32 * q)
        beats.append(beat)
    return beats


def unpack_matrix(beats):
    matrix = [[(0, 0)] * LINES for _ in range(LINES)]
    for b, beat in enumerate(beats):
        for q in range(4):
            field = beat >> (32 * q) & 0xFFFFFFFF
            matrix[b // 2][4 * (b % 2) + q] = (signed16(field & 0xFFFF), signed16(field >> 16))
    return matrix


# Factor pass

def column_entry(gram, lines, l, t, i, j, flags):
    total = cscale(gram[lines[i]][lines[j]], 1 << 14)
    for k in range(j):
        total = csub(total, cmul(l[i][k], conj(t[j][k])))
    return csat16(crnd(total, 14), flags, ("t", lines[i], lines[j]))


def factor_group(gram, active_mask, flags=None, trace=None):
    lines = active_lines(active_mask)
    n = len(lines)
    factor = Factor()
    l = [[(0, 0)] * n for _ in range(n)]
    t = [[(0, 0)] * n for _ in range(n)]

    for j in range(n):
        # Form pivot and reciprocal
        total = gram[lines[j]][lines[j]][0] << 14
        for k in range(j):
            total -= cmul(l[j][k], conj(t[j][k]))[0]
        raw = rnd(total, 8)

        # Stop at a failing pivot, keeping the clamps of its column apart
        if raw < PIVOT_MIN:
            if flags is not None:
                past = flags.past()
                for i in range(j + 1, n):
                    column_entry(gram, lines, l, t, i, j, past)
                flags.past_error += past.clamps
            raise PivotError("factor", lines[j], raw)
        d = usat24(raw, flags, ("d", lines[j]))
        r = recip(d, flags, site=("r", lines[j]))
        factor.d[lines[j]] = d
        factor.r[lines[j]] = r
        note(trace, "d", d, lines[j])
        note(trace, "r", r, lines[j])

        # Form the column below
        for i in range(j + 1, n):
            t[i][j] = column_entry(gram, lines, l, t, i, j, flags)
            l[i][j] = csat16(crnd(cscale(t[i][j], r), 15), flags, ("l", lines[i], lines[j]))
            factor.l[lines[i]][lines[j]] = l[i][j]
            note(trace, "t", t[i][j], lines[i], lines[j])
            note(trace, "l", l[i][j], lines[i], lines[j])
    return factor


# Line deletion

def delete_line(factor, k, flags=None, trace=None):
    factor = factor.copy()
    above = [line for line in active_lines(factor.mask()) if line > k]
    m = len(above)
    z = [cscale(factor.l[line][k], 1 << 14) for line in above]
    alpha = factor.d[k]
    q = factor.r[k]

    for j in range(m):
        tj = above[j]

        # Update pivot and weight
        p = csat16(crnd(z[j], 14), flags, ("p", tj))
        u = p[0] * p[0] + p[1] * p[1]
        q_next = usat24(q + rnd(u * factor.r[tj], 28), flags, ("q", tj))
        if j > 0:
            alpha = recip(q, flags, site=("alpha", tj))
        dnew = usat24(factor.d[tj] + rnd(u * alpha, 28), flags, ("dnew", tj))
        rnew = recip(dnew, flags, site=("rnew", tj))
        b = usat24(rnd(alpha * rnew, 20), flags, ("b", tj))
        beta = csat16(crnd(cscale(conj(p), b), 15), flags, ("beta", tj))
        for name, value in (("p", p), ("u", u), ("q", q), ("alpha", alpha), ("dnew", dnew),
                            ("rnew", rnew), ("b", b), ("beta", beta)):
            note(trace, name, value, tj)

        # Update the column below
        for i in range(j + 1, m):
            ti = above[i]
            z[i] = csub(z[i], cmul(factor.l[ti][tj], p))
            zr = csat16(crnd(z[i], 14), flags, ("zr", ti, tj))
            total = cadd(cscale(factor.l[ti][tj], 1 << 14), cmul(beta, zr))
            factor.l[ti][tj] = csat16(crnd(total, 14), flags, ("l", ti, tj))
            note(trace, "zr", zr, ti, tj)
            note(trace, "l", factor.l[ti][tj], ti, tj)

        factor.d[tj] = dnew
        factor.r[tj] = rnew
        q = q_next

    # Clear the deleted line
    for line in range(LINES):
        factor.l[k][line] = (0, 0)
        factor.l[line][k] = (0, 0)
    factor.d[k] = 0
    factor.r[k] = 0
    return factor


def delete_lines(factor, leave_mask, flags=None, trace=None):
    for k in reversed(active_lines(leave_mask)):
        note(trace, "delete", k)
        factor = delete_line(factor, k, flags, trace)
    return factor


# Solve and corrections

def correction_factor(v, p, n, c, j, flags):
    total = (0, 0)
    for k in range(n):
        total = cadd(total, cmul(v[k], p[k][j]))
    return csat16(crnd(total, 14), flags, ("h", c, j))


def solve_group(factor, channel, flags=None, trace=None):
    lines = active_lines(factor.mask())
    n = len(lines)
    l = factor.l
    p = [[(0, 0)] * LINES for _ in range(n)]

    # Solve by substitution
    for c in range(LINES):
        y = [(0, 0)] * n
        for i in range(n):
            total = cscale(conj(channel[c][lines[i]]), 1 << 14)
            for k in range(i):
                total = csub(total, cmul(l[lines[i]][lines[k]], y[k]))
            y[i] = csat16(crnd(total, 14), flags, ("y", i, c))
            note(trace, "y", y[i], i, c)
        s = [csat16(crnd(cscale(y[i], factor.r[lines[i]]), 15), flags, ("s", i, c)) for i in range(n)]
        for i in range(n):
            note(trace, "s", s[i], i, c)
        for i in reversed(range(n)):
            total = cscale(s[i], 1 << 14)
            for k in range(i + 1, n):
                total = csub(total, cmul(conj(l[lines[k]][lines[i]]), p[k][c]))
            p[i][c] = csat16(crnd(total, 14), flags, ("P", i, c))
            note(trace, "P", p[i][c], i, c)

    # Correct for idle receivers
    columns = list(range(LINES))
    for c in range(LINES):
        if c in lines:
            continue
        v = [channel[c][line] for line in lines]
        total = 1 << 28
        for k in range(n):
            total -= cmul(v[k], p[k][c])[0]
        raw = rnd(total, 8)
        columns.remove(c)

        # Stop at a failing gamma, keeping the clamps of its h apart
        if raw < PIVOT_MIN:
            if flags is not None:
                past = flags.past()
                for j in columns:
                    correction_factor(v, p, n, c, j, past)
                flags.past_error += past.clamps
            raise PivotError("correction", c, raw)
        gamma = usat24(raw, flags, ("gamma", c))
        ig = recip(gamma, flags, site=("ig", c))
        note(trace, "gamma", gamma, c)
        note(trace, "ig", ig, c)
        for j in columns:
            h = correction_factor(v, p, n, c, j, flags)
            h2 = csat16(crnd(cscale(h, ig), 15), flags, ("h2", c, j))
            note(trace, "h", h, c, j)
            note(trace, "h2", h2, c, j)
            for k in range(n):
                total = cadd(cscale(p[k][j], 1 << 14), cmul(p[k][c], h2))
                p[k][j] = csat16(crnd(total, 14), flags, ("Pc", c, k, j))
                note(trace, "P", p[k][j], k, j)

    # Place coefficients by line
    coef = [[(0, 0)] * LINES for _ in range(LINES)]
    for i in range(n):
        for c in lines:
            coef[lines[i]][c] = p[i][c]
    return coef


# Source side helpers

def gram_from_channel(channel):
    gram = [[(0, 0)] * LINES for _ in range(LINES)]
    for i in range(LINES):
        for j in range(LINES):
            total = (0, 0)
            for row in range(LINES):
                total = cadd(total, cmul(conj(channel[row][i]), channel[row][j]))
            gram[i][j] = csat16(crnd(total, 14))
    return gram


# Block state across passes

class Block:
    def __init__(self):
        self.store = {}
        self.factor_valid = False
        self.factor_mask = 0
        self.stored_range = (0, 0)
        self.error = 0
        self.group_done = 0
        self.flags = Flags()

    def refuse(self, bit):
        self.error |= bit
        return None

    def abort(self, bit):
        self.error |= bit | ERROR_ABORTED
        self.factor_valid = False

    def range_ok(self, first, count):
        return 0 < count and first + count <= 256

    def factor_pass(self, grams, active_mask, first, count, trace=None):
        if active_mask == 0 or not self.range_ok(first, count):
            return self.refuse(ERROR_REFUSED_MASK)
        self.group_done = 0
        flags = self.flags = Flags()
        for index in range(count):
            flags.group = first + index
            try:
                factor = factor_group(grams[index], active_mask, flags, trace)
            except PivotError:
                self.abort(ERROR_PIVOT)
                break
            finally:
                if flags.overflow:
                    self.error |= ERROR_OVERFLOW
            self.store[first + index] = pack_factor(factor)
            self.group_done += 1
        else:
            # Keep the stored range on a refresh inside it, else take the pass's groups
            low, high = self.stored_range
            last = first + count - 1
            refresh = self.factor_valid and active_mask == self.factor_mask and low <= first and last <= high
            if not refresh:
                self.stored_range = (first, last)
            self.factor_valid = True
            self.factor_mask = active_mask
        return []

    def inside_stored_range(self, first, count):
        low, high = self.stored_range
        return low <= first and first + count - 1 <= high

    def update_pass(self, channels, leave_mask, first, count, trace=None):
        if not self.factor_valid:
            return self.refuse(ERROR_REFUSED_INVALID)
        if self.range_ok(first, count) and not self.inside_stored_range(first, count):
            return self.refuse(ERROR_REFUSED_INVALID)
        if leave_mask & ~self.factor_mask or leave_mask == self.factor_mask:
            return self.refuse(ERROR_REFUSED_MASK)
        if not self.range_ok(first, count):
            return self.refuse(ERROR_REFUSED_MASK)
        self.group_done = 0
        flags = self.flags = Flags()
        coefs = []
        for index in range(count):
            group = first + index
            flags.group = group
            try:
                factor = unpack_factor(*self.store[group])
                factor = delete_lines(factor, leave_mask, flags, trace)
                self.store[group] = pack_factor(factor)
                coefs.append(solve_group(factor, channels[index], flags, trace))
            except PivotError:
                self.abort(ERROR_PIVOT)
                break
            finally:
                if flags.overflow:
                    self.error |= ERROR_OVERFLOW
            self.group_done += 1
        else:
            self.factor_mask &= ~leave_mask
            if count < 256:
                self.factor_valid = False
        return coefs
