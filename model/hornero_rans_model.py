#!/usr/bin/env python3
"""Reference model of the HORNERO-RANS encoder slice."""

import argparse
import itertools
import random
from bisect import bisect_right
from collections import deque
from dataclasses import dataclass

# Coding constants
STATES = 32
SYMBOLS = 32
SCALE_BITS = 12
TABLE_TOTAL = 1 << SCALE_BITS
ESCAPE_SYMBOL = 31
STATE_LOWER = 1 << 16
WORD_MASK = 0xFFFF
COUNT_LIMIT = 0xFFFF
RAW_FREQUENCY = 16
LOG_FRACTION = (0, 1, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 15)
FREQUENCY_BEATS = {0: 8, 1: 256}
SECTION_COST = {0: 8192, 1: 262144}

# Cycle model constants
# The build, header and front-end figures are placeholders until the RTL is
# measured. Every prediction is derived from the values in this group only.
BUILD_CYCLES = {0: 1190, 1: 1150}
HEADER_EXTRA_CYCLES = 4
FRONT_END_LATENCY = 3
DRAIN_STEPS = 8
STATE_BEATS = 16
WINDOW_BEATS = 8
MINIMUM_OCCUPANCY = 4
RESULT_LATENCY = 3
HIST_BUFFER_ENTRIES = 16
HIST_MINIMUM_FREE = 4
HIST_INCREMENT_LIMIT = 127
OUTPUT_WORDS_PER_CYCLE = 4


@dataclass(frozen=True)
class BlockConfig:
    base: int
    length_minus_1: int
    order_mode: int

    def word(self):
        return self.base | self.length_minus_1 << 8 | self.order_mode << 24

    @classmethod
    def from_word(cls, word):
        return cls(word & 0xFF, word >> 8 & 0xFFFF, word >> 24 & 0x3)

    @classmethod
    def for_data(cls, data, base, order_mode):
        return cls(base, len(data) - 1, order_mode)


# Symbols and contexts

def block_symbols(data, base):
    symbols = []
    for byte in data:
        value = (byte - base) & 0xFF
        symbols.append(value if value < ESCAPE_SYMBOL else ESCAPE_SYMBOL)
    return symbols


def block_contexts(symbols):
    return [0] + symbols[:-1]


def histogram(symbols, contexts):
    counts = [[0] * SYMBOLS for _ in range(SYMBOLS)]
    for symbol, context in zip(symbols, contexts):
        if counts[context][symbol] < COUNT_LIMIT:
            counts[context][symbol] += 1
    return counts


# Table build

def normalize(row):
    total = sum(row)
    if total == 0:
        return [0] * len(row)
    frequencies = [max(1, (8192 * count + total) // (2 * total)) if count else 0 for count in row]
    largest = min(range(len(row)), key=lambda symbol: (-row[symbol], symbol))
    frequencies[largest] += TABLE_TOTAL - sum(frequencies)
    if not 1 <= frequencies[largest] <= TABLE_TOTAL:
        raise ValueError(f"residual leaves frequency {frequencies[largest]}")
    return frequencies


def cumulative(frequencies):
    return [0] + list(itertools.accumulate(frequencies))[:-1]


def cost_bits(frequency):
    exponent = frequency.bit_length() - 1
    mantissa = (16 * frequency >> exponent) - 16
    return 192 - 16 * exponent - LOG_FRACTION[mantissa]


def row_cost(counts, frequencies):
    return sum(count * cost_bits(frequency) for count, frequency in zip(counts, frequencies) if count)


def reciprocal(frequency):
    if frequency == 0:
        return 0, 0
    shift = (frequency - 1).bit_length()
    multiplier = -(-(1 << (32 + shift)) // frequency)
    return multiplier - (1 << 32), shift


def reciprocal_divide(x, rcp, shift):
    total = (x * rcp >> 32) + x
    if total >> 33:
        raise ValueError("reciprocal sum exceeds 33 bits")
    return total >> shift


@dataclass
class Table:
    order: int
    order1: list
    order0: list
    cost0: int
    cost1: int

    def row(self, context):
        return self.order1[context] if self.order else self.order0

    def frequency_section(self):
        if self.order:
            return [[self.order1[4 * (beat // 32) + k][beat % 32] for k in range(4)] for beat in range(256)]
        return [[self.order0[4 * beat + k] for k in range(4)] for beat in range(8)]


def build_table(counts, order_mode):
    order1 = [normalize(row) for row in counts]
    columns = [sum(counts[context][symbol] for context in range(SYMBOLS)) for symbol in range(SYMBOLS)]
    order0 = normalize(columns)
    cost1 = sum(row_cost(counts[context], order1[context]) for context in range(SYMBOLS)) + SECTION_COST[1]
    cost0 = row_cost(columns, order0) + SECTION_COST[0]
    if order_mode == 1:
        order = 0
    elif order_mode == 2:
        order = 1
    else:
        order = 1 if cost1 < cost0 else 0
    return Table(order, order1, order0, cost0, cost1)


def table_entries(frequencies):
    return [(frequency, start) + reciprocal(frequency) for frequency, start in zip(frequencies, cumulative(frequencies))]


# Encoder

def coding_step(x, entry, words):
    frequency, start, rcp, shift = entry
    if frequency == 0:
        raise ValueError("symbol with frequency 0")
    if x >= frequency << 20:
        words.append(x & WORD_MASK)
        x >>= 16
    quotient = reciprocal_divide(x, rcp, shift)
    if quotient != x // frequency:
        raise AssertionError(f"reciprocal division wrong for x={x} f={frequency}")
    return quotient * (TABLE_TOTAL - frequency) + x + start


@dataclass
class EncodedBlock:
    config: BlockConfig
    symbols: list
    contexts: list
    counts: list
    table: Table
    words: list
    states: list
    byte_words: list
    packet: list


def encode_block(data, config):
    symbols = block_symbols(data, config.base)
    contexts = block_contexts(symbols)
    counts = histogram(symbols, contexts)
    table = build_table(counts, config.order_mode)
    if table.order:
        rows = [table_entries(row) for row in table.order1]
    else:
        rows = [table_entries(table.order0)] * SYMBOLS
    raw_shift = reciprocal(RAW_FREQUENCY)

    states = [STATE_LOWER] * STATES
    words = []
    byte_words = [0] * len(data)
    for index in reversed(range(len(data))):
        x = states[index % STATES]
        emitted = len(words)
        symbol = symbols[index]
        if symbol == ESCAPE_SYMBOL:
            x = coding_step(x, (RAW_FREQUENCY, RAW_FREQUENCY * data[index]) + raw_shift, words)
        x = coding_step(x, rows[contexts[index]][symbol], words)
        states[index % STATES] = x
        byte_words[index] = len(words) - emitted

    packet = output_packet(config, table, words, states)
    return EncodedBlock(config, symbols, contexts, counts, table, words, states, byte_words, packet)


# Output packet, beats are (tdata, tkeep, tlast)

def output_packet(config, table, words, states):
    beats = []
    for start in range(0, len(words), 4):
        chunk = words[start:start + 4]
        beats.append((sum(word << 16 * k for k, word in enumerate(chunk)), (1 << 2 * len(chunk)) - 1, 0))
    for beat in range(16):
        beats.append((states[31 - 2 * beat] | states[30 - 2 * beat] << 32, 0xFF, 0))
    for section_words in table.frequency_section():
        beats.append((sum(frequency << 16 * k for k, frequency in enumerate(section_words)), 0xFF, 0))
    trailer = config.base | config.length_minus_1 << 8 | table.order << 24 | len(words) << 32
    beats.append((trailer, 0xFF, 1))
    return beats


# Decoder

class DecodeError(Exception):
    pass


def decode_packet(beats):
    if not beats or beats[-1][2] != 1:
        raise DecodeError("packet does not end with TLAST")
    if any(beat[2] for beat in beats[:-1]):
        raise DecodeError("TLAST before the trailer")
    trailer = beats[-1][0]
    if beats[-1][1] != 0xFF or trailer >> 25 & 0x7F:
        raise DecodeError("trailer keep or reserved bits wrong")
    config = BlockConfig(trailer & 0xFF, trailer >> 8 & 0xFFFF, 0)
    order = trailer >> 24 & 1
    word_count = trailer >> 32
    word_beats = -(-word_count // 4)
    frequency_beats = FREQUENCY_BEATS[order]
    if len(beats) != word_beats + 16 + frequency_beats + 1:
        raise DecodeError(f"packet has {len(beats)} beats, trailer implies {word_beats + 16 + frequency_beats + 1}")

    # Words
    words = []
    for index, (data, keep, _) in enumerate(beats[:word_beats]):
        valid = min(4, word_count - 4 * index)
        if keep != (1 << 2 * valid) - 1:
            raise DecodeError(f"word beat {index} has keep {keep:02x}")
        if data >> 16 * valid:
            raise DecodeError(f"word beat {index} padding is not zero")
        words.extend(data >> 16 * k & WORD_MASK for k in range(valid))

    # States
    states = [0] * STATES
    for beat, (data, keep, _) in enumerate(beats[word_beats:word_beats + 16]):
        if keep != 0xFF:
            raise DecodeError("state beat keep")
        states[31 - 2 * beat] = data & 0xFFFFFFFF
        states[30 - 2 * beat] = data >> 32

    # Frequencies
    section = beats[word_beats + 16:-1]
    order1 = [[0] * SYMBOLS for _ in range(SYMBOLS)]
    order0 = [0] * SYMBOLS
    for beat, (data, keep, _) in enumerate(section):
        if keep != 0xFF:
            raise DecodeError("frequency beat keep")
        for k in range(4):
            field = data >> 16 * k & WORD_MASK
            if field > TABLE_TOTAL:
                raise DecodeError(f"frequency {field} out of range")
            if order:
                order1[4 * (beat // 32) + k][beat % 32] = field
            else:
                order0[4 * beat + k] = field
    rows = order1 if order else [order0] * SYMBOLS
    for row in rows:
        if sum(row) not in (0, TABLE_TOTAL):
            raise DecodeError("frequency row does not sum to 4096")
    starts = [cumulative(row) for row in rows]

    # Bytes 0 to N-1
    pointer = len(words)
    output = bytearray()
    context = 0
    for index in range(config.length_minus_1 + 1):
        lane = index % STATES
        x = states[lane]
        row = rows[context]
        if not sum(row):
            raise DecodeError(f"byte {index} meets an empty context {context}")
        slot = x & (TABLE_TOTAL - 1)
        symbol = bisect_right(starts[context], slot) - 1
        x = row[symbol] * (x >> SCALE_BITS) + slot - starts[context][symbol]
        if x < STATE_LOWER:
            pointer -= 1
            if pointer < 0:
                raise DecodeError("word section exhausted")
            x = x << 16 | words[pointer]
        if symbol == ESCAPE_SYMBOL:
            slot = x & (TABLE_TOTAL - 1)
            byte = slot >> 4
            x = RAW_FREQUENCY * (x >> SCALE_BITS) + (slot & 0xF)
            if x < STATE_LOWER:
                pointer -= 1
                if pointer < 0:
                    raise DecodeError("word section exhausted")
                x = x << 16 | words[pointer]
        else:
            byte = (symbol + config.base) & 0xFF
        states[lane] = x
        output.append(byte)
        context = symbol

    if pointer != 0:
        raise DecodeError(f"{pointer} words left over")
    if any(state != STATE_LOWER for state in states):
        raise DecodeError("final states do not return to the initial state")
    return config, order, bytes(output)


# Input streams, beats are (tdata, tkeep, tlast, tuser)

def hist_beats(data, config):
    beats = [(config.word(), 0xF, 0, 1)]
    for start in range(0, len(data), 4):
        chunk = data[start:start + 4]
        beats.append((int.from_bytes(chunk, "little"), (1 << len(chunk)) - 1, int(start + 4 >= len(data)), 0))
    return beats


def enc_beats(data):
    beats = []
    for word in reversed(range(-(-len(data) // 4))):
        chunk = data[4 * word:4 * word + 4]
        beats.append((int.from_bytes(chunk, "little"), (1 << len(chunk)) - 1, int(word == 0), 0))
    return beats


# Histogram unit timing

def histogram_cycles(symbols, contexts):
    beats = []
    for start in range(0, len(symbols), 4):
        updates = []
        for symbol, context in zip(symbols[start:start + 4], contexts[start:start + 4]):
            updates.append((context & 3, (context >> 2) << 3 | symbol >> 2, symbol & 3))
        beats.append(updates)

    # Each buffer entry is [word, increments, issued]; only the newest entry of a bank can merge
    buffers = [deque() for _ in range(4)]
    peak_increment = 0
    peak_entries = 0
    cycle = 0
    first = last = None
    index = 0
    while index < len(beats):
        update_ready = all(len(buffer) <= HIST_BUFFER_ENTRIES - HIST_MINIMUM_FREE for buffer in buffers)
        for bank in range(4):
            if buffers[bank]:
                buffers[bank].popleft()
        if update_ready:
            groups = {}
            for bank, word, count in beats[index]:
                groups.setdefault((bank, word), [0, 0, 0, 0])[count] += 1
            for (bank, word), counts in groups.items():
                buffer = buffers[bank]
                if buffer and buffer[-1][0] == word:
                    increments = buffer[-1][1]
                    for position in range(4):
                        increments[position] += counts[position]
                else:
                    increments = list(counts)
                    buffer.append([word, increments])
                peak_increment = max(peak_increment, max(increments))
            peak_entries = max(peak_entries, max(len(buffer) for buffer in buffers))
            if first is None:
                first = cycle
            last = cycle
            index += 1
        cycle += 1

    if peak_entries > HIST_BUFFER_ENTRIES or peak_increment > HIST_INCREMENT_LIMIT:
        raise AssertionError(f"update buffer overflow: {peak_entries} entries, increment {peak_increment}")
    return last - first + 1, peak_entries, peak_increment


# Lookup window timing

def window_requests(encoded):
    symbols = encoded.symbols
    contexts = encoded.contexts
    order = encoded.table.order
    beats = []
    for word in reversed(range(-(-len(symbols) // 4))):
        keys = []
        for lane in range(4):
            index = 4 * word + lane
            if index >= len(symbols):
                keys.append(None)
            elif order:
                keys.append((contexts[index] & 3, (contexts[index] >> 2) << 5 | symbols[index]))
            else:
                keys.append((lane, symbols[index]))
        words = sum(encoded.byte_words[4 * word:4 * word + 4])
        beats.append((keys, words))
    return beats


def window_schedule(beats):
    """Returns the advance cycle of every beat, cycle 0 being the first beat's first cycle in the window."""
    advance_cycle = [None] * len(beats)
    window = [(0, [None if key is None else [key, None] for key in beats[0]])]
    next_beat = 1
    taken_count = 0
    advance = False
    oldest = 0
    cycle = 0
    while taken_count < len(beats):
        count = len(window)

        # Take
        if advance:
            advance_cycle[oldest] = cycle
            taken_count += 1

        # Issue
        chosen = {}
        for _, requests in window:
            for request in requests:
                if request is not None and request[1] is None and request[0][0] not in chosen:
                    chosen[request[0][0]] = request[0]
        if chosen:
            keys = set(chosen.values())
            for _, requests in window:
                for request in requests:
                    if request is not None and request[1] is None and request[0] in keys:
                        request[1] = cycle + RESULT_LATENCY

        # Stall decision
        position = 1 if advance else 0
        next_advance = False
        if position < count:
            present, requests = window[position]
            next_advance = cycle + 1 >= present + MINIMUM_OCCUPANCY - 1 and all(
                request is None or (request[1] is not None and request[1] <= cycle + 1) for request in requests)

        # Intake and retire
        if count < WINDOW_BEATS and next_beat < len(beats):
            window.append((cycle + 1, [None if key is None else [key, None] for key in beats[next_beat]]))
            next_beat += 1
        if advance:
            window.pop(0)
            oldest += 1
        advance = next_advance
        cycle += 1
    return advance_cycle


@dataclass
class BlockTiming:
    order: int
    length: int
    hist_cycles: int
    window_cycles: int
    output_extra: int
    encode_cycles: int
    stall_cycles: int
    words: int
    peak_backlog: int
    peak_entries: int
    peak_increment: int

    @property
    def words_per_cycle(self):
        return self.words / self.window_cycles


def block_timing(encoded):
    hist, peak_entries, peak_increment = histogram_cycles(encoded.symbols, encoded.contexts)

    requests = window_requests(encoded)
    advance_cycle = window_schedule([keys for keys, _ in requests])
    window_cycles = advance_cycle[-1] + 1

    # Output FIFO backlog, words offered the cycle after their advance
    offered = {}
    for (_, words), cycle in zip(requests, advance_cycle):
        offered[cycle + 1] = offered.get(cycle + 1, 0) + words
    backlog = 0
    peak_backlog = 0
    for cycle in range(window_cycles + 1):
        backlog = max(0, backlog + offered.get(cycle, 0) - OUTPUT_WORDS_PER_CYCLE)
        peak_backlog = max(peak_backlog, backlog)
    output_extra = max(0, -(-backlog // OUTPUT_WORDS_PER_CYCLE) - DRAIN_STEPS)

    order = encoded.table.order
    encode = (BUILD_CYCLES[order] + FRONT_END_LATENCY + window_cycles + output_extra + DRAIN_STEPS
              + STATE_BEATS + FREQUENCY_BEATS[order] + HEADER_EXTRA_CYCLES)
    stalls = window_cycles - len(requests) - (MINIMUM_OCCUPANCY - 1)
    return BlockTiming(order, len(encoded.symbols), hist, window_cycles, output_extra, encode, stalls,
                       len(encoded.words), peak_backlog, peak_entries, peak_increment)


def throughput(timings):
    total = sum(timing.length for timing in timings)
    return (total / sum(timing.encode_cycles for timing in timings),
            total / sum(timing.hist_cycles for timing in timings))


# Sources
# The draw order is part of the definition. Rows are ranked first, one shuffle
# per code. Then each byte draws random() for the escape test, and either
# randrange(225) for the escape byte or random() for the chain's next code.

def dictionary_source(length, base, seed, codes=24, escape_probability=0.03, skew=1.1):
    rng = random.Random(seed)
    rows = []
    for _ in range(codes):
        ranking = list(range(codes))
        rng.shuffle(ranking)
        weights = [0.0] * codes
        for rank, code in enumerate(ranking):
            weights[code] = 1.0 / (rank + 1) ** skew
        rows.append(list(itertools.accumulate(weights)))
    escapes = [(base + value) & 0xFF for value in range(ESCAPE_SYMBOL, 256)]

    output = bytearray()
    code = 0
    for _ in range(length):
        if rng.random() < escape_probability:
            output.append(escapes[rng.randrange(len(escapes))])
            continue
        output.append((base + code) & 0xFF)
        row = rows[code]
        code = min(bisect_right(row, rng.random() * row[-1]), codes - 1)
    return bytes(output)


# Each byte draws random() for the N test and, for a base, random() for the
# change test and randrange(3) for the new base among the other three.
GENOMIC_BASES = b"ACGT"


def genomic_source(length, seed, n_probability=0.005, change_probability=0.35):
    rng = random.Random(seed)
    output = bytearray()
    current = GENOMIC_BASES[0]
    for _ in range(length):
        if rng.random() < n_probability:
            output.append(ord("N"))
            continue
        output.append(current)
        if rng.random() < change_probability:
            others = [base for base in GENOMIC_BASES if base != current]
            current = others[rng.randrange(3)]
    return bytes(output)


def workload():
    dictionary = dictionary_source(32768, 0x40, 1)
    genomic = genomic_source(32768, 2)
    return [(dictionary, BlockConfig.for_data(dictionary, 0x40, 0)),
            (genomic, BlockConfig.for_data(genomic, 0x41, 0))]


def report(blocks):
    timings = []
    for index, (data, config) in enumerate(blocks):
        encoded = encode_block(data, config)
        timing = block_timing(encoded)
        timings.append(timing)
        print(f"block {index}: {len(data)} bytes, order {timing.order} (cost0 {encoded.table.cost0}, "
              f"cost1 {encoded.table.cost1}), {len(encoded.words)} words, {len(encoded.packet)} beats")
        print(f"  hist {timing.hist_cycles} cycles ({timing.length / timing.hist_cycles:.3f} bytes/cycle), "
              f"peak entries {timing.peak_entries}, peak increment {timing.peak_increment}")
        print(f"  encode {timing.encode_cycles} cycles ({timing.length / timing.encode_cycles:.3f} bytes/cycle), "
              f"window {timing.window_cycles}, stalls {timing.stall_cycles}, "
              f"words/cycle {timing.words_per_cycle:.3f}, peak backlog {timing.peak_backlog}, "
              f"output extra {timing.output_extra}")
    symbols_per_cycle, hist_symbols_per_cycle = throughput(timings)
    print(f"symbols_per_cycle {symbols_per_cycle:.4f}")
    print(f"hist_symbols_per_cycle {hist_symbols_per_cycle:.4f}")
    return timings


def main():
    parser = argparse.ArgumentParser(description="Encode the workload and predict its cycle counts.")
    parser.parse_args()
    report(workload())


if __name__ == "__main__":
    main()
