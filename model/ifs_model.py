"""Bit-exact reference model of the Kalyke-IFS interpolation filter search."""

from dataclasses import dataclass
from typing import List, NamedTuple, Optional, Sequence, Tuple

# AV1 8-tap kernels, taps 0 to 7 for phases 0 to 15, typed from the Subpel_Filters
# table of the AV1 Bitstream and Decoding Process Specification, section 7.11.3.4
# (index 0 regular, 1 smooth, 2 sharp)
REGULAR = (
    (0, 0, 0, 128, 0, 0, 0, 0),
    (0, 2, -6, 126, 8, -2, 0, 0),
    (0, 2, -10, 122, 18, -4, 0, 0),
    (0, 2, -12, 116, 28, -8, 2, 0),
    (0, 2, -14, 110, 38, -10, 2, 0),
    (0, 2, -14, 102, 48, -12, 2, 0),
    (0, 2, -16, 94, 58, -12, 2, 0),
    (0, 2, -14, 84, 66, -12, 2, 0),
    (0, 2, -14, 76, 76, -14, 2, 0),
    (0, 2, -12, 66, 84, -14, 2, 0),
    (0, 2, -12, 58, 94, -16, 2, 0),
    (0, 2, -12, 48, 102, -14, 2, 0),
    (0, 2, -10, 38, 110, -14, 2, 0),
    (0, 2, -8, 28, 116, -12, 2, 0),
    (0, 0, -4, 18, 122, -10, 2, 0),
    (0, 0, -2, 8, 126, -6, 2, 0),
)

SMOOTH = (
    (0, 0, 0, 128, 0, 0, 0, 0),
    (0, 2, 28, 62, 34, 2, 0, 0),
    (0, 0, 26, 62, 36, 4, 0, 0),
    (0, 0, 22, 62, 40, 4, 0, 0),
    (0, 0, 20, 60, 42, 6, 0, 0),
    (0, 0, 18, 58, 44, 8, 0, 0),
    (0, 0, 16, 56, 46, 10, 0, 0),
    (0, -2, 16, 54, 48, 12, 0, 0),
    (0, -2, 14, 52, 52, 14, -2, 0),
    (0, 0, 12, 48, 54, 16, -2, 0),
    (0, 0, 10, 46, 56, 16, 0, 0),
    (0, 0, 8, 44, 58, 18, 0, 0),
    (0, 0, 6, 42, 60, 20, 0, 0),
    (0, 0, 4, 40, 62, 22, 0, 0),
    (0, 0, 4, 36, 62, 26, 0, 0),
    (0, 0, 2, 34, 62, 28, 2, 0),
)

SHARP = (
    (0, 0, 0, 128, 0, 0, 0, 0),
    (-2, 2, -6, 126, 8, -2, 2, 0),
    (-2, 6, -12, 124, 16, -6, 4, -2),
    (-2, 8, -18, 120, 26, -10, 6, -2),
    (-4, 10, -22, 116, 38, -14, 6, -2),
    (-4, 10, -22, 108, 48, -18, 8, -2),
    (-4, 10, -24, 100, 60, -20, 8, -2),
    (-4, 10, -24, 90, 70, -22, 10, -2),
    (-4, 12, -24, 80, 80, -24, 12, -4),
    (-2, 10, -22, 70, 90, -24, 10, -4),
    (-2, 8, -20, 60, 100, -24, 10, -4),
    (-2, 8, -18, 48, 108, -22, 10, -4),
    (-2, 6, -14, 38, 116, -22, 10, -4),
    (-2, 6, -10, 26, 120, -18, 8, -2),
    (-2, 4, -6, 16, 124, -12, 6, -2),
    (0, 2, -2, 8, 126, -6, 2, -2),
)

KERNEL_REGULAR = 0
KERNEL_SMOOTH = 1
KERNEL_SHARP = 2
KERNELS = (REGULAR, SMOOTH, SHARP)

# geometry and field widths
TAPS = 8
PHASES = 16
WINDOW_ROWS = 23
WINDOW_COLUMNS = 24
BLOCK_SIZE = 16
WINDOW_BEATS = 92
SOURCE_BEATS = 64
SAMPLE_W = 10
SAMPLE_MAX = (1 << SAMPLE_W) - 1
INTER_MIN = -(1 << 15)
INTER_MAX = (1 << 15) - 1
TAG_MASK = 0xFFFF
LAMBDA_MAX = 0xFFFF
RATE_MAX = 0xFFF
PAIRS = 9
COST_MASK = 0xFFFFFFFF
MALFORMED_COST = 0xFFFFFFFF
SERIAL_HALF = 0x8000
TAG_MISMATCH_BIT = 46

# revisions and the ID register
REVISION_A = 1
REVISION_B = 2
REVISIONS = (REVISION_A, REVISION_B)
LANES = 4
LANE_COUNTS = (2, 4, 8)
ID_BASE = 0x4B49_0000

WINDOW_IGNORED_MASK = 0xF << 60
SOURCE_FIRST_IGNORED_MASK = (0x3 << 46) | (0x3F << 58)
SOURCE_OTHER_IGNORED_MASK = sum(0x3F << (16 * field + 10) for field in range(4))


def check_revision(revision: int):
    if revision not in REVISIONS:
        raise ValueError(f"revision {revision} is neither A ({REVISION_A}) nor B ({REVISION_B})")


def check_lanes(lanes: int):
    if lanes not in LANE_COUNTS:
        raise ValueError(f"{lanes} lanes: the memories fit only {', '.join(map(str, LANE_COUNTS))}")


def id_value(revision: int = REVISION_A, lanes: int = LANES) -> int:
    check_revision(revision)
    check_lanes(lanes)
    return ID_BASE | (revision << 8) | lanes


def pair_index(vertical: int, horizontal: int) -> int:
    return 3 * vertical + horizontal


def kernel_taps(kernel: int, phase: int) -> Tuple[int, ...]:
    if kernel not in (0, 1, 2):
        raise ValueError(f"kernel {kernel} out of range")
    if not 0 <= phase < PHASES:
        raise ValueError(f"phase {phase} out of range")
    return KERNELS[kernel][phase]


def _check_samples(rows, height, width, what):
    if len(rows) != height:
        raise ValueError(f"{what} has {len(rows)} rows, expected {height}")
    for row in rows:
        if len(row) != width:
            raise ValueError(f"{what} row has {len(row)} samples, expected {width}")
        for value in row:
            if not 0 <= value <= SAMPLE_MAX:
                raise ValueError(f"{what} sample {value} is not a 10-bit value")


# filter passes

def hfilter(window, kernel: int, phase_x: int) -> List[List[int]]:
    """23 x 16 intermediates of one horizontal pass over a 23 x 24 window."""
    _check_samples(window, WINDOW_ROWS, WINDOW_COLUMNS, "window")
    taps = kernel_taps(kernel, phase_x)
    inter = []
    for row in window:
        out = []
        for x in range(BLOCK_SIZE):
            total = 0
            for t in range(TAPS):
                total += taps[t] * row[x + t]
            # Python's >> floors, which is the arithmetic shift of the RTL
            value = (total + 4) >> 3
            if not INTER_MIN <= value <= INTER_MAX:
                raise AssertionError(f"intermediate {value} exceeds 16 bits")
            out.append(value)
        inter.append(out)
    return inter


def vfilter(inter, kernel: int, phase_y: int) -> List[List[int]]:
    """16 x 16 predicted samples of one vertical pass over 23 x 16 intermediates."""
    if len(inter) != WINDOW_ROWS or any(len(row) != BLOCK_SIZE for row in inter):
        raise ValueError("intermediates must be 23 rows of 16")
    taps = kernel_taps(kernel, phase_y)
    pred = []
    for y in range(BLOCK_SIZE):
        out = []
        for x in range(BLOCK_SIZE):
            total = 0
            for t in range(TAPS):
                total += taps[t] * inter[y + t][x]
            value = (total + 1024) >> 11
            out.append(min(max(value, 0), SAMPLE_MAX))
        pred.append(out)
    return pred


def ssd(pred, source) -> int:
    _check_samples(source, BLOCK_SIZE, BLOCK_SIZE, "source")
    total = 0
    for y in range(BLOCK_SIZE):
        for x in range(BLOCK_SIZE):
            diff = pred[y][x] - source[y][x]
            total += diff * diff
    return total


def predict(window, horizontal: int, vertical: int, phase_x: int, phase_y: int):
    return vfilter(hfilter(window, horizontal, phase_x), vertical, phase_y)


# two-stage search

class SearchResult(NamedTuple):
    pair: int
    cost: int
    costs: Tuple[int, int, int, int, int]

    @property
    def pairs(self) -> Tuple[int, int, int, int, int]:
        """Pair indices of the five costs, in the order they were computed."""
        best_horizontal = self.pair % 3
        return (0, 1, 2, 3 + best_horizontal, 6 + best_horizontal)


def _check_config(lam, rates):
    if not 0 <= lam <= LAMBDA_MAX:
        raise ValueError(f"lambda {lam} is not a 16-bit value")
    if len(rates) != PAIRS:
        raise ValueError(f"{len(rates)} rates, expected {PAIRS}")
    for rate in rates:
        if not 0 <= rate <= RATE_MAX:
            raise ValueError(f"rate {rate} is not a 12-bit value")


def search(window, source, phase_x: int, phase_y: int, lam: int, rates: Sequence[int]) -> SearchResult:
    _check_config(lam, rates)
    _check_samples(source, BLOCK_SIZE, BLOCK_SIZE, "source")

    def cost_of(inter, vertical, horizontal):
        pair = pair_index(vertical, horizontal)
        cost = ssd(vfilter(inter, vertical, phase_y), source) + lam * rates[pair]
        if cost > COST_MASK:
            raise AssertionError(f"cost {cost} exceeds 32 bits")
        return cost

    # stage 1: every horizontal kernel under a regular vertical pass
    inters = [hfilter(window, kernel, phase_x) for kernel in range(3)]
    stage1 = [cost_of(inters[kernel], KERNEL_REGULAR, kernel) for kernel in range(3)]
    best_horizontal = 0
    for kernel in (1, 2):
        if stage1[kernel] < stage1[best_horizontal]:
            best_horizontal = kernel

    # stage 2: smooth then sharp vertical on the stored rows of the winner
    best_pair = best_horizontal
    best_cost = stage1[best_horizontal]
    stage2 = []
    for vertical in (KERNEL_SMOOTH, KERNEL_SHARP):
        cost = cost_of(inters[best_horizontal], vertical, best_horizontal)
        stage2.append(cost)
        if cost < best_cost:
            best_pair = pair_index(vertical, best_horizontal)
            best_cost = cost

    return SearchResult(best_pair, best_cost, tuple(stage1 + stage2))


# beat and word formats

def pack_descriptor(tag: int, phase_y: int, phase_x: int) -> int:
    return ((tag & TAG_MASK) << 8) | ((phase_y & 0xF) << 4) | (phase_x & 0xF)


def unpack_descriptor(desc: int) -> Tuple[int, int, int]:
    """(tag, phase_y, phase_x) of a 24-bit descriptor."""
    return (desc >> 8) & TAG_MASK, (desc >> 4) & 0xF, desc & 0xF


def pack_window(window, junk: Optional[Sequence[int]] = None) -> List[int]:
    """92 ref_data beats; junk[i] is ORed into the ignored bits of beat i."""
    _check_samples(window, WINDOW_ROWS, WINDOW_COLUMNS, "window")
    beats = []
    for row in range(WINDOW_ROWS):
        for word in range(4):
            beat = 0
            for i in range(6):
                beat |= window[row][6 * word + i] << (10 * i)
            if junk is not None:
                beat |= junk[len(beats)] & WINDOW_IGNORED_MASK
            beats.append(beat)
    return beats


def unpack_window(beats: Sequence[int]) -> List[List[int]]:
    if len(beats) < WINDOW_BEATS:
        raise ValueError("a window needs 92 beats")
    window = []
    for row in range(WINDOW_ROWS):
        samples = []
        for word in range(4):
            beat = beats[4 * row + word]
            samples.extend((beat >> (10 * i)) & SAMPLE_MAX for i in range(6))
        window.append(samples)
    return window


def source_ignored_mask(beat_number: int) -> int:
    return SOURCE_FIRST_IGNORED_MASK if beat_number == 0 else SOURCE_OTHER_IGNORED_MASK


def pack_source(source, tag: int, junk: Optional[Sequence[int]] = None) -> List[int]:
    """64 src_data beats with the tag in the first beat; junk[i] is ORed into the ignored bits of beat i."""
    _check_samples(source, BLOCK_SIZE, BLOCK_SIZE, "source")
    beats = []
    for row in range(BLOCK_SIZE):
        for group in range(4):
            beat = 0
            for field in range(4):
                beat |= source[row][4 * group + field] << (16 * field)
            beats.append(beat)

    # tag in the spare field bits of the first beat
    tag &= TAG_MASK
    beats[0] |= (tag & 0x3F) << 10
    beats[0] |= ((tag >> 6) & 0x3F) << 26
    beats[0] |= ((tag >> 12) & 0xF) << 42

    if junk is not None:
        beats = [beat | (junk[i] & source_ignored_mask(i)) for i, beat in enumerate(beats)]
    return beats


def source_tag(first_beat: int) -> int:
    return ((first_beat >> 10) & 0x3F) | (((first_beat >> 26) & 0x3F) << 6) | (((first_beat >> 42) & 0xF) << 12)


def unpack_source(beats: Sequence[int]) -> Tuple[int, List[List[int]]]:
    """(tag, 16 x 16 samples) of a 64-beat source block."""
    if len(beats) < SOURCE_BEATS:
        raise ValueError("a source block needs 64 beats")
    source = []
    for row in range(BLOCK_SIZE):
        samples = []
        for group in range(4):
            beat = beats[4 * row + group]
            samples.extend((beat >> (16 * field)) & SAMPLE_MAX for field in range(4))
        source.append(samples)
    return source_tag(beats[0]), source


def pack_result(tag: int, error: bool, pair: int, cost: int, tag_mismatch: bool = False) -> int:
    return (((tag & TAG_MASK) << 48) | (int(bool(error)) << 47) | (int(bool(tag_mismatch)) << TAG_MISMATCH_BIT)
            | ((pair & 0xF) << 32) | (cost & COST_MASK))


def unpack_result(word: int) -> Tuple[int, bool, int, int]:
    """(tag, error, pair, cost) of a res_data word."""
    return (word >> 48) & TAG_MASK, bool((word >> 47) & 1), (word >> 32) & 0xF, word & COST_MASK


def result_tag_mismatch(word: int) -> bool:
    return bool((word >> TAG_MISMATCH_BIT) & 1)


# schedule at a lane count

# The limits are about 1,840 cycles of filtering over the lanes, plus a margin.
FILTER_CYCLES = 1840
INTERVAL_ALLOWANCE = 20
LATENCY_ALLOWANCE = 60

# fixed steps of the latency table
H0_TAIL_CYCLES = 9
V_START_CYCLES = 1
HANDOFF_CYCLES = 2
DRAIN_CYCLES = 11
RESULT_CYCLES = 2

# lane counts whose latency table the specification gives
SCHEDULED_LANES = (4, 8)


def block_interval_limit(lanes: int = LANES) -> int:
    check_lanes(lanes)
    return FILTER_CYCLES // lanes + INTERVAL_ALLOWANCE


def result_latency_limit(lanes: int = LANES) -> int:
    check_lanes(lanes)
    return FILTER_CYCLES // lanes + LATENCY_ALLOWANCE


def pass_cycles(lanes: int = LANES) -> int:
    """Cycles of one pass, 23 rows by 16 columns at a word a cycle."""
    check_lanes(lanes)
    return WINDOW_ROWS * BLOCK_SIZE // lanes


def _check_scheduled(lanes):
    check_lanes(lanes)
    if lanes not in SCHEDULED_LANES:
        raise ValueError(f"no latency table at {lanes} lanes")


def result_latency(lanes: int = LANES) -> int:
    """Planned cycles from a block's last input beat to its result on an idle engine."""
    _check_scheduled(lanes)
    passes = pass_cycles(lanes)
    return (H0_TAIL_CYCLES + V_START_CYCLES + 3 * passes + HANDOFF_CYCLES + DRAIN_CYCLES
            + 2 * passes + DRAIN_CYCLES + RESULT_CYCLES)


def block_interval(lanes: int = LANES) -> int:
    """Planned cycles a block in steady state: five vertical passes and the stage-1 drain."""
    _check_scheduled(lanes)
    return 5 * pass_cycles(lanes) + DRAIN_CYCLES


# memory words at a lane count
#
# At eight lanes a word holds two port beats, so that a pass still reads one word a cycle. A beat's
# place in a word is its number within the window or block, so that an odd window leaves nothing behind.

REF_BEAT_W = 6 * SAMPLE_W
SOURCE_BEAT_W = 64
FIELD_W = 16


def word_beats(lanes: int = LANES) -> int:
    check_lanes(lanes)
    return 2 if lanes == 8 else 1


def reference_place(beat: int, lanes: int = LANES) -> Tuple[int, int]:
    """(address, part) of window beat n in its slot's reference memory; part 0 is the low half."""
    if not 0 <= beat < WINDOW_BEATS:
        raise ValueError(f"window beat {beat} is not stored")
    per_word = word_beats(lanes)
    return beat // per_word, beat % per_word


def reference_words(beats: Sequence[int], lanes: int = LANES) -> List[int]:
    """Stored words of a window from its ref_data beats, samples only, beat 2w in the low 60 bits at eight lanes."""
    if len(beats) < WINDOW_BEATS:
        raise ValueError("a window needs 92 beats")
    words = [0] * (WINDOW_BEATS // word_beats(lanes))
    for beat in range(WINDOW_BEATS):
        address, part = reference_place(beat, lanes)
        words[address] |= (beats[beat] & ((1 << REF_BEAT_W) - 1)) << (REF_BEAT_W * part)
    return words


def word_columns(lanes: int = LANES) -> int:
    """Columns of one row in an intermediate or source word, a 16-bit field each."""
    return 4 * word_beats(lanes)


def intermediate_address(row: int, group: int, lanes: int = LANES) -> int:
    """Word of row r and column group g, which holds columns c x g to c x g + c - 1 for c word columns."""
    groups = BLOCK_SIZE // word_columns(lanes)
    if not (0 <= row < WINDOW_ROWS and 0 <= group < groups):
        raise ValueError(f"row {row} group {group} out of range")
    return groups * row + group


def intermediate_words(inter, lanes: int = LANES) -> List[int]:
    """Words of one horizontal pass, column c x g + j in bits 16j+15:16j, two's complement."""
    if len(inter) != WINDOW_ROWS or any(len(row) != BLOCK_SIZE for row in inter):
        raise ValueError("intermediates must be 23 rows of 16")
    columns = word_columns(lanes)
    words = [0] * (WINDOW_ROWS * BLOCK_SIZE // columns)
    for row in range(WINDOW_ROWS):
        for column in range(BLOCK_SIZE):
            group, field = divmod(column, columns)
            value = inter[row][column] & ((1 << FIELD_W) - 1)
            words[intermediate_address(row, group, lanes)] |= value << (FIELD_W * field)
    return words


def source_place(half: int, beat: int, lanes: int = LANES) -> Tuple[int, int]:
    """(address, part) of source beat n of a block in source-memory half h (arrival order)."""
    if half not in (0, 1) or not 0 <= beat < SOURCE_BEATS:
        raise ValueError(f"source half {half} beat {beat} is not stored")
    per_word = word_beats(lanes)
    return (SOURCE_BEATS // per_word) * half + beat // per_word, beat % per_word


def source_words(beats: Sequence[int], lanes: int = LANES) -> List[int]:
    """Words of one source block as stored from its src_data beats, at the addresses of half 0."""
    if len(beats) < SOURCE_BEATS:
        raise ValueError("a source block needs 64 beats")
    words = [0] * (SOURCE_BEATS // word_beats(lanes))
    for beat in range(SOURCE_BEATS):
        address, part = source_place(0, beat, lanes)
        words[address] |= (beats[beat] & ((1 << SOURCE_BEAT_W) - 1)) << (SOURCE_BEAT_W * part)
    return words


def source_word_samples(word: int, lanes: int = LANES) -> List[int]:
    """Samples of a source word, column c x g + j in bits 16j+9:16j."""
    return [(word >> (FIELD_W * field)) & SAMPLE_MAX for field in range(word_columns(lanes))]


# stream level

@dataclass
class Window:
    tag: int
    phase_x: int
    phase_y: int
    samples: Optional[List[List[int]]]
    beats: int = WINDOW_BEATS
    config: Optional[Tuple[int, Sequence[int]]] = None

    @property
    def well_formed(self) -> bool:
        return self.beats == WINDOW_BEATS


@dataclass
class SourceBlock:
    tag: int
    samples: Optional[List[List[int]]]
    beats: int = SOURCE_BEATS

    @property
    def well_formed(self) -> bool:
        return self.beats == SOURCE_BEATS


@dataclass
class Result:
    tag: int
    error: bool
    pair: int
    cost: int
    costs: Optional[Tuple[int, ...]] = None
    tag_mismatch: bool = False

    @property
    def word(self) -> int:
        return pack_result(self.tag, self.error, self.pair, self.cost, self.tag_mismatch)


@dataclass
class StreamOutcome:
    results: List[Result]
    pending_windows: int
    buffered_sources: int
    discarded_sources: List[int]
    ref_frame_error: bool
    src_frame_error: bool
    tag_mismatch: bool


def malformed_result(tag: int, tag_mismatch: bool = False) -> Result:
    return Result(tag & TAG_MASK, True, 0, MALFORMED_COST, tag_mismatch=tag_mismatch)


def serial_distance(window_tag: int, source_tag_value: int) -> int:
    return (window_tag - source_tag_value) & TAG_MASK


def run_stream_detailed(windows: Sequence[Window], sources: Sequence[SourceBlock],
                        lam: int = 0, rates: Sequence[int] = (0,) * PAIRS,
                        revision: int = REVISION_A) -> StreamOutcome:
    check_revision(revision)
    results = []
    discarded = []
    tag_mismatch = False
    next_source = 0
    answered = 0

    for window in windows:
        resolved = False
        while next_source < len(sources):
            source = sources[next_source]
            distance = serial_distance(window.tag, source.tag)

            if distance == 0:
                next_source += 1
                if window.well_formed and source.well_formed:
                    window_lam, window_rates = window.config if window.config is not None else (lam, rates)
                    found = search(window.samples, source.samples, window.phase_x, window.phase_y,
                                   window_lam, window_rates)
                    results.append(Result(window.tag & TAG_MASK, False, found.pair, found.cost, found.costs))
                else:
                    results.append(malformed_result(window.tag))
                resolved = True
                break

            tag_mismatch = True
            if distance < SERIAL_HALF:
                # source older than the window: dropped without a result
                discarded.append(next_source)
                next_source += 1
                continue

            # source newer than the window: the window is answered, the source waits
            results.append(malformed_result(window.tag, tag_mismatch=revision == REVISION_B))
            resolved = True
            break

        if not resolved:
            break
        answered += 1

    return StreamOutcome(
        results=results,
        pending_windows=len(windows) - answered,
        buffered_sources=len(sources) - next_source,
        discarded_sources=discarded,
        ref_frame_error=any(not window.well_formed for window in windows),
        src_frame_error=any(not source.well_formed for source in sources),
        tag_mismatch=tag_mismatch,
    )


def run_stream(windows: Sequence[Window], sources: Sequence[SourceBlock],
               lam: int = 0, rates: Sequence[int] = (0,) * PAIRS,
               revision: int = REVISION_A) -> List[int]:
    """res_data words in order for the windows that a source block has resolved."""
    return [result.word for result in run_stream_detailed(windows, sources, lam, rates, revision).results]


# framing of raw beat streams

def frame_windows(beats: Sequence[Tuple[int, int, bool]]) -> List[Window]:
    """Windows framed by ref_last from (ref_data, ref_desc, ref_last) beats; a trailing partial window is left out."""
    windows = []
    current = []
    desc = 0
    for data, beat_desc, last in beats:
        if not current:
            desc = beat_desc
        current.append(data)
        if last:
            tag, phase_y, phase_x = unpack_descriptor(desc)
            samples = unpack_window(current) if len(current) >= WINDOW_BEATS else None
            windows.append(Window(tag, phase_x, phase_y, samples, beats=len(current)))
            current = []
    return windows


def frame_sources(beats: Sequence[Tuple[int, bool]]) -> List[SourceBlock]:
    """Source blocks framed by src_last from (src_data, src_last) beats; a trailing partial block is left out."""
    sources = []
    current = []
    for data, last in beats:
        current.append(data)
        if last:
            if len(current) >= SOURCE_BEATS:
                tag, samples = unpack_source(current)
            else:
                tag, samples = source_tag(current[0]), None
            sources.append(SourceBlock(tag, samples, beats=len(current)))
            current = []
    return sources
