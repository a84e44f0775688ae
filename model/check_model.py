#!/usr/bin/env python3
"""Self-checks of the reference model and of the generated cases."""

import argparse
import math
import os
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import gen_cases
import hornero_rans_model as model

failures = []


def expect(condition, message):
    if not condition:
        failures.append(message)
    return condition


# Reciprocal identity
#
# Proof part, run for every f from 1 to 4096. With m = rcp + 2^32 the hardware
# result is floor(x * m / 2^(32+l)), which is monotonic in x. Writing
# m * f = 2^(32+l) + e, it is at least floor(x/f) when e >= 0, and it is at
# most floor(x/f) when x * e < (f - x mod f) * 2^(32+l), which holds for every
# x < 2^32 when (2^32 - 1) * e < 2^(32+l). Both conditions are checked exactly
# with integers, and so is the 33-bit bound of the sum. Together they cover
# both ends of every multiple of f and every x in between.
#
# Sampled part, also run for every f. The bit-level formula is evaluated at
# k*f - 1 and k*f for the first and last 64 multiples, 64 random multiples and
# the ends of the 32-bit range. The --exhaustive option evaluates every
# multiple of every f with numpy instead of sampling.

def identity_proof(reciprocal_function):
    bad = []
    for frequency in range(1, 4097):
        rcp, shift = reciprocal_function(frequency)
        multiplier = rcp + (1 << 32)
        error = multiplier * frequency - (1 << (32 + shift))
        fits = 0 <= rcp < 1 << 32 and shift == math.ceil(math.log2(frequency))
        lower = error >= 0
        upper = ((1 << 32) - 1) * error < 1 << (32 + shift)
        if not (fits and lower and upper):
            bad.append(frequency)
    return bad


def identity_sample_points(frequency, rng):
    last = ((1 << 32) - 1) // frequency
    multiples = set(range(1, min(65, last + 1)))
    multiples.update(range(max(1, last - 63), last + 1))
    multiples.update(rng.randrange(1, last + 1) for _ in range(64))
    points = {0, 1, (1 << 32) - 2, (1 << 32) - 1}
    for k in multiples:
        points.add(k * frequency - 1)
        points.add(k * frequency)
    return points


def identity_sampled(reciprocal_function, seed=7):
    rng = random.Random(seed)
    bad = []
    evaluated = 0
    for frequency in range(1, 4097):
        rcp, shift = reciprocal_function(frequency)
        for x in identity_sample_points(frequency, rng):
            evaluated += 1
            total = (x * rcp >> 32) + x
            if total >> 33 or total >> shift != x // frequency:
                bad.append((frequency, x))
                break
    return bad, evaluated


def identity_exhaustive_range(frequencies):
    import numpy

    bad = []
    evaluated = 0
    chunk = 1 << 23
    for frequency in frequencies:
        rcp, shift = model.reciprocal(frequency)
        rcp64 = numpy.uint64(rcp)
        last = ((1 << 32) - 1) // frequency
        for first in range(1, last + 2, chunk):
            k = numpy.arange(first, min(first + chunk, last + 2), dtype=numpy.uint64)
            for offset, expected in ((1, k - numpy.uint64(1)), (0, k)):
                x = k * numpy.uint64(frequency) - numpy.uint64(offset)
                keep = x < numpy.uint64(1 << 32)
                x = x[keep]
                result = ((x * rcp64 >> numpy.uint64(32)) + x) >> numpy.uint64(shift)
                evaluated += int(x.size)
                if not numpy.array_equal(result, expected[keep]):
                    bad.append(frequency)
                    break
            if bad and bad[-1] == frequency:
                break
    return bad, evaluated


def identity_exhaustive(threads):
    from concurrent.futures import ProcessPoolExecutor

    groups = [list(range(1 + index, 4097, threads)) for index in range(threads)]
    with ProcessPoolExecutor(max_workers=threads) as pool:
        results = list(pool.map(identity_exhaustive_range, groups))
    return sorted(f for bad, _ in results for f in bad), sum(count for _, count in results)


def floor_reciprocal(frequency):
    shift = (frequency - 1).bit_length()
    return (1 << (32 + shift)) // frequency - (1 << 32), shift


def check_reciprocal(exhaustive, threads):
    bad = identity_proof(model.reciprocal)
    expect(not bad, f"reciprocal proof fails for f in {bad[:8]}")
    print(f"reciprocal proof: f 1..4096, {len(bad)} failing")

    bad_sample, evaluated = identity_sampled(model.reciprocal)
    expect(not bad_sample, f"reciprocal sample fails at {bad_sample[:8]}")
    print(f"reciprocal sample: {evaluated} points, {len(bad_sample)} f failing")

    # A truncated reciprocal must be caught by both parts
    caught_proof = identity_proof(floor_reciprocal)
    caught_sample, _ = identity_sampled(floor_reciprocal)
    expect(caught_proof and caught_sample, "truncated reciprocal not caught")
    print(f"reciprocal negative test: truncated rcp caught for {len(caught_proof)} f by the proof, "
          f"{len(caught_sample)} f by the sample")

    if exhaustive:
        bad_all, evaluated = identity_exhaustive(threads)
        expect(not bad_all, f"reciprocal exhaustive check fails for f in {bad_all[:8]}")
        print(f"reciprocal exhaustive: {evaluated} points, {len(bad_all)} f failing")
    else:
        print("reciprocal exhaustive: not run (--exhaustive)")


def check_cost_table():
    table = tuple(round(16 * math.log2(1 + m / 16)) for m in range(16))
    expect(table == model.LOG_FRACTION, f"cost table {table} differs")
    expect(model.cost_bits(1) == 192 and model.cost_bits(4096) == 0, "cost_bits ends")


# Cycle model sanity

def check_cycle_model():
    # No conflict: one beat a cycle after three cycles of fill
    order0 = [[(lane, lane) for lane in range(4)] for _ in range(100)]
    advance = model.window_schedule(order0)
    expect(advance[-1] + 1 == 100 + 3, f"conflict-free window takes {advance[-1] + 1} cycles")

    # Four keys in one bank: four reads one cycle apart
    advance = model.window_schedule([[(0, lane) for lane in range(4)]])
    expect(advance == [6], f"single-bank beat advances at {advance}")

    # Broadcast: four equal keys need one read
    advance = model.window_schedule([[(2, 9)] * 4])
    expect(advance == [3], f"broadcast beat advances at {advance}")

    # Histogram worst case: four new words in bank 0 every beat
    pairs = [(4 * (word >> 3), 4 * (word & 7)) for word in range(64)]
    updates = [pairs[index % 64] for index in range(1600)]
    contexts = [context for context, _ in updates]
    symbols = [symbol for _, symbol in updates]
    cycles, entries, _ = model.histogram_cycles(symbols, contexts)
    expect(4 * 400 - 16 <= cycles <= 4 * 400 and entries <= 16,
           f"single-bank histogram takes {cycles} cycles for 400 beats")
    print(f"cycle model: window fill 3, bank conflict 4 reads, broadcast 1 read, "
          f"single-bank histogram {cycles} cycles for 400 beats")


# Case files

def read_hex(path):
    lines = path.read_text().splitlines()
    expect(lines and lines[0] == gen_cases.HEADER.strip(), f"{path}: missing generator line")
    values = []
    for number, line in enumerate(lines[1:], 2):
        try:
            values.append(int(line, 16))
        except ValueError:
            failures.append(f"{path}:{number}: unparsed line {line!r}")
    return values


def stream_beats(values):
    return [(value & 0xFFFFFFFF, value >> 32 & 0xF, value >> 36 & 1, value >> 37 & 1) for value in values]


def split_hist(beats):
    blocks = []
    config = model.BlockConfig(0, 0, 0)
    data = bytearray()
    for tdata, keep, last, user in beats:
        if user:
            config = model.BlockConfig.from_word(tdata)
            continue
        count = bin(keep).count("1")
        data.extend(tdata.to_bytes(4, "little")[:count])
        if last:
            blocks.append((bytes(data), config))
            data = bytearray()
    expect(not data, "hist stream ends inside a block")
    return blocks


def split_enc(beats):
    blocks = []
    words = []
    for tdata, keep, last, user in beats:
        words.append(tdata.to_bytes(4, "little")[:bin(keep).count("1")])
        if last:
            blocks.append(b"".join(reversed(words)))
            words = []
    expect(not words, "enc stream ends inside a block")
    return blocks


def split_packets(values):
    packets = []
    packet = []
    for value in values:
        packet.append((value & ((1 << 64) - 1), value >> 64 & 0xFF, value >> 72 & 1))
        if value >> 72 & 1:
            packets.append(packet)
            packet = []
    expect(not packet, "out stream ends inside a packet")
    return packets


def round_trip(packet, data, config):
    try:
        decoded_config, order, decoded = model.decode_packet(packet)
    except model.DecodeError as error:
        return False, None, str(error)
    if decoded != data:
        return False, order, "decoded bytes differ"
    if (decoded_config.base, decoded_config.length_minus_1) != (config.base, config.length_minus_1):
        return False, order, "trailer configuration differs"
    return True, order, ""


def check_case(name, directory, expected_blocks):
    hist = stream_beats(read_hex(directory / "hist.hex"))
    enc = stream_beats(read_hex(directory / "enc.hex"))
    out_values = read_hex(directory / "out.hex")
    info = read_hex(directory / "info.hex")

    blocks = split_hist(hist)
    enc_blocks = split_enc(enc)
    packets = split_packets(out_values)
    expect(len(blocks) == len(enc_blocks) == len(packets), f"{name}: block counts differ")
    expect(blocks == expected_blocks, f"{name}: hist.hex does not hold the generator's blocks")

    orders = []
    passes = 0
    for index, ((data, config), enc_data, packet) in enumerate(zip(blocks, enc_blocks, packets)):
        expect(enc_data == data, f"{name} block {index}: enc.hex bytes differ from hist.hex")
        expect(config.length_minus_1 + 1 == len(data), f"{name} block {index}: length field")
        encoded = model.encode_block(data, config)
        expect(encoded.packet == packet, f"{name} block {index}: out.hex differs from the encoder")
        passed, order, reason = round_trip(packet, data, config)
        passes += expect(passed, f"{name} block {index}: round trip fails ({reason})")
        orders.append(order)

    files, timings, _ = gen_cases.render_case(expected_blocks)
    for file_name, text in files.items():
        expect((directory / file_name).read_text() == text, f"{name}: {file_name} is stale")
    expect(info[:4] == [len(hist), len(enc), len(out_values), len(blocks)], f"{name}: info.hex counts")
    expect(len(info) == 7 and info[6] == sum(len(data) for data, _ in blocks), f"{name}: info.hex bytes")

    symbols_per_cycle, hist_symbols_per_cycle = model.throughput(timings)
    words_per_cycle = max(timing.words_per_cycle for timing in timings)
    expect(words_per_cycle < model.OUTPUT_WORDS_PER_CYCLE and all(t.output_extra == 0 for t in timings),
           f"{name}: output side would stall")
    print(f"{name:13s} round trip {passes}/{len(expected_blocks)}  orders {' '.join(map(str, orders)):11s}  "
          f"symbols_per_cycle {symbols_per_cycle:.3f}  hist_symbols_per_cycle {hist_symbols_per_cycle:.3f}  "
          f"words/cycle {words_per_cycle:.3f}  peak backlog {max(t.peak_backlog for t in timings)}")


def check_negative():
    data, config = model.workload()[0]
    packet = model.encode_block(data[:4096], model.BlockConfig.for_data(data[:4096], config.base, 0)).packet
    tdata, keep, last = packet[10]
    broken = list(packet)
    broken[10] = (tdata ^ 1 << 17, keep, last)
    passed, _, reason = round_trip(broken, data[:4096], model.BlockConfig.for_data(data[:4096], config.base, 0))
    expect(not passed, "corrupted word not caught by the round trip")
    print(f"round trip negative test: flipped word bit caught ({reason})")


def main():
    parser = argparse.ArgumentParser(description="Check the reference model and tests/cases.")
    parser.add_argument("--cases", type=Path, default=gen_cases.CASES_DIRECTORY)
    parser.add_argument("--exhaustive", action="store_true", help="evaluate the reciprocal at every multiple")
    parser.add_argument("--threads", type=int, default=2)
    arguments = parser.parse_args()
    os.environ.setdefault("OMP_NUM_THREADS", "1")

    check_reciprocal(arguments.exhaustive, arguments.threads)
    check_cost_table()
    check_cycle_model()
    check_negative()

    cases = gen_cases.case_blocks()
    for name, blocks in cases.items():
        directory = arguments.cases / name
        if not expect(directory.is_dir(), f"{name}: case folder missing"):
            continue
        check_case(name, directory, blocks)

    timings = [model.block_timing(model.encode_block(*block)) for block in model.workload()]
    symbols_per_cycle, hist_symbols_per_cycle = model.throughput(timings)
    print(f"workload: symbols_per_cycle {symbols_per_cycle:.4f}, hist_symbols_per_cycle {hist_symbols_per_cycle:.4f}")

    if failures:
        print(f"FAIL: {len(failures)} checks")
        for failure in failures:
            print(f"  {failure}")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
