"""Reference model tests"""

import random

import pytest

import veq_model as vm

SPANS = range(2, 7)


def random_live(rng, span, low=-512, high=511):
    h = [rng.randint(low, high) for _ in range(vm.TAPS)]
    Q = [[rng.randint(low, high) for _ in range(16)] for _ in range(vm.pair_count(span))]
    thr = sorted(rng.randint(-20000, 20000) for _ in range(3))
    lvl = sorted(rng.randint(-30000, 30000) for _ in range(4))
    return vm.Live(span, h, vm.group_tables(h), vm.correction(h), Q, thr, lvl)


def random_samples(rng, count):
    return [rng.randint(-32, 31) for _ in range(count)]


# Package and geometry

def test_span_from_package():
    span = vm.read_span()
    assert 2 <= span <= 6
    print(f"SPAN = {span}")


def test_pair_order():
    assert vm.pair_list(5)[:6] == [(0, 1), (0, 2), (1, 2), (0, 3), (1, 3), (2, 3)]
    for span in SPANS:
        pairs = vm.pair_list(span)
        assert len(pairs) == vm.pair_count(span)
        for p, (i, j) in enumerate(pairs):
            assert p == j * (j - 1) // 2 + i


# Trim

def test_trim_unity():
    for raw in range(128):
        expected = max(-32, min(31, -((64 - raw) // 2)))
        assert vm.trim(raw, 0, 128) == expected
    assert vm.trim(65, 0, 128) == 1
    assert vm.trim(63, 0, 128) == 0


def test_trim_extremes():
    for raw in (0, 127):
        for offset in (-32, 31):
            for gain in (0, 1, 255):
                d = (raw - 64) - offset
                assert -96 <= d <= 95
                assert vm.fits(d * gain, 16)
                assert -32 <= vm.trim(raw, offset, gain) <= 31
    assert vm.trim(127, -32, 255) == 31
    assert vm.trim(0, 31, 255) == -32


def test_symbol_codes():
    assert [vm.symbol(x) for x in (-32, -17, -16, -1, 0, 15, 16, 31)] == [2, 2, 3, 3, 0, 0, 1, 1]


# Filter

@pytest.mark.parametrize("span", SPANS)
def test_da_equals_direct(span):
    rng = random.Random(100 + span)
    checked = 0
    for _ in range(40):
        live = random_live(rng, span)
        xs = random_samples(rng, 60)
        for t in range(8, len(xs)):
            assert vm.filter_da(xs, t, live) == vm.filter_direct(xs, t, live)
            checked += 1
    print(f"SPAN {span}: {checked} outputs agree")


@pytest.mark.parametrize("span", SPANS)
def test_sum_bound(span):
    for h_value, x_value, q_value in [(-512, -32, 511), (-512, 31, -512), (511, -32, -512), (511, 31, 511)]:
        h = [h_value] * vm.TAPS
        live = vm.Live(span, h, vm.group_tables(h), vm.correction(h),
                       [[q_value] * 16 for _ in range(vm.pair_count(span))])
        xs = [x_value] * 12
        A = vm.filter_da(xs, 11, live)
        assert A == vm.filter_direct(xs, 11, live)
        assert abs(A) <= 310272


def test_corrupted_table_detected():
    rng = random.Random(7)
    live = random_live(rng, 5)
    live.E[1][1][0] += 1
    xs = random_samples(rng, 200)
    mismatches = sum(vm.filter_da(xs, t, live) != vm.filter_direct(xs, t, live) for t in range(8, 200))
    assert mismatches > 0
    live.C += 1
    with pytest.raises(AssertionError):
        vm.equalize_block(xs[:72], xs[72:144], live)


def test_width_check_raises():
    with pytest.raises(OverflowError):
        vm.check_width(1 << 19, 20, "A")
    vm.check_width((1 << 19) - 1, 20, "A")


def test_ring_table():
    assert [vm.ring_groups(m) for m in (0, 2, 3, 5, 6, 17)] == [[1, 2], [1, 2], [2], [2], [], []]
    assert [vm.local_groups(m) for m in (0, 3, 6)] == [[0], [0, 1], [0, 1, 2]]


@pytest.mark.parametrize("span", SPANS)
def test_split_between_slices(span):
    rng = random.Random(200 + span)
    np_samples = vm.prev_samples(span)
    for _ in range(6):
        live = random_live(rng, span)
        xs = random_samples(rng, 2 * vm.POSITIONS)
        for n in range(vm.POSITIONS):
            s, m = divmod(n, vm.SLICE_POSITIONS)
            t = vm.POSITIONS + n
            start = vm.POSITIONS + vm.SLICE_POSITIONS * s
            ring, local = vm.split_sum(xs, t, m, live)
            assert ring + local == vm.filter_da(xs, t, live)

            # Check that each part reads only the samples its slice holds
            ring_window = range(start - vm.SLICE_POSITIONS, start)
            local_window = range(start - np_samples, start + vm.SLICE_POSITIONS)
            for window, part in ((ring_window, 0), (local_window, 1)):
                changed = [x if i in window else rng.randint(-32, 31) for i, x in enumerate(xs)]
                assert vm.split_sum(changed, t, m, live)[part] == (ring, local)[part]


# Live values

def test_live_rounding():
    cases = {8191: 0, 8192: 1, -8192: 0, -8193: -1, 128 << 14: 128,
             (1 << 23) - 1: 511, -(1 << 23): -512, 511 << 14: 511, -(512 << 14): -512}
    for master, live in cases.items():
        assert vm.live_from_master(master) == live


@pytest.mark.parametrize("span", SPANS)
def test_reset_values(span):
    live = vm.reset_live(span)
    assert live.E[0] == [[128, 128], [128, 128]]
    assert live.E[1] == [[0, 0], [0, 0]] and live.E[2] == [[0, 0], [0, 0]]
    assert live.C == -128
    assert all(value == 0 for row in live.Q for value in row)
    assert live.thr == [-4096, 0, 4096] and live.lvl == [-6144, -2048, 2048, 6144]
    rng = random.Random(span)
    xs = random_samples(rng, 40)
    for t in range(8, 40):
        assert vm.filter_da(xs, t, live) == 256 * xs[t]


def test_pam4_levels_at_reset():
    live = vm.reset_live(5)
    for x, code in ((-24, 0b00), (-8, 0b01), (8, 0b11), (24, 0b10)):
        A = 256 * x
        assert vm.decide(A, live) == (code, 0)


# Slicer and error

def test_slicer_and_error():
    thr = [-100, 0, 100]
    lvl = [-200, -50, 50, 200]
    assert [vm.slicer_level(A, thr) for A in (-101, -100, -1, 0, 99, 100)] == [0, 1, 1, 2, 2, 3]
    assert [vm.gray(level) for level in range(4)] == [0b00, 0b01, 0b11, 0b10]
    assert vm.error(-50 + 31, 1, lvl) == 0
    assert vm.error(-50 + 32, 1, lvl) == 1
    assert vm.error(-50 - 32, 1, lvl) == 0
    assert vm.error(-50 - 33, 1, lvl) == -1
    assert vm.error(300000, 3, lvl) == 31
    assert vm.error(-300000, 0, lvl) == -32


# Stream

def test_stream_cyclic_and_dec_word():
    rng = random.Random(11)
    blocks = [[rng.randrange(128) for _ in range(72)] for _ in range(4)]
    offsets = [rng.randint(-32, 31) for _ in range(72)]
    gains = [rng.randint(0, 255) for _ in range(72)]
    live = random_live(rng, 5, -100, 100)
    cyclic = vm.run_stream(blocks, offsets, gains, live)
    explicit = vm.run_stream(blocks, offsets, gains, live, prev_raw=blocks[-1])
    assert [b.dec_data for b in cyclic] == [b.dec_data for b in explicit]
    word = cyclic[2].dec_data
    for n in range(72):
        assert (word >> (2 * n)) & 3 == cyclic[2].decisions[n]
    assert vm.raw_samples(vm.raw_word(blocks[1])) == blocks[1]


# Capture and LMS

def test_capture_layout():
    rng = random.Random(12)
    blocks = [[rng.randrange(128) for _ in range(72)] for _ in range(vm.CAPTURE_BLOCKS)]
    live = random_live(rng, 5, -100, 100)
    results = vm.run_stream(blocks, [0] * 72, [128] * 72, live)
    fields = vm.capture(results)
    assert len(fields) == 4608
    for i in (0, 17, 18, 71, 72, 4607):
        w, n = divmod(i, 72)
        assert vm.field_sample(fields[i]) == results[w].x[n]
        assert vm.field_decision(fields[i]) == results[w].decisions[n]
        assert vm.field_error(fields[i]) == results[w].errors[n]
    words = vm.capture_words(fields, 1)
    assert (words[3] >> (14 * 2)) & 0x3FFF == fields[72 * 3 + 18 + 2]
    assert all(word >> 252 == 0 for word in words)


def single_error_capture(index, e, samples):
    fields = [vm.capture_field(x, 0, 0) for x in samples]
    fields[index] = vm.capture_field(samples[index], 0, e)
    return fields


def test_lms_single_update():
    span = 5
    rng = random.Random(13)
    samples = random_samples(rng, 4608)
    index = 1000
    fields = single_error_capture(index, -3, samples)
    masters = vm.reset_masters(span)
    result = vm.lms_pass(fields, masters)
    for k in range(9):
        assert result.H[k] == masters.H[k] + ((3 * samples[index - k]) << 4)
    for p, (i, j) in enumerate(vm.pair_list(span)):
        a = 4 * vm.symbol(samples[index - i]) + vm.symbol(samples[index - j])
        assert result.M[p][a] == 3 << 8
        assert sum(value != 0 for value in result.M[p]) == 1


def test_lms_skips_history_and_saturates():
    span = 3
    samples = [31] * 4608
    fields = single_error_capture(7, 5, samples)
    masters = vm.reset_masters(span)
    assert vm.lms_pass(fields, masters).H == masters.H

    fields = [vm.capture_field(31, 0, 31) for _ in range(4608)]
    masters.mu_lin = 15
    masters.mu_pair = 15
    result = vm.lms_pass(fields, masters)
    assert result.H == [-(1 << 23)] * 9
    address = 4 * vm.symbol(31) + vm.symbol(31)
    assert all(row[address] == -(1 << 23) for row in result.M)


def test_lms_sequential_same_entry():
    span = 2
    samples = [0] * 4608
    fields = [vm.capture_field(0, 0, 0) for _ in samples]
    for i in (500, 501, 502):
        fields[i] = vm.capture_field(0, 0, -1)
    masters = vm.reset_masters(span)
    masters.M[0][0] = (1 << 23) - 2 * 256 - 10
    result = vm.lms_pass(fields, masters)
    assert result.M[0][0] == (1 << 23) - 1


# Pair master banks

@pytest.mark.parametrize("span", SPANS)
def test_bank_sets(span):
    owners = vm.bank_sets(span)
    for bank, pairs in enumerate(owners):
        assert 1 <= len(pairs) <= 2, f"bank {bank} in {len(pairs)} sets"
        if len(pairs) == 2:
            assert vm.pair_cycle(span, pairs[0]) != vm.pair_cycle(span, pairs[1])
    print(f"SPAN {span}: bank sets {owners}")


@pytest.mark.parametrize("span", SPANS)
def test_bank_words_distinct(span):
    places = [vm.pair_location(span, p, a) for p in range(vm.pair_count(span)) for a in range(16)]
    assert len(places) == len(set(places))
    assert all(0 <= bank < vm.BANKS and 0 <= word < vm.BANK_WORDS for bank, word in places)


@pytest.mark.parametrize("span", SPANS)
def test_one_update_per_bank_and_cycle(span):
    # Every symbol history a position can see, at most 4**SPAN of them
    for history in range(4 ** span):
        symbols = [(history >> (2 * k)) & 3 for k in range(span)]
        used = set()
        for p, (i_p, j_p) in enumerate(vm.pair_list(span)):
            bank, _ = vm.pair_location(span, p, 4 * symbols[i_p] + symbols[j_p])
            slot = (bank, vm.pair_cycle(span, p))
            assert slot not in used, f"symbols {symbols}: bank {bank} twice in one cycle"
            used.add(slot)


@pytest.mark.parametrize("span", SPANS)
def test_broadcast_lanes_in_two_banks(span):
    beats = vm.broadcast_reads(span)
    read = [lane for beat in beats for lane in beat]
    assert sorted(read) == [(p, a) for p in range(vm.pair_count(span)) for a in range(16)]
    for beat in beats:
        banks = [vm.pair_location(span, p, a)[0] for p, a in beat]
        assert len(banks) == len(set(banks)), f"beat {beat} reads one bank twice"


def symbol_field(q, e):
    return vm.capture_field(vm.signed(q << 4, 6), 0, e)


def test_bank_pass_review_pattern():
    # Symbols 0,0,0,1,0,2 at positions n-3..n+2 lose an update where a pair's
    # cycle follows the bank conflicts of its position
    span = 4
    fields = [symbol_field(3, 0) for _ in range(40)]
    for offset, q in enumerate((0, 0, 0, 1, 0, 2)):
        fields[17 + offset] = symbol_field(q, -5 + offset)
    masters = vm.reset_masters(span)
    masters.mu_pair = 10
    expected = vm.lms_pass(fields, masters).M
    assert vm.bank_pass(fields, masters).M == expected
    assert vm.bank_pass(fields, masters, forward=False).M != expected
    print("review pattern: the bank pipeline matches the sequential pass, and fails without forwarding")


@pytest.mark.parametrize("span", SPANS)
def test_bank_pass_random(span):
    rng = random.Random(span)
    fields = [symbol_field(rng.choice((0, 0, 1, 2, 3)), rng.randint(-32, 31)) for _ in range(800)]
    masters = vm.reset_masters(span)
    masters.M = [[rng.randint(-(1 << 23), (1 << 23) - 1) for _ in range(16)] for _ in masters.M]
    masters.mu_pair = 15
    assert vm.bank_pass(fields, masters).M == vm.lms_pass(fields, masters).M


# Broadcast and registers

@pytest.mark.parametrize("span", SPANS)
def test_broadcast_indices(span):
    values = vm.broadcast(vm.reset_live(span))
    P = vm.pair_count(span)
    expected = set(range(13)) | {16, 17, 18, 20, 21, 22, 23} | set(range(32, 32 + 16 * P))
    assert set(values) == expected
    assert max(values) < 1 << 9
    assert vm.lane_data(-128) == 0xFFF80


def test_register_map():
    regs = vm.register_map(5)
    by_name = {r.name: r for r in regs}
    assert by_name["ID"].reset == 0x56450501
    assert by_name["MU"].reset == 0x804
    assert by_name["TAP[0]"].reset == 0x00200000
    assert by_name["THR[0]"].reset == 0xFFFFF000
    assert by_name["GAIN[71]"].address == 0x0300 + 4 * 71
    assert by_name["PAIR[9][15]"].address == 0x1000 + 64 * 9 + 60
    assert by_name["CAPTURE[4607]"].address == 0x4000 + 4 * 4607
    addresses = [r.address for r in regs]
    assert len(addresses) == len(set(addresses))
    assert vm.read_value(by_name["OFFSET[0]"], 0x3F) == 0xFFFFFFFF


def test_register_writes():
    state = vm.State.after_reset(5)
    assert vm.apply_write(state, 0x0100 + 4 * 3, 0xFFFFFFE0)
    assert state.offsets[3] == -32
    assert vm.apply_write(state, 0x0800 + 4 * 2, 0x00FFFFFF)
    assert state.masters.H[2] == -1
    assert vm.apply_write(state, 0x1000 + 64 * 9 + 4 * 5, 0x123456)
    assert state.masters.M[9][5] == 0x123456
    assert vm.apply_write(state, 0x0014, 0x000FFFFF)
    assert state.masters.thr[1] == -1
    assert not vm.apply_write(state, 0x0000, 1)
    assert not vm.apply_write(state, 0x1000 + 64 * 10, 1)


# Committed vectors

def test_committed_vectors(tmp_path):
    import make_vectors

    span = vm.read_span()
    committed = vm.ROOT / "tests" / "cases"
    for name in ("vectors", "vectors_impulse"):
        assert make_vectors.read_back(committed / name, span), f"{name} disagrees with the model"
        print(f"{name}: decisions agree with the model at SPAN {span}")

    # Regenerate and compare, so a changed SPAN or generator shows up
    rng = make_vectors.random.Random(make_vectors.SEED)
    make_vectors.build(tmp_path / "vectors", span, rng, impulse=False)
    make_vectors.build(tmp_path / "vectors_impulse", span, rng, impulse=True)
    for name in ("vectors", "vectors_impulse"):
        for file in ("adc_blocks.hex", "registers.hex", "decisions.hex"):
            fresh = (tmp_path / name / file).read_text()
            assert fresh == (committed / name / file).read_text(), f"{name}/{file} is stale"
