# ============================================================================
# test_model.py : unit tests of the reference model
# ============================================================================

import random

import pytest

import nts_model as model


# FP16 rounding
@pytest.mark.parametrize("value, exponent, code", [
    (0, 0, 0x0000),
    (1, 0, 0x3C00),
    (-2, 0, 0xC000),
    (2049, 0, 0x6800),          # tie, rounds down to even
    (2051, 0, 0x6802),          # tie, rounds up to even
    (65519, 0, 0x7BFF),
    (65520, 0, 0x7C00),         # rounds above 65504
    (-65520, 0, 0xFC00),
    (1, 40, 0x7C00),
    (1, -24, 0x0001),           # smallest subnormal
    (1, -25, 0x0000),           # tie with zero, rounds to even
    (-1, -25, 0x8000),
    (3, -26, 0x0001),
    (1023, -24, 0x03FF),
    (2047, -25, 0x0400),        # subnormal rounds up to the smallest normal
    (1, -128, 0x0000),
    (-(1 << 23), -8, 0xF800),
])
def test_fp16_rounding(value, exponent, code):
    assert model.fp16_from_scaled(value, exponent) == code


def test_fp16_against_numpy():
    generator = random.Random(7)
    for _ in range(3000):
        value = generator.randint(-(1 << 23), (1 << 23) - 1)
        exponent = generator.randint(-45, 20)
        expected = model.fp16_reference(value, exponent) if value else 0
        assert model.fp16_from_scaled(value, exponent) == expected


# Interpolation
def test_interpolation_half_way():
    # 0.5 * 7 + 0.5 * (-8) = -0.5, times 16 is exactly -8
    assert model.interpolate(7, -8, 0, 0, 128, 0) == -8
    assert model.interpolate(7, 7, 7, 7, 255, 255) == 112
    assert model.interpolate(-8, -8, -8, -8, 0, 0) == -128


# Hand-computed texel
def hand_images():
    latent = [[0] * 256 for _ in range(4)]
    weights = [0] * 256
    for bank in range(4):
        for address in range(80):
            latent[bank][address] = 0x11111111
    parameters = model.pack_parameters([0, -1, 3, 0], hidden_shift=4,
                                       bias_shift=2, out_exponent=-9)
    latent[0][252] = parameters & 0xFFFF_FFFF
    latent[1][252] = parameters >> 32
    for word in range(32):
        weights[word] = int.from_bytes(bytes([1] * 16), "little")
    for word in range(32, 40):
        weights[word] = int.from_bytes(bytes([1, 1, 1, 0xFE] * 4), "little")
    return latent, weights


def test_hand_computed_texel():
    # Every latent is 1, so every feature is 16, every a[n] is 256 and every
    # h[n] is 256 >> 4 = 16. Outputs 0 to 2 sum 32 x 16 = 512 plus the bias
    # shifted by 2, output 3 sums -2 x 512. With E = -9 the channels are
    # 512, 508, 524 and -1024 over 512.
    latent, weights = hand_images()
    query = model.make_query(0x1234, 0xABCD, 0, 0, 0x5A)
    info = model.evaluate(latent, weights, query)
    assert info["features"] == [16] * 16
    assert info["h"] == [16] * 32
    assert info["y"] == [512, 508, 524, -1024]
    assert info["channels"] == [0x3C00, 0x3BF0, 0x3C18, 0xC000]
    assert model.result_word(latent, weights, query) == 0x5A_C000_3C18_3BF0_3C00


def test_invalid_queries():
    latent, weights = hand_images()
    nan_result = 0x7E00_7E00_7E00_7E00
    for query in (model.make_query(0, 0, 6, 0, 3),
                  model.make_query(0, 0, 0, 3, 3),
                  model.make_query(0, 0, 0, 0, 3, reserved=0x80)):
        assert model.result_word(latent, weights, query) == 3 << 64 | nan_result


# Gather rows
def test_footprint_banks_differ():
    generator = random.Random(3)
    for _ in range(500):
        u, v = generator.getrandbits(16), generator.getrandbits(16)
        for level in ("fine", "coarse"):
            _, _, corners = model.footprint(level, 2, u, v)
            assert sorted(bank for bank, _ in corners.values()) == [0, 1, 2, 3]
            assert all(160 <= address < 240 for _, address in corners.values())


# MAC schedules
def test_schedule_shape():
    for columns in (16, 8):
        schedule = model.mac_schedule(columns)
        assert len(schedule) == 640 // columns
        used = sorted((cycle["word"], byte) for cycle in schedule
                      for _, byte, _ in cycle["lanes"])
        assert used == sorted((word, byte) for word in range(40)
                              for byte in range(16))


def test_schedules_equal():
    generator = random.Random(11)
    for _ in range(40):
        latent, weights = model.random_images(generator)
        query = model.make_query(generator.getrandbits(16),
                                 generator.getrandbits(16),
                                 generator.randrange(6), generator.randrange(3),
                                 generator.getrandbits(8))
        direct = model.evaluate(latent, weights, query)
        wide = model.evaluate(latent, weights, query, columns=16)
        narrow = model.evaluate(latent, weights, query, columns=8)
        assert wide["a"] == narrow["a"] == direct["a"]
        assert wide["y"] == narrow["y"] == direct["y"]
        assert wide["result"] == narrow["result"] == direct["result"]


# Fill beats
def test_fill_masks_and_targets():
    memories = model.Memories()
    memories.fill(model.make_fill_user(7, 2, 0x0F), 0x1_2345_6789)
    memories.fill(model.make_fill_user(9, 4, 0x80), 1 << 127)
    memories.fill(model.make_fill_user(7, 2, 0x00), 0xFFFF_FFFF)
    assert memories.lanes[0]["latent"][2][7] == 0x2345_6789
    assert memories.lanes[4]["latent"][2][7] == 0
    assert memories.lanes[7]["weights"][9] == 1 << 127
    assert not memories.fill_target_error
    memories.fill(model.make_fill_user(1, 5, 0xFF), 1)
    assert memories.fill_target_error
    assert memories.fill_count == 4


# Revisions
@pytest.mark.parametrize("revision", model.REVISIONS)
def test_zero_mask_by_revision(revision):
    memories = model.Memories(revision=revision)
    for target in range(5):
        memories.fill(model.make_fill_user(3, target, 0x00), (1 << 128) - 1)
    assert all(word == 0 for lane in memories.lanes for bank in lane["latent"]
               for word in bank)
    assert all(word == 0 for lane in memories.lanes for word in lane["weights"])
    assert memories.fill_count == 5
    assert memories.fill_target_error == (revision in ("eco2", "eco3"))


@pytest.mark.parametrize("revision", model.REVISIONS)
def test_fill_error_cases(revision):
    eco2 = revision in ("eco2", "eco3")
    for target in range(8):
        for mask in (0x00, 0x01, 0x80, 0xFF):
            user = model.make_fill_user(0x5A, target, mask)
            expected = target > 4 or (eco2 and mask == 0)
            assert model.fill_error(user, revision) == expected


def test_unknown_revision():
    with pytest.raises(ValueError):
        model.Memories(revision="eco4")
    with pytest.raises(ValueError):
        model.fill_error(0, "eco4")
    with pytest.raises(ValueError):
        model.status_word(0, 0, 0, "eco4")


@pytest.mark.parametrize("revision", model.REVISIONS)
@pytest.mark.parametrize("offset", [-1, 0, 1])
def test_clear_against_fill_event(revision, offset):
    # A clear written at handshake edge H clears at H + 1. The beat is
    # sampled at E so that it sets the flag at H + 1 + offset.
    handshake = 100
    clearing = model.clearing_edge(handshake)
    sample = clearing + offset - 1
    clears = {clearing: 1 << model.ERROR_FILL_TARGET}
    empty_mask = model.make_fill_user(9, 2, 0x00)
    both = model.make_fill_user(9, 6, 0x00)
    bad_target = model.make_fill_user(9, 7, 0xFF)

    flags = model.error_flags(model.fill_error_sets([(sample, empty_mask)], revision), clears)
    assert flags == (4 if revision in ("eco2", "eco3") and offset >= 0 else 0)
    for user in (both, bad_target):
        flags = model.error_flags(model.fill_error_sets([(sample, user)], revision), clears)
        assert flags == (4 if offset >= 0 else 0)

    # a later clear removes the flag
    later = {clearing + 10: 1 << model.ERROR_FILL_TARGET}
    sets = model.fill_error_sets([(sample, both)], revision)
    assert model.error_flags(sets, {**clears, **later}) == 0


def test_both_faults_set_once():
    sets = model.fill_error_sets([(10, model.make_fill_user(0, 5, 0x00))], "eco2")
    assert sets == {11: 4}


def test_dispatch_enable_edges():
    seen = model.dispatch_enable(12, [(4, 0), (8, 1)])
    assert seen == [1, 1, 1, 1, 1, 0, 0, 0, 0, 1, 1, 1]


@pytest.mark.parametrize("revision", model.REVISIONS)
def test_stall_count_by_revision(revision):
    writes = [(40, 0), (77, 1), (120, 0), (122, 1)]
    held = model.held_queue_stalls(10, 200, writes, revision)
    disabled = (77 - 40) + (122 - 120)
    assert held == 190 - (disabled if revision in ("eco2", "eco3") else 0)

    # dispatch stopped with the queue held: one count per cycle outside ECO 2
    holds = [True] * 50
    leaves = [False] * 50
    assert model.stall_count(holds, leaves, [0] * 50, revision) == (0 if revision in ("eco2", "eco3") else 50)

    # a query that leaves is never a stall
    leaves = [cycle % 2 == 0 for cycle in range(50)]
    assert model.stall_count(holds, leaves, [1] * 50, revision) == 25


# Issue timing under fill bursts
def test_holds_by_columns():
    assert model.issue_holds(16) == {0: {0, 1, 2}, 8: {3}, 24: {3}, 16: {4}}
    assert model.issue_holds(8) == {0: {0, 1, 2}, 8: {3}, 24: {3}, 40: {3},
                                    56: {3}, 32: {4}}


def test_timing_without_fills():
    for columns in (16, 8):
        timing = model.query_timing(columns)
        assert timing["rows"] == [5, 6, 7, 8, 9]
        assert timing["issues"] == list(range(9, 9 + 640 // columns))
        assert timing["result"] == 17 + 640 // columns


@pytest.mark.parametrize("columns", [16, 8])
def test_bursts_against_rows(columns):
    base = 17 + 640 // columns
    for length in range(0, 40):
        beats = model.burst_against_row(model.ROW_COARSE, length, columns)
        timing = model.query_timing(columns, beats)
        assert timing["rows"][model.ROW_COARSE] == 8 + length
        assert timing["result"] == base + max(0, length - 5)

        beats = model.burst_against_row(model.ROW_BIAS_HIGH, length, columns)
        timing = model.query_timing(columns, beats)
        assert timing["rows"][:4] == [5, 6, 7, 8]
        assert timing["result"] == base + max(0, length - 256 // columns + 2)


def test_fine_row_burst_moves_every_row():
    beats = model.burst_against_row(model.ROW_FINE, 3, 16)
    timing = model.query_timing(16, beats)
    assert timing["rows"] == [8, 9, 10, 11, 12]
    assert timing["result"] == 60


def test_weight_beats_hold_one_cycle_each():
    timing = model.query_timing(16, weight_beats=[6, 20, 21])
    assert timing["issues"][:2] == [10, 11]
    assert timing["result"] == 60


# Queue peak of revision ECO 3
def burst(queue, count, take=False):
    return [queue.cycle(sampled=True, take=take) for _ in range(count)]


def test_peak_at_the_edge_of_a_new_maximum():
    # With dispatch disabled, the query sampled at E takes the occupancy from
    # 7 to 8 at E + 1, and the peak changes at the same edge. A peak fed from
    # the occupancy register would still read 7 there.
    queue = model.QueryQueue()
    states = burst(queue, 8)
    assert [state[:2] for state in states] == [(n, n) for n in range(1, 9)]
    lagging = [0] + [occupancy for occupancy, _, _ in states[:-1]]
    assert (states[-1][0], lagging[-1]) == (8, 7)


def test_peak_holds_while_the_queue_drains():
    queue = model.QueryQueue()
    burst(queue, 8)
    states = [queue.cycle(take=True) for _ in range(8)]
    assert [state[:2] for state in states] == [(n, 8) for n in range(7, -1, -1)]
    assert all(credit == 1 for _, _, credit in states)


def test_bypass_and_overflow_leave_the_peak():
    queue = model.QueryQueue()
    assert burst(queue, 5, take=True)[-1][:2] == (0, 0)
    burst(queue, 8)
    assert queue.cycle(sampled=True)[:2] == (8, 8)
    assert queue.cycle(sampled=True, take=True)[:2] == (7, 8)


def test_core_reset_clears_the_peak():
    queue = model.QueryQueue()
    burst(queue, 6)
    queue.reset()
    assert (queue.occupancy, queue.peak, queue.initial_left) == (0, 0, 8)
    assert burst(queue, 2)[-1][:2] == (2, 2)


def test_peak_never_below_occupancy():
    generator = random.Random(5)
    queue = model.QueryQueue()
    for _ in range(5000):
        sampled = generator.random() < 0.6
        take = queue.can_take(sampled) and generator.random() < 0.5
        occupancy, peak, _ = queue.cycle(sampled, take)
        assert occupancy <= peak <= model.QUEUE_DEPTH


def port_run(generator, cycles, enable_low=0.0):
    """Queries, takes and credits of a random sender that keeps to its credits,
    from a core reset on. Initial credits start at edge 4."""
    queue = model.QueryQueue()
    credits_held = 0
    sampled, credits, enable, truth = [0], [], [], []
    credit = 0
    for edge in range(cycles):
        credits.append(credit)
        credits_held += credit
        send = credits_held > 0 and generator.random() < 0.7
        credits_held -= int(send)
        enabled = int(generator.random() >= enable_low)
        take = enabled and queue.can_take(bool(sampled[edge])) and generator.random() < 0.6
        enable.append(enabled)
        truth.append((queue.occupancy, queue.peak))
        _, _, credit = queue.cycle(bool(sampled[edge]), take, edge >= 4)
        sampled.append(int(send))
    return sampled[:cycles], credits, enable, truth


@pytest.mark.parametrize("enable_low", [0.0, 0.3, 1.0])
def test_port_bounds_contain_the_queue(enable_low):
    generator = random.Random(17)
    for _ in range(40):
        sampled, credits, enable, truth = port_run(generator, 120, enable_low)
        states = model.port_occupancy(sampled, credits, enable)
        settled = None
        for edge, ((occupancy, peak), (low, high, peak_low, peak_high)) in enumerate(zip(truth, states)):
            assert low <= occupancy <= high
            assert peak_low <= peak <= peak_high
            if settled is None and edge > 0 and not credits[edge] and sum(credits[:edge]) >= 8:
                settled = edge
            if settled is not None:
                assert low == occupancy == high


def test_port_bounds_exact_with_dispatch_disabled():
    # No query can leave, so every credit is an initial one
    generator = random.Random(23)
    sampled, credits, enable, truth = port_run(generator, 60, enable_low=1.0)
    states = model.port_occupancy(sampled, credits, enable)
    for (occupancy, peak), (low, high, peak_low, peak_high) in zip(truth, states):
        assert low == occupancy == high
        assert peak_low == peak == peak_high
    assert truth[-1] == (8, 8)


@pytest.mark.parametrize("revision", model.REVISIONS)
def test_status_word_by_revision(revision):
    word = model.status_word(3, 16, 8, revision)
    assert word & 0x1FF == 0x103
    assert word >> 9 == (8 if revision == "eco3" else 0)
