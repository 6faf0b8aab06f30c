#!/usr/bin/env python3
"""Reference model of dhe, bit-exact at m_axis.

The model takes the token words of a case and its BLOCK_LIMIT writes, closes blocks as the encoder
does, builds the three
Huffman codes of every block step by step, and packs the header and the coded tokens into 64-bit
beats. Every stream it writes is inflated again by zlib and compared with the bytes that its tokens
describe.
"""

import argparse
import math
import sys
import zlib
from dataclasses import dataclass, field
from pathlib import Path

BLOCK_TOKENS = 4096
LIMIT_RESET = BLOCK_TOKENS
LITERAL_SYMBOLS = 286
DISTANCE_SYMBOLS = 30
CODE_LENGTH_SYMBOLS = 19
END_OF_BLOCK = 256
LITERAL_LIMIT = 15
DISTANCE_LIMIT = 15
CODE_LENGTH_LIMIT = 7
CODE_LENGTH_ORDER = (16, 17, 18, 0, 8, 7, 9, 6, 10, 5, 11, 4, 12, 3, 13, 2, 14, 1, 15)
RUN_EXTRA_BITS = {16: 2, 17: 3, 18: 7}
HEADER_BUDGET = 2048
SORT_WIDTHS = range(6, 13)
CASES_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"

# RFC 1951 section 3.2.5
LENGTH_BASE = (3, 4, 5, 6, 7, 8, 9, 10, 11, 13, 15, 17, 19, 23, 27, 31,
               35, 43, 51, 59, 67, 83, 99, 115, 131, 163, 195, 227, 258)
LENGTH_EXTRA = (0, 0, 0, 0, 0, 0, 0, 0, 1, 1, 1, 1, 2, 2, 2, 2,
                3, 3, 3, 3, 4, 4, 4, 4, 5, 5, 5, 5, 0)
DISTANCE_BASE = (1, 2, 3, 4, 5, 7, 9, 13, 17, 25, 33, 49, 65, 97, 129, 193, 257, 385, 513, 769,
                 1025, 1537, 2049, 3073, 4097, 6145, 8193, 12289, 16385, 24577)
DISTANCE_EXTRA = (0, 0, 0, 0, 1, 1, 2, 2, 3, 3, 4, 4, 5, 5, 6, 6, 7, 7, 8, 8,
                  9, 9, 10, 10, 11, 11, 12, 12, 13, 13)


class ModelError(Exception):
    """A token stream or an output that the encoder's rules do not allow."""


def _symbol_table(bases, extras, first, last):
    table = [None] * (last + 1)
    for index, (base, extra) in enumerate(zip(bases, extras)):
        for value in range(base, min(base + (1 << extra), last + 1)):
            table[value] = (first + index, extra, value - base)
    return table


# Length 258 is symbol 285, never 284 with extra value 31
LENGTH_CODES = _symbol_table(LENGTH_BASE[:-1], LENGTH_EXTRA[:-1], 257, 258)
LENGTH_CODES[258] = (285, 0, 0)
DISTANCE_CODES = _symbol_table(DISTANCE_BASE, DISTANCE_EXTRA, 0, 32768)


# Tokens

@dataclass(frozen=True)
class InputToken:
    data: int
    last: bool = False
    bist: bool = False


def token_fields(data):
    """Return (literal, length, distance); length is 0 for a literal."""
    if (data >> 31) & 1:
        return None, (data & 0xFF) + 3, ((data >> 8) & 0x7FFF) + 1
    return data & 0xFF, 0, 0


def literal_word(byte):
    return byte & 0xFF


def match_word(length, distance):
    if not 3 <= length <= 258 or not 1 <= distance <= 32768:
        raise ModelError(f"match out of range: length {length}, distance {distance}")
    return (1 << 31) | ((distance - 1) << 8) | (length - 3)


def length_symbol(length):
    """Return (symbol, extra bits, extra value) of a match length."""
    return LENGTH_CODES[length]


def distance_symbol(distance):
    """Return (symbol, extra bits, extra value) of a match distance."""
    return DISTANCE_CODES[distance]


# Blocks and streams

@dataclass(frozen=True)
class LimitWrite:
    """A write of BLOCK_LIMIT made after token - 1 is taken and before token is offered."""
    token: int
    value: int


def written_limit(current, value):
    """BLOCK_LIMIT after a write: 1 to 4,096 is taken, any other 32-bit value is ignored."""
    if not 0 <= value <= 0xFFFFFFFF:
        raise ModelError(f"BLOCK_LIMIT write {value} is not a 32-bit value")
    return value if 1 <= value <= BLOCK_TOKENS else current


def check_writes(writes, token_count):
    previous = 0
    for write in writes:
        if not previous <= write.token < token_count:
            raise ModelError(f"BLOCK_LIMIT write before token {write.token} is out of order or "
                             f"past the {token_count} tokens")
        written_limit(LIMIT_RESET, write.value)
        previous = write.token


@dataclass
class BlockSpan:
    first: int
    last: int
    final: bool
    continues: bool
    limit: int = BLOCK_TOKENS


def split_blocks(tokens, writes=(), limit=LIMIT_RESET):
    """Close blocks at their limit, on tlast, and on a BIST marker.

    A block takes the BLOCK_LIMIT in force when its first token is taken and keeps it, so a write
    while a block is open only counts from the next block on. limit is the register's value
    before the case.
    """
    check_writes(writes, len(tokens))
    pending = list(writes)
    spans = []
    first = 0
    continues = False
    block_limit = None
    for index, token in enumerate(tokens):
        while pending and pending[0].token == index:
            limit = written_limit(limit, pending.pop(0).value)
        if index == first:
            block_limit = limit
        size = index - first + 1
        if token.last or size == block_limit or token.bist:
            spans.append(BlockSpan(first, index, token.last, continues, block_limit))
            continues = not token.last
            first = index + 1
    if first != len(tokens):
        raise ModelError("the last token of a case must have tlast set")
    return spans


def split_streams(tokens):
    streams = []
    first = 0
    for index, token in enumerate(tokens):
        if token.last:
            streams.append((first, index))
            first = index + 1
    if first != len(tokens):
        raise ModelError("the last token of a case must have tlast set")
    return streams


def block_histograms(datas):
    literal_counts = [0] * LITERAL_SYMBOLS
    distance_counts = [0] * DISTANCE_SYMBOLS
    for data in datas:
        literal, length, distance = token_fields(data)
        if length == 0:
            literal_counts[literal] += 1
            continue
        literal_counts[length_symbol(length)[0]] += 1
        distance_counts[distance_symbol(distance)[0]] += 1
    literal_counts[END_OF_BLOCK] += 1
    return literal_counts, distance_counts


# Code construction, steps 1 to 7

def pad_symbols(counts):
    """Step 1: add symbols with a count of 1 until two are used (the zlib rule)."""
    counts = list(counts)
    used = sum(1 for count in counts if count)
    max_code = max((symbol for symbol, count in enumerate(counts) if count), default=-1)
    while used < 2:
        if max_code < 2:
            max_code += 1
            symbol = max_code
        else:
            symbol = 0
        counts[symbol] = 1
        used += 1
    return counts


def sort_keys(counts):
    """Step 2: keys (count, symbol) of the used symbols in ascending order."""
    return sorted((count, symbol) for symbol, count in enumerate(counts) if count)


def build_tree(keys):
    """Step 3: two-queue tree; returns the parent of every leaf and node.

    Leaves are 0 to n - 1 in key order, internal nodes n to 2n - 2 in the order made, so the
    root is the last one.
    """
    leaves = len(keys)
    weights = [count for count, _ in keys]
    parent = [None] * (2 * leaves - 1)
    leaf_head = 0
    node_head = leaves

    def take():
        nonlocal leaf_head, node_head
        leaf_ready = leaf_head < leaves
        node_ready = node_head < len(weights)
        if leaf_ready and (not node_ready or weights[leaf_head] <= weights[node_head]):
            leaf_head += 1
            return leaf_head - 1
        node_head += 1
        return node_head - 1

    for _ in range(leaves - 1):
        first = take()
        second = take()
        parent[first] = len(weights)
        parent[second] = len(weights)
        weights.append(weights[first] + weights[second])
    return parent


def leaf_depths(parent, leaves):
    """Step 4, first half: the number of ancestors of every leaf."""
    depth = [0] * len(parent)
    for node in reversed(range(len(parent) - 1)):
        depth[node] = depth[parent[node]] + 1
    return depth[:leaves]


def count_depths(depths, limit):
    """Step 4, second half: bl_count, with every leaf at limit or deeper counted at limit."""
    bl_count = [0] * (limit + 1)
    for depth in depths:
        bl_count[min(depth, limit)] += 1
    return bl_count


def kraft_sum(bl_count, limit):
    return sum(bl_count[length] << (limit - length) for length in range(1, limit + 1))


def repair_lengths(bl_count, limit):
    """Step 5: zlib's bl_count repair; returns the repaired bl_count and the number of steps."""
    bl_count = list(bl_count)
    steps = 0
    while kraft_sum(bl_count, limit) > 1 << limit:
        length = limit - 1
        while bl_count[length] == 0:
            length -= 1
        bl_count[length] -= 1
        bl_count[length + 1] += 2
        bl_count[limit] -= 1
        steps += 1
    return bl_count, steps


def assign_lengths(keys, bl_count, limit, size):
    """Step 6: the longest lengths go to the smallest keys."""
    lengths = [0] * size
    position = 0
    for length in range(limit, 0, -1):
        for _ in range(bl_count[length]):
            lengths[keys[position][1]] = length
            position += 1
    if position != len(keys):
        raise ModelError("bl_count does not cover every key")
    return lengths


def reverse_bits(value, width):
    result = 0
    for _ in range(width):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def canonical_codes(lengths):
    """Step 7: RFC 1951 canonical codes, stored bit-reversed for LSB-first packing."""
    longest = max(lengths)
    bl_count = [0] * (longest + 1)
    for length in lengths:
        if length:
            bl_count[length] += 1
    next_code = [0] * (longest + 1)
    code = 0
    for length in range(1, longest + 1):
        code = (code + bl_count[length - 1]) << 1
        next_code[length] = code
    codes = [0] * len(lengths)
    for symbol, length in enumerate(lengths):
        if length:
            codes[symbol] = reverse_bits(next_code[length], length)
            next_code[length] += 1
    return codes


@dataclass
class HuffmanCode:
    keys: list
    depths: list
    bl_count: list
    repair_steps: int
    lengths: list
    codes: list

    @property
    def used(self):
        return len(self.keys)


def build_code(counts, limit):
    """Steps 1 to 7 for one alphabet."""
    keys = sort_keys(pad_symbols(counts))
    depths = leaf_depths(build_tree(keys), len(keys))
    bl_count, steps = repair_lengths(count_depths(depths, limit), limit)
    lengths = assign_lengths(keys, bl_count, limit, len(counts))
    return HuffmanCode(keys, depths, bl_count, steps, lengths, canonical_codes(lengths))


# Header

def run_length_code(lengths):
    """Run-length coding of one sequence; returns (symbol, extra value) pairs."""
    output = []
    previous = -1
    count = 0
    sequence = list(lengths) + [None]
    following = sequence[0]
    if following == 0:
        max_count, min_count = 138, 3
    else:
        max_count, min_count = 7, 4
    for index in range(len(lengths)):
        current = following
        following = sequence[index + 1]
        count += 1
        if count < max_count and current == following:
            continue
        if count < min_count:
            output.extend((current, 0) for _ in range(count))
        elif current != 0:
            if current != previous:
                output.append((current, 0))
                count -= 1
            output.append((16, count - 3))
        elif count <= 10:
            output.append((17, count - 3))
        else:
            output.append((18, count - 11))
        count = 0
        previous = current
        if following == 0:
            max_count, min_count = 138, 3
        elif current == following:
            max_count, min_count = 6, 3
        else:
            max_count, min_count = 7, 4
    return output


def alphabet_size(lengths, minimum):
    """HLIT or HDIST: one more than the highest symbol with a non-zero length."""
    highest = max(symbol for symbol, length in enumerate(lengths) if length)
    return max(highest + 1, minimum)


def code_length_count(lengths):
    """HCLEN: the last non-zero entry in the transmission order, plus one, at least 4."""
    count = 4
    for position, symbol in enumerate(CODE_LENGTH_ORDER):
        if lengths[symbol]:
            count = max(count, position + 1)
    return count


# Packing

class BitWriter:
    """One stream's bits, least significant bit first."""

    def __init__(self):
        self.data = bytearray()
        self.buffer = 0
        self.buffered = 0
        self.position = 0

    def write(self, value, width):
        if value >> width:
            raise ModelError(f"value {value} does not fit {width} bits")
        self.buffer |= value << self.buffered
        self.buffered += width
        self.position += width
        while self.buffered >= 8:
            self.data.append(self.buffer & 0xFF)
            self.buffer >>= 8
            self.buffered -= 8

    def close(self):
        if self.buffered:
            self.data.append(self.buffer & 0xFF)
            self.buffer = 0
            self.buffered = 0
        return bytes(self.data)


@dataclass(frozen=True)
class Beat:
    data: int
    keep: int
    last: bool


def stream_beats(data):
    """Eight bytes a beat; the last beat holds the rest with tkeep from byte 0 up."""
    if not data:
        raise ModelError("a stream always holds at least one byte")
    beats = []
    for offset in range(0, len(data), 8):
        chunk = data[offset:offset + 8]
        last = offset + 8 >= len(data)
        beats.append(Beat(int.from_bytes(chunk, "little"), (1 << len(chunk)) - 1, last))
    return beats


# Block encoder

@dataclass
class BlockResult:
    first_token: int
    last_token: int
    final: bool
    continues: bool
    literal_code: HuffmanCode
    distance_code: HuffmanCode
    code_length_code: HuffmanCode
    hlit: int
    hdist: int
    hclen: int
    run_symbols: int
    header_end_bit: int
    block_end_bit: int
    header_end_beat: int = 0
    block_end_beat: int = 0
    limit: int = BLOCK_TOKENS

    @property
    def tokens(self):
        return self.last_token - self.first_token + 1


def write_header(writer, final, literal_code, distance_code):
    """Header fields, code-length code lengths and run-length coded lengths.

    Returns (HLIT, HDIST, HCLEN, code-length code, run-length symbols).
    """
    hlit = alphabet_size(literal_code.lengths, 257)
    hdist = alphabet_size(distance_code.lengths, 1)
    runs = run_length_code(literal_code.lengths[:hlit])
    runs += run_length_code(distance_code.lengths[:hdist])

    run_counts = [0] * CODE_LENGTH_SYMBOLS
    for symbol, _ in runs:
        run_counts[symbol] += 1
    code_length_code = build_code(run_counts, CODE_LENGTH_LIMIT)
    hclen = code_length_count(code_length_code.lengths)

    writer.write(1 if final else 0, 1)
    writer.write(2, 2)
    writer.write(hlit - 257, 5)
    writer.write(hdist - 1, 5)
    writer.write(hclen - 4, 4)
    for symbol in CODE_LENGTH_ORDER[:hclen]:
        writer.write(code_length_code.lengths[symbol], 3)
    for symbol, extra in runs:
        writer.write(code_length_code.codes[symbol], code_length_code.lengths[symbol])
        if symbol in RUN_EXTRA_BITS:
            writer.write(extra, RUN_EXTRA_BITS[symbol])
    return hlit, hdist, hclen, code_length_code, len(runs)


def write_token(writer, data, literal_code, distance_code):
    """Literal/length code, length extra bits, distance code, distance extra bits."""
    literal, length, distance = token_fields(data)
    if length == 0:
        writer.write(literal_code.codes[literal], literal_code.lengths[literal])
        return
    symbol, extra_bits, extra = length_symbol(length)
    writer.write(literal_code.codes[symbol], literal_code.lengths[symbol])
    writer.write(extra, extra_bits)
    symbol, extra_bits, extra = distance_symbol(distance)
    writer.write(distance_code.codes[symbol], distance_code.lengths[symbol])
    writer.write(extra, extra_bits)


def encode_block(datas, final, writer):
    """One block appended to its stream's writer."""
    literal_counts, distance_counts = block_histograms(datas)
    literal_code = build_code(literal_counts, LITERAL_LIMIT)
    distance_code = build_code(distance_counts, DISTANCE_LIMIT)

    hlit, hdist, hclen, code_length_code, run_symbols = write_header(
        writer, final, literal_code, distance_code)
    header_end_bit = writer.position - 1

    for data in datas:
        write_token(writer, data, literal_code, distance_code)
    writer.write(literal_code.codes[END_OF_BLOCK], literal_code.lengths[END_OF_BLOCK])

    return BlockResult(
        first_token=0, last_token=len(datas) - 1, final=final, continues=False,
        literal_code=literal_code, distance_code=distance_code,
        code_length_code=code_length_code, hlit=hlit, hdist=hdist, hclen=hclen,
        run_symbols=run_symbols, header_end_bit=header_end_bit,
        block_end_bit=writer.position - 1)


@dataclass
class CaseResult:
    beats: list = field(default_factory=list)
    blocks: list = field(default_factory=list)
    streams: list = field(default_factory=list)


def encode_case(tokens, writes=(), limit=LIMIT_RESET):
    """Encode a whole case: every stream starts on a new beat."""
    result = CaseResult()
    writer = BitWriter()
    stream_blocks = []
    for span in split_blocks(tokens, writes, limit):
        datas = [token.data for token in tokens[span.first:span.last + 1]]
        block = encode_block(datas, span.final, writer)
        block.first_token = span.first
        block.last_token = span.last
        block.continues = span.continues
        block.limit = span.limit
        stream_blocks.append(block)
        if not span.final:
            continue

        first_beat = len(result.beats)
        data = writer.close()
        result.streams.append(data)
        result.beats.extend(stream_beats(data))
        for finished in stream_blocks:
            finished.header_end_beat = first_beat + finished.header_end_bit // 64
            finished.block_end_beat = first_beat + finished.block_end_bit // 64
        result.blocks.extend(stream_blocks)
        writer = BitWriter()
        stream_blocks = []
    return result


# Decoder check

def expand_tokens(datas):
    """LZ77 decode of one stream's tokens."""
    output = bytearray()
    for index, data in enumerate(datas):
        literal, length, distance = token_fields(data)
        if length == 0:
            output.append(literal)
            continue
        if distance > len(output):
            raise ModelError(f"token {index}: distance {distance} reaches before the stream's "
                             f"{len(output)} bytes")
        start = len(output) - distance
        if distance >= length:
            output += output[start:start + length]
        else:
            pattern = bytes(output[start:])
            output += (pattern * (length // distance + 1))[:length]
    return bytes(output)


def beats_to_streams(beats):
    """Bytes of each stream, checking tkeep and the zero padding of the last beat."""
    streams = []
    current = bytearray()
    for index, beat in enumerate(beats):
        if beat.last:
            if beat.keep not in {(1 << size) - 1 for size in range(1, 9)}:
                raise ModelError(f"beat {index}: tkeep {beat.keep:02x} on a stream's last beat")
        elif beat.keep != 0xFF:
            raise ModelError(f"beat {index}: tkeep {beat.keep:02x} before a stream's last beat")
        size = bin(beat.keep).count("1")
        if beat.data >> (8 * size):
            raise ModelError(f"beat {index}: bits set beyond tkeep")
        current += beat.data.to_bytes(8, "little")[:size]
        if beat.last:
            streams.append(bytes(current))
            current = bytearray()
    if current:
        raise ModelError("the output ends without tlast")
    return streams


def check_decode(tokens, beats):
    """Inflate every output stream with zlib and compare it with its tokens' bytes."""
    token_streams = split_streams(tokens)
    output_streams = beats_to_streams(beats)
    if len(token_streams) != len(output_streams):
        raise ModelError(f"{len(token_streams)} token streams but {len(output_streams)} "
                         f"output streams")
    for number, ((first, last), data) in enumerate(zip(token_streams, output_streams)):
        expected = expand_tokens([token.data for token in tokens[first:last + 1]])
        inflater = zlib.decompressobj(-15)
        try:
            decoded = inflater.decompress(data)
            decoded += inflater.flush()
        except zlib.error as error:
            raise ModelError(f"stream {number}: zlib rejects the output: {error}") from error
        if not inflater.eof:
            raise ModelError(f"stream {number}: no final block in the output")
        if inflater.unused_data:
            raise ModelError(f"stream {number}: {len(inflater.unused_data)} bytes after the "
                             f"final block")
        if decoded != expected:
            raise ModelError(f"stream {number}: zlib gives {len(decoded)} bytes that differ "
                             f"from the {len(expected)} bytes of the tokens")
    return len(token_streams)


# Header step table

STEP_NAMES = (
    "drain",
    "sort",
    "passes",
    "tree",
    "depths",
    "repair",
    "lengths",
    "runs",
    "cl_code",
    "header",
)

HISTOGRAM_WORDS = {"literal": 72, "distance": 8, "code_length": 5}


def _ceil_half(value):
    return (value + 1) // 2


def merge_passes(keys, sort_width):
    """Merge passes of an alphabet in the workspace, the last one included."""
    runs = math.ceil(keys / (8 * sort_width))
    return (runs - 1).bit_length()


def unit_cycles(keys, words, limit, repair_steps, sort_width):
    """Cycles of one alphabet in each unit: sort in, passes but the last, tree, depths,
    repair, lengths to symbols."""
    passes = max(merge_passes(keys, sort_width) - 1, 0)
    return [
        max(words, _ceil_half(keys)) + 2 * sort_width,
        passes * (_ceil_half(keys) + 8),
        keys - 1 + 10,
        keys - 1 + 10,
        limit + 1 + repair_steps,
        _ceil_half(keys) + 10,
    ]


def header_steps(block, sort_width):
    """Cycles of each header step of one block, as a list of (step, cycles).

    The counts are those of the pipeline that the header builder follows, with n the used
    symbols of an alphabet after padding and W = SORT_WIDTH:

    - drain: 8 cycles to drain the histogram pipeline and swap the ping-pong.
    - sort: max(words, ceil(n/2)) + 2W. The histogram is read one word (four counts) a cycle,
      72 words for literal/length, 8 for distance and 5 for the code-length counts in flops. The
      network and the three merge stages in flops make runs of 8W keys, written to the workspace
      at 2 keys a cycle. The last merge stage starts once half a run (4W keys) has arrived, which
      is the 2W cycles of fill.
    - passes: (passes - 1) * (ceil(n/2) + 8), with passes = ceil(log2(ceil(n/8W))), at 2 keys a
      cycle and 8 cycles of workspace read latency and merge registers a pass. The last pass is
      not in this step.
    - tree: n - 1 + 10. The last merge pass feeds the tree builder, which makes one internal node
      a cycle. The 10 cycles are the read latency of the list and the queue heads.
    - depths: n - 1 + 10. One internal node a cycle from the root down, with bl_count counted
      as the leaves are met.
    - repair: limit + 1 + steps. The Kraft sum is accumulated over bl_count one length a cycle
      and compared, then every repair step takes one cycle.
    - lengths: ceil(n/2) + 10, at 2 leaves a cycle.
    - runs: ceil(HLIT/2) + 8 + ceil(HDIST/2) + 8 + 1. Both sequences at 2 lengths a cycle, each
      with 8 cycles of read latency and coder pipeline, and one cycle to close the code-length
      histogram. The distance sequence starts when both the literal/length sequence is done and
      the distance lengths are ready, so any wait for them is counted here.
    - cl_code: the code-length alphabet through sort, tree, depths, repair (limit 7) and
      lengths with the counts above, then its codes in (7 + 1) + ceil(19/3) cycles: next_code
      one length a cycle and three table entries a cycle.
    - header: 2 + ceil(m/2) + 10, with m the run-length symbols of both sequences. Two cycles
      for the fixed fields and the HCLEN code-length lengths (at most 74 bits), 2 run-length
      symbols a cycle, and 10 cycles for the packer and the first token codes that complete
      the beat which holds the header's last bit.

    The distance alphabet trails the literal/length alphabet through the same units: it enters
    the sorter when the literal/length list is complete and every later unit takes it when that
    unit has finished the literal/length alphabet.
    """
    literal = block.literal_code
    distance = block.distance_code
    code_length = block.code_length_code

    drain = 8
    literal_units = unit_cycles(literal.used, HISTOGRAM_WORDS["literal"], LITERAL_LIMIT,
                                literal.repair_steps, sort_width)
    distance_units = unit_cycles(distance.used, HISTOGRAM_WORDS["distance"], DISTANCE_LIMIT,
                                 distance.repair_steps, sort_width)

    # Literal/length through the units
    literal_end = []
    time = drain
    for cycles in literal_units:
        time += cycles
        literal_end.append(time)

    # Distance trails in every unit
    sorter_free = literal_end[1]
    if merge_passes(literal.used, sort_width):
        sorter_free += _ceil_half(literal.used) + 8
    distance_end = []
    time = sorter_free
    for unit, cycles in enumerate(distance_units):
        if unit:
            time = max(time, literal_end[unit])
        time += cycles
        distance_end.append(time)

    # Run-length coding of both sequences
    time = literal_end[-1] + _ceil_half(block.hlit) + 8
    time = max(time, distance_end[-1]) + _ceil_half(block.hdist) + 8 + 1
    runs_end = time

    # Code-length alphabet
    code_length_units = unit_cycles(code_length.used, HISTOGRAM_WORDS["code_length"],
                                    CODE_LENGTH_LIMIT, code_length.repair_steps, sort_width)
    code_length_cycles = sum(code_length_units)
    code_length_cycles += CODE_LENGTH_LIMIT + 1 + math.ceil(CODE_LENGTH_SYMBOLS / 3)

    header_cycles = 2 + _ceil_half(block.run_symbols) + 10

    return list(zip(STEP_NAMES, [
        drain,
        *literal_units,
        runs_end - literal_end[-1],
        code_length_cycles,
        header_cycles,
    ]))


def worst_header(blocks, widths=SORT_WIDTHS):
    """Return (cycles, block index, width) of the longest header over the widths."""
    worst = (0, None, None)
    for width in widths:
        for index, block in enumerate(blocks):
            total = sum(cycles for _, cycles in header_steps(block, width))
            if total > worst[0]:
                worst = (total, index, width)
    return worst


def step_table(blocks, sort_width):
    names = ["block", "tokens"] + list(STEP_NAMES) + ["total"]
    rows = []
    for index, block in enumerate(blocks):
        steps = [cycles for _, cycles in header_steps(block, sort_width)]
        rows.append([index, block.tokens] + steps + [sum(steps)])
    widths = [max(len(name), 6) for name in names]
    lines = ["  ".join(name.rjust(width) for name, width in zip(names, widths))]
    for row in rows:
        lines.append("  ".join(str(value).rjust(width) for value, width in zip(row, widths)))
    return "\n".join(lines)


def budget_line(blocks, budget=HEADER_BUDGET):
    """The check line of the header budget; returns (line, passed)."""
    if not blocks:
        return "header budget: no blocks: FAIL", False
    cycles, index, width = worst_header(blocks)
    passed = cycles <= budget
    verdict = "pass" if passed else "FAIL"
    line = (f"header budget: worst block {index} takes {cycles} cycles at SORT_WIDTH {width}, "
            f"widths {SORT_WIDTHS.start} to {SORT_WIDTHS.stop - 1}, limit {budget}: {verdict}")
    return line, passed


# Case files

FILE_HEADER = "// generated by model/gen_cases.py; do not edit"
TOKEN_DIGITS = 9
BEAT_DIGITS = 19
BLOCK_DIGITS = 24
LIMIT_DIGITS = 12


def token_entry(token):
    return (int(token.bist) << 33) | (int(token.last) << 32) | (token.data & 0xFFFFFFFF)


def beat_entry(beat):
    return (int(beat.last) << 72) | (beat.keep << 64) | beat.data


def block_entry(block):
    return ((block.last_token << 72) | (block.header_end_beat << 48)
            | (block.block_end_beat << 24) | int(block.continues))


def limit_entry(write):
    if write.token >> 16 or write.value >> 32:
        raise ModelError(f"BLOCK_LIMIT write {write.value:#x} before token {write.token} does not fit "
                         f"a limits entry")
    return (write.token << 32) | write.value


def hex_lines(entries, digits):
    lines = [FILE_HEADER, f"{len(entries):0{digits}x}"]
    lines.extend(f"{entry:0{digits}x}" for entry in entries)
    return "\n".join(lines) + "\n"


def read_hex(path, digits):
    """Entries of a case file, checking its header line, its count and its widths."""
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0] != FILE_HEADER:
        raise ModelError(f"{path}: the first line is not the generated-file header")
    words = []
    for number, line in enumerate(lines[1:], start=2):
        text = line.strip()
        if not text:
            continue
        if len(text) != digits:
            raise ModelError(f"{path}:{number}: expected {digits} hex digits, got {text!r}")
        try:
            words.append(int(text, 16))
        except ValueError as error:
            raise ModelError(f"{path}:{number}: not a hex word: {text!r}") from error
    if not words or words[0] != len(words) - 1:
        raise ModelError(f"{path}: the entry count does not match the entries")
    return words[1:]


def read_tokens(path):
    tokens = []
    for entry in read_hex(path, TOKEN_DIGITS):
        if entry >> 34:
            raise ModelError(f"{path}: bits 35:34 set in a token entry")
        tokens.append(InputToken(entry & 0xFFFFFFFF, bool(entry >> 32 & 1), bool(entry >> 33 & 1)))
    return tokens


def read_beats(path):
    beats = []
    for entry in read_hex(path, BEAT_DIGITS):
        if entry >> 73:
            raise ModelError(f"{path}: bits 75:73 set in a beat entry")
        beats.append(Beat(entry & (1 << 64) - 1, entry >> 64 & 0xFF, bool(entry >> 72 & 1)))
    return beats


def read_limits(path):
    """BLOCK_LIMIT writes of a case, or none when it has no limits file."""
    path = Path(path)
    if not path.is_file():
        return []
    return [LimitWrite(entry >> 32, entry & 0xFFFFFFFF) for entry in read_hex(path, LIMIT_DIGITS)]


CASE_KINDS = ("tokens", "beats", "blocks", "limits")


def case_files(name, directory=CASES_DIR):
    directory = Path(directory)
    return {kind: directory / f"{name}.{kind}.hex" for kind in CASE_KINDS}


def case_texts(tokens, result, writes=()):
    """File texts of a case. A case without BLOCK_LIMIT writes has no limits file."""
    texts = {
        "tokens": hex_lines([token_entry(token) for token in tokens], TOKEN_DIGITS),
        "beats": hex_lines([beat_entry(beat) for beat in result.beats], BEAT_DIGITS),
        "blocks": hex_lines([block_entry(block) for block in result.blocks], BLOCK_DIGITS),
    }
    if writes:
        texts["limits"] = hex_lines([limit_entry(write) for write in writes], LIMIT_DIGITS)
    return texts


def stale_files(paths, texts):
    """Files of a case that are missing, differ from the texts, or should not exist."""
    stale = []
    for kind in CASE_KINDS:
        path = paths[kind]
        if kind in texts:
            if not path.is_file() or path.read_text() != texts[kind]:
                stale.append(f"{path}: missing or differs from the model")
        elif path.is_file():
            stale.append(f"{path}: the case has no BLOCK_LIMIT writes")
    return stale


def resolve_case(argument):
    path = Path(argument)
    if path.is_file():
        return path
    path = case_files(argument)["tokens"]
    if path.is_file():
        return path
    raise ModelError(f"no case {argument!r} (looked for {argument} and {path})")


def limits_path(tokens_path):
    return tokens_path.with_name(tokens_path.name.removesuffix(".tokens.hex") + ".limits.hex")


def compare_case(tokens_path, tokens, result):
    """Compare the model's beats and blocks with the files beside the tokens; returns errors."""
    name = tokens_path.name.removesuffix(".tokens.hex")
    texts = case_texts(tokens, result)
    errors = []
    for kind in ("beats", "blocks"):
        path = tokens_path.with_name(f"{name}.{kind}.hex")
        if not path.is_file():
            errors.append(f"{path}: missing")
        elif path.read_text() != texts[kind]:
            errors.append(f"{path}: differs from the model")
    return errors


def code_bits(tokens, result):
    """Coded bits of the tokens alone, without headers and end-of-block codes."""
    total = 0
    for block in result.blocks:
        end_of_block = block.literal_code.lengths[END_OF_BLOCK]
        total += block.block_end_bit - block.header_end_bit - end_of_block
    return total


def main(arguments=None):
    parser = argparse.ArgumentParser(description="Reference model of the dhe encoder.")
    parser.add_argument("case", help="case name in tests/cases, or a tokens.hex file")
    parser.add_argument("--steps", action="store_true", help="print the header step table")
    parser.add_argument("--sort-width", type=int, default=8, choices=list(SORT_WIDTHS))
    parser.add_argument("--budget", type=int, default=HEADER_BUDGET, help=argparse.SUPPRESS)
    parser.add_argument("--limit", type=int, default=LIMIT_RESET,
                        help="BLOCK_LIMIT before the case's first token (default 4096)")
    options = parser.parse_args(arguments)

    try:
        if not 1 <= options.limit <= BLOCK_TOKENS:
            raise ModelError(f"--limit {options.limit} is outside 1 to {BLOCK_TOKENS}")
        path = resolve_case(options.case)
        tokens = read_tokens(path)
        writes = read_limits(limits_path(path))
        result = encode_case(tokens, writes, options.limit)
        streams = check_decode(tokens, result.beats)
    except ModelError as error:
        print(f"error: {error}", file=sys.stderr)
        return 1

    if options.steps:
        print(f"header steps of {path.name} at SORT_WIDTH {options.sort_width}")
        print(step_table(result.blocks, options.sort_width))
        line, passed = budget_line(result.blocks, options.budget)
        print(line)
        return 0 if passed else 1

    print(f"case {path.name}: {len(tokens)} tokens, {streams} streams, {len(result.blocks)} "
          f"blocks, {len(result.beats)} beats")
    print(f"coded bits per token: {code_bits(tokens, result) / len(tokens):.2f}")
    print(f"zlib decode: {streams} of {streams} streams match")
    errors = compare_case(path, tokens, result)
    for error in errors:
        print(f"error: {error}", file=sys.stderr)
    if errors:
        return 1
    print("case files: beats and blocks match the model")
    return 0


if __name__ == "__main__":
    sys.exit(main())
