"""Writes the encoder testbench's cases: blocks traced by the model, and a few made by hand."""

import argparse
import json
import os
import random
import sys

import enc_tables
from enc_tables import zmodel

HERE = os.path.dirname(os.path.abspath(__file__))
NAMES = ("ll", "ml", "of")
MAX_LOGS = {"ll": 9, "ml": 9, "of": 8}
SYMBOL_COUNTS = {"ll": 36, "ml": 53, "of": 32}


# objects

def text_object(size, seed):
    generator = random.Random(seed)
    letters = "etaoinshrdlucmfwypvbgkjqxz"
    words = ["".join(generator.choice(letters[:generator.randint(6, 26)]) for _ in range(generator.randint(1, 9)))
             for _ in range(600)]
    pieces = []
    length = 0
    while length < size:
        sentence = " ".join(words[min(int(generator.paretovariate(1.1)) - 1, 599)]
                            for _ in range(generator.randint(4, 18)))
        sentence = sentence.capitalize() + generator.choice([". ", ". ", "? ", ".\n"])
        pieces.append(sentence)
        length += len(sentence)
    return "".join(pieces).encode()[:size]


def logs_object(size, seed):
    generator = random.Random(seed)
    hosts = [f"node{generator.randint(1, 64):02d}" for _ in range(12)]
    levels = ["INFO", "INFO", "INFO", "DEBUG", "WARN", "ERROR"]
    messages = ["request served", "cache miss", "flush complete", "connection reset by peer",
                "retrying write", "checkpoint written", "lease renewed", "slow disk"]
    lines = []
    length = 0
    second = 1_700_000_000
    while length < size:
        second += generator.randint(0, 3)
        line = (f"{second}.{generator.randint(0, 999999):06d} {generator.choice(hosts)} "
                f"{generator.choice(levels):5s} [{generator.randint(1000, 1099)}] "
                f"{generator.choice(messages)} id={generator.getrandbits(32):08x} "
                f"bytes={generator.randint(0, 1 << generator.randint(4, 20))}\n")
        lines.append(line)
        length += len(line)
    return "".join(lines).encode()[:size]


def zeros_object(size):
    return bytes(size)


def repeats_object(size, seed):
    """Random bytes with copies of earlier stretches at distances up to the window."""
    generator = random.Random(seed)
    data = bytearray(generator.randbytes(64))
    while len(data) < size:
        if generator.random() < 0.5:
            data += generator.randbytes(generator.randint(1, 40))
        else:
            distance = generator.randint(1, min(len(data), 32000))
            for _ in range(generator.choice([4, 5, 6, 8, 12, 20, 60, 300])):
                data.append(data[-distance])
    return bytes(data[:size])


def four_byte_object(size, seed):
    """Back-to-back four-byte matches: words whose successors never repeat, so no match grows."""
    generator = random.Random(seed)
    count = 64
    firsts = generator.sample(range(256), count)
    words = [bytes([first]) + generator.randbytes(3) for first in firsts]
    order = []
    used = set()
    current = 0
    while len(order) * 4 < size:
        order.append(current)
        choices = [word for word in range(count) if (current, word) not in used]
        if not choices:
            used.clear()
            choices = list(range(count))
        following = generator.choice(choices)
        used.add((current, following))
        current = following
    return b"".join(words[index] for index in order)[:size]


def period_object(size, seed, period=64):
    """A periodic pattern broken by single random bytes: one literal length and one offset code."""
    generator = random.Random(seed)
    pattern = generator.randbytes(period)
    data = bytearray(pattern)
    while len(data) < size:
        run = generator.randint(4, period - 2)
        for _ in range(run):
            data.append(data[-period])
        data.append(generator.randrange(256))
    return bytes(data[:size])


OBJECTS = [
    ("text", lambda: text_object(40000, 1)),
    ("logs", lambda: logs_object(40000, 2)),
    ("zeros", lambda: zeros_object(20000)),
    ("repeats", lambda: repeats_object(40000, 3)),
    ("four_byte", lambda: four_byte_object(16384, 4)),
    ("period", lambda: period_object(12000, 5)),
    ("period_short", lambda: period_object(6000, 6, period=20)),
    ("text_small", lambda: text_object(4096, 7)),
]


# blocks

def tables_for(modes, logs, normalized):
    tables = {}
    for name in NAMES:
        if modes[name] == "fse":
            counts = normalized[name]
            symbol_entries, state_entries = enc_tables.check(counts, logs[name])
            tables[name] = (logs[name], symbol_entries, state_entries)
        else:
            tables[name] = None
    return tables


def block_case(name, sequences, tables, expected):
    emulated = enc_tables.encode(sequences, tables)
    if emulated != expected:
        raise SystemExit(f"{name}: the table emulation gives another bitstream than the model")
    return {"name": name, "sequences": sequences, "tables": tables, "expected": expected}


def traced_cases(limit_blocks):
    cases = []
    for object_name, make in OBJECTS:
        data = make()
        _, blocks = zmodel.compress_with_trace(data, repeat_tables=False)
        for record in blocks[:limit_blocks]:
            if not record["sequences"]:
                continue
            sequences = [(entry["ll"], entry["ml"], entry["ov"]) for entry in record["sequences"]]
            tables = tables_for(record["modes"], record["table_logs"], record["normalized"])
            expected = bytes.fromhex(record["bitstream"])
            case = block_case(f"{object_name}.{record['index']}", sequences, tables, expected)
            if object_name == "four_byte" and not record["last"] and len(sequences) != 1024:
                raise SystemExit(f"{case['name']}: {len(sequences)} sequences, not 1024")
            cases.append(case)
    return cases


def histogram_case(name, sequences):
    """A block of made-up sequences, with the tables the back end would build and the model's bitstream."""
    codes = [(zmodel.ll_code(ll), zmodel.ml_code(ml), zmodel.of_code(ov)) for ll, ml, ov in sequences]
    tables = {}
    decoding = {}
    for position, code_name in enumerate(NAMES):
        histogram = [0] * SYMBOL_COUNTS[code_name]
        for code in codes:
            histogram[code[position][0]] += 1
        if sum(1 for count in histogram if count) < 2:
            tables[code_name] = decoding[code_name] = None
            continue
        log, counts = zmodel.normalize(histogram, MAX_LOGS[code_name], len(sequences))
        symbol_entries, state_entries = enc_tables.check(counts, log)
        tables[code_name] = (log, symbol_entries, state_entries)
        decoding[code_name] = zmodel.decoding_table(counts, log)
    return block_case(name, sequences, tables, zmodel.encode_bitstream(codes, decoding))


def synthetic_cases():
    generator = random.Random(11)
    cases = []

    # every code in range, full blocks and tiny ones
    def spread_sequence():
        ll = min(8191, int(generator.expovariate(1 / 40)) if generator.random() < 0.8 else generator.randint(0, 8191))
        ml = min(8194, 3 + int(generator.expovariate(1 / 30)) if generator.random() < 0.8
                 else generator.randint(3, 8194))
        ov = generator.randint(1, 3) if generator.random() < 0.3 else generator.randint(4, 32767)
        return ll, ml, ov

    for name, count in (("spread.1024", 1024), ("spread.700", 700), ("single", 1), ("pair", 2), ("three", 3)):
        cases.append(histogram_case(name, [spread_sequence() for _ in range(count)]))

    # hand-worked block (see README.md)
    with open(os.path.join(HERE, "..", "..", "tests", "cases", "encoder", "hand_case.json")) as handle:
        hand = json.load(handle)
    sequences = [tuple(entry) for entry in hand["sequences"]]
    tables = {}
    for name in NAMES:
        if hand[name] == "rle":
            tables[name] = None
        else:
            symbol_entries, state_entries = enc_tables.check(hand[name]["counts"], hand[name]["log"])
            tables[name] = (hand[name]["log"], symbol_entries, state_entries)
    cases.append(block_case("hand", sequences, tables, bytes.fromhex(hand["bitstream"])))
    return cases


def write_cases(cases, path, corrupt):
    with open(path, "w") as handle:
        for number, case in enumerate(cases):
            tables = case["tables"]
            expected = bytearray(case["expected"])
            if corrupt == "byte" and number == len(cases) // 2:
                expected[len(expected) // 2] ^= 0x10
            if corrupt == "length" and number == len(cases) // 3:
                expected += bytes(8)
            handle.write(f"case {case['name']}\n")
            fields = [len(case["sequences"])]
            fields += [int(tables[name] is None) for name in NAMES]
            fields += [0 if tables[name] is None else tables[name][0] for name in NAMES]
            handle.write("block " + " ".join(str(field) for field in fields) + "\n")
            for index, name in enumerate(NAMES):
                if tables[name] is None:
                    continue
                _, symbol_entries, state_entries = tables[name]
                for address, entry in sorted(symbol_entries.items()):
                    handle.write(f"symbol {index} {address} {entry:x}\n")
                for address, entry in sorted(state_entries.items()):
                    handle.write(f"state {index} {address} {entry:x}\n")
            for ll, ml, ov in case["sequences"]:
                handle.write(f"seq {ll} {ml} {ov}\n")
            handle.write(f"expect {len(expected)} {bytes(expected).hex()}\n")
            handle.write("end\n")
        handle.write("case empty\nblock 0 1 1 1 0 0 0\nexpect 0 -\nend\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    parser.add_argument("--corrupt", choices=("byte", "length"),
                        help="flip one expected bit, or lengthen one expected bitstream, in one case")
    parser.add_argument("--blocks", type=int, default=8, help="blocks per object at most")
    arguments = parser.parse_args()

    cases = traced_cases(arguments.blocks) + synthetic_cases()

    # the mode mixes this set must hold
    mixes = {tuple(case["tables"][name] is None for name in NAMES) for case in cases}
    for needed, label in (((True, True, True), "all RLE"), ((False, False, False), "no RLE")):
        if needed not in mixes:
            raise SystemExit(f"no case with {label}")
    if not any(0 < sum(mix) < 3 for mix in mixes):
        raise SystemExit("no case mixing RLE and FSE codes")
    if not any(len(case["sequences"]) == 1024 for case in cases):
        raise SystemExit("no block of 1,024 sequences")

    write_cases(cases, arguments.output, arguments.corrupt)
    print(f"{len(cases) + 1} cases, mode mixes (ll, ml, of RLE): {sorted(mixes)}")


if __name__ == "__main__":
    sys.exit(main())
