#!/usr/bin/env python3
"""Writes the $readmemh vector files for the top-level testbench from the reference model.

Each file holds 64-bit hex words, one a line, after a generated-by comment line. Word 0 is the
record count and word 1 the record length (169). Record words, from the record's start:
  0        control: [15:0] ref beats to send (0 = no window), [31:16] src beats (0 = no source)
  1..92    ref_data beats
  93       ref_desc in [23:0]
  94..157  src_data beats (tag in the first beat)
  158      lambda
  159..167 rate0 to rate8
  168      expected res_data of this record's window (0 when it has none)
Beats past the stored 92 or 64 are sent as zeros. Results arrive in window order, one per window.
"""

import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))

from model import ifs_model as m  # noqa: E402

RECORD_WORDS = 169
GENERATOR = "tests/cases/gen_vectors.py"
CASES = Path(__file__).resolve().parent
REVISIONS = {"A": m.REVISION_A, "B": m.REVISION_B}


class Record:
    def __init__(self, note, tag, phase_x=0, phase_y=0, window=None, source=None,
                 ref_beats=m.WINDOW_BEATS, src_beats=m.SOURCE_BEATS, lam=0, rates=(0,) * m.PAIRS,
                 source_tag=None):
        self.note = note
        self.tag = tag & m.TAG_MASK
        self.source_tag = self.tag if source_tag is None else source_tag & m.TAG_MASK
        self.phase_x = phase_x
        self.phase_y = phase_y
        self.window = window
        self.source = source
        self.ref_beats = ref_beats if window is not None else 0
        self.src_beats = src_beats if source is not None else 0
        self.lam = lam
        self.rates = tuple(rates)
        self.expected = None


# sample patterns

def random_window(rng, low=0, high=m.SAMPLE_MAX):
    return [[rng.randint(low, high) for _ in range(m.WINDOW_COLUMNS)] for _ in range(m.WINDOW_ROWS)]


def flat_window(value):
    return [[value] * m.WINDOW_COLUMNS for _ in range(m.WINDOW_ROWS)]


def extreme_window(rng):
    return [[rng.choice((0, m.SAMPLE_MAX)) for _ in range(m.WINDOW_COLUMNS)] for _ in range(m.WINDOW_ROWS)]


def flat_source(value):
    return [[value] * m.BLOCK_SIZE for _ in range(m.BLOCK_SIZE)]


def noisy_target(rng, window, pair, phase_x, phase_y, noise):
    pred = m.predict(window, pair % 3, pair // 3, phase_x, phase_y)
    return [[min(max(v + rng.randint(-noise, noise), 0), m.SAMPLE_MAX) for v in row] for row in pred]


def block_won_by(rng, target, lam, rates, noise=3):
    """Random window and source whose search picks the target pair; retried because the search is greedy."""
    for _ in range(200):
        phase_x, phase_y = random_phases(rng)
        window = random_window(rng)
        source = noisy_target(rng, window, target, phase_x, phase_y, noise)
        if m.search(window, source, phase_x, phase_y, lam, rates).pair == target:
            return phase_x, phase_y, window, source
    raise SystemExit(f"no block found for pair {target}")


def random_rates(rng, high):
    return tuple(rng.randint(0, high) for _ in range(m.PAIRS))


def random_phases(rng):
    return rng.randint(1, 15), rng.randint(1, 15)


# record sets

def cross_check_records(rng):
    tag = 0xFFF6
    records = []
    lam = 40
    rates = random_rates(rng, 200)

    window = random_window(rng)
    records.append(Record("phase 0 on both axes, rates decide", tag, 0, 0, window,
                          noisy_target(rng, window, 0, 0, 0, 2), lam=lam, rates=rates))
    tag += 1

    for target in (4, 8, 2, 6, 1, 5, 3):
        phase_x, phase_y, window, source = block_won_by(rng, target, lam, rates)
        records.append(Record(f"random phases, won by pair {target}", tag, phase_x, phase_y, window, source,
                              lam=lam, rates=rates))
        tag += 1

    records.append(Record("flat window, equal rates, five-way tie", tag, 7, 9, flat_window(512),
                          flat_source(500), lam=1000, rates=(5,) * m.PAIRS))
    tag += 1
    records.append(Record("flat window, ties between pairs 1 and 2 and in stage 2", tag, 3, 12, flat_window(300),
                          flat_source(300), lam=1000, rates=(9, 3, 3, 3, 3, 3, 3, 3, 3)))
    tag += 1

    records.append(Record("samples of 0 and 1023 only, clipping at both ends", tag, 8, 8, extreme_window(rng),
                          [[rng.choice((0, m.SAMPLE_MAX)) for _ in range(16)] for _ in range(16)],
                          lam=1000, rates=(5,) * m.PAIRS))
    tag += 1
    records.append(Record("largest cost: flat 1023 against 0, largest lambda and rates", tag, 15, 1,
                          flat_window(m.SAMPLE_MAX), flat_source(0), lam=m.LAMBDA_MAX,
                          rates=(4095, 4094, 4094, 4095, 4093, 4095, 4095, 4095, 4095)))
    tag += 1

    phase_x, phase_y = random_phases(rng)
    window = random_window(rng)
    source = noisy_target(rng, window, 5, phase_x, phase_y, 3)
    records.append(Record("window of 91 beats, malformed", tag, phase_x, phase_y, window, source,
                          ref_beats=91, lam=lam, rates=rates))
    tag += 1
    records.append(Record("window of 93 beats, malformed", tag, phase_x, phase_y, window, source,
                          ref_beats=93, lam=lam, rates=rates))
    tag += 1
    records.append(Record("source of 63 beats, malformed", tag, phase_x, phase_y, window, source,
                          src_beats=63, lam=lam, rates=rates))
    tag += 1
    records.append(Record("source of 65 beats, malformed", tag, phase_x, phase_y, window, source,
                          src_beats=65, lam=lam, rates=rates))
    tag += 1

    records.append(Record("window without its source, answered when a newer source arrives", tag,
                          phase_x, phase_y, window, None, lam=lam, rates=rates))
    tag += 1
    phase_x, phase_y, window, source = block_won_by(rng, 7, lam, rates)
    records.append(Record("normal block after a lost source", tag, phase_x, phase_y, window, source,
                          lam=lam, rates=rates))
    tag += 1

    records.append(Record("source without its window, discarded", tag, source=flat_source(77),
                          lam=lam, rates=rates))
    tag += 1
    phase_x, phase_y, window, source = block_won_by(rng, 0, lam, rates)
    records.append(Record("normal block after a stale source", tag, phase_x, phase_y, window, source,
                          lam=lam, rates=rates))
    return records


def workload_records(rng):
    tag = 0x0100
    lam = 24
    rates = (10, 14, 18, 12, 16, 20, 14, 18, 22)
    records = []
    for block in range(16):
        phase_x = block % 16
        phase_y = (5 * block + 3) % 16
        window = random_window(rng)
        target = block % m.PAIRS
        records.append(Record(f"workload block {block}, source near pair {target}", tag + block, phase_x, phase_y,
                              window, noisy_target(rng, window, target, phase_x, phase_y, 4), lam=lam, rates=rates))
    return records


# expected results

def expect(records, revision):
    windows = []
    sources = []
    owners = []
    for number, record in enumerate(records):
        if record.window is not None:
            windows.append(m.Window(record.tag, record.phase_x, record.phase_y, record.window,
                                    beats=record.ref_beats, config=(record.lam, record.rates)))
            owners.append(number)
        if record.source is not None:
            sources.append(m.SourceBlock(record.source_tag, record.source, beats=record.src_beats))
    outcome = m.run_stream_detailed(windows, sources, revision=revision)
    if outcome.pending_windows or outcome.buffered_sources:
        raise SystemExit("every window must be answered and every source consumed")
    for owner, result in zip(owners, outcome.results):
        records[owner].expected = result
    return outcome


def record_words(rng, record):
    junk = [rng.getrandbits(64) for _ in range(m.WINDOW_BEATS)]
    ref = m.pack_window(record.window, junk) if record.window is not None else [0] * m.WINDOW_BEATS
    src_junk = [rng.getrandbits(64) for _ in range(m.SOURCE_BEATS)]
    src = m.pack_source(record.source, record.source_tag, src_junk) if record.source is not None else [0] * m.SOURCE_BEATS
    control = (record.src_beats << 16) | record.ref_beats
    desc = m.pack_descriptor(record.tag, record.phase_y, record.phase_x)
    expected = record.expected.word if record.expected is not None else 0
    words = [control] + ref + [desc] + src + [record.lam] + list(record.rates) + [expected]
    assert len(words) == RECORD_WORDS
    return words


def render(records, rng, title, revision="A"):
    expect(records, REVISIONS[revision])
    option = "" if revision == "A" else f" --revision {revision}"
    lines = [f"// Generated by {GENERATOR}{option} from model/ifs_model.py; do not edit. {title}",
             f"{len(records):016x}", f"{RECORD_WORDS:016x}"]
    for number, record in enumerate(records):
        lines.append(f"// record {number}: {record.note}")
        window_text = (f"window tag {record.tag:04x} phase_x {record.phase_x} phase_y {record.phase_y} "
                       f"{record.ref_beats} beats" if record.window is not None else "no window")
        source_text = (f"source tag {record.source_tag:04x} {record.src_beats} beats"
                       if record.source is not None else "no source")
        lines.append(f"// {window_text}, {source_text}, lambda {record.lam}")
        result = record.expected
        if result is not None:
            costs = " ".join(str(cost) for cost in result.costs) if result.costs else "none"
            mismatch = "" if revision == "A" else f" tag_mismatch {int(result.tag_mismatch)}"
            lines.append(f"// expected tag {result.tag:04x} error {int(result.error)}{mismatch} "
                         f"pair {result.pair} cost {result.cost}, costs of pairs 0 1 2 3+h 6+h: {costs}")
        lines.extend(f"{word:016x}" for word in record_words(rng, record))
    return "\n".join(lines) + "\n"


def vector_files(revision="A"):
    rng = random.Random(0x1F5)
    if revision == "A":
        return {
            "ifs_vectors.hex": render(cross_check_records(rng), rng, "Cross-check blocks."),
            "ifs_workload.hex": render(workload_records(rng), rng, "Workload blocks, one configuration."),
        }

    # Workload tags always match, so its results are the same in every revision and only the
    # cross-check file gets a copy of its own.
    suffix = revision.lower()
    return {
        f"ifs_vectors_{suffix}.hex": render(cross_check_records(rng), rng,
                                            f"Cross-check blocks, revision {revision}.", revision),
    }


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", type=Path, default=CASES)
    parser.add_argument("--revision", choices=sorted(REVISIONS), default="A",
                        help="revision of the result format (default A)")
    args = parser.parse_args(argv)
    args.out.mkdir(parents=True, exist_ok=True)
    for name, text in vector_files(args.revision).items():
        (args.out / name).write_text(text)
        print(f"wrote {args.out / name} ({len(text)} bytes)")


if __name__ == "__main__":
    main()
