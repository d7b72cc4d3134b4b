from .arith import MICRO_ROTATIONS
from .chain import Chain
from .weights import weights as weight_set

ENTRIES = 4
TAPS = 4
REGRESSORS = ENTRIES * TAPS
COLUMN_D0 = 16
COLUMN_D1 = 17
COLUMN_G = 18
COLUMNS = 19

G_START = (32768, 0)
FLUSH_UNIT = (1024, 0)

HISTORY = 512
COUNT_MAX = 65535
SETS_MASK = 0xFFFF
SEARCH_START = 512
DWELLS = 128
DWELLS_PER_ENTRY = 32
LAGS_PER_DWELL = 16
LAG_LIMIT = 445
REPLAY = 64
ENERGY_WINDOW = 32
FREEZE = 8192

ID_VALUE = 0x524C5301

ADDR_ID = 0x000
ADDR_CONTROL = 0x004
ADDR_STATUS = 0x008
ADDR_LAMBDA_K = 0x00C
ADDR_REF_SCALE = 0x010
ADDR_INIT_DIAG = 0x014
ADDR_HYSTERESIS = 0x018
ADDR_DWELL_LEN = 0x01C
ADDR_DELAY = (0x020, 0x024, 0x028, 0x02C)
ADDR_BEST_LAG = (0x030, 0x034, 0x038, 0x03C)
ADDR_MOVES = 0x040
ADDR_UPDATES = 0x044
ADDR_WT_SETS = 0x048

CONTROL_ADAPT = 1 << 0
CONTROL_SEARCH = 1 << 1
CONTROL_FLUSH = 1 << 2

STATUS_REBUILDING = 1 << 0
STATUS_FLUSHING = 1 << 1
STATUS_WT_PENDING = 1 << 2
STATUS_LAG_RANGE = 1 << 3
STATUS_LAST_ACCEPTED = 1 << 4
STATUS_WT_DONE = 1 << 5
STATUS_LAG_RANGE_ENTRY = 8


class ModelError(Exception):
    """A rule of the top was broken, or the stimulus left an outcome open."""


def entry_output(entry):
    return entry >> 1


def entry_antenna(entry):
    return entry & 1


def duplicate_columns(delays):
    """Columns whose symbol already sits in the window of entry e - 2 on the same antenna."""
    flags = [False] * REGRESSORS
    for entry in (2, 3):
        for tap in range(TAPS):
            lag = delays[entry] + tap
            if delays[entry - 2] <= lag <= delays[entry - 2] + TAPS - 1:
                flags[TAPS * entry + tap] = True
    return flags


def regressor_element(symbol):
    re_part, im_part = symbol
    return (re_part >> 1, im_part >> 1)


def desired_element(reference, scale):
    code_i, code_q = reference
    return ((2 * code_i + 1) * scale, (2 * code_q + 1) * scale)


def pilot_sign(reference):
    code_i, code_q = reference
    return (1 if code_i >= 0 else -1, 1 if code_q >= 0 else -1)


def energy(outputs):
    total = 0
    for column in (COLUMN_D0, COLUMN_D1):
        re_part, im_part = outputs[column]
        total += re_part * re_part + im_part * im_part
    return total


class Symbol:
    """One valid symbol time at the west edge: raw 12-bit symbols and 4-bit reference codes."""

    __slots__ = ("received", "reference", "pilot")

    def __init__(self, received, reference, pilot):
        self.received = tuple(tuple(int(v) for v in pair) for pair in received)
        self.reference = tuple(tuple(int(v) for v in pair) for pair in reference)
        self.pilot = 1 if pilot else 0
        for re_part, im_part in self.received:
            if not (-2048 <= re_part <= 2047 and -2048 <= im_part <= 2047):
                raise ModelError(f"symbol {self.received} is not 12-bit")
        for code_i, code_q in self.reference:
            if not (-8 <= code_i <= 7 and -8 <= code_q <= 7):
                raise ModelError(f"reference {self.reference} is not 4-bit")


class Top:
    """rls_top at symbol-count level: registers, history, search, sequencer and weight sets."""

    def __init__(self, m=None):
        self.m = MICRO_ROTATIONS if m is None else m
        self.interval = 2 * self.m + 8
        self.weight_sets = []
        self.events = []
        self.symbols = 0
        self.core_reset()

    # reset state
    def core_reset(self):
        self.adapt = False
        self.search = False
        self.flush_request = False
        self.lambda_k = 8
        self.ref_scale = 32
        self.init_diag = 256
        self.hysteresis = 2
        self.dwell_len = 512
        self.delays = [0] * ENTRIES
        self.best_lags = [0] * ENTRIES
        self.lag_range = [False] * ENTRIES
        self.last_accepted = False
        self.moves_started = 0
        self.moves_accepted = 0
        self.updates = 0
        self.wt_done = False
        self.wt_sets = 0

        self.chain = None
        self.history = {}
        self.epoch_start = self.symbols
        self.count = 0
        self.phase = 0
        self.frozen = False
        self.freeze_left = 0
        self.flush_column = None
        self.set_start = None
        self.set_delays = None
        self.set_duplicates = None
        self.set_outputs = []
        self.buffer_empty = True
        self.live_energies = []
        self.updates_since_init = 0
        self.sweep = None
        self.events.append(("core_reset", self.symbols))

    # register file
    def write(self, address, data):
        data &= 0xFFFFFFFF
        if address == ADDR_CONTROL:
            adapt = bool(data & CONTROL_ADAPT)
            rising = adapt and not self.adapt
            self.adapt = adapt
            self.search = bool(data & CONTROL_SEARCH)
            # a weight-set request counts only when the same write leaves ADAPT set
            if data & CONTROL_FLUSH and adapt:
                self.flush_request = True
            if rising:
                self.initialize("adapt")
        elif address == ADDR_STATUS:
            if data & STATUS_LAG_RANGE:
                self.lag_range = [False] * ENTRIES
            if data & STATUS_WT_DONE:
                self.wt_done = False
        elif address == ADDR_LAMBDA_K:
            self.lambda_k = min(10, max(4, data & 0xF))
        elif address == ADDR_REF_SCALE:
            self.ref_scale = data & 0x3F
        elif address == ADDR_INIT_DIAG:
            self.init_diag = data & 0x3FFFF
        elif address == ADDR_HYSTERESIS:
            self.hysteresis = data & 0x1FF
        elif address == ADDR_DWELL_LEN:
            self.dwell_len = max(16, data & 0x3FF)
        elif address in ADDR_DELAY:
            if not self.adapt:
                self.delays[ADDR_DELAY.index(address)] = min(LAG_LIMIT, data & 0x1FF)

    def status(self):
        value = 0
        if self.frozen:
            value |= STATUS_REBUILDING
        if self.flush_column is not None:
            value |= STATUS_FLUSHING
        if not self.buffer_empty:
            value |= STATUS_WT_PENDING
        if any(self.lag_range):
            value |= STATUS_LAG_RANGE
        if self.last_accepted:
            value |= STATUS_LAST_ACCEPTED
        if self.wt_done:
            value |= STATUS_WT_DONE
        for entry in range(ENTRIES):
            if self.lag_range[entry]:
                value |= 1 << (STATUS_LAG_RANGE_ENTRY + entry)
        return value

    def read(self, address):
        if address == ADDR_ID:
            return ID_VALUE
        if address == ADDR_CONTROL:
            return ((CONTROL_ADAPT if self.adapt else 0) | (CONTROL_SEARCH if self.search else 0)
                    | (CONTROL_FLUSH if self.flush_request else 0))
        if address == ADDR_STATUS:
            return self.status()
        if address == ADDR_LAMBDA_K:
            return self.lambda_k
        if address == ADDR_REF_SCALE:
            return self.ref_scale
        if address == ADDR_INIT_DIAG:
            return self.init_diag
        if address == ADDR_HYSTERESIS:
            return self.hysteresis
        if address == ADDR_DWELL_LEN:
            return self.dwell_len
        if address in ADDR_DELAY:
            return self.delays[ADDR_DELAY.index(address)]
        if address in ADDR_BEST_LAG:
            return self.best_lags[ADDR_BEST_LAG.index(address)]
        if address == ADDR_MOVES:
            return ((self.moves_accepted & 0xFFFF) << 16) | (self.moves_started & 0xFFFF)
        if address == ADDR_UPDATES:
            return self.updates & 0xFFFFFFFF
        if address == ADDR_WT_SETS:
            return self.wt_sets
        return 0

    # weight buffer, emptied by the receiver at the east edge
    def take_weights(self):
        if self.buffer_empty:
            raise ModelError("no weight set to take")
        if self.flush_column is not None:
            raise ModelError("the weight set is still being flushed")
        self.buffer_empty = True
        self.wt_done = True
        self.wt_sets = (self.wt_sets + 1) & SETS_MASK

    # chain operations
    def initialize(self, reason):
        if self.chain is None:
            self.chain = Chain(self.m)
        self.chain.init(self.init_diag)
        self.updates_since_init = 0
        self.live_energies = []
        self.events.append(("init", self.symbols, reason))

    def stored(self, time):
        """History word of one symbol time; unwritten, overwritten or pre-freeze words are refused."""
        if time < self.epoch_start or time >= self.symbols or time < self.symbols - HISTORY:
            raise ModelError(f"symbol time {time} is not in the history at {self.symbols}")
        return self.history[time]

    def vector(self, time, delays):
        duplicates = duplicate_columns(delays)
        elements = []
        codes = []
        for entry in range(ENTRIES):
            for tap in range(TAPS):
                column = TAPS * entry + tap
                if duplicates[column]:
                    elements.append((0, 0))
                    codes.append(0)
                else:
                    antenna = entry_antenna(entry)
                    symbol = self.stored(time - delays[entry] - tap)
                    elements.append(regressor_element(symbol.received[antenna]))
                    codes.append(self.lambda_k)
        reference = self.stored(time).reference
        elements.append(desired_element(reference[0], self.ref_scale))
        elements.append(desired_element(reference[1], self.ref_scale))
        elements.append(G_START)
        codes.extend([self.lambda_k] * 3)
        return elements, codes

    def send_update(self, time, delays):
        elements, codes = self.vector(time, delays)
        return energy(self.chain.update(elements, ks=codes))

    def send_flush(self, column):
        elements = [(0, 0)] * COLUMNS
        if not self.set_duplicates[column]:
            elements[column] = FLUSH_UNIT
        elements[COLUMN_G] = G_START
        codes = [self.lambda_k] * COLUMNS
        for index, flag in enumerate(self.set_duplicates):
            if flag:
                codes[index] = 0
        self.set_outputs.append(self.chain.flush(elements, ks=codes))

    # slot decisions
    def slot(self, time):
        if self.flush_column is None and self.flush_request and self.buffer_empty:
            if self.chain is None:
                raise ModelError("weight set requested before the first INIT")
            self.flush_request = False
            self.flush_column = 0
            self.set_start = time
            self.set_delays = tuple(self.delays)
            self.set_duplicates = duplicate_columns(self.delays)
            self.set_outputs = []
            self.buffer_empty = False
            self.events.append(("set_start", time))
        if self.flush_column is not None:
            self.send_flush(self.flush_column)
            self.flush_column += 1
            if self.flush_column == REGRESSORS:
                self.flush_column = None
                values = weight_set(self.set_outputs, self.set_duplicates)
                self.weight_sets.append({"start": self.set_start, "delays": self.set_delays,
                                         "duplicates": list(self.set_duplicates), "weights": values,
                                         "lambda_k": self.lambda_k})
                self.events.append(("set_done", time))
            return
        if not self.adapt or self.count < max(self.delays) + TAPS:
            return
        self.live_energies.append(self.send_update(time, self.delays))
        del self.live_energies[:-ENERGY_WINDOW]
        self.updates_since_init += 1
        self.updates += 1
        self.events.append(("update", time, self.lambda_k))

    # search
    def search_step(self, time, symbol):
        if not self.search:
            self.sweep = None
            return
        if self.sweep is None:
            if self.count < SEARCH_START:
                return
            self.sweep = {"start": time, "dwell_len": self.dwell_len, "position": 0,
                          "sums": [[[0, 0] for _ in range(HISTORY)] for _ in range(ENTRIES)]}
        sweep = self.sweep
        dwell = sweep["position"] // sweep["dwell_len"]
        entry = dwell // DWELLS_PER_ENTRY
        block = dwell % DWELLS_PER_ENTRY
        if symbol.pilot:
            sign_re, sign_im = pilot_sign(symbol.reference[entry_output(entry)])
            antenna = entry_antenna(entry)
            sums = sweep["sums"][entry]
            for lag in range(LAGS_PER_DWELL * block, LAGS_PER_DWELL * (block + 1)):
                x_re, x_im = self.stored(time - lag).received[antenna]
                sums[lag][0] += x_re * sign_re + x_im * sign_im
                sums[lag][1] += x_im * sign_re - x_re * sign_im
        sweep["position"] += 1
        if sweep["position"] == DWELLS * sweep["dwell_len"]:
            self.sweep = None
            self.sweep_end(time, sweep["sums"])

    def sweep_end(self, time, sums):
        moving = []
        new_delays = list(self.delays)
        for entry in range(ENTRIES):
            metrics = [abs(re_part) + abs(im_part) for re_part, im_part in sums[entry]]
            best = max(range(HISTORY), key=lambda lag: (metrics[lag], -lag))
            self.best_lags[entry] = best
            if best > LAG_LIMIT:
                self.lag_range[entry] = True
            elif abs(best - self.delays[entry]) > self.hysteresis:
                moving.append(entry)
                new_delays[entry] = best
        self.events.append(("sweep_end", time, tuple(self.best_lags), tuple(moving)))
        if not moving or not self.adapt:
            return
        if self.updates_since_init < ENERGY_WINDOW:
            self.events.append(("move_waits", time))
            return
        if self.phase == 0:
            raise ModelError(f"sweep end at symbol {time} falls on an update slot")
        if self.flush_column is not None:
            raise ModelError(f"sweep end at symbol {time} falls inside a weight set")
        self.move(time, new_delays)

    # window move
    def move(self, time, new_delays):
        self.moves_started += 1
        live = sum(self.live_energies[-ENERGY_WINDOW:])
        checkpoint = self.chain.drain()
        self.chain.init(self.init_diag)
        replayed = []
        for replay_time in range(time - REPLAY + 1, time + 1):
            replayed.append(self.send_update(replay_time, new_delays))
        rebuilt = sum(replayed[-ENERGY_WINDOW:])
        accepted = rebuilt < live
        if accepted:
            self.delays = list(new_delays)
            self.moves_accepted += 1
        else:
            self.chain.init(self.init_diag)
            self.chain.load(checkpoint)
        self.last_accepted = accepted
        self.updates_since_init = 0
        self.live_energies = []
        self.frozen = True
        self.freeze_left = FREEZE
        self.events.append(("move", time, tuple(new_delays), live, rebuilt, accepted))

    # one valid symbol at the west edge
    def symbol(self, symbol):
        time = self.symbols
        self.symbols += 1
        if self.frozen:
            self.freeze_left -= 1
            if self.freeze_left == 0:
                self.frozen = False
                self.count = 0
                self.phase = 0
                self.epoch_start = self.symbols
                self.history = {}
                self.events.append(("freeze_end", time))
            return
        self.history[time] = symbol
        self.history.pop(time - HISTORY, None)
        self.count = min(COUNT_MAX, self.count + 1)
        self.phase = (self.phase + 1) % self.interval
        if self.phase == 0:
            self.slot(time)
        self.search_step(time, symbol)
