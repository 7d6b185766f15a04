"""Bit-exact reference model of the dpd_adapt engine."""

TERMS = 18
TAPS = 6
ORDERS = 3
BLOCK = 256
FIRST_UPDATE = TAPS - 1
BINS = 64
COUNT_LIMIT = 4095

# stream row lists per lane: (stream A rows, stream B rows)
STREAMS = {
    1: [([1, 3, 4, 7, 9, 10, 12, 14, 16], [0, 2, 5, 6, 8, 11, 13, 15, 17])],
    2: [([0, 6, 11, 12], [1, 7, 9, 13, 17]),
        ([3, 4, 8, 14], [2, 5, 10, 15, 16])],
    3: [([1, 11, 13], [4, 6, 15]),
        ([3, 10, 12], [0, 9, 17]),
        ([5, 7, 14], [2, 8, 16])],
}

WEIGHT_COLUMN = TERMS


# fixed-point helpers

def rhe(value, shift):
    """Arithmetic shift right with round half to even (left shift for shift <= 0)."""
    if shift <= 0:
        return value << (-shift)
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and (quotient & 1)):
        quotient += 1
    return quotient


def sat(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def usat(value, bits):
    return max(0, min((1 << bits) - 1, value))


def narrow(value, shift, bits):
    return sat(rhe(value, shift), bits)


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


# basis generator

def basis_terms(sample):
    """Odd-order terms (x, x|x|^2, x|x|^4) of one Q1.15 sample, each Q1.15."""
    xi, xq = sample
    power = usat(rhe(xi * xi + xq * xq, 15), 17)
    t3 = (narrow(xi * power, 15, 16), narrow(xq * power, 15, 16))
    t5 = (narrow(t3[0] * power, 15, 16), narrow(t3[1] * power, 15, 16))
    return [(xi, xq), t3, t5]


def basis_vector(terms_by_sample, n):
    """18 terms for update n: index 6*order + tap, tap m holds sample n - m."""
    vector = []
    for order in range(ORDERS):
        for tap in range(TAPS):
            vector.append(terms_by_sample(n - tap)[order])
    return vector


# reciprocal: table seed and two Newton steps

SEED = [round(1024 / (1 + (index + 0.5) / 64)) for index in range(64)]


def reciprocal(alpha):
    """alpha is unsigned Q12.20. Returns (y, exponent) with 1/alpha ~ y * 2^-20 * 2^-exponent."""
    alpha = max(alpha, 1)
    length = alpha.bit_length()
    if length >= 20:
        mantissa = alpha >> (length - 20)
    else:
        mantissa = alpha << (20 - length)
    exponent = length - 21
    y = SEED[(mantissa >> 13) & 63] << 10
    for _ in range(2):
        t = rhe(mantissa * y, 19)
        z = (2 << 20) - t
        y = usat(rhe(y * z, 20), 21)
    return y, exponent


def scale_by_reciprocal(value, recip, bits, negate=False):
    y, exponent = recip
    product = value * y
    if negate:
        product = -product
    return sat(rhe(product, 20 + exponent), bits)


# bank layout

def lane_layout(lanes):
    """For each lane, the list of slots; a slot is (row, column, row_start). Address = slot index."""
    layout = []
    for stream_a, stream_b in STREAMS[lanes]:
        words = []
        for rows in (stream_a, stream_b):
            sequence = []
            for row in rows:
                for column in range(row + 1, TERMS + 1):
                    sequence.append((row, column, column == row + 1))
            words.append(sequence)
        slots = []
        for index in range(len(words[0]) + len(words[1])):
            slots.append(words[index % 2][index // 2])
        layout.append(slots)
    return layout


class Engine:
    """State that persists across blocks: factor, weights, diagonal, bins, block count, coefficients sent
    and whether the last block held them."""

    def __init__(self, lanes=2):
        self.lanes = lanes
        self.layout = lane_layout(lanes)
        self.unit = {}
        self.weight = [(0, 0)] * TERMS
        self.diagonal = [0] * TERMS
        self.bins = [(0, 0, 0)] * BINS
        self.bin_overflow = False
        self.initialized = False
        self.blocks = 0
        self.sent_coefficients = []
        self.coefficients_held = False

    # binning

    def bin_block(self, reference, observation):
        for n in range(BLOCK):
            ri, rq = reference[n]
            oi, oq = observation[n]
            power = min(ri * ri + rq * rq, (1 << 30) - 1)
            index = (power >> 24) & 63
            real = narrow(oi * ri + oq * rq, 18, 15)
            imag = narrow(oq * ri - oi * rq, 18, 15)
            sum_re, sum_im, count = self.bins[index]
            if count >= COUNT_LIMIT:
                self.bin_overflow = True
                continue
            self.bins[index] = (sum_re + real, sum_im + imag, count + 1)

    def bin_words(self):
        words = []
        for sum_re, sum_im, count in self.bins:
            words.append(((sum_re & 0x3FFFFFF) << 38) | ((sum_im & 0x3FFFFFF) << 12) | count)
        return words

    # adaptation

    def initialize(self, d_init):
        for i in range(TERMS):
            for j in range(i + 1, TERMS):
                self.unit[(i, j)] = (0, 0)
        self.weight = [(0, 0)] * TERMS
        self.diagonal = [d_init] * TERMS
        self.initialized = True

    def word(self, row, column):
        if column == WEIGHT_COLUMN:
            return self.weight[row]
        return self.unit[(row, column)]

    def store(self, row, column, value):
        if column == WEIGHT_COLUMN:
            self.weight[row] = value
        else:
            self.unit[(row, column)] = value

    def inner_products(self, basis):
        """Column sums over the stored words with the next sample's terms (rounded products, exact sums)."""
        sums = [[0, 0] for _ in range(TERMS + 1)]
        for row in range(TERMS):
            for column in range(row + 1, TERMS + 1):
                product = cmul(self.word(row, column), basis[row])
                sums[column][0] += rhe(product[0], 12)
                sums[column][1] += rhe(product[1], 12)
        return sums

    def update(self, sums, basis, desired, lam):
        """One inverse QR-RLS update (square-root-free, U D U^H form of the inverse correlation)."""
        g = []
        for j in range(TERMS):
            g.append((sat(sums[j][0] + (basis[j][0] << 4), 24), sat(sums[j][1] + (basis[j][1] << 4), 24)))
        error = (sat((desired[0] << 4) - sums[WEIGHT_COLUMN][0], 24),
                 sat((desired[1] << 4) - sums[WEIGHT_COLUMN][1], 24))

        alpha = [lam << 4]
        for j in range(TERMS):
            q = usat(rhe(g[j][0] * g[j][0] + g[j][1] * g[j][1], 22), 24)
            s = usat(rhe(self.diagonal[j] * q, 16), 32)
            alpha.append(usat(alpha[j] + s, 32))
        recips = [reciprocal(a) for a in alpha]
        y_lam, e_lam = recips[0]
        inverse_lambda = usat(rhe(y_lam << 20, 20 + e_lam), 22)

        p = [None] * (TERMS + 1)
        v = [None] * TERMS
        for j in range(TERMS):
            p[j] = (scale_by_reciprocal(g[j][0], recips[j], 24, True),
                    scale_by_reciprocal(g[j][1], recips[j], 24, True))
            v[j] = (narrow(self.diagonal[j] * g[j][0], 25, 24),
                    narrow(-self.diagonal[j] * g[j][1], 25, 24))
        p[WEIGHT_COLUMN] = (scale_by_reciprocal(error[0], recips[TERMS], 24),
                            scale_by_reciprocal(error[1], recips[TERMS], 24))

        new_diagonal = []
        for j in range(TERMS):
            y, exponent = recips[j + 1]
            ratio = usat(rhe(alpha[j] * y, 20 + exponent), 21)
            scaled = usat(rhe(self.diagonal[j] * ratio, 20), 32)
            new_diagonal.append(usat(rhe(scaled * inverse_lambda, 20), 32))

        for row in range(TERMS):
            b = v[row]
            for column in range(row + 1, TERMS + 1):
                old = self.word(row, column)
                product = cmul(b, p[column])
                new = (narrow((old[0] << 17) + product[0], 17, 20),
                       narrow((old[1] << 17) + product[1], 17, 20))
                if column < TERMS:
                    product = cmul(old, v[column])
                    b = (narrow((b[0] << 16) + product[0], 16, 24),
                         narrow((b[1] << 16) + product[1], 16, 24))
                self.store(row, column, new)
        self.diagonal = new_diagonal
        return {"g": g, "error": error, "alpha": alpha, "p": p, "v": v}

    def adapt_block(self, reference, observation, lam, d_init, initialize, hold_coefficients=False):
        if initialize or not self.initialized:
            self.initialize(d_init)
        terms = [basis_terms(sample) for sample in reference]

        def terms_by_sample(n):
            if 0 <= n < BLOCK:
                return terms[n]
            return [(0, 0)] * ORDERS

        trace = []
        sums = self.inner_products(basis_vector(terms_by_sample, FIRST_UPDATE))
        for n in range(FIRST_UPDATE, BLOCK):
            basis = basis_vector(terms_by_sample, n)
            trace.append(self.update(sums, basis, observation[n], lam))
            sums = self.inner_products(basis_vector(terms_by_sample, n + 1))

        # a block started with CONTROL[1] set ends as any other but sends nothing to the actuator
        self.blocks = (self.blocks + 1) & 0xFFFF
        self.sent_coefficients = [] if hold_coefficients else self.coefficients()
        self.coefficients_held = hold_coefficients
        return trace

    def coefficients(self):
        return [(narrow(w[0], 2, 16), narrow(w[1], 2, 16)) for w in self.weight]

    def bank_words(self):
        """Each lane's bank contents by address: 48-bit words, real part in bits 39:20, imaginary in 19:0."""
        banks = []
        for slots in self.layout:
            words = []
            for row, column, _ in slots:
                value = self.word(row, column)
                words.append(((value[0] & 0xFFFFF) << 20) | (value[1] & 0xFFFFF))
            banks.append(words)
        return banks
