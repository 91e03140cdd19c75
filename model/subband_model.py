#!/usr/bin/env python3
"""Bit-exact reference model of the subband convolver.

Usage:
  python3 model/subband_model.py --self-test            check the model against numpy and the specification
  python3 model/subband_model.py --self-test --corrupt prototype|twiddle|rounding
                                                         the same with one deliberate fault, which must fail
  python3 model/subband_model.py --bank-delay           bank delay B and latency from the register-free bank
  python3 model/subband_model.py tests/cases/NAME.json  run one case and print its rounding statistics
  python3 model/subband_model.py --pages 8 tests/eight_pages/cases/NAME.json
                                                         the same for a slice of eight pages (revision 2.0)

Complex values are numpy int64 arrays whose last axis holds (I, Q).
"""

import argparse
import collections
import json
import pathlib
import sys

import numpy as np

MODEL_DIRECTORY = pathlib.Path(__file__).resolve().parent

BANDS = 16
PROTOTYPE_LENGTH = 48
TAP_UNITY = 256
TAP_MINIMUM = -512
TAP_MAXIMUM = 511
INPUT_MINIMUM = -2048
INPUT_MAXIMUM = 2047
MAXIMUM_DELAY = 127
FLUSH_BLOCKS = 2
SWAP_SPACING = 32

# tap pages of a slice: four in revision 1.1, eight in revision 2.0. Only the case
# description depends on it, not the arithmetic.
PAGES = 4
PAGE_COUNTS = {4: "1.1", 8: "2.0"}

# figures fixed by the specification
BANK_DELAY = 62
PIPELINE_STAGES = 33
COLLECTION_CYCLES = 30
PINS_OFFSET = COLLECTION_CYCLES + PIPELINE_STAGES


def load_prototype(path=MODEL_DIRECTORY / "prototype.txt"):
    values = []
    for line in path.read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            values.append(int(line))
    if len(values) != PROTOTYPE_LENGTH:
        raise ValueError(f"{path}: {len(values)} coefficients, expected {PROTOTYPE_LENGTH}")
    return np.array(values, dtype=np.int64)


def twiddle(exponent):
    angle = 2 * np.pi * exponent / BANDS
    return (int(round(4096 * np.cos(angle))), -int(round(4096 * np.sin(angle))))


PROTOTYPE = load_prototype()
TWIDDLES = [twiddle(exponent) for exponent in range(10)]
ROUND_HALF_TO_EVEN = True

# rounding ties and saturations per stage, for the case statistics
events = collections.Counter()


# Rounding and saturation

def rnd(value, shift):
    value = np.asarray(value, dtype=np.int64)
    if shift == 0:
        return value
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    tie_step = (quotient & 1) if ROUND_HALF_TO_EVEN else 1
    return quotient + (remainder > half) + np.where(remainder == half, tie_step, 0)


def sat(value, width):
    return np.clip(value, -(1 << (width - 1)), (1 << (width - 1)) - 1)


def round_saturate(value, width, shift, stage=None):
    """R_width,shift of the specification, per component."""
    value = np.asarray(value, dtype=np.int64)
    rounded = rnd(value, shift)
    result = sat(rounded, width)
    if stage is not None:
        if shift > 0:
            remainder = value - ((value >> shift) << shift)
            events[stage, "tie"] += int(np.count_nonzero(remainder == 1 << (shift - 1)))
        events[stage, "saturation"] += int(np.count_nonzero(result != rounded))
    return result


def saturate(value, width, stage):
    result = sat(value, width)
    events[stage, "saturation"] += int(np.count_nonzero(result != value))
    return result


# Complex helpers

def rotate(value, quarter_turns):
    """value * j**quarter_turns, exact."""
    real = value[..., 0]
    imaginary = value[..., 1]
    turns = quarter_turns % 4
    if turns == 0:
        return value
    if turns == 1:
        return np.stack([-imaginary, real], axis=-1)
    if turns == 2:
        return -value
    return np.stack([imaginary, -real], axis=-1)


def multiply(value, factor):
    factor = np.asarray(factor, dtype=np.int64)
    a, b = value[..., 0], value[..., 1]
    c, d = factor[..., 0], factor[..., 1]
    return np.stack([a * c - b * d, a * d + b * c], axis=-1)


def conjugate(value):
    return (value[0], -value[1])


# Analysis bank

def analysis_filter(x):
    """x: (samples, 2), a multiple of 16 long. Returns u: (blocks, 16, 2)."""
    padded = np.concatenate([np.zeros((2 * BANDS, 2), dtype=np.int64), x])
    frames = padded.reshape(-1, BANDS, 2)
    current, previous, oldest = frames[2:], frames[1:-1], frames[:-2]
    branch = np.arange(BANDS)
    h_current = PROTOTYPE[15 - branch][:, None]
    h_previous = PROTOTYPE[31 - branch][:, None]
    h_oldest = PROTOTYPE[47 - branch][:, None]
    total = h_current * current + h_previous * previous + h_oldest * oldest
    return round_saturate(total, 14, 10, "analysis filter")


def forward_fft(u):
    """Radix-2**2 decimation in frequency. Returns X: (blocks, 16, 2) by band."""
    X = np.zeros_like(u)
    for k1 in (0, 1):
        f1 = round_saturate(u[:, 0:8] + rotate(u[:, 8:16], 2 * k1), 14, 1, "forward stage 1")
        for k2 in (0, 1):
            f2 = round_saturate(f1[:, 0:4] + rotate(f1[:, 4:8], 3 * k1 + 2 * k2), 14, 1, "forward stage 2")
            factors = [TWIDDLES[p * (k1 + 2 * k2)] for p in range(4)]
            g = round_saturate(multiply(f2, factors), 14, 12, "forward stage 3 (twiddle)")
            for k3a in (0, 1):
                f3 = round_saturate(g[:, 0:2] + rotate(g[:, 2:4], 2 * k3a), 14, 1, "forward stage 4")
                for k3b in (0, 1):
                    band = k1 + 2 * k2 + 4 * k3a + 8 * k3b
                    X[:, band] = round_saturate(f3[:, 0] + rotate(f3[:, 1], 3 * k3a + 2 * k3b),
                                                14, 1, "forward stage 5")
    return X


# Delay line and subband FIR

class Page:
    def __init__(self, delay, own, lower, upper):
        self.delay = delay
        self.own = np.asarray(own, dtype=np.int64)
        self.lower = np.asarray(lower, dtype=np.int64)
        self.upper = np.asarray(upper, dtype=np.int64)


def identity_page(own_taps, delay=0):
    own = np.zeros((BANDS, own_taps, 2), dtype=np.int64)
    own[:, 0, 0] = TAP_UNITY
    zero = np.zeros((BANDS, 2), dtype=np.int64)
    return Page(delay, own, zero, zero)


def delayed(X, blocks, delay):
    """Z[n] = X[n - D] if n - D >= 2, else 0, for every n in blocks."""
    source = np.asarray(blocks) - delay
    valid = source >= FLUSH_BLOCKS
    Z = np.zeros((len(source), BANDS, 2), dtype=np.int64)
    Z[valid] = X[source[valid]]
    return Z


def page_schedule(blocks, swaps, own_taps):
    """Active page of every block, -1 for none. A swap committed at block m takes
    effect at block m + OWN_TAPS - 1."""
    schedule = np.full(blocks, -1)
    for block, page in sorted(swaps):
        schedule[block + own_taps - 1:] = page
    return schedule


def subband_fir(X, pages, schedule, own_taps):
    Y = np.zeros_like(X)
    for page_index in sorted(set(schedule.tolist()) - {-1}):
        page = pages[page_index]
        selected = np.flatnonzero(schedule == page_index)
        total = np.zeros((len(selected), BANDS, 2), dtype=np.int64)

        # own lags
        for lag in range(own_taps):
            total += multiply(delayed(X, selected - lag, page.delay), page.own[:, lag])

        # leakage from both neighbours at lag 1, bands wrapping
        lag_one = delayed(X, selected - 1, page.delay)
        total += multiply(np.roll(lag_one, 1, axis=1), page.lower)
        total += multiply(np.roll(lag_one, -1, axis=1), page.upper)

        Y[selected] = round_saturate(total, 14, 8, "subband FIR")
    return Y


# Synthesis bank

def inverse_fft(Y):
    """Radix-2**2 decimation in time. Y by band, returns w: (blocks, 16, 2) by output slot q."""
    w = np.zeros_like(Y)
    for n1 in (0, 1):
        a = Y[:, 0:8] + rotate(Y[:, 8:16], 2 * n1)
        assert a.min() >= -(1 << 14) and a.max() < (1 << 14), "inverse stage 1 must be exact in 15 bits"
        for n2 in (0, 1):
            b = saturate(a[:, 0:4] + rotate(a[:, 4:8], n1 + 2 * n2), 15, "inverse stage 2")
            factors = [conjugate(TWIDDLES[(n1 + 2 * n2) * k3]) for k3 in range(4)]
            g = round_saturate(multiply(b, factors), 15, 12, "inverse stage 3 (twiddle)")
            for n3a in (0, 1):
                c = round_saturate(g[:, 0:2] + rotate(g[:, 2:4], 2 * n3a), 15, 1, "inverse stage 4")
                for n3b in (0, 1):
                    q = n1 + 2 * n2 + 4 * n3a + 8 * n3b
                    w[:, q] = round_saturate(c[:, 0] + rotate(c[:, 1], n3a + 2 * n3b), 15, 1, "inverse stage 5")
    return w


def synthesis_filter(w):
    """y[16n+q] from w_q[n], w_q[n-1] and w_q[n-2]. Returns (samples, 2)."""
    padded = np.concatenate([np.zeros((2, BANDS, 2), dtype=np.int64), w])
    current, previous, oldest = padded[2:], padded[1:-1], padded[:-2]
    slot = np.arange(BANDS)
    total = (PROTOTYPE[slot][:, None] * current
             + PROTOTYPE[slot + 16][:, None] * previous
             + PROTOTYPE[slot + 32][:, None] * oldest)
    return round_saturate(total, 14, 9, "synthesis filter").reshape(-1, 2)


# Whole block

def convolver(x, pages, swaps, own_taps, schedule=None):
    """Output y[j] for every input x[j], with zero state before x[0]."""
    samples = len(x)
    blocks = -(-samples // BANDS)
    x = np.concatenate([np.asarray(x, dtype=np.int64),
                        np.zeros((blocks * BANDS - samples, 2), dtype=np.int64)])
    if schedule is None:
        schedule = page_schedule(blocks, swaps, own_taps)
    X = forward_fft(analysis_filter(x))
    Y = subband_fir(X, pages, schedule, own_taps)
    return synthesis_filter(inverse_fft(Y))[:samples]


# Register-free bank

def forward_cycle(block, slot):
    """Slot s of a block leaves the register-free forward FFT once the block's
    sixteenth input x[16n+15] has entered."""
    return BANDS * block + BANDS - 1 + slot


def inverse_cycle(block, q):
    """Output q of a block leaves the register-free inverse FFT once the block's
    last slot has arrived from the forward FFT, the FIR adding no cycle."""
    return forward_cycle(block, BANDS - 1) + q


def register_free_output(x, delay, own_taps=4):
    """Output stream of the bank with every pipeline register removed, identity taps
    and bulk delay D, indexed by cycle. x[t] enters in cycle t."""
    blocks = len(x) // BANDS
    schedule = np.zeros(blocks, dtype=int)
    y = convolver(x, [identity_page(own_taps, delay)], [], own_taps, schedule)

    # the synthesis filter is combinational on inverse output q of block n
    stream = np.zeros((inverse_cycle(blocks, 0), 2), dtype=np.int64)
    for block in range(blocks):
        for q in range(BANDS):
            stream[inverse_cycle(block, q)] = y[BANDS * block + q]
    return stream


def impulse_peak_offset(position, delay, value=(2000, -1000)):
    samples = BANDS * (-(-(position + BANDS * delay + 8 * BANDS) // BANDS))
    x = np.zeros((samples, 2), dtype=np.int64)
    x[position] = value
    stream = register_free_output(x, delay)
    magnitude = (stream.astype(float) ** 2).sum(axis=1)
    peak = int(np.argmax(magnitude))
    ordered = np.sort(magnitude)
    return peak - position, ordered[-1] > ordered[-2]


def bank_delay():
    """B from an impulse in every branch position, at D = 0. All positions must agree."""
    offsets = set()
    for phase in range(BANDS):
        offset, unique = impulse_peak_offset(4 * BANDS + phase, 0)
        if not unique:
            raise RuntimeError(f"impulse at branch {phase}: no single peak")
        offsets.add(offset)
    if len(offsets) != 1:
        raise RuntimeError(f"bank delay depends on the branch: {sorted(offsets)}")
    return offsets.pop()


# Cases

def checked_range(values, low, high, what):
    values = np.asarray(values, dtype=np.int64)
    if values.size and (values.min() < low or values.max() > high):
        raise ValueError(f"{what} out of range [{low}, {high}]")
    return values


def quantize_taps(complex_values):
    pairs = np.stack([np.rint(complex_values.real), np.rint(complex_values.imag)], axis=-1)
    return np.clip(pairs, TAP_MINIMUM, TAP_MAXIMUM).astype(np.int64)


def make_page(description, own_taps, random):
    delay = int(description.get("delay", 0))
    checked_range([delay], 0, MAXIMUM_DELAY, "delay")
    taps = description.get("taps", {"kind": "zero"})
    kind = taps["kind"]
    own = np.zeros((BANDS, own_taps, 2), dtype=np.int64)
    lower = np.zeros((BANDS, 2), dtype=np.int64)
    upper = np.zeros((BANDS, 2), dtype=np.int64)

    if kind == "identity":
        own[:, 0, 0] = TAP_UNITY
    elif kind == "random":
        # multipath channel: each lag weaker than the one before, random phases
        gain = taps["gain"] * TAP_UNITY
        lag_gain = gain * taps["decay"] ** np.arange(own_taps)
        magnitude = lag_gain * random.uniform(0.5, 1.0, (BANDS, own_taps))
        phase = random.uniform(0, 2 * np.pi, (BANDS, own_taps))
        own = quantize_taps(magnitude * np.exp(1j * phase))
        leakage = taps["leakage"] * TAP_UNITY
        for pair in (lower, upper):
            magnitude = random.uniform(0, leakage, BANDS)
            phase = random.uniform(0, 2 * np.pi, BANDS)
            pair[:] = quantize_taps(magnitude * np.exp(1j * phase))
    elif kind == "choices":
        values = np.asarray(taps["values"], dtype=np.int64)
        own = random.choice(values, (BANDS, own_taps, 2))
        lower[:] = random.choice(values, (BANDS, 2))
        upper[:] = random.choice(values, (BANDS, 2))
    elif kind == "chirp":
        # Matched to the periodic chirp input: every band comes out with equal I and Q
        # of the given sign, so both components of the inverse FFT reach their limits.
        signs = np.array([1 if sign == "+" else -1 for sign in taps["signs"]])
        band = np.arange(BANDS)
        matched = taps["magnitude"] * signs * np.exp(1j * np.pi * band ** 2 / BANDS)
        own = quantize_taps(np.repeat(matched[:, None], own_taps, axis=1))
    elif kind != "zero":
        raise ValueError(f"unknown tap kind {kind}")

    for band_text, fields in taps.get("bands", {}).items():
        band = int(band_text)
        if "own" in fields:
            own[band] = 0
            own[band, :len(fields["own"])] = fields["own"]
        if "lower" in fields:
            lower[band] = fields["lower"]
        if "upper" in fields:
            upper[band] = fields["upper"]

    for values, what in ((own, "own tap"), (lower, "lower tap"), (upper, "upper tap")):
        checked_range(values, TAP_MINIMUM, TAP_MAXIMUM, what)
    return Page(delay, own, lower, upper)


def clip_input(values):
    return np.clip(np.rint(values), INPUT_MINIMUM, INPUT_MAXIMUM).astype(np.int64)


def make_segment(description, random):
    length = int(description["samples"])
    kind = description["kind"]
    x = np.zeros((length, 2), dtype=np.int64)
    time = np.arange(length)
    keep = None

    if kind == "random":
        x = clip_input(random.normal(0, description["rms"], (length, 2)))
    elif kind == "full_scale":
        x = random.choice(np.array([INPUT_MINIMUM, INPUT_MAXIMUM]), (length, 2))
    elif kind == "ties":
        # multiples of 512 make every analysis sum a multiple of 512, so half of them are ties
        x = 512 * random.integers(-4, 4, (length, 2))
    elif kind == "impulse":
        keep = int(description["position"])
        x[keep] = description["value"]
    elif kind == "tones":
        signal = np.zeros(length, dtype=complex)
        for tone in description["tones"]:
            frequency = (tone["band"] + tone.get("offset", 0.0)) / BANDS
            phase = np.radians(tone.get("phase_degrees", 0.0))
            signal += tone["amplitude"] * np.exp(1j * (2 * np.pi * frequency * time + phase))
        x = clip_input(np.stack([signal.real, signal.imag], axis=-1))
    elif kind == "chirp":
        signal = description["amplitude"] * np.exp(1j * np.pi * time ** 2 / BANDS)
        x = clip_input(np.stack([signal.real, signal.imag], axis=-1))
    elif kind != "zero":
        raise ValueError(f"unknown input kind {kind}")

    # gaps: in_valid low, the sample counts as zero
    valid = random.random(length) >= description.get("gap_fraction", 0.0)
    if keep is not None:
        valid[keep] = True
    x[~valid] = 0
    checked_range(x, INPUT_MINIMUM, INPUT_MAXIMUM, "input sample")
    return x, valid, keep


class Case:
    """A case for a slice of `pages` tap pages. The description is read from `path`
    unless it is given."""

    def __init__(self, path, pages=PAGES, description=None):
        path = pathlib.Path(path)
        if pages not in PAGE_COUNTS:
            raise ValueError(f"{pages} pages: a slice holds " + " or ".join(map(str, PAGE_COUNTS)))
        if description is None:
            description = json.loads(path.read_text())
        self.name = path.stem
        self.page_count = pages
        self.description = description.get("description", "")
        self.own_taps = int(description["own_taps"])
        if not 3 <= self.own_taps <= 5:
            raise ValueError(f"{path}: own_taps must be 3 to 5")
        seed = int(description["seed"])

        # input
        samples, valids, impulses = [], [], []
        start = 0
        for index, segment in enumerate(description["input"]):
            x, valid, impulse = make_segment(segment, np.random.default_rng([seed, 1, index]))
            samples.append(x)
            valids.append(valid)
            if impulse is not None:
                impulses.append(start + impulse)
            start += len(x)
        self.x = np.concatenate(samples)
        self.valid = np.concatenate(valids)
        self.samples = len(self.x)
        if self.samples != int(description["samples"]):
            raise ValueError(f"{path}: segments hold {self.samples} samples, not {description['samples']}")
        self.impulse = impulses[0] if len(impulses) == 1 else None

        # pages, the unlisted ones with zero taps at D = 0
        listed = description["pages"]
        if len(listed) > pages:
            raise ValueError(f"{path}: more than {pages} pages")
        self.listed_pages = len(listed)
        self.pages = [make_page(listed[index] if index < len(listed) else {}, self.own_taps,
                                np.random.default_rng([seed, 2, index]))
                      for index in range(pages)]

        # swaps
        self.swaps = [(int(swap["block"]), int(swap["page"])) for swap in description["swaps"]]
        blocks = -(-self.samples // BANDS)
        active = None
        for index, (block, page) in enumerate(self.swaps):
            if index and block - self.swaps[index - 1][0] < SWAP_SPACING:
                raise ValueError(f"{path}: swaps less than {SWAP_SPACING} blocks apart")
            if block < 0 or block + self.own_taps - 1 >= blocks:
                raise ValueError(f"{path}: swap at block {block} does not take effect inside the case")
            if not 0 <= page < pages or page == active:
                raise ValueError(f"{path}: swap to page {page} would be refused")
            active = page

    def run(self):
        events.clear()
        return convolver(self.x, self.pages, self.swaps, self.own_taps)

    def first_compared(self):
        return BANDS * (self.own_taps + 3)

    def active_delay_at(self, block):
        schedule = page_schedule(block + 1, self.swaps, self.own_taps)
        page = schedule[block]
        return None if page < 0 else self.pages[page].delay


def statistics_table():
    stages = sorted({stage for stage, _ in events})
    lines = [f"  {'stage':28s} {'ties':>8s} {'saturations':>12s}"]
    for stage in stages:
        lines.append(f"  {stage:28s} {events[stage, 'tie']:8d} {events[stage, 'saturation']:12d}")
    return "\n".join(lines)


def describe_case(path, pages=PAGES):
    case = Case(path, pages)
    y = case.run()
    print(f"{case.name}: {case.description}")
    print(f"  {case.samples} samples, OWN_TAPS {case.own_taps}, swaps "
          + ", ".join(f"page {page} (D {case.pages[page].delay}) at block {block}" for block, page in case.swaps))
    print(f"  input valid in {np.count_nonzero(case.valid)} of {case.samples} cycles, "
          f"largest output component {np.abs(y[case.first_compared():]).max()} from y[{case.first_compared()}] on")
    if case.impulse is not None:
        compared = y[case.first_compared():]
        peak = case.first_compared() + int(np.argmax((compared.astype(float) ** 2).sum(axis=1)))
        print(f"  impulse x[{case.impulse}], output peak y[{peak}], on the pins "
              f"{peak + PINS_OFFSET - case.impulse} cycles after the impulse")
    print(statistics_table())


# Self-test

def numpy_complex(value):
    return value[..., 0] + 1j * value[..., 1]


def floating_point_convolver(x, pages, swaps, own_taps):
    """The same equations without rounding, band by band, for the self-test."""
    samples = len(x)
    blocks = samples // BANDS
    signal = np.concatenate([np.zeros(2 * BANDS), numpy_complex(np.asarray(x, dtype=float))])
    h = PROTOTYPE.astype(float)
    u = np.zeros((blocks, BANDS), dtype=complex)
    for block in range(blocks):
        for p in range(BANDS):
            t = BANDS * block + p + 2 * BANDS
            u[block, p] = (h[15 - p] * signal[t] + h[31 - p] * signal[t - 16] + h[47 - p] * signal[t - 32]) / 1024
    X = np.fft.fft(u, axis=1) / BANDS

    schedule = page_schedule(blocks, swaps, own_taps)
    Y = np.zeros_like(X)
    for block in range(blocks):
        if schedule[block] < 0:
            continue
        page = pages[schedule[block]]
        tap = lambda pair: complex(pair[0], pair[1]) / TAP_UNITY

        def z(band, source_block):
            source = source_block - page.delay
            return X[source, band % BANDS] if source >= FLUSH_BLOCKS else 0

        for band in range(BANDS):
            total = sum(tap(page.own[band, lag]) * z(band, block - lag) for lag in range(own_taps))
            total += tap(page.lower[band]) * z(band - 1, block - 1)
            total += tap(page.upper[band]) * z(band + 1, block - 1)
            Y[block, band] = total

    w = 4 * np.fft.ifft(Y, axis=1)
    y = np.zeros(samples, dtype=complex)
    for block in range(blocks):
        for q in range(BANDS):
            y[BANDS * block + q] = sum(h[q + 16 * age] * w[block - age, q]
                                       for age in range(3) if block - age >= 0) / 512
    return y


def self_test():
    failures = []

    def check(condition, text):
        print(("PASS  " if condition else "FAIL  ") + text)
        if not condition:
            failures.append(text)

    # rnd and sat on known values
    known = [((5, 1), 2), ((7, 1), 4), ((-5, 1), -2), ((-7, 1), -4), ((6, 2), 2), ((10, 2), 2),
             ((-6, 2), -2), ((9, 2), 2), ((11, 2), 3), ((-9, 2), -2), ((-11, 2), -3), ((1234, 0), 1234),
             ((1536, 10), 2), ((2560, 10), 2), ((-1536, 10), -2)]
    check(all(int(rnd(value, shift)) == expected for (value, shift), expected in known),
          "rnd rounds half to even")
    check(int(sat(9000, 14)) == 8191 and int(sat(-9000, 14)) == -8192 and int(sat(-8192, 14)) == -8192,
          "sat clamps to 14 bits")
    check(int(rnd(16383, 1)) == 8192 and int(round_saturate(16383, 14, 1)) == 8191,
          "R_14,1(8191 + 8192): 8191.5 rounds to 8192 and saturates to 8191")
    check(int(round_saturate(-16385, 14, 1)) == -8192 and int(round_saturate(-32768, 15, 1)) == -16384,
          "R at the negative limit")

    # prototype as stated in the specification
    h = PROTOTYPE
    branch_sums = h[0:16] + h[16:32] + h[32:48]
    check(np.array_equal(h, h[::-1]), "prototype is symmetric")
    check(int(h.sum()) == 32260 and int(h.max()) == 2047, "prototype sums to 32,260 with peak 2047")
    check(int(branch_sums.min()) == 1988 and int(branch_sums.max()) == 2051,
          "branch sums from 1,988 to 2,051")
    response = lambda frequency: abs(np.sum(h * np.exp(-2j * np.pi * frequency * np.arange(PROTOTYPE_LENGTH))))
    edge = 20 * np.log10(response(1 / 32) / response(0))
    next_band = 20 * np.log10(response(1 / 16) / response(0))
    check(abs(edge + 5.9) < 0.05 and abs(next_band + 41.7) < 0.05,
          f"prototype response {edge:.2f} dB at the band edge, {next_band:.2f} dB at the next band centre")

    # twiddles
    check(TWIDDLES[0] == (4096, 0) and TWIDDLES[1] == (3784, -1567), "T(0) = (4096, 0), T(1) = (3784, -1567)")

    # Forward FFT against numpy, over the range the analysis filter can reach. The
    # rounding bound adds the half steps of the five stages and the twiddle error.
    random = np.random.default_rng(2024)
    analysis_limit = int(np.max(np.abs(h[0:16]) + np.abs(h[16:32]) + np.abs(h[32:48]))) * 2048 // 1024
    u = random.integers(-analysis_limit, analysis_limit + 1, (4000, BANDS, 2))
    u[0] = 0
    u[0, 3] = (analysis_limit, -analysis_limit)
    u[1] = np.stack([np.full(BANDS, analysis_limit), np.zeros(BANDS, dtype=np.int64)], axis=-1)
    error = np.abs(numpy_complex(forward_fft(u)) - np.fft.fft(numpy_complex(u), axis=1) / BANDS)
    forward_error = float(error.max())
    check(forward_error <= 4.0, f"forward FFT within {forward_error:.2f} LSB of numpy (bound 4)")

    # inverse FFT against numpy, below its saturation
    Y = random.integers(-2800, 2801, (4000, BANDS, 2))
    error = np.abs(numpy_complex(inverse_fft(Y)) - 4 * np.fft.ifft(numpy_complex(Y), axis=1))
    inverse_error = float(error.max())
    check(inverse_error <= 5.0, f"inverse FFT within {inverse_error:.2f} LSB of numpy (bound 5)")

    # bank delay and latency
    try:
        bank = bank_delay()
    except RuntimeError as error:
        bank = str(error)
    check(bank == BANK_DELAY, f"bank delay B = {bank} cycles, specification {BANK_DELAY}")
    offset, unique = impulse_peak_offset(4 * BANDS + 5, MAXIMUM_DELAY)
    check(unique and offset == BANK_DELAY + BANDS * MAXIMUM_DELAY,
          f"register-free peak at D = 127 after {offset} cycles, B + 16 D = {BANK_DELAY + BANDS * MAXIMUM_DELAY}")
    check(inverse_cycle(0, 0) == COLLECTION_CYCLES,
          f"the two collections take {inverse_cycle(0, 0)} cycles, specification {COLLECTION_CYCLES}")
    check(BANK_DELAY + PIPELINE_STAGES == 95 and BANK_DELAY + BANDS * MAXIMUM_DELAY + PIPELINE_STAGES == 2127,
          "latency 95 cycles at D = 0 and 2,127 at D = 127")

    # A slow input through identity taps comes out at S_q S_(15-q) / 2**21 on output
    # phase q, with S the branch sums, which is about 2x. The synthesis filter scales
    # the inverse FFT's rounding error by four, hence the 5 LSB bound.
    x = np.zeros((64 * BANDS, 2), dtype=np.int64)
    x[:, 0] = 1000
    x[:, 1] = -500
    y = convolver(x, [identity_page(4)], [(0, 0)], 4)
    gain = branch_sums * branch_sums[::-1] / 2 ** 21
    expected = np.outer(gain, [1000, -500])
    settled_error = float(np.abs(y[-BANDS:] - expected).max())
    check(settled_error <= 5, f"slow input through identity taps: gain {gain.min():.3f} to {gain.max():.3f}, "
          f"within {settled_error:.2f} LSB")

    # Whole model against floating point, with random taps, leakage, a delay swap and an
    # input well below saturation. Rounding errors grow with the channel gain.
    pages = [make_page({"delay": delay, "taps": {"kind": "random", "gain": 0.9, "decay": 0.6, "leakage": 0.4}},
                       4, np.random.default_rng([7, delay])) for delay in (5, 0, 12)]
    swaps = [(0, 0), (40, 1), (80, 2)]
    x = clip_input(random.normal(0, 300, (120 * BANDS, 2)))
    error = np.abs(numpy_complex(convolver(x, pages, swaps, 4)) - floating_point_convolver(x, pages, swaps, 4))
    whole_error = float(error.max())
    whole_rms = float(np.sqrt(np.mean(error ** 2)))
    check(whole_error <= 12 and whole_rms <= 4,
          f"whole model within {whole_error:.2f} LSB, rms {whole_rms:.2f}, of floating point (bounds 12 and 4)")

    eight_page_checks(check)
    return failures


def self_test_case(pages, listed, swaps, seed=7):
    """A case for the self-test: random taps at the listed delays, random input, and
    SWAP_SPACING blocks after the last swap."""
    blocks = max(block for block, _ in swaps) + SWAP_SPACING
    taps = {"kind": "random", "gain": 0.9, "decay": 0.6, "leakage": 0.4}
    description = {
        "seed": seed, "own_taps": 4, "samples": blocks * BANDS,
        "input": [{"kind": "random", "samples": blocks * BANDS, "rms": 300}],
        "pages": [{"delay": delay, "taps": taps} for delay in listed],
        "swaps": [{"block": block, "page": page} for block, page in swaps],
    }
    return Case("self-test.json", pages, description)


def refused(pages, listed, swaps):
    try:
        self_test_case(pages, listed, swaps)
    except ValueError:
        return True
    return False


def eight_page_checks(check):
    """Revision 2.0: a slice of eight pages, with the arithmetic of four."""
    delays = (6, 2, 9, 0, 12, 4, 15, 7)
    walk = [(0, 3), (32, 4), (64, 3), (96, 4), (128, 5), (160, 6), (192, 7), (224, 0)]
    case = self_test_case(8, delays, walk)
    own_taps = case.own_taps
    schedule = page_schedule(case.samples // BANDS, case.swaps, own_taps)
    check(all(schedule[block + own_taps - 2] != page and schedule[block + own_taps - 1] == page
              for block, page in walk[1:]) and case.active_delay_at(walk[-1][0] + own_taps - 1) == delays[0],
          "eight pages: swaps 3 to 4, 4 to 3, 4 to 7 and 7 to 0 take effect at block m + T - 1")

    # the walk against floating point, as the whole model above
    error = np.abs(numpy_complex(case.run())
                   - floating_point_convolver(case.x, case.pages, case.swaps, own_taps))
    walk_error = float(error.max())
    walk_rms = float(np.sqrt(np.mean(error ** 2)))
    check(walk_error <= 12 and walk_rms <= 4,
          f"eight pages: walk through pages 3, 4, 3, 4 to 7 and 0 within {walk_error:.2f} LSB, "
          f"rms {walk_rms:.2f}, of floating point (bounds 12 and 4)")

    # each page above 3 is its own: read as page p mod 4 the output differs while it is active
    y = case.run()
    aliased = convolver(case.x, case.pages, [(block, page % 4) for block, page in walk], own_taps)
    high = np.repeat(schedule >= 4, BANDS)
    high[:BANDS * (own_taps + 6)] = False
    spans = np.split(np.flatnonzero(high), np.flatnonzero(np.diff(np.flatnonzero(high)) > 1) + 1)
    smallest = min(int(np.abs(y[span] - aliased[span]).max()) for span in spans)
    check(smallest > 100, f"eight pages: pages 4 to 7 are not pages 0 to 3 (output apart by at least "
          f"{smallest} LSB in each of their spans)")

    # four listed pages give the same pages and output with four pages as with eight
    four = [(0, 0), (32, 1), (64, 2), (96, 3), (128, 0)]
    small, large = self_test_case(4, delays[:4], four), self_test_case(8, delays[:4], four)
    same_pages = all(a.delay == b.delay and np.array_equal(a.own, b.own) and np.array_equal(a.lower, b.lower)
                     and np.array_equal(a.upper, b.upper) for a, b in zip(small.pages, large.pages))
    unlisted_zero = all(page.delay == 0 and not page.own.any() and not page.lower.any() and not page.upper.any()
                        for page in large.pages[4:])
    check(len(small.pages) == 4 and len(large.pages) == 8 and same_pages and unlisted_zero
          and np.array_equal(small.run(), large.run()),
          "four listed pages: the same taps, delays and output bit for bit with four pages as with eight")

    # the page count bounds the pages and swaps
    check(not refused(8, delays, [(0, 7), (32, 0)]) and refused(8, delays, [(0, 7), (32, 8)])
          and refused(4, delays[:4], [(0, 3), (32, 4)]) and not refused(4, delays[:4], [(0, 3), (32, 0)]),
          "a swap to page 8 is refused with eight pages, one to page 4 with four, 7 to 0 and 3 to 0 taken")
    check(refused(8, delays + (1,), [(0, 0)]) and refused(4, delays[:5], [(0, 0)])
          and refused(8, delays, [(0, 5), (32, 5)]),
          "nine listed pages are refused with eight, five with four, and a swap from 5 to 5")


def corrupt(what):
    global PROTOTYPE, ROUND_HALF_TO_EVEN
    if what == "prototype":
        PROTOTYPE = PROTOTYPE.copy()
        PROTOTYPE[20] += 1
    elif what == "twiddle":
        real, imaginary = TWIDDLES[3]
        TWIDDLES[3] = (real, imaginary + 64)
    elif what == "rounding":
        ROUND_HALF_TO_EVEN = False


def main():
    parser = argparse.ArgumentParser(description="Reference model of the subband convolver")
    parser.add_argument("case", nargs="*", type=pathlib.Path, help="case files to run")
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--corrupt", choices=["prototype", "twiddle", "rounding"],
                        help="inject one fault before the self-test")
    parser.add_argument("--bank-delay", action="store_true")
    parser.add_argument("--pages", type=int, choices=sorted(PAGE_COUNTS), default=PAGES,
                        help="tap pages of the slice for the cases: 4 (revision 1.1, default) or 8 (2.0)")
    args = parser.parse_args()
    if not (args.case or args.self_test or args.bank_delay):
        parser.error("nothing to do")

    if args.corrupt:
        corrupt(args.corrupt)

    status = 0
    if args.self_test:
        failures = self_test()
        print(f"self-test: {len(failures)} failure(s)")
        status = 1 if failures else 0

    if args.bank_delay:
        bank = bank_delay()
        print(f"bank delay B = {bank} cycles (register-free, identity taps, D = 0)")
        print(f"pins to pins: y[j] {PINS_OFFSET} cycles after x[j]")
        for delay in (0, 127):
            print(f"latency at D = {delay}: B + 16 D + P = {bank + BANDS * delay + PIPELINE_STAGES} cycles")

    for path in args.case:
        describe_case(path, args.pages)
    return status


if __name__ == "__main__":
    sys.exit(main())
