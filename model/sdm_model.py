from dataclasses import dataclass, field

# GEOMETRY
LANES = 2
LANE_SYMBOLS = 100
QUARTERS = 4
TILES = LANES * QUARTERS
TILE_SYMBOLS = 25
SAMPLE_BITS = 7
SAMPLE_MAX = (1 << SAMPLE_BITS) - 1
LEVELS = 4
BINS = 16

# RESET STATE
INITIAL_LEVELS = (16, 48, 80, 112)
INITIAL_ERROR = 16                      # mean absolute error A, quarter LSB

# METRICS AND LLRS
METRIC_MAX = 63
NOT_CANDIDATE = 63
NO_PAIR = 127
LLR_MAX = 7
GRAY = (0b00, 0b01, 0b11, 0b10)         # data bits of v
TABLE_NUMERATOR = 333772

# TRACKER
WINDOW_GROUPS = 41
LAST_GROUP_SYMBOLS = 24
MIN_COUNT = 16
ERROR_MIN = 4
ERROR_MAX = 127
CHANGEOVER_DELAY = 512
VERSION_MODULO = 16

# PORT LATENCIES
DECISION_LATENCY = 5
LLR_LATENCY = 7


def table_row(error):
    g = TABLE_NUMERATOR // (error * error)
    return tuple(min(METRIC_MAX, (4 * b + 1) ** 2 * g // 65536) for b in range(BINS))


def candidate_base(x, levels, k):
    if k == 2:
        if x < levels[1]:
            return 0
        if x < levels[2]:
            return 1
        return 2
    if k == 3:
        return 0 if 2 * x < levels[0] + levels[3] else 1
    raise ValueError(f"unsupported candidate count {k}")


@dataclass(frozen=True)
class SliceResult:
    decision: int
    distance: int                       # to the decided level
    candidates: tuple
    metrics: tuple                      # one per level, NOT_CANDIDATE outside the candidates


def slice_sample(x, levels, table, k):
    distances = [abs(x - level) for level in levels]
    base = candidate_base(x, levels, k)
    candidates = tuple(range(base, base + k))

    # nearest candidate, lower index on a tie
    decision = candidates[0]
    for j in candidates[1:]:
        if distances[j] < distances[decision]:
            decision = j

    metrics = [NOT_CANDIDATE] * LEVELS
    for j in candidates:
        metrics[j] = table[j][min(distances[j] >> 1, BINS - 1)]
    return SliceResult(decision, distances[decision], candidates, tuple(metrics))


def hypothesis_costs(previous, current):
    costs = [NO_PAIR] * LEVELS
    for a in previous.candidates:
        for c in current.candidates:
            v = (a + c) % LEVELS
            total = previous.metrics[a] + current.metrics[c]
            if total < costs[v]:
                costs[v] = total
    return costs


def llr_differences(previous, current):
    costs = hypothesis_costs(previous, current)
    differences = []
    for bit in (1, 0):
        ones = min(costs[v] for v in range(LEVELS) if GRAY[v] >> bit & 1)
        zeros = min(costs[v] for v in range(LEVELS) if not GRAY[v] >> bit & 1)
        differences.append(ones - zeros)
    return tuple(differences)           # (D1, D0)


def scale_llr(difference, shift):
    return max(-LLR_MAX, min(LLR_MAX, difference >> shift))


def llr_byte(previous, current, shift):
    d1, d0 = llr_differences(previous, current)
    return (scale_llr(d1, shift) & 0xF) << 4 | (scale_llr(d0, shift) & 0xF)


class Version:
    def __init__(self, number, levels, errors, k):
        self.number = number
        self.levels = tuple(levels)
        self.errors = tuple(errors)
        self.k = k
        self.table = tuple(table_row(a) for a in self.errors)
        self.slices = [slice_sample(x, self.levels, self.table, k) for x in range(SAMPLE_MAX + 1)]
        self._llr_cache = [{} for _ in range(4)]

    def llr(self, previous_x, current_x, shift):
        cache = self._llr_cache[shift]
        key = previous_x << SAMPLE_BITS | current_x
        value = cache.get(key)
        if value is None:
            value = llr_byte(self.slices[previous_x], self.slices[current_x], shift)
            cache[key] = value
        return value

    def status_word(self):
        word = 0
        for j, level in enumerate(self.levels):
            word |= level << (8 * j)
        return word


@dataclass
class Changeover:
    tile: int
    window_end: int                     # port cycle of the 41st group
    effective: int                      # first port cycle on the new version
    counts: tuple
    sums: tuple
    errors: tuple
    levels: tuple
    mean_errors: tuple
    version: int


def next_version(version, counts, sums, error_sums):
    levels = list(version.levels)
    errors = list(version.errors)
    for j in range(LEVELS):
        n = counts[j]
        if n >= MIN_COUNT:
            levels[j] = (sums[j] + n // 2) // n
            errors[j] = min(ERROR_MAX, max(ERROR_MIN, 4 * error_sums[j] // n))
    return Version(version.number + 1, levels, errors, version.k)


class Tile:
    def __init__(self, index, k=2):
        self.index = index
        self.k = k
        self.version = Version(0, INITIAL_LEVELS, (INITIAL_ERROR,) * LEVELS, k)
        self.pending = None             # (effective cycle, Version)
        self.toggles = 1                # the toggle after reset
        self.log = []
        self._clear_window()

    def _clear_window(self):
        self.window_open = False
        self.window_groups = 0
        self.counts = [0] * LEVELS
        self.sums = [0] * LEVELS
        self.error_sums = [0] * LEVELS

    def _take_changeover(self, cycle):
        if self.pending is not None and cycle >= self.pending[0]:
            self.version = self.pending[1]
            self.pending = None
            self.toggles += 1

    def step(self, cycle, valid, samples, track_en, llr_shift):
        self._take_changeover(cycle)
        if not valid:
            return None
        version = self.version
        slices = [version.slices[x] for x in samples]
        decisions = [s.decision for s in slices[1:]]
        llrs = [version.llr(samples[i], samples[i + 1], llr_shift) for i in range(TILE_SYMBOLS)]
        self._track(cycle, slices, samples, track_en)
        return decisions, llrs

    def _track(self, cycle, slices, samples, track_en):
        if not track_en:
            self._clear_window()
            return
        if not self.window_open:
            if self.pending is not None:
                return
            self.window_open = True

        # accumulate own symbols
        used = LAST_GROUP_SYMBOLS if self.window_groups == WINDOW_GROUPS - 1 else TILE_SYMBOLS
        for i in range(used):
            s = slices[i + 1]
            y = s.decision
            self.counts[y] += 1
            self.sums[y] += samples[i + 1]
            self.error_sums[y] += s.distance
        self.window_groups += 1
        if self.window_groups < WINDOW_GROUPS:
            return

        # close the window
        new = next_version(self.version, self.counts, self.sums, self.error_sums)
        effective = cycle + CHANGEOVER_DELAY
        self.pending = (effective, new)
        self.log.append(Changeover(self.index, cycle, effective, tuple(self.counts), tuple(self.sums),
                                   tuple(self.error_sums), new.levels, new.errors, new.number))
        self._clear_window()

    def settle(self):
        if self.pending is not None:
            self._take_changeover(self.pending[0])

    def status(self):
        return self.version.number % VERSION_MODULO, self.version.status_word(), self.toggles & 1


@dataclass
class GroupResult:
    valid: bool
    decisions: list = field(default_factory=list)   # 200 level indices, lane 0 first
    llrs: list = field(default_factory=list)        # 200 bytes {LLR1, LLR0}


def unpack_samples(word):
    mask = SAMPLE_MAX
    return [(word >> (SAMPLE_BITS * i)) & mask for i in range(LANES * LANE_SYMBOLS)]


def pack_samples(samples):
    word = 0
    for i, x in enumerate(samples):
        word |= x << (SAMPLE_BITS * i)
    return word


class Cluster:
    def __init__(self, track_en=(1, 1), llr_shift=(1, 1), k=2):
        self.track_en = tuple(track_en)
        self.llr_shift = tuple(llr_shift)
        self.tiles = [Tile(t, k) for t in range(TILES)]
        self.last_symbol = [0] * LANES
        self.cycle = 0

    def step(self, valid, word):
        cycle = self.cycle
        self.cycle += 1
        if not valid:
            for tile in self.tiles:
                tile.step(cycle, False, None, 0, 0)
            return GroupResult(False)

        samples = word if isinstance(word, list) else unpack_samples(word)
        result = GroupResult(True)
        for lane in range(LANES):
            lane_samples = samples[LANE_SYMBOLS * lane:LANE_SYMBOLS * (lane + 1)]
            for quarter in range(QUARTERS):
                first = TILE_SYMBOLS * quarter
                previous = self.last_symbol[lane] if quarter == 0 else lane_samples[first - 1]
                tile_samples = [previous] + lane_samples[first:first + TILE_SYMBOLS]
                tile = self.tiles[QUARTERS * lane + quarter]
                decisions, llrs = tile.step(cycle, True, tile_samples,
                                            self.track_en[lane], self.llr_shift[lane])
                result.decisions.extend(decisions)
                result.llrs.extend(llrs)
            self.last_symbol[lane] = lane_samples[LANE_SYMBOLS - 1]
        return result

    def run(self, cycles):
        return [self.step(valid, word) for valid, word in cycles]

    def settle(self):
        for tile in self.tiles:
            tile.settle()

    def status(self):
        return [tile.status() for tile in self.tiles]

    def changeovers(self):
        return [change for tile in self.tiles for change in tile.log]


def decision_word(result):
    word = 0
    if result.valid:
        for i, y in enumerate(result.decisions):
            word |= y << (2 * i)
    return word


def llr_word(result):
    if not result.valid:
        return 0
    return int.from_bytes(bytes(result.llrs), "little")


def port_view(results):
    # eq_dec and {fec_llr_valid, fec_llr} per port cycle, with the pipelines empty at cycle 0
    length = len(results) + LLR_LATENCY
    decisions = [0] * length
    llr_valid = [0] * length
    llrs = [0] * length
    for k, result in enumerate(results):
        decisions[k + DECISION_LATENCY] = decision_word(result)
        llr_valid[k + LLR_LATENCY] = int(result.valid)
        llrs[k + LLR_LATENCY] = llr_word(result)
    return decisions, llr_valid, llrs
