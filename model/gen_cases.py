#!/usr/bin/env python3
"""Writes the test cases of tests/cases from named seeds and checks every one with zlib."""

import argparse
import dataclasses
import random
import sys
from pathlib import Path

import dhe_model as model

LENGTH_SYMBOLS = range(257, 286)
LITERAL_AND_LENGTH = list(range(256)) + list(LENGTH_SYMBOLS)


class StreamBuilder:
    """Appends the tokens of one stream at a time and keeps every match inside its history."""

    def __init__(self):
        self.tokens = []
        self.writes = []
        self.produced = 0

    def literal(self, byte, reserved=0):
        self.tokens.append(model.InputToken(model.literal_word(byte) | reserved << 8))
        self.produced += 1

    def match(self, length, distance, reserved=0):
        if distance > self.produced:
            raise model.ModelError(f"distance {distance} beyond {self.produced} bytes of history")
        self.tokens.append(model.InputToken(model.match_word(length, distance) | reserved << 23))
        self.produced += length

    def end(self):
        self.tokens[-1] = dataclasses.replace(self.tokens[-1], last=True)
        self.produced = 0

    def pause(self):
        self.tokens[-1] = dataclasses.replace(self.tokens[-1], bist=True)

    def write_limit(self, value):
        """BLOCK_LIMIT written before the next token is offered."""
        self.writes.append(model.LimitWrite(len(self.tokens), value))


def random_length(rng, symbol):
    if symbol == 285:
        return 258
    index = symbol - 257
    span = 1 << model.LENGTH_EXTRA[index]
    if symbol == 284:
        span -= 1
    return model.LENGTH_BASE[index] + rng.randrange(span)


def random_distance(rng, symbol, produced):
    base = model.DISTANCE_BASE[symbol]
    top = min(base + (1 << model.DISTANCE_EXTRA[symbol]) - 1, produced)
    return rng.randint(base, top)


def reachable_distances(produced):
    return [symbol for symbol in range(model.DISTANCE_SYMBOLS)
            if model.DISTANCE_BASE[symbol] <= produced]


def random_tokens(builder, rng, count, match_share, longest=258, alphabet=256, reserved=False):
    """Literals and matches with distances spread over the reachable distance symbols."""
    for _ in range(count):
        junk = rng.getrandbits(8) if reserved and rng.random() < 0.5 else 0
        if builder.produced and rng.random() < match_share:
            symbol = rng.choice(reachable_distances(builder.produced))
            distance = random_distance(rng, symbol, builder.produced)
            builder.match(rng.randint(3, longest), distance, junk)
        elif junk:
            builder.literal(rng.randrange(alphabet), junk << 15 | rng.getrandbits(15))
        else:
            builder.literal(rng.randrange(alphabet))


# Workload

WORKLOAD_STREAMS = ((4096, 2000), (4096, 4096, 2000), (4096, 2500), (4096, 2048))


def workload_block(builder, rng, size):
    """Every literal/length symbol about equally often, distance symbols kept level."""
    plan = LITERAL_AND_LENGTH * (size // len(LITERAL_AND_LENGTH))
    plan += rng.sample(LITERAL_AND_LENGTH, size % len(LITERAL_AND_LENGTH))
    rng.shuffle(plan)
    if builder.produced == 0:
        first_literal = next(index for index, symbol in enumerate(plan) if symbol < 256)
        plan[0], plan[first_literal] = plan[first_literal], plan[0]

    distance_use = [0] * model.DISTANCE_SYMBOLS
    for symbol in plan:
        if symbol < 256:
            builder.literal(symbol)
            continue
        reachable = reachable_distances(builder.produced)
        least = min(distance_use[distance] for distance in reachable)
        distance = rng.choice([each for each in reachable if distance_use[each] == least])
        distance_use[distance] += 1
        builder.match(random_length(rng, symbol), random_distance(rng, distance, builder.produced))


def workload(rng):
    builder = StreamBuilder()
    for sizes in WORKLOAD_STREAMS:
        for size in sizes:
            workload_block(builder, rng, size)
        builder.end()
    return builder.tokens


def check_workload(tokens, result):
    """Every block full or stream-ending with 2,000 tokens, every symbol used in every block."""
    for index, block in enumerate(result.blocks):
        if block.tokens != model.BLOCK_TOKENS and not (block.final and block.tokens >= 2000):
            raise model.ModelError(f"workload block {index} holds {block.tokens} tokens")
        datas = [token.data for token in tokens[block.first_token:block.last_token + 1]]
        literal_counts, distance_counts = model.block_histograms(datas)
        if not all(literal_counts) or not all(distance_counts):
            raise model.ModelError(f"workload block {index} leaves a symbol unused")


# Random

def random_case(rng):
    sizes = [rng.randint(4097, 6000)]
    sizes += [rng.randint(1, 40) for _ in range(4)]
    sizes += [rng.randint(41, 2000) for _ in range(2)]
    rng.shuffle(sizes)
    builder = StreamBuilder()
    for number, size in enumerate(sizes):
        style = number % 3
        if style == 0:
            random_tokens(builder, rng, size, 0.08, longest=12, reserved=True)
        elif style == 1:
            random_tokens(builder, rng, size, 0.85, reserved=True)
        else:
            random_tokens(builder, rng, size, 0.4, longest=40, alphabet=24, reserved=True)
        builder.end()
    return builder.tokens


# Short blocks

def short_blocks(rng):
    sizes = [1, 2, 3, 300] + [rng.randint(1, 300) for _ in range(12)]
    rng.shuffle(sizes)
    builder = StreamBuilder()
    for size in sizes:
        random_tokens(builder, rng, size, rng.choice((0.1, 0.5, 0.9)))
        builder.end()
    random_tokens(builder, rng, model.BLOCK_TOKENS + 1, 0.3)
    builder.end()
    return builder.tokens


# Sparse alphabets

def matches_for(builder, total, distance):
    """Matches of one distance until the stream holds total bytes, 258 at a time."""
    while builder.produced < total:
        length = min(258, total - builder.produced)
        if length < 3:
            builder.literal(0)
            continue
        builder.match(length, distance)


def sparse(rng):
    builder = StreamBuilder()

    # Zero page: distance symbol 0 only, padded with symbol 1
    builder.literal(0)
    matches_for(builder, 8192, 1)
    builder.end()

    # Period 2: distance symbol 1 only, padded with symbol 2
    builder.literal(0x55)
    builder.literal(0xAA)
    matches_for(builder, 8192, 2)
    builder.end()

    # Distance symbol 1 with other lengths and literals between
    builder.literal(0x31)
    builder.literal(0x32)
    for _ in range(150):
        builder.match(rng.randint(3, 258), 2)
        builder.literal(rng.randrange(256))
    builder.end()

    # Distance symbol 2 only: max_code 2, padded with symbol 0
    for byte in (1, 2, 3):
        builder.literal(byte)
    for _ in range(100):
        builder.match(rng.randint(3, 30), 3)
    builder.end()

    # Distance symbol 5 only, padded with symbol 0
    for _ in range(8):
        builder.literal(rng.randrange(256))
    for _ in range(100):
        builder.match(rng.randint(3, 100), rng.choice((7, 8)))
        if rng.random() < 0.3:
            builder.literal(rng.randrange(256))
    builder.end()

    # Literals only
    for _ in range(500):
        builder.literal(rng.randrange(256))
    builder.end()

    # One token
    builder.literal(0x5A)
    builder.end()

    # One literal value
    for _ in range(600):
        builder.literal(0x41)
    builder.end()
    return builder.tokens


# Neighbouring symbols

NEIGHBOUR_ORDERS = ((3, 2), (0, 1), (1, 1), (2, 3), (1, 0), (0, 3))


def neighbours(rng):
    builder = StreamBuilder()
    for _ in range(64):
        builder.literal(rng.randrange(256))

    # Literal pairs within one histogram word
    for word in range(64):
        for first, second in NEIGHBOUR_ORDERS:
            builder.literal(4 * word + first)
            builder.literal(4 * word + second)

    # Length pairs within one word, the end-of-block word included
    for word in range(64, 72):
        symbols = [symbol for symbol in range(4 * word, 4 * word + 4) if symbol in LENGTH_SYMBOLS]
        for first in symbols:
            for second in symbols:
                builder.match(random_length(rng, first), rng.randint(1, 64))
                builder.match(random_length(rng, second), rng.randint(1, 64))

    # Distance pairs within one word, after enough history for every distance
    matches_for(builder, 32768, 1)
    for word in range(8):
        symbols = [symbol for symbol in range(4 * word, 4 * word + 4)
                   if symbol < model.DISTANCE_SYMBOLS]
        for first, second in zip(symbols, reversed(symbols)):
            for symbol in (first, second):
                builder.match(rng.randint(3, 258), random_distance(rng, symbol, builder.produced))

    # Lengths 3 and 4 just before end-of-block
    builder.match(3, 1)
    builder.match(4, 1)
    builder.end()
    for _ in range(3):
        builder.literal(rng.randrange(256))
        builder.match(3, 1)
        builder.match(4, 2)
        builder.end()

    # Three full blocks of symbol 285 across the histogram swaps
    builder.literal(0)
    for _ in range(3 * model.BLOCK_TOKENS - 1):
        builder.match(258, 1)
    builder.end()
    return builder.tokens


# Wide codes

WIDE_LENGTHS = range(273, 285)
WIDE_DISTANCES = range(24, 30)
WIDE_STRETCH = 40
CHEAP_LENGTHS = 16


def geometric(rng, limit):
    """0 with probability 1/2, 1 with 1/4, and so on up to limit."""
    value = 0
    while value < limit and rng.random() < 0.5:
        value += 1
    return value


def cheap_token(builder, rng):
    """Short matches whose length and distance symbol counts halve from one symbol to the
    next, so both trees become deep chains and the rare symbols of the stretch sit at their
    bottom."""
    length = model.LENGTH_BASE[geometric(rng, CHEAP_LENGTHS - 1)]
    distance = random_distance(rng, geometric(rng, 9), builder.produced)
    builder.match(length, distance)


def wide_block(builder, rng, size):
    """One stretch of wide matches in the middle of a block of cheap ones."""
    start = size // 2
    count = 0
    for index in range(size):
        if not start <= index < start + WIDE_STRETCH:
            cheap_token(builder, rng)
            continue
        length = random_length(rng, WIDE_LENGTHS[count % len(WIDE_LENGTHS)])
        distance = random_distance(rng, WIDE_DISTANCES[count % len(WIDE_DISTANCES)],
                                   builder.produced)
        builder.match(length, distance)
        count += 1


def wide_codes(rng):
    builder = StreamBuilder()
    for sizes in ((model.BLOCK_TOKENS, 2000), (3000,)):
        # History for distance symbol 29 first
        builder.literal(rng.randrange(256))
        for _ in range(128):
            builder.match(258, 1)
        wide_block(builder, rng, sizes[0] - 129)
        for size in sizes[1:]:
            wide_block(builder, rng, size)
        builder.end()
    return builder.tokens


def wide_tokens(tokens):
    """Indices of the stretch tokens, the only matches with distance symbol 24 or above."""
    indices = []
    for index, token in enumerate(tokens):
        _, length, distance = model.token_fields(token.data)
        if length and model.distance_symbol(distance)[0] >= WIDE_DISTANCES.start:
            indices.append(index)
    return indices


def token_bits(tokens, result, indices):
    """Coded bits of the given tokens under their own block's codes."""
    block_of = {}
    for block in result.blocks:
        for index in range(block.first_token, block.last_token + 1):
            block_of[index] = block
    total = 0
    for index in indices:
        block = block_of[index]
        literal, length, distance = model.token_fields(tokens[index].data)
        if length == 0:
            total += block.literal_code.lengths[literal]
            continue
        symbol, extra, _ = model.length_symbol(length)
        total += block.literal_code.lengths[symbol] + extra
        symbol, extra, _ = model.distance_symbol(distance)
        total += block.distance_code.lengths[symbol] + extra
    return total


# Deep codes

def histogram_tokens(builder, rng, literal_counts, distance_counts):
    """Tokens whose block histogram is exactly the given counts (end-of-block aside).

    Matches of length 258 at distance 1 go first, so that every distance has its history, and
    the stream's first token is a literal."""
    lengths = [symbol for symbol in LENGTH_SYMBOLS for _ in range(literal_counts[symbol])]
    distances = [symbol for symbol in range(model.DISTANCE_SYMBOLS)
                 for _ in range(distance_counts[symbol])]
    literals = [symbol for symbol in range(256) for _ in range(literal_counts[symbol])]
    if len(lengths) != len(distances):
        raise model.ModelError(f"{len(lengths)} length symbols for {len(distances)} distances")
    rng.shuffle(literals)
    if builder.produced == 0:
        builder.literal(literals.pop())
    while 285 in lengths and 0 in distances:
        lengths.remove(285)
        distances.remove(0)
        builder.match(258, 1)
    rng.shuffle(lengths)
    rng.shuffle(distances)
    order = literals + [None] * len(lengths)
    rng.shuffle(order)
    for literal in order:
        if literal is not None:
            builder.literal(literal)
            continue
        symbol = distances.pop()
        builder.match(random_length(rng, lengths.pop()),
                      random_distance(rng, symbol, builder.produced))


def chain_counts(rng, total, slack, given=0):
    """Counts in ascending order in which each count exceeds the sum of all but the last one
    before it, so the tree is a chain. The given count (end-of-block's 1) comes first and is
    left out."""
    counts = [1, 1] if given else [1]
    while True:
        following = max(counts[-1], sum(counts[:-1]) + 1 + rng.randint(0, slack))
        if sum(counts) + following > total + given:
            return counts[1:] if given else counts
        counts.append(following)


def deep_histograms(rng, tokens, heavy):
    """Chains of literal/length and distance counts over random symbols, the longest counts on
    length symbols so that the distance chain can be as long. With heavy tokens of symbol 285 at
    distance symbol 0 on top, the chains are shorter."""
    chain = chain_counts(rng, tokens - heavy, rng.randint(0, 2), given=1)
    chain[-1] += tokens - heavy - sum(chain)
    lengths = rng.randint(6, 8)
    symbols = rng.sample(range(256), len(chain) - lengths)
    symbols += rng.sample(range(257, 285), lengths - 1) + [285]
    literal_counts = [0] * model.LITERAL_SYMBOLS
    for symbol, count in zip(symbols, chain):
        literal_counts[symbol] += count
    literal_counts[285] += heavy

    matches = sum(literal_counts[257:])
    chain = chain_counts(rng, matches - heavy, rng.randint(0, 2))
    chain[-1] += matches - heavy - sum(chain)
    symbols = rng.sample(range(1, model.DISTANCE_SYMBOLS), len(chain) - 1) + [0]
    distance_counts = [0] * model.DISTANCE_SYMBOLS
    for symbol, count in zip(symbols, chain):
        distance_counts[symbol] += count
    distance_counts[0] += heavy
    return literal_counts, distance_counts


def deep_block(rng, tokens, heavy, wanted):
    """Histograms drawn until the block's codes pass the wanted test."""
    while True:
        literal_counts, distance_counts = deep_histograms(rng, tokens, heavy)
        if not literal_counts[285] or not distance_counts[0]:
            continue
        codes = block_codes(literal_counts, distance_counts)
        if wanted(*codes):
            return literal_counts, distance_counts


def block_codes(literal_counts, distance_counts):
    """Literal/length, distance and code-length codes of a block with these counts."""
    counts = list(literal_counts)
    counts[model.END_OF_BLOCK] += 1
    literal_code = model.build_code(counts, model.LITERAL_LIMIT)
    distance_code = model.build_code(distance_counts, model.DISTANCE_LIMIT)
    hlit = model.alphabet_size(literal_code.lengths, 257)
    hdist = model.alphabet_size(distance_code.lengths, 1)
    runs = model.run_length_code(literal_code.lengths[:hlit])
    runs += model.run_length_code(distance_code.lengths[:hdist])
    run_counts = [0] * model.CODE_LENGTH_SYMBOLS
    for symbol, _ in runs:
        run_counts[symbol] += 1
    return literal_code, distance_code, model.build_code(run_counts, model.CODE_LENGTH_LIMIT)


# Both codes at the length limit, then code-length symbol 13 with a code of even length, which
# no other case has
DEEP_WANTED = (
    lambda literal, distance, lengths: max(literal.lengths) == 15 and max(distance.lengths) == 15,
    lambda literal, distance, lengths: lengths.lengths[13] == 4 and lengths.codes[13],
)


def deep_codes(rng):
    builder = StreamBuilder()
    for number, wanted in enumerate(DEEP_WANTED):
        heavy = rng.choice((0, 600, 1200))
        literal_counts, distance_counts = deep_block(rng, model.BLOCK_TOKENS, heavy, wanted)
        histogram_tokens(builder, rng, literal_counts, distance_counts)
    builder.end()
    return builder.tokens


# Block edges

EDGE_SHORT = 700


def block_edges(rng):
    """Full blocks of every symbol, each followed by a short block that closes while the full
    block's header is being built. A one-token stream in the middle moves the full blocks onto
    the other two descriptor slots."""
    builder = StreamBuilder()
    for number in range(4):
        if number == 2:
            builder.literal(rng.randrange(256))
            builder.end()
        workload_block(builder, rng, model.BLOCK_TOKENS)
        random_tokens(builder, rng, EDGE_SHORT, 0.4)
        builder.end()
    return builder.tokens


# Short streams, two of them back to back on an idle encoder first, then sizes that end a block
# in every slot of a ring word with either lane taking end-of-block
SHORT_SIZES = (1, 1, 2, 3, 1, 9, 4, 5, 1, 6, 7, 8, 11, 16, 13, 2, 1, 15, 10, 17, 12, 14)


def short_runs(rng):
    builder = StreamBuilder()
    for size in SHORT_SIZES:
        random_tokens(builder, rng, size, 0.5)
        builder.end()
    return builder.tokens


# Streams of odd length whose tokens code to about 35 bits each, so that under back-pressure the
# next block's header waits while lane 1 takes the end-of-block code

def wide_runs(rng):
    builder = StreamBuilder()
    for _ in range(20):
        builder.literal(rng.randrange(256))
        for _ in range(128):
            builder.match(258, 1)
        for _ in range(2 * rng.randint(250, 450) - 128):
            length = random_length(rng, rng.choice(WIDE_LENGTHS))
            builder.match(length, random_distance(rng, rng.choice(WIDE_DISTANCES), builder.produced))
        builder.end()
    return builder.tokens


# Ring words

def ring_words(rng):
    """Full blocks of literals over alphabets of random size, so that their headers take different
    times, each followed by three blocks of 8k + 1 tokens. The last two words of such a block reach
    the ring on consecutive cycles, and while a full block is coded at two tokens a cycle the second
    of them can hold back the read of the next word for the lanes by one cycle."""
    builder = StreamBuilder()
    for _ in range(RING_GROUPS):
        alphabet = rng.randint(8, 250)
        for _ in range(model.BLOCK_TOKENS):
            builder.literal(rng.randrange(alphabet))
        builder.end()
        for _ in range(3):
            random_tokens(builder, rng, 8 * rng.randint(40, 80) + 1, 0.3)
            builder.end()
    return builder.tokens


RING_GROUPS = 3


# Repeated blocks

REPEAT_BLOCKS = 8
REPEAT_TOKENS = 300


def repeat_blocks(rng):
    """One stream played eight times, so that the blocks take every descriptor slot and both
    histograms twice. The pause marker on each stream's last token lets the bench wait for an
    idle encoder before the next copy."""
    builder = StreamBuilder()
    random_tokens(builder, rng, REPEAT_TOKENS, 0.4)
    builder.end()
    builder.pause()
    return builder.tokens * REPEAT_BLOCKS


# BIST pauses

def bist_traffic(rng):
    builder = StreamBuilder()

    # Mid-block, then a one-token block, then mid-block again
    random_tokens(builder, rng, 700, 0.4)
    builder.pause()
    random_tokens(builder, rng, 1, 0.4)
    builder.pause()
    random_tokens(builder, rng, 1100, 0.4)
    builder.pause()
    random_tokens(builder, rng, 699, 0.4)
    builder.end()

    # On the 4,096th token, mid-block, and on the stream's last token
    random_tokens(builder, rng, model.BLOCK_TOKENS, 0.3)
    builder.pause()
    random_tokens(builder, rng, 300, 0.3)
    builder.pause()
    random_tokens(builder, rng, 300, 0.3)
    builder.pause()
    builder.end()

    # On a stream's first token
    random_tokens(builder, rng, 1, 0.5)
    builder.pause()
    random_tokens(builder, rng, 199, 0.5)
    builder.end()

    # On a one-token stream
    random_tokens(builder, rng, 1, 0.5)
    builder.pause()
    builder.end()
    return builder.tokens


# After reset

def after_reset(rng):
    builder = StreamBuilder()
    for size in (1, 8, 60, 200, 30, 500):
        random_tokens(builder, rng, size, 0.4)
        builder.end()
    return builder.tokens


# Late code tables

LATE_FIRST = (5596, 6696)
LATE_SECOND = (800, 2600)
LATE_VALUES = (16, 28)


def late_tables(rng):
    """A stream of uniform literals, a full block and a stream-ending one, and at once a stream of
    literals over some twenty neighbouring values, most of them on a few. The second stream's
    block has a short header, built while the first stream's last block is still coded, and its
    code tables can only be written after that block's end-of-block code."""
    builder = StreamBuilder()
    for _ in range(rng.randint(*LATE_FIRST)):
        builder.literal(rng.randrange(256))
    builder.end()
    count = rng.randint(*LATE_VALUES)
    values = list(range(rng.randrange(257 - count), 256))[:count]
    rng.shuffle(values)
    ratio = rng.uniform(0.6, 0.9)
    weights = [ratio ** rank for rank in range(count)]
    for _ in range(rng.randint(*LATE_SECOND)):
        builder.literal(rng.choices(values, weights)[0])
    builder.end()
    return builder.tokens


# Block limits

LIMIT_EDGES = (1, 2, 7, 8, 9, 2047, 2048, 4095, 4096)

# Writes that BLOCK_LIMIT must ignore. Each would give another limit if it were taken, from its low
# 13 bits or whole: 0, 4,097, 0 or 1 with bits 31:13 set, 9 with bit 31 set, and 8,191.
IGNORED_LIMITS = (0x0000_0000, 0x0000_1001, 0x0000_2000, 0xFFFF_E001, 0x8000_0009, 0xFFFF_FFFF)


def limit_stream(builder, rng, size, match_share=0.4):
    random_tokens(builder, rng, size, match_share)
    builder.end()


def limit_edges(rng):
    """Streams at every limit edge, written between streams, and two writes into an open block."""
    builder = StreamBuilder()

    # Limit 1: one long stream, then tlast on every token
    builder.write_limit(1)
    limit_stream(builder, rng, 24)
    for _ in range(12):
        limit_stream(builder, rng, 1)

    # Small limits: full blocks and a shorter final one, then a stream that ends on its limit
    # token and one that ends a token before it. The writes that must be ignored follow 8.
    for limit in LIMIT_EDGES[1:5]:
        builder.write_limit(limit)
        if limit == 8:
            for value in IGNORED_LIMITS:
                builder.write_limit(value)
        limit_stream(builder, rng, 3 * limit + max(limit // 2, 1))
        limit_stream(builder, rng, limit)
        limit_stream(builder, rng, limit - 1)

    # Raised while a block of 9 is open: that block still closes at 9
    random_tokens(builder, rng, 5, 0.4)
    builder.write_limit(2047)
    random_tokens(builder, rng, 20, 0.4)
    builder.end()

    # Large limits
    for limit, rest in ((2047, 700), (2048, 900), (4095, 1)):
        builder.write_limit(limit)
        limit_stream(builder, rng, limit + rest)
        limit_stream(builder, rng, limit)

    # Lowered to 100 while a block holds 3,000 tokens: that block still closes at 4,096
    builder.write_limit(4096)
    random_tokens(builder, rng, 3000, 0.4)
    builder.write_limit(100)
    random_tokens(builder, rng, model.BLOCK_TOKENS - 3000 + 250, 0.4)
    builder.end()
    builder.write_limit(4096)
    limit_stream(builder, rng, 300)
    return builder.tokens, builder.writes


def limit_bist(rng):
    """BIST requests at limits 9 and 1 while closed blocks wait for the header builder."""
    builder = StreamBuilder()

    # Limit 9: a request in the third block, then one on a token that reaches the limit
    builder.write_limit(9)
    random_tokens(builder, rng, 23, 0.4)
    builder.pause()
    random_tokens(builder, rng, 18, 0.4)
    builder.pause()
    random_tokens(builder, rng, 13, 0.4)
    builder.end()

    # Limit 1: every block is closed by its limit before the request
    builder.write_limit(1)
    random_tokens(builder, rng, 6, 0.5)
    builder.pause()
    random_tokens(builder, rng, 6, 0.5)
    builder.end()
    return builder.tokens, builder.writes


def limit_stay(limit, sizes):
    """Streams at one limit, written before the first token, for runs in which the bench has
    written it before a reset or a BIST run and the case checks that it stayed."""
    def case(rng):
        builder = StreamBuilder()
        builder.write_limit(limit)
        for size in sizes:
            limit_stream(builder, rng, size, 0.5)
        return builder.tokens, builder.writes
    return case


WORKLOAD_512_STREAMS = ((512,) * 8 + (400,), (512,) * 8)


def workload_512(rng):
    """The workload's near-uniform blocks at a limit of 512, so that every block is short."""
    builder = StreamBuilder()
    builder.write_limit(512)
    for sizes in WORKLOAD_512_STREAMS:
        for size in sizes:
            workload_block(builder, rng, size)
        builder.end()
    return builder.tokens, builder.writes


def check_workload_512(tokens, result):
    """Every block at its limit of 512 or stream-ending with 400, every literal/length symbol used."""
    for index, block in enumerate(result.blocks):
        if block.limit != 512 or (block.tokens != 512 and not (block.final and block.tokens >= 400)):
            raise model.ModelError(f"workload_512 block {index} holds {block.tokens} tokens at a "
                                   f"limit of {block.limit}")
        datas = [token.data for token in tokens[block.first_token:block.last_token + 1]]
        literal_counts, _ = model.block_histograms(datas)
        if not all(literal_counts):
            raise model.ModelError(f"workload_512 block {index} leaves a literal/length symbol unused")


# Named seeds of cases whose timing matters. Of these draws of ring_words, the fifth is the first whose
# held-back read falls on the second word of the lanes' buffer. Of those of late_tables, the 76th is
# the first whose second stream's header ends on the last bit of a beat, so that the beat is sent
# without waiting for the block's first tokens.
CASE_SEEDS = {"ring_words": "dhe-ring_words-5", "late_tables": "dhe-late_tables-76"}

CASES = {
    "workload": workload,
    "random": random_case,
    "short_blocks": short_blocks,
    "sparse": sparse,
    "neighbours": neighbours,
    "wide_codes": wide_codes,
    "deep_codes": deep_codes,
    "block_edges": block_edges,
    "short_runs": short_runs,
    "wide_runs": wide_runs,
    "ring_words": ring_words,
    "repeat_blocks": repeat_blocks,
    "bist_traffic": bist_traffic,
    "after_reset": after_reset,
    "limit_edges": limit_edges,
    "limit_bist": limit_bist,
    "limit_one": limit_stay(1, (10, 1, 1, 1, 1, 5)),
    "limit_nine": limit_stay(9, (40, 3, 60, 9, 18, 27, 1, 50, 35)),
    "workload_512": workload_512,
    "late_tables": late_tables,
}


def build_case(name):
    """Tokens, BLOCK_LIMIT writes and model result of one case, after its checks."""
    rng = random.Random(CASE_SEEDS.get(name, f"dhe-{name}"))
    made = CASES[name](rng)
    tokens, writes = made if isinstance(made, tuple) else (made, [])
    result = model.encode_case(tokens, writes)
    model.check_decode(tokens, result.beats)

    figures = {}
    if name == "workload":
        check_workload(tokens, result)
        figures["worst header"] = model.worst_header(result.blocks)[0]
    if name == "wide_codes":
        stretches = wide_tokens(tokens)
        average = token_bits(tokens, result, stretches) / len(stretches)
        if average <= 32:
            raise model.ModelError(f"wide_codes stretches average {average:.1f} bits a token")
        figures["stretch bits per token"] = round(average, 1)
    if name == "workload_512":
        check_workload_512(tokens, result)
        figures["worst header"] = model.worst_header(result.blocks)[0]
    if name == "deep_codes":
        for block, wanted in zip(result.blocks, DEEP_WANTED):
            if not wanted(block.literal_code, block.distance_code, block.code_length_code):
                raise model.ModelError(f"deep_codes block at token {block.first_token} lost its codes")
    return tokens, writes, result, figures


def main(arguments=None):
    parser = argparse.ArgumentParser(description="Write the test cases of tests/cases.")
    parser.add_argument("--output", type=Path, default=model.CASES_DIR)
    parser.add_argument("--check", action="store_true",
                        help="compare the files in the output folder instead of writing them")
    parser.add_argument("names", nargs="*", default=list(CASES), metavar="case")
    options = parser.parse_args(arguments)

    failures = 0
    for name in options.names:
        if name not in CASES:
            print(f"error: unknown case {name}", file=sys.stderr)
            failures += 1
            continue
        try:
            tokens, writes, result, figures = build_case(name)
        except model.ModelError as error:
            print(f"error: {name}: {error}", file=sys.stderr)
            failures += 1
            continue

        texts = model.case_texts(tokens, result, writes)
        paths = model.case_files(name, options.output)
        if options.check:
            stale = model.stale_files(paths, texts)
            for line in stale:
                print(f"error: {line}", file=sys.stderr)
            failures += bool(stale)
            figures["files"] = "differ" if stale else "current"
        else:
            options.output.mkdir(parents=True, exist_ok=True)
            for kind, text in texts.items():
                paths[kind].write_text(text)
            if "limits" not in texts:
                paths["limits"].unlink(missing_ok=True)

        size = sum(len(text) for text in texts.values())
        extra = "".join(f", {key} {value}" for key, value in figures.items())
        limits = f", {len(writes)} limit writes" if writes else ""
        print(f"{name}: {len(tokens)} tokens, {sum(block.final for block in result.blocks)} "
              f"streams, {len(result.blocks)} blocks, {len(result.beats)} beats{limits}, "
              f"{size // 1024} KiB, zlib decode matches{extra}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
