import json
from pathlib import Path

import numpy as np

Z = 128
ROWS = 21
COLUMNS = 135
PAYLOAD_COLUMNS = 114
N = Z * COLUMNS
BF_LAG = 4
BF_MAX_ITER = 4
MAX_ITER = 8

MATRIX_PATH = Path(__file__).resolve().parent / "matrix.json"
INDEX = np.arange(Z)


class Matrix:
    def __init__(self, path=MATRIX_PATH):
        data = json.loads(Path(path).read_text())
        self.layers = [[(int(j), int(s)) for j, s in layer] for layer in data["layers"]]
        self.columns = [[] for _ in range(COLUMNS)]
        for r, layer in enumerate(self.layers):
            for j, s in layer:
                self.columns[j].append((r, s))
        self.layer_columns = [np.array([j for j, _ in layer]) for layer in self.layers]
        # bit index (column, position) of check i on each circulant of a layer
        self.layer_gather = [np.array([(INDEX + s) % Z for _, s in layer]) for layer in self.layers]
        self.payload_shifts = [[(j, s) for j, s in layer if j < PAYLOAD_COLUMNS] for layer in self.layers]

    def schedule_layers(self):
        return [[j for j, _ in layer] for layer in self.layers]


_matrix = None


def matrix():
    global _matrix
    if _matrix is None:
        _matrix = Matrix()
    return _matrix


def syndrome(bits, m=None):
    m = m or matrix()
    words = bits.reshape(COLUMNS, Z)
    result = np.zeros((ROWS, Z), dtype=np.uint8)
    for r, layer in enumerate(m.layers):
        for j, s in layer:
            result[r] ^= words[j][(INDEX + s) % Z]
    return result


def encode(payload, m=None):
    m = m or matrix()
    words = np.zeros((COLUMNS, Z), dtype=np.uint8)
    words[:PAYLOAD_COLUMNS] = payload.reshape(PAYLOAD_COLUMNS, Z)

    # accumulator over the bidiagonal parity
    running = np.zeros(Z, dtype=np.uint8)
    for r, layer in enumerate(m.payload_shifts):
        for j, s in layer:
            running ^= words[j][(INDEX + s) % Z]
        words[PAYLOAD_COLUMNS + r] = running
    return words.reshape(N)


def hard(values):
    return (values < 0).astype(np.uint8)


class BfResult:
    def __init__(self, success, iterations, bits):
        self.success = success
        self.iterations = iterations
        self.bits = bits


def predecode(llr, threshold, limit, m=None):
    m = m or matrix()
    threshold = max(1, threshold)
    bits = hard(llr).reshape(COLUMNS, Z).copy()
    weak = (np.abs(llr.astype(int)) <= limit).reshape(COLUMNS, Z)
    s = syndrome(bits.reshape(N), m)
    if not s.any():
        return BfResult(True, 0, bits.reshape(N))

    for iteration in range(1, BF_MAX_ITER + 1):
        pending = []
        for j in range(COLUMNS):
            # flips of columns j - BF_LAG and older reach S before column j counts
            while pending and pending[0][0] <= j - BF_LAG:
                apply_flips(s, m.columns[pending[0][0]], pending.pop(0)[1])
            count = np.zeros(Z, dtype=int)
            for r, shift in m.columns[j]:
                count += s[r][(INDEX - shift) % Z]
            flips = ((count >= threshold) & weak[j]).astype(np.uint8)
            if flips.any():
                bits[j] ^= flips
                pending.append((j, flips))
        for j, flips in pending:
            apply_flips(s, m.columns[j], flips)
        if not s.any():
            return BfResult(True, iteration, bits.reshape(N))
    return BfResult(False, BF_MAX_ITER, bits.reshape(N))


def apply_flips(s, circulants, flips):
    for r, shift in circulants:
        s[r][(INDEX - shift) % Z] ^= flips


def norm(m):
    return m - (m >> 2)


class EngineRun:
    def __init__(self, zero_syndrome, settled, bits):
        self.zero_syndrome = zero_syndrome
        self.settled = settled
        self.bits = bits

    def iterations_to_zero_syndrome(self):
        return first_true(self.zero_syndrome)

    def iterations_to_settled(self):
        return first_true(self.settled)


def first_true(flags):
    for i, flag in enumerate(flags):
        if flag:
            return i + 1
    return None


# An iteration is settled when every check reads even parity and no write-back changes a
# sign. The engine stops at the first zero syndrome of the hard decisions. The kinds e and h
# were chosen by the first settled iteration, and until_settled keeps that choice for them.
def min_sum(llr, iterations=MAX_ITER, m=None, until_settled=False):
    m = m or matrix()
    posterior = llr.astype(np.int16).reshape(COLUMNS, Z).copy()
    messages = [np.zeros((len(layer), Z), dtype=np.int16) for layer in m.layers]
    zero_syndrome = []
    settled = []
    decisions = []

    for _ in range(iterations):
        even = True
        unchanged = True
        for r in range(ROWS):
            columns = m.layer_columns[r]
            gather = m.layer_gather[r]
            read = posterior[columns[:, None], gather]
            if np.bitwise_xor.reduce(hard(read), axis=0).any():
                even = False

            q = np.clip(read - messages[r], -31, 31)
            magnitude = np.minimum(np.abs(q), 15)
            index = np.argmin(magnitude, axis=0)
            min1 = magnitude[index, INDEX]
            masked = magnitude.copy()
            masked[index, INDEX] = 15
            min2 = masked.min(axis=0)
            sign = hard(q)
            product = np.bitwise_xor.reduce(sign, axis=0)

            k = np.arange(len(columns))[:, None]
            chosen = np.where(k == index[None, :], min2[None, :], min1[None, :])
            value = norm(chosen).astype(np.int16)
            negative = (product[None, :] ^ sign).astype(bool)
            update = np.where(negative, -value, value)
            written = np.clip(q + update, -31, 31)

            if (hard(written) != hard(read)).any():
                unchanged = False
            messages[r] = update
            posterior[columns[:, None], gather] = written

        bits = hard(posterior).reshape(N)
        decisions.append(bits)
        zero_syndrome.append(not syndrome(bits, m).any())
        settled.append(even and unchanged)
        stop = settled if until_settled else zero_syndrome
        if stop[-1]:
            break
    return EngineRun(zero_syndrome, settled, decisions)


KINDS = "cbehl"


def make_codeword(seed, index, kind, threshold=3, limit=2, iter_limit=MAX_ITER, m=None, attempts=200):
    m = m or matrix()
    weight = np.array([len(m.columns[j]) for j in range(COLUMNS)])
    strong_columns = np.nonzero(weight >= max(1, threshold))[0]
    strong_columns = strong_columns[strong_columns < PAYLOAD_COLUMNS]

    for attempt in range(attempts):
        rng = np.random.default_rng([seed, index, attempt])
        payload = rng.integers(0, 2, PAYLOAD_COLUMNS * Z, dtype=np.uint8)
        bits = encode(payload, m)
        sign = 1 - 2 * bits.astype(int)

        low = min(limit + 1, 7)
        magnitude = rng.integers(low, 8, N)
        errors = np.zeros(N, dtype=bool)
        if kind == "b":
            count = int(rng.integers(2, 13))
            columns = rng.choice(strong_columns, count, replace=False)
            where = columns * Z + rng.integers(0, Z, count)
            errors[where] = True
            magnitude[where] = rng.integers(max(1, min(limit, 1)), max(limit, 1) + 1, count)
        elif kind in ("e", "l"):
            count = int(rng.integers(40, 120))
            where = rng.choice(N, count, replace=False)
            errors[where] = True
            magnitude[where] = rng.integers(low, min(low + 2, 8) + 1, count)
        elif kind == "h":
            count = 1800
            where = rng.choice(N, count, replace=False)
            errors[where] = True
            magnitude[where] = rng.integers(4, 8, count)
        elif kind != "c":
            raise ValueError(f"unknown kind {kind}")

        llr = np.where(errors, -sign, sign) * magnitude
        llr = np.clip(llr, -8, 7).astype(np.int8)

        bf = predecode(llr, threshold, limit, m)
        if kind == "c":
            if bf.success and bf.iterations == 0:
                return llr, bits
            continue
        if kind == "b":
            if bf.success and bf.iterations > 0:
                return llr, bits
            continue
        if bf.success:
            continue
        if kind == "l":
            run = min_sum(llr, iter_limit, m)
            if (run.iterations_to_zero_syndrome() == iter_limit and not any(run.settled)
                    and np.array_equal(run.bits[-1], bits)):
                return llr, bits
            continue
        run = min_sum(llr, iter_limit, m, until_settled=True)
        done = run.iterations_to_settled()
        if kind == "e" and done is not None and np.array_equal(run.bits[-1], bits):
            return llr, bits
        if kind == "h" and done is None:
            return llr, bits
    raise RuntimeError(f"no codeword of kind {kind} for seed {seed} index {index}")
