"""Checks of the model against worked examples of the specification."""

import random

import pytest

import dhe_model as model
import gen_cases


def literal_tokens(values, last=True):
    tokens = [model.InputToken(model.literal_word(value)) for value in values]
    tokens[-1] = model.InputToken(tokens[-1].data, last=last)
    return tokens


def used(counts):
    return {symbol: count for symbol, count in enumerate(counts) if count}


# Symbols

def test_length_and_distance_symbols():
    assert model.length_symbol(3) == (257, 0, 0)
    assert model.length_symbol(10) == (264, 0, 0)
    assert model.length_symbol(12) == (265, 1, 1)
    assert model.length_symbol(257) == (284, 5, 30)
    assert model.length_symbol(258) == (285, 0, 0)
    assert model.distance_symbol(1) == (0, 0, 0)
    assert model.distance_symbol(6) == (4, 1, 1)
    assert model.distance_symbol(32768) == (29, 13, 8191)


def test_token_fields_ignore_reserved_bits():
    assert model.token_fields(0x7FFFFF41) == (0x41, 0, 0)
    assert model.token_fields(0xFF8000FF) == (None, 258, 1)
    assert model.token_fields(0xFFFFFFFF) == (None, 258, 32768)


# Step 1, padding

def test_padding_without_matches():
    assert used(model.pad_symbols([0] * 30)) == {0: 1, 1: 1}


@pytest.mark.parametrize("only, added", [(0, 1), (1, 2), (2, 0), (5, 0), (29, 0)])
def test_padding_of_one_symbol(only, added):
    counts = [0] * 30
    counts[only] = 7
    assert used(model.pad_symbols(counts)) == {only: 7, added: 1}


def test_padding_leaves_two_symbols_alone():
    counts = [0] * 30
    counts[3] = 1
    counts[9] = 4
    assert model.pad_symbols(counts) == counts


# Steps 2 to 6

def test_tree_with_ties_takes_the_leaf():
    # Keys (1,1) (1,2) (2,3) (2,4) (3,0): node 2 = 1+2, then leaves 3 and 4 beat it on the tie,
    # then node 2 + leaf 0, and the root. Taking the node first would give other depths.
    code = model.build_code([3, 1, 1, 2, 2], 15)
    assert code.keys == [(1, 1), (1, 2), (2, 3), (2, 4), (3, 0)]
    assert code.depths == [3, 3, 2, 2, 2]
    assert code.repair_steps == 0
    assert code.lengths == [2, 3, 3, 2, 2]


def test_equal_weights_give_a_flat_tree():
    assert model.build_code([1, 1, 2, 2], 15).lengths == [2, 2, 2, 2]


def test_repair_of_a_fibonacci_tree():
    # Depths 8 8 7 6 5 4 3 2 1 against a limit of 7: bl_count[7] holds three leaves, the Kraft
    # sum is 129, and one step moves the leaf of length 6 down to 7.
    code = model.build_code([1, 1, 2, 3, 5, 8, 13, 21, 34], 7)
    assert code.depths == [8, 8, 7, 6, 5, 4, 3, 2, 1]
    assert model.count_depths(code.depths, 7) == [0, 1, 1, 1, 1, 1, 1, 3]
    assert code.repair_steps == 1
    assert code.bl_count == [0, 1, 1, 1, 1, 1, 0, 4]
    assert code.lengths == [7, 7, 7, 7, 5, 4, 3, 2, 1]


def test_chain_counts_give_a_chain():
    rng = random.Random("chain")
    counts = gen_cases.chain_counts(rng, 4096, 0, given=1)
    code = model.build_code([1] + counts, 15)
    assert sorted(code.depths) == sorted([len(counts)] + list(range(1, len(counts) + 1)))
    assert max(code.lengths) == 15


def test_lengths_are_depths_without_repair():
    rng = random.Random("depths")
    for _ in range(2000):
        counts = [rng.choice((0, 1, 1, 2, 3, rng.randint(1, 60))) for _ in range(rng.randint(3, 40))]
        code = model.build_code(counts, 15)
        assert code.repair_steps == 0
        for (_, symbol), depth in zip(code.keys, code.depths):
            assert code.lengths[symbol] == depth


def test_every_code_is_complete():
    rng = random.Random("kraft")
    for limit, size in ((15, 286), (7, 19)):
        for _ in range(300):
            counts = [rng.choice((0, 1, 2, 3, 5, 8, 13, 21, 34, 55, 89, 144)) for _ in range(size)]
            lengths = model.build_code(counts, limit).lengths
            assert max(lengths) <= limit
            assert sum(1 << (limit - length) for length in lengths if length) == 1 << limit


# Step 7

def test_canonical_codes_of_rfc_example():
    # RFC 1951 section 3.2.2: lengths (3, 3, 3, 3, 3, 2, 4, 4)
    codes = model.canonical_codes([3, 3, 3, 3, 3, 2, 4, 4])
    expected = [0b010, 0b011, 0b100, 0b101, 0b110, 0b00, 0b1110, 0b1111]
    widths = [3, 3, 3, 3, 3, 2, 4, 4]
    assert codes == [model.reverse_bits(code, width) for code, width in zip(expected, widths)]


# Run-length coding and header counts

@pytest.mark.parametrize("lengths, symbols", [
    ([0] * 20, [(18, 9)]),
    ([8] * 10, [(8, 0), (16, 3), (16, 0)]),
    ([3, 3, 0, 0, 5], [(3, 0), (3, 0), (0, 0), (0, 0), (5, 0)]),
    ([0, 0, 0, 7, 7, 7, 7], [(17, 0), (7, 0), (16, 0)]),
    ([0] * 139, [(18, 127), (0, 0)]),
    ([4, 4, 4, 4, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0], [(4, 0), (16, 0), (18, 0)]),
])
def test_run_length_code(lengths, symbols):
    assert model.run_length_code(lengths) == symbols


def test_run_length_keeps_the_lengths():
    rng = random.Random("runs")
    for _ in range(500):
        lengths = [rng.choice((0, 0, 0, 5, 5, 6)) for _ in range(rng.randint(1, 300))]
        expanded = []
        for symbol, extra in model.run_length_code(lengths):
            if symbol < 16:
                expanded.append(symbol)
            elif symbol == 16:
                expanded.extend([expanded[-1]] * (extra + 3))
            elif symbol == 17:
                expanded.extend([0] * (extra + 3))
            else:
                expanded.extend([0] * (extra + 11))
        assert expanded == lengths


@pytest.mark.parametrize("nonzero, hclen", [
    ({17, 18}, 4),
    ({0, 8, 18}, 5),
    ({7, 8}, 6),
    ({1, 2}, 18),
    ({15}, 19),
])
def test_hclen_trimming(nonzero, hclen):
    lengths = [3 if symbol in nonzero else 0 for symbol in range(19)]
    assert model.code_length_count(lengths) == hclen


# Output stream

def test_stream_ending_with_one_byte():
    # Literal 'a' and end-of-block have length 1. Header: 17 bits, HCLEN 18 (symbol 1 is last
    # in the order) gives 54 bits, then 18 1 18 18 1 1 1 with 1-bit codes and 7-bit extras is
    # 28 bits, so 99 bits. Then 29 literals and end-of-block make 129 bits: two beats and a byte.
    tokens = literal_tokens([0x61] * 29)
    result = model.encode_case(tokens)
    block = result.blocks[0]
    assert block.run_symbols == 7
    assert block.header_end_bit == 98
    assert block.block_end_bit == 128
    assert [(beat.keep, beat.last) for beat in result.beats] == [(0xFF, False), (0xFF, False),
                                                                  (0x01, True)]
    assert result.beats[-1].data == 0x01
    assert model.check_decode(tokens, result.beats) == 1


def test_streams_start_on_a_new_beat():
    tokens = literal_tokens([1, 2, 3]) + literal_tokens([4])
    result = model.encode_case(tokens)
    first_stream_beats = result.blocks[0].block_end_beat + 1
    assert [beat.last for beat in result.beats].index(True) == first_stream_beats - 1
    second = result.blocks[1]
    assert second.header_end_beat == first_stream_beats + second.header_end_bit // 64
    assert model.check_decode(tokens, result.beats) == 2


def test_full_block_then_one_token_block():
    tokens = literal_tokens([index % 7 for index in range(model.BLOCK_TOKENS + 1)])
    result = model.encode_case(tokens)
    assert [(block.tokens, block.final, block.continues) for block in result.blocks] == [
        (model.BLOCK_TOKENS, False, False), (1, True, True)]
    assert model.check_decode(tokens, result.beats) == 1


def test_bist_closes_without_bfinal():
    tokens = literal_tokens(range(10))
    tokens[3] = model.InputToken(tokens[3].data, bist=True)
    result = model.encode_case(tokens)
    assert [(block.tokens, block.final, block.continues) for block in result.blocks] == [
        (4, False, False), (6, True, True)]
    assert result.beats[0].data & 1 == 0
    assert model.check_decode(tokens, result.beats) == 1


def test_bist_on_a_closed_block_adds_none():
    tokens = literal_tokens(range(5))
    tokens[4] = model.InputToken(tokens[4].data, last=True, bist=True)
    assert len(model.encode_case(tokens).blocks) == 1


def test_sparse_case_pads_as_specified():
    tokens, _, result, _ = gen_cases.build_case("sparse")
    distance_symbols = [{symbol for _, symbol in block.distance_code.keys}
                        for block in result.blocks]
    assert distance_symbols[:6] == [{0, 1}, {1, 2}, {1, 2}, {2, 0}, {5, 0}, {0, 1}]
    assert len(result.blocks[6].literal_code.keys) == 2
    assert len(result.blocks[7].literal_code.keys) == 2


# Checks fail on bad input

def sample_case():
    rng = random.Random("sample")
    builder = gen_cases.StreamBuilder()
    gen_cases.random_tokens(builder, rng, 300, 0.5)
    builder.end()
    return builder.tokens


@pytest.mark.parametrize("beat, bit", [(0, 1), (3, 40), (-1, 0)])
def test_corrupted_output_fails_the_decoder_check(beat, bit):
    tokens = sample_case()
    beats = model.encode_case(tokens).beats
    assert model.check_decode(tokens, beats) == 1
    damaged = beats[beat]
    beats[beat] = model.Beat(damaged.data ^ (1 << bit), damaged.keep, damaged.last)
    with pytest.raises(model.ModelError):
        model.check_decode(tokens, beats)


def test_bad_tkeep_and_missing_tlast_fail():
    tokens = sample_case()
    beats = model.encode_case(tokens).beats
    with pytest.raises(model.ModelError):
        model.check_decode(tokens, beats[:-1])
    last = beats[-1]
    beats[-1] = model.Beat(last.data, 0x05, True)
    with pytest.raises(model.ModelError):
        model.check_decode(tokens, beats)


def test_match_before_the_stream_fails():
    tokens = [model.InputToken(model.literal_word(1)),
              model.InputToken(model.match_word(3, 2), last=True)]
    result = model.encode_case(tokens)
    with pytest.raises(model.ModelError):
        model.check_decode(tokens, result.beats)


def test_case_must_end_with_tlast():
    with pytest.raises(model.ModelError):
        model.encode_case(literal_tokens([1, 2], last=False))


def test_workload_rule_fails_on_a_short_stream():
    tokens = sample_case()
    with pytest.raises(model.ModelError):
        gen_cases.check_workload(tokens, model.encode_case(tokens))


# Header step table

def full_alphabet_block():
    builder = gen_cases.StreamBuilder()
    gen_cases.workload_block(builder, random.Random("steps"), model.BLOCK_TOKENS)
    builder.end()
    return model.encode_case(builder.tokens).blocks[0]


def test_steps_of_a_block_with_every_symbol():
    block = full_alphabet_block()
    assert (block.literal_code.used, block.distance_code.used) == (286, 30)
    steps = dict(model.header_steps(block, 6))
    assert steps["drain"] == 8
    assert steps["sort"] == 155
    assert steps["passes"] == 302
    assert steps["tree"] == 295
    assert steps["depths"] == 295
    assert steps["repair"] == 16 + block.literal_code.repair_steps
    assert steps["lengths"] == 153
    assert steps["runs"] == 175
    assert sum(steps.values()) <= model.HEADER_BUDGET


def test_merge_passes_by_width():
    assert [model.merge_passes(286, width) - 1 for width in model.SORT_WIDTHS] == [2, 2, 2, 1, 1,
                                                                                     1, 1]
    assert model.merge_passes(30, 6) == 0


def test_budget_check_passes_and_fails(tmp_path, capsys):
    tokens = sample_case()
    path = tmp_path / "sample.tokens.hex"
    path.write_text(model.case_texts(tokens, model.encode_case(tokens))["tokens"])
    assert model.main(["--steps", "--sort-width", "6", str(path)]) == 0
    assert ": pass" in capsys.readouterr().out
    assert model.main(["--steps", "--sort-width", "6", "--budget", "900", str(path)]) == 1
    assert ": FAIL" in capsys.readouterr().out


# Case files

def test_case_files_round_trip_and_stale_files_fail(tmp_path):
    assert gen_cases.main(["--output", str(tmp_path), "sparse"]) == 0
    assert gen_cases.main(["--output", str(tmp_path), "--check", "sparse"]) == 0
    paths = model.case_files("sparse", tmp_path)
    assert model.main([str(paths["tokens"])]) == 0

    lines = paths["beats"].read_text().splitlines()
    lines[5] = lines[5][:-1] + ("0" if lines[5][-1] != "0" else "1")
    paths["beats"].write_text("\n".join(lines) + "\n")
    assert gen_cases.main(["--output", str(tmp_path), "--check", "sparse"]) == 1
    assert model.main([str(paths["tokens"])]) == 1


def test_bad_entry_count_is_rejected(tmp_path):
    path = tmp_path / "bad.tokens.hex"
    path.write_text(model.FILE_HEADER + "\n000000003\n000000041\n100000042\n")
    with pytest.raises(model.ModelError):
        model.read_tokens(path)


# Block limit

def block_shapes(tokens, writes=(), limit=model.LIMIT_RESET):
    return [(block.tokens, block.final, block.limit)
            for block in model.encode_case(tokens, writes, limit).blocks]


def test_reset_limit_gives_the_blocks_of_4096():
    tokens = literal_tokens([index % 11 for index in range(2 * model.BLOCK_TOKENS + 5)])
    plain = model.encode_case(tokens)
    written = model.encode_case(tokens, [model.LimitWrite(0, 4096)])
    assert plain.beats == written.beats
    assert [(block.tokens, block.limit) for block in plain.blocks] == [(4096, 4096), (4096, 4096),
                                                                       (5, 4096)]


@pytest.mark.parametrize("limit", gen_cases.LIMIT_EDGES)
def test_blocks_close_at_the_limit(limit):
    tokens = literal_tokens([index % 5 for index in range(2 * limit + 1)])
    assert block_shapes(tokens, limit=limit) == [(limit, False, limit), (limit, False, limit),
                                                 (1, True, limit)]


def test_limit_of_one_and_tlast_on_every_token():
    tokens = literal_tokens([1, 2, 3]) + literal_tokens([4]) + literal_tokens([5])
    assert block_shapes(tokens, limit=1) == [(1, False, 1), (1, False, 1), (1, True, 1),
                                             (1, True, 1), (1, True, 1)]


def test_tlast_on_the_limit_token_closes_one_final_block():
    tokens = literal_tokens(range(9)) + literal_tokens(range(8))
    result = model.encode_case(tokens, limit=9)
    assert [(block.tokens, block.final) for block in result.blocks] == [(9, True), (8, True)]
    assert result.beats[0].data & 1 == 1
    assert model.check_decode(tokens, result.beats) == 2


def test_write_counts_from_the_next_block():
    tokens = literal_tokens(range(30))
    writes = [model.LimitWrite(0, 4), model.LimitWrite(6, 10)]
    # The block of tokens 4 to 7 was open when 10 was written and keeps 4
    assert block_shapes(tokens, writes) == [(4, False, 4), (4, False, 4), (10, False, 10),
                                            (10, False, 10), (2, True, 10)]


def test_lowered_limit_leaves_the_open_block():
    tokens = literal_tokens([index % 3 for index in range(model.BLOCK_TOKENS + 7)])
    writes = [model.LimitWrite(3000, 2)]
    assert block_shapes(tokens, writes) == [(4096, False, 4096), (2, False, 2), (2, False, 2),
                                            (2, False, 2), (1, True, 2)]


def test_write_on_a_first_token_counts_for_its_block():
    tokens = literal_tokens(range(12))
    writes = [model.LimitWrite(0, 5), model.LimitWrite(5, 3)]
    assert block_shapes(tokens, writes) == [(5, False, 5), (3, False, 3), (3, False, 3),
                                            (1, True, 3)]


@pytest.mark.parametrize("value", gen_cases.IGNORED_LIMITS)
def test_out_of_range_writes_are_ignored(value):
    assert model.written_limit(9, value) == 9
    tokens = literal_tokens(range(20))
    assert block_shapes(tokens, [model.LimitWrite(0, 9), model.LimitWrite(0, value)]) == [
        (9, False, 9), (9, False, 9), (2, True, 9)]


@pytest.mark.parametrize("value", [1, 2, 4095, 4096])
def test_writes_in_range_are_taken(value):
    assert model.written_limit(9, value) == value


@pytest.mark.parametrize("value", [-1, 1 << 32])
def test_writes_wider_than_the_port_fail(value):
    with pytest.raises(model.ModelError):
        model.written_limit(9, value)


def test_bist_closes_a_block_below_its_limit():
    tokens = literal_tokens(range(20))
    tokens[11] = model.InputToken(tokens[11].data, bist=True)
    tokens[17] = model.InputToken(tokens[17].data, bist=True)
    # Tokens 12 to 17 reach the limit of 6 on the second marker, which adds no block
    assert block_shapes(tokens, limit=6) == [(6, False, 6), (6, False, 6), (6, False, 6),
                                             (2, True, 6)]


def test_writes_out_of_order_or_past_the_tokens_fail():
    tokens = literal_tokens(range(10))
    with pytest.raises(model.ModelError):
        model.encode_case(tokens, [model.LimitWrite(5, 2), model.LimitWrite(4, 3)])
    with pytest.raises(model.ModelError):
        model.encode_case(tokens, [model.LimitWrite(10, 2)])


def test_limit_cases_keep_their_limits():
    _, writes, result, _ = gen_cases.build_case("limit_edges")
    limits = {block.limit for block in result.blocks}
    assert set(gen_cases.LIMIT_EDGES) | {100} == limits
    assert len([write for write in writes if write.value in gen_cases.IGNORED_LIMITS]) == 6
    shapes = [(block.tokens, block.final, block.limit) for block in result.blocks]
    assert (4096, False, 4096) in shapes and (2047, False, 2047) in shapes
    assert (9, False, 9) in shapes and (16, True, 2047) in shapes


def test_workload_512_rule_fails_on_full_blocks():
    tokens, writes, result, _ = gen_cases.build_case("workload_512")
    assert {block.limit for block in result.blocks} == {512}
    full, _, full_result, _ = gen_cases.build_case("workload")
    with pytest.raises(model.ModelError):
        gen_cases.check_workload_512(full, full_result)


def test_limits_file_round_trip_and_stale_files_fail(tmp_path):
    assert gen_cases.main(["--output", str(tmp_path), "limit_one", "sparse"]) == 0
    assert gen_cases.main(["--output", str(tmp_path), "--check", "limit_one", "sparse"]) == 0
    paths = model.case_files("limit_one", tmp_path)
    assert model.read_limits(paths["limits"]) == [model.LimitWrite(0, 1)]
    assert model.main([str(paths["tokens"])]) == 0

    # Without its writes the case no longer matches, unless the limit is given
    text = paths["limits"].read_text()
    paths["limits"].unlink()
    assert gen_cases.main(["--output", str(tmp_path), "--check", "limit_one"]) == 1
    assert model.main([str(paths["tokens"])]) == 1
    assert model.main(["--limit", "1", str(paths["tokens"])]) == 0
    assert model.main(["--limit", "0", str(paths["tokens"])]) == 1

    # A limits file beside a case without writes
    (tmp_path / "sparse.limits.hex").write_text(text)
    assert gen_cases.main(["--output", str(tmp_path), "--check", "sparse"]) == 1
    assert gen_cases.main(["--output", str(tmp_path), "sparse"]) == 0
    assert not (tmp_path / "sparse.limits.hex").exists()


def test_bad_limits_entries_are_rejected(tmp_path):
    path = tmp_path / "bad.limits.hex"
    path.write_text(model.FILE_HEADER + "\n000000000001\n00000000009\n")
    with pytest.raises(model.ModelError):
        model.read_limits(path)
    with pytest.raises(model.ModelError):
        model.limit_entry(model.LimitWrite(1 << 16, 9))
