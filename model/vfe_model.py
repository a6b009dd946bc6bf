#!/usr/bin/env python3
"""Bit-exact reference model of the Batur-VFE engine, from tile words to vector words."""

import argparse
import sys

import numpy as np
from numpy.lib.stride_tricks import sliding_window_view

# Tile geometry
FRAMES = 9
LINES = 27
WORDS_PER_LINE = 6
ROWS = 24
TILE_WORDS = FRAMES * LINES * WORDS_PER_LINE
START_TAG = 0x8000

# Correlation grid
PAIRS = 8
LATERAL_LAGS = 20
AXIAL_LAGS = 8
KERNEL_COLUMNS = 8
KERNEL_ROWS = 16
KERNEL_FIRST_LINE = 10
KERNEL_FIRST_ROW = 4
WINDOW_ROWS = 23

RHO_ONE = 1 << 14

VARIANTS = ("base", "final")

# Quality gate of the final revision
SECOND_DISTANCE = 2
RATIO_FRACTION_BITS = 8
RATIO_MAX = (1 << 12) - 1
RATIO_THRESHOLD_MAX = (1 << 12) - 1
ENERGY_FLOOR_MAX = (1 << 22) - 1
REJECT_COUNT_MAX = (1 << 32) - 1

CODE_RATIO_LOW = 1 << 28
CODE_ENERGY_LOW = 1 << 29
CODE_PAIRS_LEFT_OUT = 1 << 30
CODE_MEASURED = 1 << 31
CODE_FLAGS = CODE_RATIO_LOW | CODE_ENERGY_LOW


def tile_tag(frame, line, word):
    start = 1 if (frame, line, word) == (0, 0, 0) else 0
    return (start << 15) | (frame << 8) | (line << 3) | word


TAGS = [tile_tag(frame, line, word)
        for frame in range(FRAMES)
        for line in range(LINES)
        for word in range(WORDS_PER_LINE)]


def pack_tile(samples):
    """Samples indexed [frame][line][row] as signed 8-bit, to the 1,458 words in stream order."""
    samples = np.asarray(samples, dtype=np.int64)
    assert samples.shape == (FRAMES, LINES, ROWS)
    assert samples.min() >= -128 and samples.max() <= 127
    bytes_ = (samples & 0xFF).reshape(FRAMES, LINES, WORDS_PER_LINE, 4)
    words = bytes_[..., 0] | (bytes_[..., 1] << 8) | (bytes_[..., 2] << 16) | (bytes_[..., 3] << 24)
    return [int(word) for word in words.reshape(-1)]


def unpack_tile(words):
    assert len(words) == TILE_WORDS
    words = np.asarray(words, dtype=np.int64).reshape(FRAMES, LINES, WORDS_PER_LINE, 1)
    bytes_ = (words >> np.array([0, 8, 16, 24])) & 0xFF
    bytes_ = np.where(bytes_ >= 128, bytes_ - 256, bytes_)
    return bytes_.reshape(FRAMES, LINES, ROWS)


# Sums

def pair_sums(samples):
    """Return P and Ew indexed [a][j], and Ek, of each frame pair on its own."""
    samples = np.asarray(samples, dtype=np.int64)
    sums = []
    for pair in range(PAIRS):
        kernel = samples[pair,
                         KERNEL_FIRST_LINE:KERNEL_FIRST_LINE + KERNEL_COLUMNS,
                         KERNEL_FIRST_ROW:KERNEL_FIRST_ROW + KERNEL_ROWS]
        window = samples[pair + 1, :, :WINDOW_ROWS]
        view = sliding_window_view(window, (KERNEL_COLUMNS, KERNEL_ROWS))
        products = np.einsum('jaxy,xy->aj', view, kernel)
        energies = np.einsum('jaxy,jaxy->aj', view, view)
        sums.append((products, energies, int((kernel * kernel).sum())))
    return sums


def map_sums(samples):
    """Return P and Ew indexed [a][j], and Ek."""
    products = np.zeros((AXIAL_LAGS, LATERAL_LAGS), dtype=np.int64)
    energies = np.zeros((AXIAL_LAGS, LATERAL_LAGS), dtype=np.int64)
    kernel_energy = 0
    for pair_products, pair_energies, pair_kernel_energy in pair_sums(samples):
        products += pair_products
        energies += pair_energies
        kernel_energy += pair_kernel_energy
    return products, energies, kernel_energy


# Normalization

def reciprocal_root(dn):
    """Largest R below 2^17 with R * R * Dn <= 2^54, built bit by bit without a multiplier."""
    limit = 1 << 54
    square = 0
    cross = 0
    root = 0
    for bit in range(16, -1, -1):
        trial = square + (cross << (bit + 1)) + (dn << (2 * bit))
        if trial <= limit:
            square = trial
            cross += dn << bit
            root |= 1 << bit
    return root


def normalize(product, energy, kernel_energy):
    product = int(product)
    denominator = int(kernel_energy) * int(energy)
    if denominator == 0:
        return 0

    msb = denominator.bit_length() - 1
    shift = (49 - msb) >> 1
    dn = (denominator << (2 * shift)) >> 26
    assert (1 << 22) <= dn < (1 << 24)

    root = reciprocal_root(dn)
    assert (1 << 15) <= root <= (1 << 16)

    # Python's >> on a negative int rounds towards minus infinity, as the arithmetic shift does
    rho = (product * root) >> (26 - shift)
    return max(-RHO_ONE, min(RHO_ONE, rho))


def rho_map(products, energies, kernel_energy):
    return [[normalize(products[a][j], energies[a][j], kernel_energy)
             for j in range(LATERAL_LAGS)]
            for a in range(AXIAL_LAGS)]


# Peak and subpixel fit

def find_peak(rho):
    best_j, best_a = 0, 0
    best = rho[0][0]
    for a in range(AXIAL_LAGS):
        for j in range(LATERAL_LAGS):
            if rho[a][j] > best:
                best_j, best_a, best = j, a, rho[a][j]
    return best_j, best_a, best


def fit_offset(left, centre, right):
    numerator = right - left
    denominator = 2 * (2 * centre - left - right)
    if denominator == 0:
        return 0
    quotient = (abs(numerator) * 64) // denominator
    assert quotient <= 32
    return quotient if numerator >= 0 else -quotient


def vector_from_rho(rho):
    j, a, centre = find_peak(rho)

    lateral_offset = 0
    if 1 <= j <= LATERAL_LAGS - 2:
        lateral_offset = fit_offset(rho[a][j - 1], centre, rho[a][j + 1])
    axial_offset = 0
    if 1 <= a <= AXIAL_LAGS - 2:
        axial_offset = fit_offset(rho[a - 1][j], centre, rho[a + 1][j])

    lateral = (j - 10) * 64 + lateral_offset
    axial = (a - 4) * 64 + axial_offset
    quality = min(15, centre >> 10) if centre > 0 else 0
    return (lateral & 0xFFF) | ((axial & 0xFFF) << 12) | (quality << 24)


def tile_vector(samples, variant="base", ratio_threshold=0, energy_floor=0):
    """Vector word of a complete tile; the final revision takes the gate's two register values."""
    if variant == "final":
        return gate(samples, ratio_threshold, energy_floor).vector
    assert variant == "base"
    products, energies, kernel_energy = map_sums(samples)
    return vector_from_rho(rho_map(products, energies, kernel_energy))


# Quality gate (final revision)

def pair_use(kernel_energies, energy_floor):
    """Use flag of each pair, the used-pair count n and Ek_used, as the map half receives them."""
    flags = [int(energy) >= energy_floor for energy in kernel_energies]
    used_energy = sum(int(energy) for energy, flag in zip(kernel_energies, flags) if flag)
    return flags, sum(flags), used_energy


def used_map_sums(samples, energy_floor):
    """P and Ew over the used pairs only, Ek_used and the use flags."""
    sums = pair_sums(samples)
    flags, _, used_energy = pair_use([kernel_energy for _, _, kernel_energy in sums], energy_floor)
    products = np.zeros((AXIAL_LAGS, LATERAL_LAGS), dtype=np.int64)
    energies = np.zeros((AXIAL_LAGS, LATERAL_LAGS), dtype=np.int64)
    for flag, (pair_products, pair_energies, _) in zip(flags, sums):
        if flag:
            products += pair_products
            energies += pair_energies
    return products, energies, used_energy, flags


def lag_distance(j, a, other_j, other_a):
    return max(abs(j - other_j), abs(a - other_a))


def second_peak(rho, peak_j, peak_a):
    """Highest rho at least two lags from the peak, in the peak's scan order and tie rule."""
    best = None
    for a in range(AXIAL_LAGS):
        for j in range(LATERAL_LAGS):
            if lag_distance(j, a, peak_j, peak_a) < SECOND_DISTANCE:
                continue
            if best is None or rho[a][j] > best[2]:
                best = (j, a, rho[a][j])
    # At most nine lags lie within one lag of the peak, so 151 or more always qualify
    assert best is not None
    return best


def peak_ratio(centre, second):
    """floor(256 c / s) limited to 4095, or the fixed values for c <= 0 and s <= 0."""
    if centre <= 0:
        return 0
    if second <= 0:
        return RATIO_MAX
    return min(RATIO_MAX, (centre << RATIO_FRACTION_BITS) // second)


class GateResult:
    """Vector word and the intermediate values of the gate, for the case checks."""

    def __init__(self, vector, flags, used_energy, rho=None, peak=None, second=None, ratio=0):
        self.vector = vector
        self.flags = flags
        self.used = sum(flags)
        self.used_energy = used_energy
        self.rho = rho
        self.peak = peak
        self.second = second
        self.ratio = ratio


def gate_from_sums(products, energies, used_energy, flags, ratio_threshold, energy_floor):
    assert 0 <= ratio_threshold <= RATIO_THRESHOLD_MAX
    assert 0 <= energy_floor <= ENERGY_FLOOR_MAX
    used = sum(flags)

    code = CODE_MEASURED
    if used < PAIRS:
        code |= CODE_PAIRS_LEFT_OUT
    if used == 0 or used_energy < energy_floor * used:
        code |= CODE_ENERGY_LOW

    # A tile that uses no pair never forms a map, and its ratio counts as 0
    if used == 0:
        if 0 < ratio_threshold:
            code |= CODE_RATIO_LOW
        return GateResult(code, flags, used_energy)

    rho = rho_map(products, energies, used_energy)
    peak = find_peak(rho)
    second = second_peak(rho, peak[0], peak[1])
    ratio = peak_ratio(peak[2], second[2])
    if ratio < ratio_threshold:
        code |= CODE_RATIO_LOW
    return GateResult(vector_from_rho(rho) | code, flags, used_energy, rho, peak, second, ratio)


def gate(samples, ratio_threshold=0, energy_floor=0):
    products, energies, used_energy, flags = used_map_sums(samples, energy_floor)
    return gate_from_sums(products, energies, used_energy, flags, ratio_threshold, energy_floor)


def flagged(vector):
    return bool(vector & CODE_FLAGS)


def count_rejects(vectors, start=0):
    """REJECT_COUNT after the given vectors have been transferred, from a start value."""
    count = start
    for vector in vectors:
        if flagged(vector):
            count = min(REJECT_COUNT_MAX, count + 1)
    return count


def decode_vector(word):
    def signed12(value):
        return value - 4096 if value & 0x800 else value
    return signed12(word & 0xFFF) / 64, signed12((word >> 12) & 0xFFF) / 64, (word >> 24) & 0xF


# Tile loader

class Loader:
    """Tag checking and realignment of the tile input, one accepted word at a time."""

    def __init__(self, variant="base", ratio_threshold=0, energy_floor=0):
        # The gate's register values may be changed between tiles
        self.variant = variant
        self.ratio_threshold = ratio_threshold
        self.energy_floor = energy_floor
        self.reset()

    def reset(self):
        self.in_tile = False
        self.words = []
        self.tag_errors = 0
        # Position of the last word in order (None until a word is stored), the
        # position of the word before, and whether that word lay far behind the reference
        self.reference = None
        self.previous = None
        self.far = False

    def _start(self, data):
        self.in_tile = True
        self.words = [data]
        self.reference = 0
        self.previous = 0
        self.far = False

    def _drop(self, tag):
        position = tag & 0xFFF
        # At least two lines behind the reference's line
        self.far = self.reference is not None and tag >> 12 == 0 and next_line(position) < self.reference >> 3
        # A dropped word that follows the reference in order moves it on
        if self.reference is not None and tag == following_tag(self.reference):
            self.reference = position
        self.previous = position

    def push(self, tag, data):
        """Return the vector of the tile that this word ends, or None."""
        if self.in_tile:
            if tag == TAGS[len(self.words)]:
                self.words.append(data)
                self.reference = tag & 0xFFF
                self.previous = tag & 0xFFF
                self.far = False
                if len(self.words) == TILE_WORDS:
                    self.in_tile = False
                    return tile_vector(unpack_tile(self.words), self.variant, self.ratio_threshold, self.energy_floor)
                return None

            # Any other word ends the tile with a tag error. A start word begins the next one.
            self.tag_errors += 1
            self.in_tile = False
            self.words = []
            if tag == START_TAG:
                self._start(data)
            else:
                self._drop(tag)
            return 0

        if tag == START_TAG:
            self._start(data)
            return None

        # The word after one that lay far behind the reference, in order with it,
        # marks a tile that lost its start word. That tile ends at once with a tag error.
        if self.far and tag == following_tag(self.previous):
            self.tag_errors += 1
            self.reference = tag & 0xFFF
            self.previous = tag & 0xFFF
            self.far = False
            return 0

        self._drop(tag)
        return None


def next_line(position):
    """Frame and line fields of the line after this position's line, as one number (frame x 32 + line)."""
    frame, line = position >> 8, (position >> 3) & 0x1F
    if line >= LINES - 1:
        return (frame + 1) << 5
    return (frame << 5) | (line + 1)


def following_tag(position):
    """Tag of the position after this one, with the loader's field arithmetic (fields wrap at their width)."""
    frame, line, word = position >> 8, (position >> 3) & 0x1F, position & 0x7
    if word == WORDS_PER_LINE - 1:
        word = 0
        if line == LINES - 1:
            line = 0
            frame = (frame + 1) & 0xF
        else:
            line = (line + 1) & 0x1F
    else:
        word = (word + 1) & 0x7
    return (frame << 8) | (line << 3) | word


def run_stream(tagged_words, variant="base", ratio_threshold=0, energy_floor=0):
    """Expected vectors for a stream of (tag, data) words taken by the engine after a reset."""
    loader = Loader(variant, ratio_threshold, energy_floor)
    vectors = []
    for tag, data in tagged_words:
        vector = loader.push(tag, data)
        if vector is not None:
            vectors.append(vector)
    return vectors, loader.tag_errors


# Hand-worked checks

def self_test():
    failures = []

    def expect(name, got, want):
        if got != want:
            failures.append(f"{name}: got {got}, expected {want}")

    # Ek = Ew = P = 1 gives D = 1, m = 24, Dn = 2^22, R = 2^16 and rho = 2^16 >> 2
    expect("unit lag R", reciprocal_root(1 << 22), 1 << 16)
    expect("unit lag rho", normalize(1, 1, 1), 16384)

    # Ek = 3, Ew = 5, P = -2 gives D = 15, m = 23, Dn = 15 << 20, R = 33842 and
    # rho = -67684 >> 3 = -8461 (floor of -8460.5)
    expect("small lag Dn", (15 << 46) >> 26, 15 << 20)
    expect("small lag R", reciprocal_root(15 << 20), 33842)
    expect("small lag rho", normalize(-2, 5, 3), -8461)

    # Full-scale -128 everywhere, D = 2^48, rho exactly 1.0
    expect("full scale rho", normalize(1 << 24, 1 << 24, 1 << 24), 16384)
    expect("zero energy rho", normalize(5, 0, 100), 0)

    # Parabola offsets (4000 * 64 / 24000 rounds down to 10), ties and edges
    expect("symmetric fit", fit_offset(8000, 16000, 8000), 0)
    expect("right fit", fit_offset(8000, 16000, 12000), 10)
    expect("left fit", fit_offset(12000, 16000, 8000), -10)
    expect("flat fit", fit_offset(16000, 16000, 16000), 0)
    flat = [[0] * LATERAL_LAGS for _ in range(AXIAL_LAGS)]
    expect("zero map vector", vector_from_rho(flat), ((-640) & 0xFFF) | (((-256) & 0xFFF) << 12))
    tied = [[100] * LATERAL_LAGS for _ in range(AXIAL_LAGS)]
    expect("tie goes first", find_peak(tied), (0, 0, 100))

    # An integer shift with no noise puts the peak exactly on its lag
    rng = np.random.default_rng(1)
    field = rng.integers(-100, 101, size=(LINES + 60, ROWS + 60))
    lateral, axial = 3, -1
    samples = np.array([field[30 - lateral * f:30 - lateral * f + LINES,
                              30 - axial * f:30 - axial * f + ROWS] for f in range(FRAMES)])
    products, energies, kernel_energy = map_sums(samples)
    rho = rho_map(products, energies, kernel_energy)
    j, a, centre = find_peak(rho)
    expect("shift peak lag", (j, a), (10 + lateral, 4 + axial))
    if centre < 16380:
        failures.append(f"shift peak rho {centre} below 1.0")
    expect("shift vector", tile_vector(samples) & 0xFFFFFF,
           ((lateral * 64) & 0xFFF) | (((axial * 64) & 0xFFF) << 12))

    # Packing round trip and the loader's tag rules
    expect("pack round trip", bool((unpack_tile(pack_tile(samples)) == samples).all()), True)
    words = pack_tile(samples)
    good = list(zip(TAGS, words))
    vector = tile_vector(samples)
    expect("clean stream", run_stream(good + good), ([vector, vector], 0))
    missing = good[:60] + good[66:]
    expect("missing line", run_stream(missing + good), ([0, vector], 1))
    expect("restart", run_stream(good[:500] + good), ([0, vector], 1))
    expect("out of step", run_stream(good[7:] + good), ([vector], 0))
    headless = good[6:]
    expect("lost start word", run_stream(good + headless + good), ([vector, 0, vector], 1))
    expect("lost start after a cut", run_stream(good[:-6] + headless + good), ([0, 0, vector], 2))
    expect("last word twice", run_stream(good + good[-1:] + good), ([vector, vector], 0))
    wrong = good[:700] + [(good[600][0], good[700][1])] + good[701:]
    expect("tag from behind", run_stream(wrong + good), ([0, vector], 1))
    ahead = good[:93] + [(good[93][0] | 0x100, good[93][1])] + good[94:]
    expect("tag from ahead", run_stream(ahead + good), ([0, vector], 1))
    expect("line twice in a tile", run_stream(good[:276] + good[270:] + good), ([0, vector], 1))
    expect("last line twice", run_stream(good + good[-6:] + good), ([vector, vector], 0))
    expect("two tiles without a first line", run_stream(good + headless + headless + good), ([vector, 0, 0, vector], 2))
    expect("start word from ahead", run_stream(good + [(START_TAG | 0x100, good[0][1])] + good[1:] + good),
           ([vector, 0, vector], 1))

    # Peak ratio, 256 x c / s rounded down and limited to 4095
    expect("ratio", peak_ratio(12000, 8000), 384)
    expect("flat ratio", peak_ratio(16384, 16384), 256)
    expect("ratio under the limit", peak_ratio(16383, 1024), 4095)
    expect("ratio over the limit", peak_ratio(16384, 1024), 4095)
    expect("ratio below the limit", peak_ratio(16384, 1025), 4092)
    expect("zero second value", peak_ratio(9000, 0), 4095)
    expect("negative second value", peak_ratio(9000, -500), 4095)
    expect("zero peak", peak_ratio(0, -5), 0)
    expect("negative peak", peak_ratio(-200, -300), 0)

    # Second pass: the diagonal neighbour is left out and ties go to the first lag
    ring = [[0] * LATERAL_LAGS for _ in range(AXIAL_LAGS)]
    ring[3][10], ring[4][11], ring[3][12], ring[5][8] = 12000, 9000, 8000, 8000
    expect("second value", second_peak(ring, 10, 3), (12, 3, 8000))
    corner = [[-100] * LATERAL_LAGS for _ in range(AXIAL_LAGS)]
    corner[7][0], corner[6][1], corner[7][2] = 9000, 500, 400
    expect("corner second value", second_peak(corner, *find_peak(corner)[:2]), (2, 7, 400))
    expect("flat second value", second_peak(tied, 0, 0), (2, 0, 100))

    # Gate at the reset values is the base vector with the measured bit
    expect("gate at reset", tile_vector(samples, "final"), vector | CODE_MEASURED)
    expect("gate stream", run_stream(missing + good, "final"), ([0, vector | CODE_MEASURED], 1))

    # Pair 0 of this tile moves on its own at half amplitude. A floor at its
    # energy keeps it, and one above leaves it out.
    starts = [(30, 30), (32, 29)] + [(35 - 3 * frame, 28 + frame) for frame in range(2, FRAMES)]
    mixed = np.array([field[line:line + LINES, row:row + ROWS] for line, row in starts])
    mixed[0] //= 2
    mixed_vector = tile_vector(mixed)
    pair_energies = [kernel_energy for _, _, kernel_energy in pair_sums(mixed)]
    lowest = pair_energies[0]
    expect("pair 0 lowest", lowest < min(pair_energies[1:]), True)
    expect("pair at the floor", tile_vector(mixed, "final", 0, lowest), mixed_vector | CODE_MEASURED)
    result = gate(mixed, 0, lowest + 1)
    expect("pair under the floor", (result.used, result.used_energy), (7, sum(pair_energies) - lowest))
    expect("pair left out", result.vector >> 28, 0b1100)
    kept = pair_sums(mixed)[1:]
    rho = rho_map(sum(sums[0] for sums in kept), sum(sums[1] for sums in kept), sum(pair_energies) - lowest)
    expect("map without that pair", result.rho == rho, True)
    expect("vector without that pair", result.vector & 0xFFFFFFF, vector_from_rho(rho))
    everything = max(pair_energies) + 1
    expect("no pair used", tile_vector(mixed, "final", 0, everything), 0xE0000000)
    expect("no pair used, threshold", tile_vector(mixed, "final", 1, everything), 0xF0000000)

    # Ratio flag at, below and above the threshold
    ratio = gate(mixed).ratio
    expect("ratio at the threshold", flagged(tile_vector(mixed, "final", ratio)), False)
    expect("ratio under the threshold", flagged(tile_vector(mixed, "final", ratio + 1)), True)
    expect("ratio over the threshold", flagged(tile_vector(mixed, "final", ratio - 1)), False)

    # REJECT_COUNT stops at its end
    marked = [CODE_MEASURED | CODE_RATIO_LOW, CODE_MEASURED, 0, 0xE0000000, 0xF0000000]
    expect("reject count", count_rejects(marked), 3)
    expect("reject count end", count_rejects(marked, REJECT_COUNT_MAX - 1), REJECT_COUNT_MAX)

    for failure in failures:
        print("FAIL", failure)
    print("self test", "failed" if failures else "passed")
    return not failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--self-test", action="store_true", help="run the hand-worked checks")
    arguments = parser.parse_args()
    if arguments.self_test:
        sys.exit(0 if self_test() else 1)
    parser.print_help()


if __name__ == "__main__":
    main()
