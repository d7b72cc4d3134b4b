import random

import pytest

from rls_model import Chain, weights
from rls_model.top import (ADDR_BEST_LAG, ADDR_CONTROL, ADDR_DELAY, ADDR_DWELL_LEN, ADDR_HYSTERESIS, ADDR_ID,
                           ADDR_INIT_DIAG, ADDR_LAMBDA_K, ADDR_MOVES, ADDR_REF_SCALE, ADDR_STATUS, ADDR_UPDATES,
                           ADDR_WT_SETS, CONTROL_ADAPT, CONTROL_FLUSH, CONTROL_SEARCH, FREEZE, SETS_MASK,
                           STATUS_FLUSHING, STATUS_LAG_RANGE, STATUS_LAST_ACCEPTED, STATUS_WT_DONE, STATUS_WT_PENDING,
                           ModelError, Symbol, Top, duplicate_columns)

SLOT = Top().interval


def level(code):
    return 2 * code + 1


class Stream:
    """Entry e's antenna e & 1 receives reference stream e >> 1 at lags[e], scaled, with a little noise."""

    def __init__(self, seed, lags=(0, 0, 0, 0), gain=110, noise=10):
        self.rng = random.Random(seed)
        self.lags = lags
        self.gain = gain
        self.noise = noise
        self.references = []
        self.time = 0

    def reference(self, time):
        while len(self.references) <= time:
            self.references.append(tuple((self.rng.choice((-2, 1)), self.rng.choice((-2, 1))) for _ in range(2)))
        return self.references[time]

    def next(self):
        received = []
        for antenna in range(2):
            re_part = self.rng.randint(-self.noise, self.noise)
            im_part = self.rng.randint(-self.noise, self.noise)
            for stream in range(2):
                code_i, code_q = self.reference(self.time + self.lags[2 * stream + antenna])[stream]
                re_part += self.gain * level(code_i)
                im_part += self.gain * level(code_q)
            received.append((re_part, im_part))
        symbol = Symbol(received, self.reference(self.time), 1)
        self.time += 1
        return symbol


def run(top, stream, count):
    for _ in range(count):
        top.symbol(stream.next())


def adapting(delays=(0, 0, 0, 0), lambda_k=8):
    top = Top()
    for entry, delay in enumerate(delays):
        top.write(ADDR_DELAY[entry], delay)
    top.write(ADDR_LAMBDA_K, lambda_k)
    top.write(ADDR_CONTROL, CONTROL_ADAPT)
    return top


# duplicate taps
def test_duplicates_equal_delays():
    flags = duplicate_columns([10, 20, 10, 30])
    assert [j for j, flag in enumerate(flags) if flag] == [8, 9, 10, 11]


def test_duplicates_partial_overlap():
    assert [j for j, flag in enumerate(duplicate_columns([12, 5, 10, 7])) if flag] == [10, 11, 12, 13]
    assert not any(duplicate_columns([10, 10, 14, 6]))


# registers
def test_register_reset_values():
    top = Top()
    expected = {ADDR_ID: 0x524C5301, ADDR_CONTROL: 0, ADDR_STATUS: 0, ADDR_LAMBDA_K: 8, ADDR_REF_SCALE: 32,
                ADDR_INIT_DIAG: 256, ADDR_HYSTERESIS: 2, ADDR_DWELL_LEN: 512, ADDR_MOVES: 0, ADDR_UPDATES: 0,
                ADDR_WT_SETS: 0}
    for address, value in expected.items():
        assert top.read(address) == value
    for address in ADDR_DELAY + ADDR_BEST_LAG + (0x048, 0xFFC):
        assert top.read(address) == 0


def test_register_clamps_and_masks():
    top = Top()
    cases = [(ADDR_LAMBDA_K, 3, 4), (ADDR_LAMBDA_K, 11, 10), (ADDR_LAMBDA_K, 7, 7), (ADDR_DWELL_LEN, 15, 16),
             (ADDR_DWELL_LEN, 0x7FF, 0x3FF), (ADDR_DELAY[2], 446, 445), (ADDR_DELAY[2], 445, 445),
             (ADDR_REF_SCALE, 0x7F, 0x3F), (ADDR_INIT_DIAG, 0xFFFFFFFF, 0x3FFFF), (ADDR_HYSTERESIS, 0x3FF, 0x1FF)]
    for address, data, value in cases:
        top.write(address, data)
        assert top.read(address) == value
    for address in (ADDR_ID, ADDR_UPDATES, ADDR_BEST_LAG[0], 0x100):
        top.write(address, 0x1234)
    assert top.read(ADDR_ID) == 0x524C5301 and top.read(ADDR_UPDATES) == 0
    assert top.read(ADDR_BEST_LAG[0]) == 0 and top.read(0x100) == 0


def test_delay_writes_only_while_adapt_is_off():
    top = adapting((5, 6, 7, 8))
    top.write(ADDR_DELAY[0], 100)
    assert top.read(ADDR_DELAY[0]) == 5
    top.write(ADDR_CONTROL, 0)
    top.write(ADDR_DELAY[0], 100)
    assert top.read(ADDR_DELAY[0]) == 100


def test_core_reset_restores_registers():
    top = adapting((5, 6, 7, 8))
    run(top, Stream(1), 200)
    top.core_reset()
    assert top.read(ADDR_CONTROL) == 0 and top.read(ADDR_UPDATES) == 0 and top.read(ADDR_DELAY[3]) == 0
    assert top.count == 0 and not top.history


# live updates
def test_update_slots_and_first_use():
    top = adapting((50, 0, 0, 0))
    stream = Stream(2)
    run(top, stream, 2 * SLOT - 1)
    assert top.updates == 0
    run(top, stream, 1)
    assert top.updates == 1
    run(top, stream, SLOT - 1)
    assert top.updates == 1
    run(top, stream, 1)
    assert top.updates == 2
    assert [event[1] for event in top.events if event[0] == "update"] == [2 * SLOT - 1, 3 * SLOT - 1]


def test_first_update_needs_largest_delay_plus_four():
    top = adapting((SLOT - 4, 0, 0, 0))
    run(top, Stream(3), SLOT)
    assert top.updates == 1
    top = adapting((SLOT - 3, 0, 0, 0))
    run(top, Stream(3), SLOT)
    assert top.updates == 0


def test_no_update_without_adapt():
    top = Top()
    run(top, Stream(4), 400)
    assert top.updates == 0 and top.chain is None


def test_init_on_adapt_rising_edge():
    top = adapting(lambda_k=6)
    top.write(ADDR_INIT_DIAG, 1000)
    run(top, Stream(5), 400)
    assert top.chain.state()[(0, 0)] != (256, 0)
    top.write(ADDR_CONTROL, CONTROL_ADAPT)
    assert top.chain.state()[(0, 0)] != (1000, 0)
    top.write(ADDR_CONTROL, 0)
    top.write(ADDR_CONTROL, CONTROL_ADAPT)
    state = top.chain.state()
    assert state[(0, 0)] == (1000, 0) and state[(15, 15)] == (1000, 0) and state[(3, 17)] == (0, 0)


def test_update_vector_matches_history():
    top = adapting((3, 0, 1, 2), lambda_k=5)
    stream = Stream(6)
    symbols = []
    for _ in range(40):
        symbol = stream.next()
        symbols.append(symbol)
        top.symbol(symbol)
    elements, codes = top.vector(39, [3, 0, 1, 2])
    n = 39
    assert elements[0] == tuple(v >> 1 for v in symbols[n - 3].received[0])
    assert elements[7] == tuple(v >> 1 for v in symbols[n - 3].received[1])
    assert elements[8] == tuple(v >> 1 for v in symbols[n - 1].received[0]) and codes[8] == 5
    assert elements[10] == (0, 0) and codes[10] == 0
    assert elements[15] == tuple(v >> 1 for v in symbols[n - 5].received[1])
    code_i, code_q = symbols[n].reference[1]
    assert elements[17] == (level(code_i) * 32, level(code_q) * 32)
    assert elements[18] == (32768, 0) and codes[0] == 5 and codes[18] == 5


def test_unwritten_history_is_refused():
    top = adapting((0, 0, 0, 0))
    run(top, Stream(7), 30)
    with pytest.raises(ModelError):
        top.vector(29, [27, 0, 0, 0])
    top.vector(29, [26, 0, 0, 0])


def test_updates_and_weights_match_a_plain_chain():
    top = adapting((4, 2, 9, 1), lambda_k=7)
    stream = Stream(8, lags=(3, 1, 9, 2))
    symbols = [stream.next() for _ in range(35 * SLOT)]
    chain = Chain()
    chain.init(256)
    for time, symbol in enumerate(symbols):
        top.symbol(symbol)
        if time == 19 * SLOT - 1:
            top.write(ADDR_CONTROL, CONTROL_ADAPT | CONTROL_FLUSH)
    assert len(top.weight_sets) == 1
    duplicates = duplicate_columns([4, 2, 9, 1])
    history = {}
    outputs = []
    for time, symbol in enumerate(symbols):
        history[time] = symbol
        if (time + 1) % SLOT:
            continue
        slot = (time + 1) // SLOT
        if 20 <= slot < 36:
            column = slot - 20
            elements = [(0, 0)] * 19
            elements[column] = (0, 0) if duplicates[column] else (1024, 0)
            elements[18] = (32768, 0)
            outputs.append(chain.flush(elements))
            continue
        elements = []
        codes = []
        for column in range(16):
            entry, tap = divmod(column, 4)
            if duplicates[column]:
                elements.append((0, 0))
                codes.append(0)
            else:
                received = history[time - [4, 2, 9, 1][entry] - tap].received[entry & 1]
                elements.append((received[0] >> 1, received[1] >> 1))
                codes.append(7)
        for stream_index in range(2):
            code_i, code_q = symbol.reference[stream_index]
            elements.append((level(code_i) * 32, level(code_q) * 32))
        elements.append((32768, 0))
        chain.update(elements, ks=codes + [7, 7, 7])
    assert top.updates == 35 - 16
    assert top.weight_sets[0]["weights"] == weights(outputs, duplicates)
    assert top.chain.state() == chain.state()


# weight sets
def test_weight_set_takes_sixteen_slots_and_waits_for_the_buffer():
    top = adapting((4, 2, 9, 1))
    stream = Stream(9)
    run(top, stream, 10 * SLOT)
    top.write(ADDR_CONTROL, CONTROL_ADAPT | CONTROL_FLUSH)
    assert top.read(ADDR_CONTROL) & CONTROL_FLUSH
    updates = top.updates
    run(top, stream, 16 * SLOT)
    assert top.updates == updates and len(top.weight_sets) == 1
    assert top.read(ADDR_STATUS) & STATUS_WT_PENDING
    top.write(ADDR_CONTROL, CONTROL_ADAPT | CONTROL_FLUSH)
    run(top, stream, 5 * SLOT)
    assert top.updates == updates + 5 and top.read(ADDR_CONTROL) & CONTROL_FLUSH
    top.take_weights()
    run(top, stream, 17 * SLOT)
    assert top.updates == updates + 6 and len(top.weight_sets) == 2
    assert top.weight_sets[1]["delays"] == (4, 2, 9, 1)
    assert all(top.weight_sets[1]["weights"][j] == (0, 0) for j in range(32)
               if duplicate_columns([4, 2, 9, 1])[j % 16])


def test_taken_sets_raise_done_and_count():
    top = adapting((4, 2, 9, 1))
    stream = Stream(13)
    run(top, stream, 10 * SLOT)
    for count in (1, 2, 3):
        top.write(ADDR_CONTROL, CONTROL_ADAPT | CONTROL_FLUSH)
        run(top, stream, 17 * SLOT)
        done = STATUS_WT_DONE if count > 1 else 0
        assert top.read(ADDR_STATUS) & (STATUS_WT_PENDING | STATUS_WT_DONE) == STATUS_WT_PENDING | done
        assert top.read(ADDR_WT_SETS) == count - 1
        top.take_weights()
        assert top.read(ADDR_STATUS) & (STATUS_WT_PENDING | STATUS_WT_DONE) == STATUS_WT_DONE
        assert top.read(ADDR_WT_SETS) == count
    top.write(ADDR_STATUS, ~STATUS_WT_DONE)
    top.write(ADDR_WT_SETS, 0)
    assert top.read(ADDR_STATUS) & STATUS_WT_DONE and top.read(ADDR_WT_SETS) == 3
    top.write(ADDR_STATUS, STATUS_WT_DONE)
    assert not top.read(ADDR_STATUS) & STATUS_WT_DONE and top.read(ADDR_WT_SETS) == 3


def test_set_count_wraps_and_a_core_reset_loses_the_held_set():
    top = adapting((4, 2, 9, 1))
    stream = Stream(14)
    run(top, stream, 10 * SLOT)
    top.write(ADDR_CONTROL, CONTROL_ADAPT | CONTROL_FLUSH)
    run(top, stream, 17 * SLOT)
    top.wt_sets = SETS_MASK
    top.take_weights()
    assert top.read(ADDR_WT_SETS) == 0 and top.read(ADDR_STATUS) & STATUS_WT_DONE
    top.write(ADDR_STATUS, STATUS_WT_DONE)
    top.write(ADDR_CONTROL, CONTROL_ADAPT | CONTROL_FLUSH)
    run(top, stream, 17 * SLOT)
    top.take_weights()
    top.write(ADDR_CONTROL, CONTROL_ADAPT | CONTROL_FLUSH)
    run(top, stream, 17 * SLOT)
    assert top.read(ADDR_STATUS) & STATUS_WT_PENDING and top.read(ADDR_WT_SETS) == 1
    top.core_reset()
    assert top.read(ADDR_STATUS) == 0 and top.read(ADDR_WT_SETS) == 0
    with pytest.raises(ModelError):
        top.take_weights()


def test_a_core_reset_in_the_flush_loses_the_set_before_its_first_weight():
    top = adapting((4, 2, 9, 1))
    stream = Stream(15)
    run(top, stream, 10 * SLOT)
    top.write(ADDR_CONTROL, CONTROL_ADAPT | CONTROL_FLUSH)
    run(top, stream, 7 * SLOT)
    assert top.read(ADDR_STATUS) & (STATUS_FLUSHING | STATUS_WT_PENDING) == STATUS_FLUSHING | STATUS_WT_PENDING
    top.core_reset()
    run(top, stream, 12 * SLOT)
    assert not top.weight_sets and top.read(ADDR_STATUS) == 0 and top.read(ADDR_WT_SETS) == 0
    with pytest.raises(ModelError):
        top.take_weights()
    for entry, delay in enumerate((4, 2, 9, 1)):
        top.write(ADDR_DELAY[entry], delay)
    top.write(ADDR_CONTROL, CONTROL_ADAPT | CONTROL_FLUSH)
    run(top, stream, 17 * SLOT)
    top.take_weights()
    assert len(top.weight_sets) == 1 and top.read(ADDR_WT_SETS) == 1 and top.read(ADDR_STATUS) & STATUS_WT_DONE


def test_duplicate_weights_are_zero_and_the_rest_finite():
    top = adapting((6, 6, 6, 8))
    stream = Stream(10, lags=(6, 6, 6, 8))
    run(top, stream, 30 * SLOT)
    top.write(ADDR_CONTROL, CONTROL_ADAPT | CONTROL_FLUSH)
    run(top, stream, 17 * SLOT)
    flags = top.weight_sets[0]["duplicates"]
    assert [j for j, flag in enumerate(flags) if flag] == [8, 9, 10, 11, 12, 13]
    for index, value in enumerate(top.weight_sets[0]["weights"]):
        if flags[index % 16]:
            assert value == (0, 0)
        else:
            assert max(abs(value[0]), abs(value[1])) < 131071
    assert top.weight_sets[0]["weights"][0] != (0, 0) and top.weight_sets[0]["weights"][22] != (0, 0)


# search and moves
SWEEP = 128 * 64


def searching(delays, lags, dwell=64, hysteresis=2, seed=11):
    top = adapting(delays, lambda_k=6)
    top.write(ADDR_DWELL_LEN, dwell)
    top.write(ADDR_HYSTERESIS, hysteresis)
    top.write(ADDR_CONTROL, CONTROL_ADAPT | CONTROL_SEARCH)
    return top, Stream(seed, lags=lags)


def test_sweep_finds_lags_and_applies_hysteresis():
    top, stream = searching((20, 5, 30, 9), (21, 5, 33, 9), hysteresis=2)
    run(top, stream, 511 + SWEEP - 1)
    assert not [event for event in top.events if event[0] == "sweep_end"]
    run(top, stream, 1)
    sweep = [event for event in top.events if event[0] == "sweep_end"][0]
    assert sweep[1] == 511 + SWEEP - 1
    assert [top.read(address) for address in ADDR_BEST_LAG] == [21, 5, 33, 9]
    assert sweep[3] == (2,)


def test_best_lag_beyond_replay_bound_is_flagged_and_not_applied():
    top, stream = searching((0, 5, 20, 9), (450, 5, 20, 9))
    run(top, stream, 511 + SWEEP)
    assert top.read(ADDR_BEST_LAG[0]) == 450 and top.read(ADDR_DELAY[0]) == 0
    assert top.read(ADDR_STATUS) & STATUS_LAG_RANGE and top.read(ADDR_STATUS) & (1 << 8)
    moves = [event for event in top.events if event[0] == "move"]
    assert all(event[2][0] == 0 for event in moves)
    top.write(ADDR_STATUS, STATUS_LAG_RANGE)
    assert not top.read(ADDR_STATUS) & (STATUS_LAG_RANGE | (0xF << 8))


def test_move_to_the_right_lag_is_accepted_and_freezes():
    top, stream = searching((60, 5, 20, 9), (30, 5, 20, 9))
    run(top, stream, 511 + SWEEP)
    move = [event for event in top.events if event[0] == "move"][0]
    assert move[2] == (30, 5, 20, 9) and move[5]
    assert top.read(ADDR_DELAY[0]) == 30 and top.read(ADDR_MOVES) == 0x10001
    assert top.read(ADDR_STATUS) & STATUS_LAST_ACCEPTED and top.frozen
    updates = top.updates
    run(top, stream, FREEZE)
    assert not top.frozen and top.count == 0 and top.updates == updates
    run(top, stream, SLOT - 1)
    with pytest.raises(ModelError):
        top.vector(top.symbols - 1, [SLOT - 4, 0, 0, 0])
    run(top, stream, 1)
    assert top.updates == updates + 1


def test_rejected_rebuild_restores_the_factor():
    top, stream = searching((60, 5, 20, 9), (30, 5, 20, 9))
    run(top, stream, 511 + SWEEP - 1)
    before = top.chain.state()
    top.live_energies = [0] * 32
    run(top, stream, 1)
    move = [event for event in top.events if event[0] == "move"][0]
    assert not move[5] and top.chain.state() == before
    assert top.read(ADDR_DELAY[0]) == 60 and top.read(ADDR_MOVES) == 1
    assert not top.read(ADDR_STATUS) & STATUS_LAST_ACCEPTED


def test_replay_uses_the_last_64_symbols_with_new_delays():
    top, stream = searching((60, 5, 20, 9), (30, 5, 20, 9))
    run(top, stream, 511 + SWEEP - 1)
    seen = []
    original = top.send_update
    top.send_update = lambda time, delays: seen.append((time, tuple(delays))) or original(time, delays)
    run(top, stream, 1)
    end = 511 + SWEEP - 1
    assert seen == [(time, (30, 5, 20, 9)) for time in range(end - 63, end + 1)]


def test_move_waits_for_32_live_updates():
    top, stream = searching((60, 5, 20, 9), (30, 5, 20, 9))
    run(top, stream, 511 + SWEEP - 31 * SLOT)
    top.write(ADDR_CONTROL, CONTROL_SEARCH)
    top.write(ADDR_CONTROL, CONTROL_ADAPT | CONTROL_SEARCH)
    run(top, stream, 31 * SLOT)
    assert [event[0] for event in top.events if event[0] in ("move", "move_waits")] == ["move_waits"]
    assert top.read(ADDR_MOVES) == 0 and not top.frozen


def test_weight_set_request_needs_adapt():
    top = Top()
    stream = Stream(12)
    top.write(ADDR_CONTROL, CONTROL_FLUSH)
    assert not top.read(ADDR_CONTROL) & CONTROL_FLUSH
    run(top, stream, 20 * SLOT)
    assert not top.weight_sets
