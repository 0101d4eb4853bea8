#!/usr/bin/env python3
# =============================================================================
# gen_vectors.py
# Numerics test vectors for the top-level testbench
# =============================================================================
"""Writes tests/cases/numerics.hex (base) and numerics_eco1.hex (ECO 1).

Both files are read with $readmemh into an array of 256-bit words. Lines
starting with // are comments. The words form records of nine words each:
one header word and eight data words. Header bits 32n+31:32n hold field n.

  Field 0   record type: 1 send, 2 expect, 3 drain, 4 end
  Field 1   row index (24 bits)
  Field 2   expect: 0 eviction, 1 drain. drain: ROWS_IN after the drain
  Field 3   expect: position in its slice's drained sequence. drain: HITS
  Field 4   drain: MISSES after the drain
  Field 5   drain: ROWS_OUT after the drain

A send record carries the four in_data beats in data words 0 to 3 and zero in
words 4 to 7. An expect record carries the eight out_data beats of a drained
row. A drain record asks for a batch-end drain and gives the counters once
the drain has completed. Expect records follow the send or drain record that
releases them, and their order is exact within one slice (index bits 1:0).
"""

import argparse
import random
import sys
from pathlib import Path

import sae_model
from sae_model import EngineModel, pack_drain_beats, pack_ingress_beats

REPOSITORY = Path(__file__).resolve().parent.parent
OUTPUTS = (("tests/cases/numerics.hex", False), ("tests/cases/numerics_eco1.hex", True))

RECORD_SEND = 1
RECORD_EXPECT = 2
RECORD_DRAIN = 3
RECORD_END = 4
RECORD_WORDS = 9
WORD_DIGITS = 64
NEGATIVE_ZERO_BF16 = 0x8000
SEED = 2600

# =============================================================================
# Element scenarios
# =============================================================================

# BF16 operands of one element over successive rows of one index
SCENARIOS = (
    # ties and near ties
    (0x3F80, 0x3380),
    (0x3F80, 0x3400, 0x3380),
    (0x3F80, 0x3400, 0x3400, 0x3380),
    (0xBF80, 0xB380),
    (0x3F80, 0xB300),
    (0x4B80, 0x3F80),
    (0x4B80, 0x4000, 0x3F80),
    (0xCB80, 0xC000, 0xBF80),
    (0x4B80, 0x3F80, 0x3F80),
    (0x3F80, 0x3381),

    # carry out of the mantissa
    (0x3FFF, 0x3C00),
    (0x4000, 0xB400, 0x3380),
    (0x4000, 0xB400, 0x4000),
    (0x3F80, 0x3F80),

    # cancellation
    (0x3FC0, 0xBFBF),
    (0x4049, 0xC049),
    (0xC049, 0x4049),
    (0x3F80, 0x3400, 0xBF80),
    (0x3F80, 0xB380, 0xBF7F),
    (0x4B80, 0x3F80, 0xCB80),

    # signed zeros
    (0x0000,),
    (0x8000,),
    (0x8000, 0x0000),
    (0x0000, 0x8000),
    (0x8000, 0x8000),
    (0x3F80, 0xBF80),
    (0xBF80, 0x3F80, 0x8000),
    (0xBF80, 0x3F80, 0x8001),

    # subnormal inputs
    (0x0001,),
    (0x8001,),
    (0x007F,),
    (0x807F, 0x8001),
    (0x3F80, 0x0040),
    (0x0080, 0x807F),
    (0x8040, 0x3F80),

    # results below the normal range
    (0x0081, 0x8080),
    (0x8081, 0x0080),
    (0x0100, 0x80C0),
    (0x0100, 0x8080),
    (0x0080, 0x0080),
    (0x00C0, 0x8080),
    (0x0080, 0x8081, 0x0080),

    # infinities
    (0x7F80,),
    (0xFF80,),
    (0x7F80, 0x3F80),
    (0x7F80, 0xFF80),
    (0xFF80, 0xFF80),
    (0xFF80, 0x7F7F),
    (0x7F80, 0xFF80, 0x7F80),

    # overflow
    (0x7F7F, 0x7F7F),
    (0xFF7F, 0xFF7F),
    (0x7F7F, 0x7F00),
    (0x7F7F, 0x7B7F, 0x777F),
    (0x7F7F, 0x7B7F, 0x777F, 0x7300),
    (0x7F7F, 0x7B7F, 0x777F, 0x7280),
    (0xFF7F, 0xFB7F, 0xF77F, 0xF300),
    (0x7F7F, 0x7F7F, 0xFF7F),

    # NaN payloads
    (0x7FC1,),
    (0xFFC0,),
    (0x7F81,),
    (0xFF81,),
    (0x3F80, 0xFFFF),
    (0x7FC1, 0x3F80),
    (0x7FA0, 0xFF80),
    (0xFFFF, 0x0001),

    # large exponent difference
    (0x4B80, 0x3380),
    (0x3380, 0x4B80),
    (0x7F00, 0x0080),
)

DIRECTED_ROWS = max(len(scenario) for scenario in SCENARIOS)
SCENARIOS_PER_ROW = 56


def random_gradient(rng):
    if rng.random() < 0.05:
        return rng.choice((0x0000, 0x8000, 0x0011, 0x8011, 0x7F80, 0xFF80))
    return (rng.getrandbits(1) << 15) | (rng.randint(118, 136) << 7) | rng.getrandbits(7)


def random_row(rng):
    return [random_gradient(rng) for _ in range(sae_model.ROW_ELEMENTS)]


def directed_rows(slice_id, rng):
    """Rows for one index, with the scenarios rotated by slice."""
    columns = []
    for element in range(sae_model.ROW_ELEMENTS):
        if element < SCENARIOS_PER_ROW:
            scenario = SCENARIOS[(element + 17 * slice_id) % len(SCENARIOS)]
            padding = (NEGATIVE_ZERO_BF16,) * (DIRECTED_ROWS - len(scenario))
            columns.append(tuple(scenario) + padding)
        else:
            columns.append(tuple(random_gradient(rng) for _ in range(DIRECTED_ROWS)))
    return [[column[row] for column in columns] for row in range(DIRECTED_ROWS)]


# =============================================================================
# Workload
# =============================================================================

def index_for(slice_id, set_number, tag):
    return (tag << 5) | (set_number << 2) | slice_id


def build_workload():
    rng = random.Random(SEED)
    operations = []

    def send(index, gradients=None):
        operations.append(("send", index, gradients or random_row(rng)))

    # Directed rows, one index a slice, sent in rotation
    directed = [index_for(0, 1, 0x12345), index_for(1, 0, 0x00001),
                index_for(2, 7, 0x7FFFF), index_for(3, 4, 0x2A5A5)]
    rows = [directed_rows(slice_id, rng) for slice_id in range(sae_model.SLICES)]
    for row in range(DIRECTED_ROWS):
        for slice_id in range(sae_model.SLICES):
            send(directed[slice_id], rows[slice_id][row])

    # Slice 0 set 1 evicts the directed index and then stages it again
    for tag in (0x00101, 0x00102, 0x00103, 0x00104):
        send(index_for(0, 1, tag))
    send(index_for(0, 1, 0x00101))
    send(index_for(0, 1, 0x00105))
    send(directed[0], rows[0][0])

    # Slice 1 rows in several sets, drained in slot order
    for set_number, tag in ((5, 0x00200), (2, 0x00201), (0, 0x00202), (5, 0x00203)):
        send(index_for(1, set_number, tag))
    send(index_for(1, 2, 0x00201))

    # Slice 2 fills the directed index's set
    for tag in (0x00300, 0x00301, 0x00302):
        send(index_for(2, 7, tag))

    # Slice 3 rows in two sets
    send(index_for(3, 3, 0x00400))
    send(index_for(3, 4, 0x00401))
    operations.append(("drain",))

    # Second batch restarts every index from -0.0
    send(directed[2], rows[2][0])
    send(directed[2], rows[2][1])
    for tag in (0x00500, 0x00501, 0x00502, 0x00503, 0x00504, 0x00505):
        send(index_for(3, 6, tag))
    send(index_for(3, 6, 0x00502))
    send(index_for(3, 6, 0x00500))
    send(index_for(1, 5, 0x00200))
    send(index_for(0, 1, 0x00101))
    send(index_for(0, 2, 0x00101))
    operations.append(("drain",))
    return operations


# =============================================================================
# Records
# =============================================================================

def header_word(kind, index=0, fields=()):
    values = [kind, index] + list(fields)
    word = 0
    for position, value in enumerate(values):
        word |= (value & 0xFFFFFFFF) << (32 * position)
    return word


def render(path, saturate):
    engine = EngineModel(saturate)
    drained_count = [0] * sae_model.SLICES
    lines = ["// " + "=" * 77,
             f"// {Path(path).name}",
             "// Generated by model/gen_vectors.py, do not edit",
             "// " + "=" * 77]
    records = 0

    def emit(comment, words):
        nonlocal records
        lines.append(f"// {records}: {comment}")
        lines.extend(f"{word:0{WORD_DIGITS}x}" for word in words)
        records += 1

    def emit_drained(rows):
        for row in rows:
            slice_id = row.slice_id
            cause = 0 if row.cause == "eviction" else 1
            header = header_word(RECORD_EXPECT, row.index, (cause, drained_count[slice_id]))
            emit(f"expect index 0x{row.index:06x} slice {slice_id} {row.cause}",
                 [header] + pack_drain_beats(row.words))
            drained_count[slice_id] += 1

    for operation in build_workload():
        if operation[0] == "send":
            _, index, gradients = operation
            header = header_word(RECORD_SEND, index)
            emit(f"send index 0x{index:06x} slice {index & 3}",
                 [header] + pack_ingress_beats(gradients) + [0] * 4)
            emit_drained(engine.send_row(index, gradients))
        else:
            drained = engine.drain()
            counters = engine.counters()
            fields = [counters[name] for name in ("ROWS_IN", "HITS", "MISSES", "ROWS_OUT")]
            emit("drain, counters " + " ".join(f"{value}" for value in fields),
                 [header_word(RECORD_DRAIN, 0, fields)] + [0] * 8)
            emit_drained(drained)

    emit("end", [header_word(RECORD_END)] + [0] * 8)
    return "\n".join(lines) + "\n"


def parse(text):
    words = []
    for line in text.splitlines():
        line = line.split("//")[0].strip()
        if line:
            words.extend(int(token, 16) for token in line.split())
    if len(words) % RECORD_WORDS:
        raise ValueError("word count is not a whole number of records")
    records = []
    for start in range(0, len(words), RECORD_WORDS):
        header = [(words[start] >> (32 * field)) & 0xFFFFFFFF for field in range(8)]
        records.append((header[0], header, words[start + 1:start + RECORD_WORDS]))
    return records


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--check", action="store_true",
                        help="compare with the committed files instead of writing them")
    arguments = parser.parse_args()

    stale = []
    for path, saturate in OUTPUTS:
        target = REPOSITORY / path
        text = render(path, saturate)
        if arguments.check:
            if not target.is_file() or target.read_text() != text:
                stale.append(path)
        else:
            target.parent.mkdir(parents=True, exist_ok=True)
            target.write_text(text)
            print(f"wrote {path}")
    for path in stale:
        print(f"stale: {path}", file=sys.stderr)
    return 1 if stale else 0


if __name__ == "__main__":
    sys.exit(main())
