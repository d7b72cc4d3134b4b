#!/usr/bin/env python3
# generator of tests/cases/top: run it from the repository root or from model/, and commit its output with it
import argparse
import copy
import math
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from rls_model.top import (ADDR_BEST_LAG, ADDR_CONTROL, ADDR_DELAY, ADDR_DWELL_LEN, ADDR_HYSTERESIS,  # noqa: E402
                           ADDR_ID, ADDR_INIT_DIAG, ADDR_LAMBDA_K, ADDR_MOVES, ADDR_REF_SCALE, ADDR_STATUS,
                           ADDR_UPDATES, ADDR_WT_SETS, CONTROL_ADAPT, CONTROL_FLUSH, CONTROL_SEARCH, STATUS_LAG_RANGE,
                           STATUS_REBUILDING, STATUS_FLUSHING, STATUS_WT_DONE, STATUS_WT_PENDING, DWELLS,
                           ENERGY_WINDOW, FREEZE, LAG_LIMIT, ModelError, Symbol, Top)

OUTPUT = pathlib.Path(__file__).resolve().parents[1] / "tests" / "cases" / "top"

MAGIC = 0x524C5354

# bench commands, one 96-bit word each: op[95:88] x[87:64] y[63:32] z[31:0]
OP_END = 0x00
OP_SYMBOLS = 0x01
OP_GAPPY = 0x02
OP_RANDOM = 0x03
OP_IDLE = 0x04
OP_WRITE = 0x05
OP_READ = 0x06
OP_WAIT_SETS = 0x08
OP_READY = 0x09
OP_ASYNC = 0x0B
OP_SYNC = 0x0C
OP_MEASURE_BEGIN = 0x0D
OP_MEASURE_END = 0x0E
OP_WAIT_SYMBOL = 0x0F
OP_AXI_RESET = 0x11
OP_RESET_MATRIX = 0x12
OP_RESET_IN_WRITE = 0x13
OP_LATENCY = 0x14
OP_STALL_CHECK = 0x15
OP_RANDOM_ASYNC = 0x16
OP_WRITE_STROBE = 0x17
OP_LAG_RACE = 0x18
OP_SET_EDGE = 0x19
OP_RESET_IN_SET = 0x1A
OP_CORE_PHASE = 0x1B

RACE_CALIBRATE = 0
RACE_ATTEMPT = 1
RACE_REPORT = 2

READY_ALWAYS = 0
READY_TOGGLE = 1
READY_LOW = 2
READY_HOLD = 3

EDGE_STATUS = 0
EDGE_SETS = 1
EDGE_CLEAR = 2

RESET_HELD = 0
RESET_LAST_EDGE_1 = 1
RESET_LAST_EDGE_2 = 2
RESET_IN_FLUSH = 3
RESET_FILLING = 4

RESET_CORE = 1
RESET_AXI = 2

ALL_REGISTERS = [ADDR_ID, ADDR_CONTROL, ADDR_STATUS, ADDR_LAMBDA_K, ADDR_REF_SCALE, ADDR_INIT_DIAG,
                 ADDR_HYSTERESIS, ADDR_DWELL_LEN, *ADDR_DELAY, *ADDR_BEST_LAG, ADDR_MOVES, ADDR_UPDATES]

# status bits that depend on the cycle of the read are left out of reads taken mid-traffic
TIMED_STATUS = STATUS_REBUILDING | STATUS_FLUSHING | STATUS_WT_PENDING

PILOT_CODES = (-2, 1)
DATA_CODES = (-2, -1, 0, 1)


def level(code):
    return 2 * code + 1


class Path:
    def __init__(self, antenna, stream, lag, gain, start=0, stop=None):
        self.antenna = antenna
        self.stream = stream
        self.lag = lag
        self.gain = gain
        self.start = start
        self.stop = stop

    def active(self, time):
        return self.start <= time and (self.stop is None or time < self.stop)


class Channel:
    """2x2 channel with delayed paths, Gaussian noise and QPSK pilots among 16-QAM data.

    The reference of symbol time n is the slicer's decision for the symbol that arrived lag symbols
    earlier, so a path of lag L puts reference n into received symbol n - L."""

    def __init__(self, seed, paths, noise=20.0, pilot_period=4, pilots_per_period=3):
        self.rng = random.Random(seed)
        self.paths = paths
        self.noise = noise
        self.pilot_period = pilot_period
        self.pilots_per_period = pilots_per_period
        self.references = []
        self.pilots = []
        self.time = 0

    def reference(self, time):
        while len(self.references) <= time:
            index = len(self.references)
            pilot = index % self.pilot_period < self.pilots_per_period
            codes = PILOT_CODES if pilot else DATA_CODES
            self.pilots.append(1 if pilot else 0)
            self.references.append(tuple((self.rng.choice(codes), self.rng.choice(codes)) for _ in range(2)))
        return self.references[time]

    def next(self):
        time = self.time
        self.time += 1
        received = []
        for antenna in range(2):
            value = complex(self.rng.gauss(0.0, self.noise), self.rng.gauss(0.0, self.noise))
            for path in self.paths:
                if path.antenna == antenna and path.active(time):
                    code_i, code_q = self.reference(time + path.lag)[path.stream]
                    value += path.gain * complex(level(code_i), level(code_q))
            received.append((max(-2048, min(2047, int(round(value.real)))),
                             max(-2048, min(2047, int(round(value.imag))))))
        reference = self.reference(time)
        return Symbol(received, reference, self.pilots[time])


class Pattern:
    """Chosen symbols on an otherwise silent channel, every symbol a pilot with the same references."""

    def __init__(self, values, references):
        self.values = values
        self.references = references
        self.time = 0

    def next(self):
        received = [self.values.get((antenna, self.time), (0, 0)) for antenna in range(2)]
        self.time += 1
        return Symbol(received, self.references, 1)


class TracedTop(Top):
    """The model, keeping the energies of its last replay so that a case can check its margin."""

    def __init__(self):
        self.sent_energies = []
        self.replay_energies = []
        super().__init__()

    def send_update(self, time, delays):
        value = super().send_update(time, delays)
        self.sent_energies.append(value)
        return value

    def move(self, time, new_delays):
        self.sent_energies = []
        super().move(time, new_delays)
        self.replay_energies = self.sent_energies


def symbol_word(symbol, mark):
    word = 1 if mark else 0
    word = (word << 1) | symbol.pilot
    for code_i, code_q in symbol.reference:
        word = (word << 4) | (code_i & 0xF)
        word = (word << 4) | (code_q & 0xF)
    for re_part, im_part in symbol.received:
        word = (word << 12) | (re_part & 0xFFF)
        word = (word << 12) | (im_part & 0xFFF)
    return word


def pack_delays(delays):
    word = 0
    for entry in reversed(range(4)):
        word = (word << 9) | delays[entry]
    return word


class Case:
    """One bench run: its command list, its symbol stream and the weight sets that it must see."""

    def __init__(self, name, channel):
        self.name = name
        self.channel = channel
        self.model = TracedTop()
        self.commands = []
        self.symbol_words = []
        self.sets_taken = 0
        self.burst = None
        self.notes = []

    # commands
    def command(self, op, x=0, y=0, z=0):
        self.commands.append((op, x & 0xFFFFFF, y & 0xFFFFFFFF, z & 0xFFFFFFFF))

    def feed(self, count):
        """Feeds count stream symbols to the model; marks the symbols that start a weight set."""
        events = self.model.events
        for _ in range(count):
            symbol = self.channel.next()
            before = len(events)
            self.model.symbol(symbol)
            mark = any(event[0] == "set_start" for event in events[before:])
            self.symbol_words.append(symbol_word(symbol, mark))

    def symbols(self, count, gap_percent=0):
        if self.burst is not None:
            raise ModelError("stream symbols while a burst runs")
        self.command(OP_GAPPY if gap_percent else OP_SYMBOLS, gap_percent, count)
        self.feed(count)

    def random_symbols(self, count):
        """Symbols whose content the model never sees: only during a freeze."""
        for _ in range(count):
            if not self.model.frozen:
                raise ModelError("random symbols outside a freeze")
            self.model.symbol(Symbol([(0, 0), (0, 0)], [(0, 0), (0, 0)], 0))
        self.command(OP_RANDOM, 0, count)

    def symbols_until(self, event_name, limit, gap_percent=0):
        """Stream symbols up to and including the one that causes the event."""
        events = self.model.events
        sent = 0
        while sent < limit:
            before = len(events)
            self.feed(1)
            sent += 1
            if any(event[0] == event_name for event in events[before:]):
                break
        else:
            raise ModelError(f"{self.name}: no {event_name} within {limit} symbols")
        self.command(OP_GAPPY if gap_percent else OP_SYMBOLS, gap_percent, sent)
        return sent

    def async_symbols(self, count):
        self.command(OP_ASYNC, 0, count)
        self.burst = {"left": count, "sent": len(self.symbol_words)}

    def at_symbol(self, offset):
        """Lets the bench wait until the burst has sent offset of its symbols."""
        done = len(self.symbol_words) - self.burst["sent"]
        if offset < done or offset > done + self.burst["left"]:
            raise ModelError("burst offset out of order")
        self.feed(offset - done)
        self.burst["left"] -= offset - done
        self.command(OP_WAIT_SYMBOL, 0, len(self.symbol_words))

    def sync(self):
        self.feed(self.burst["left"])
        self.burst = None
        self.command(OP_SYNC)

    def idle(self, cycles):
        self.command(OP_IDLE, 0, cycles)

    def write(self, address, data):
        self.command(OP_WRITE, address, data)
        self.model.write(address, data)

    def write_strobe(self, address, data, strobe, lead=0):
        """A write with byte strobes; lead > 0 presents W that many axi_clk cycles before AW, lead < 0 AW before W.

        Bytes with their strobe low keep the register's value. A flag that a write of 1 clears, and CONTROL.FLUSH,
        see no write in such a byte, so they are left out of the merge."""
        mask = 0
        for byte in range(4):
            if strobe >> byte & 1:
                mask |= 0xFF << (8 * byte)
        if address == ADDR_STATUS:
            current = 0
        elif address == ADDR_CONTROL:
            current = self.model.read(address) & ~CONTROL_FLUSH
        else:
            current = self.model.read(address)
        self.command(OP_WRITE_STROBE, address | (strobe & 0xF) << 12 | (lead & 0xFF) << 16, data)
        self.model.write(address, (current & ~mask) | (data & mask))

    def lag_race(self, role, held, after=400, limit=4096):
        """Streams up to the symbol that ends a sweep and after more; the bench aims a STATUS access at its flags.

        A calibration sweep clears the flags on its way, so the model clears them too. After an attempt the flags
        depend on the cycle that the bench chose, and only the next calibration sweep brings the two together."""
        if role == RACE_CALIBRATE:
            self.model.write(ADDR_STATUS, STATUS_LAG_RANGE)
        events = self.model.events
        before = 0
        while True:
            mark = len(events)
            self.feed(1)
            before += 1
            ends = [event for event in events[mark:] if event[0] == "sweep_end"]
            if ends:
                break
            if before >= limit:
                raise ModelError(f"{self.name}: no sweep end within {limit} symbols")
        raised = sum(1 << entry for entry, lag in enumerate(ends[0][2]) if lag > LAG_LIMIT)
        self.feed(after)
        self.command(OP_LAG_RACE, role | raised << 8 | held << 12, before + after, before - 1)
        return raised

    def read(self, address, mask=0xFFFFFFFF):
        self.command(OP_READ, address, self.model.read(address) & mask, mask)

    def read_all(self, mask_status=False):
        for address in ALL_REGISTERS:
            mask = 0xFFFFFFFF & ~TIMED_STATUS if (mask_status and address == ADDR_STATUS) else 0xFFFFFFFF
            self.read(address, mask)

    def control(self, adapt=None, search=None, flush=False):
        adapt = self.model.adapt if adapt is None else adapt
        search = self.model.search if search is None else search
        value = (CONTROL_ADAPT if adapt else 0) | (CONTROL_SEARCH if search else 0) | (CONTROL_FLUSH if flush else 0)
        self.write(ADDR_CONTROL, value)

    def request_weights(self):
        self.idle(16)
        self.control(flush=True)
        self.read(ADDR_CONTROL)
        self.idle(16)

    def wait_sets(self):
        """Idles until the bench holds every weight set started so far, then empties the model's buffer."""
        started = len(self.model.weight_sets)
        if self.model.flush_column is not None:
            raise ModelError(f"{self.name}: a weight set is still being flushed")
        self.command(OP_WAIT_SETS, 0, started)
        if started > self.sets_taken:
            self.model.take_weights()
        self.sets_taken = started

    def weight_set(self, gap_percent=0, edge=None):
        """Requests a weight set, streams symbols until its 16 flushes are sent and waits for it.

        With edge = (role, offset) the set ends as end_set gives, and a set whose end is read starts with WT_DONE
        cleared, so that a read after its end can tell the flag of this set."""
        self.request_weights()
        if edge is not None and edge[0] != EDGE_CLEAR:
            self.write(ADDR_STATUS, STATUS_WT_DONE)
        self.symbols_until("set_done", 20 * self.model.interval * 2, gap_percent)
        if edge is None:
            self.wait_sets()
        else:
            self.end_set(*edge)
        self.read(ADDR_STATUS)
        if edge is not None:
            self.read(ADDR_WT_SETS)

    def whole_set(self):
        started = len(self.model.weight_sets)
        if self.model.flush_column is not None or started != self.sets_taken + 1:
            raise ModelError(f"{self.name}: one whole weight set must wait in the buffer")
        return started

    def end_set(self, role, offset, hold=0):
        """The bench holds the last weight of the set in the buffer, takes it at a clk edge of its choice and aims
        one access at offset clk cycles after that edge (ahead of it when negative): a read of STATUS or WT_SETS,
        or a write of 1 to WT_DONE. A clear reaches the register file two cycles after its handshake and the set
        two cycles after its last transfer, so a clear at offset 0 or before leaves WT_DONE set."""
        started = self.whole_set()
        status = int(self.model.wt_done) | hold << 16
        self.command(OP_SET_EDGE, role | (offset & 0xFF) << 8, self.model.wt_sets, status)
        cleared_first = role == EDGE_CLEAR and offset <= 0
        if cleared_first:
            self.model.write(ADDR_STATUS, STATUS_WT_DONE)
        self.model.take_weights()
        if role == EDGE_CLEAR and not cleared_first:
            self.model.write(ADDR_STATUS, STATUS_WT_DONE)
        self.sets_taken = started
        self.command(OP_WAIT_SETS, 0, started)

    def reset_in_set(self, kind, role, window):
        """A core reset that meets the set in the buffer, held at its hold weight or with its last weight taken at
        clk edge 1 or 2 of the reset. Only a set taken at edge 1 is counted. A read of STATUS or WT_SETS at axi_clk
        edge window of the reset returns the status of before, and both read 0 after it.

        With kind RESET_IN_FLUSH the reset comes while the set is still being flushed, and the model loses the set
        before it is complete. With RESET_FILLING it comes after the last flush slot, while the weights are being
        written into the buffer, and the bench passes over the lost set's weights. Neither set offers a weight."""
        if kind == RESET_IN_FLUSH:
            if self.model.flush_column is None or len(self.model.weight_sets) != self.sets_taken:
                raise ModelError(f"{self.name}: no weight set is being flushed")
            started = self.sets_taken
        else:
            started = self.whole_set()
        if kind == RESET_LAST_EDGE_1:
            self.model.take_weights()
        self.command(OP_RESET_IN_SET, kind | role << 4 | window << 8, self.model.wt_sets, int(self.model.wt_done))
        self.model.core_reset()
        self.sets_taken = started

    def ready(self, mode, percent=50, hold=31):
        self.command(OP_READY, mode | (hold << 8 if mode == READY_HOLD else 0), percent)

    # files
    def write_files(self, directory):
        weight_count = 32 * len(self.model.weight_sets)
        lines = [f"{MAGIC:08X}{len(self.commands):04X}{weight_count:04X}{len(self.symbol_words):08X}"]
        for op, x, y, z in self.commands + [(OP_END, 0, 0, 0)]:
            lines.append(f"{op:02X}{x:06X}{y:08X}{z:08X}")
        (directory / f"{self.name}_commands.hex").write_text("\n".join(lines) + "\n")
        # each data file ends in a line of ones, so that the bench can tell a short or missing file
        (directory / f"{self.name}_symbols.hex").write_text(
            "".join(f"{word:017X}\n" for word in self.symbol_words) + "F" * 17 + "\n")
        weight_lines = []
        for weight_set in self.model.weight_sets:
            delays = pack_delays(weight_set["delays"])
            for index, (re_part, im_part) in enumerate(weight_set["weights"]):
                last = 1 if index == 31 else 0
                data = ((re_part & 0x3FFFF) << 18) | (im_part & 0x3FFFF)
                weight_lines.append(f"{delays:09X}{last:01X}{index:02X}{data:09X}")
        (directory / f"{self.name}_weights.hex").write_text("".join(line + "\n" for line in weight_lines) + "F" * 21 + "\n")


def configure(case, delays, lambda_k=8, dwell=64, hysteresis=2):
    case.idle(8)
    case.write(ADDR_LAMBDA_K, lambda_k)
    case.write(ADDR_DWELL_LEN, dwell)
    case.write(ADDR_HYSTERESIS, hysteresis)
    for entry, delay in enumerate(delays):
        case.write(ADDR_DELAY[entry], delay)


def standard_paths(lags, gains=(180.0, 140.0, 120.0, 170.0)):
    """Entry e sees stream e >> 1 on antenna e & 1 at lags[e], with a weaker second path one symbol later."""
    paths = []
    phases = (0.3, 1.9, -2.2, 0.9)
    for entry, lag in enumerate(lags):
        antenna, stream = entry & 1, entry >> 1
        gain = gains[entry] * complex(math.cos(phases[entry]), math.sin(phases[entry]))
        paths.append(Path(antenna, stream, lag, gain))
        paths.append(Path(antenna, stream, lag + 1, 0.35 * gain * 1j))
    return paths


def events(case, name):
    return [event for event in case.model.events if event[0] == name]


def check(condition, message):
    if not condition:
        raise ModelError(message)


# cases
def case_workload():
    # entry 3's strongest path lies beyond the replay bound, so the sweep flags it and keeps delay 41
    lags = (30, 12, 20, 41)
    case = Case("workload", Channel(11, standard_paths((30, 12, 20, 470))))
    configure(case, lags)
    case.control(adapt=True, search=True)
    case.read_all()
    case.async_symbols(10000)
    case.at_symbol(1000)
    case.command(OP_MEASURE_BEGIN)
    case.at_symbol(9000)
    case.command(OP_MEASURE_END)
    case.sync()
    case.idle(32)
    case.read_all()
    case.write(ADDR_STATUS, STATUS_LAG_RANGE)
    case.read(ADDR_STATUS)
    case.weight_set()
    case.read_all()
    sweeps = events(case, "sweep_end")
    check(len(sweeps) == 1 and sweeps[0][2] == (30, 12, 20, 470) and not sweeps[0][3], f"workload sweep {sweeps}")
    check(case.model.delays == list(lags), "workload: no delay may change")
    case.notes.append(f"updates {case.model.updates}, sweep {sweeps[0][2]}")
    return case


def case_weights():
    # Every set ends with its last weight held and taken at a chosen clk edge, with one STATUS access aimed
    # around that edge: reads from two cycles ahead of it to three after, and clears that reach the register
    # file from one cycle ahead of the set's cycle to two after.
    lags = (30, 12, 20, 41)
    case = Case("weights", Channel(12, standard_paths(lags)))
    configure(case, lags, lambda_k=7)
    case.control(adapt=True)
    case.symbols(2400)
    case.command(OP_LATENCY, 1)
    case.ready(READY_HOLD, 100)
    case.weight_set(edge=(EDGE_STATUS, -1))
    case.ready(READY_HOLD, 50)
    case.symbols(400)
    case.weight_set(edge=(EDGE_STATUS, 0))
    case.ready(READY_HOLD, 85)
    case.symbols(400)
    case.weight_set(edge=(EDGE_CLEAR, 0))

    # a request while the buffer is full waits for the buffer to empty, and the held set changes no status
    case.write(ADDR_STATUS, STATUS_WT_DONE)
    case.ready(READY_LOW)
    case.symbols(200)
    case.request_weights()
    case.symbols_until("set_done", 2000)
    case.command(OP_STALL_CHECK, 0, 200)
    case.read(ADDR_STATUS, ~STATUS_FLUSHING)
    case.read(ADDR_WT_SETS)
    case.request_weights()
    case.symbols(800)
    case.idle(16)
    case.read(ADDR_CONTROL)
    case.read(ADDR_STATUS, ~STATUS_FLUSHING)
    case.read(ADDR_WT_SETS)
    case.ready(READY_HOLD, 30)
    case.end_set(EDGE_STATUS, 1, hold=300)
    case.read(ADDR_STATUS)
    case.symbols_until("set_done", 2000)
    case.end_set(EDGE_CLEAR, 1)
    case.ready(READY_ALWAYS)
    case.read(ADDR_STATUS)
    case.read(ADDR_WT_SETS)

    # new delays while adaptation is off
    case.control(adapt=False)
    for entry, delay in enumerate((33, 9, 25, 44)):
        case.write(ADDR_DELAY[entry], delay)
    case.control(adapt=True)
    case.symbols(1200)
    case.ready(READY_HOLD, 100)
    case.weight_set(edge=(EDGE_SETS, 0))

    # a write without the strobe of byte 0 clears no WT_DONE, and WT_SETS ignores writes
    case.write_strobe(ADDR_STATUS, STATUS_WT_DONE, 0b1110, 1)
    case.read(ADDR_STATUS)
    case.write(ADDR_WT_SETS, 0xFFFFFFFF)
    case.write_strobe(ADDR_WT_SETS, 0, 0b0001, -2)
    case.read(ADDR_WT_SETS)
    case.write_strobe(ADDR_STATUS, STATUS_WT_DONE, 0b0001, 2)
    case.read(ADDR_STATUS)

    # the remaining offsets
    for percent, edge in ((60, (EDGE_STATUS, -2)), (100, (EDGE_CLEAR, -1)), (75, (EDGE_STATUS, 2)),
                          (100, (EDGE_SETS, -1)), (40, (EDGE_CLEAR, 2)), (100, (EDGE_STATUS, 3))):
        case.ready(READY_HOLD, percent)
        case.weight_set(edge=edge)
    case.ready(READY_ALWAYS)
    case.read_all()
    case.read(ADDR_WT_SETS)
    case.command(OP_CORE_PHASE, 0)
    check(len(case.model.weight_sets) == 12 and case.model.wt_sets == 12, "weights: twelve sets")
    return case


def case_duplicates():
    # both streams reach antenna 0 at one lag, and on antenna 1 stream 1 is two symbols ahead of stream 0
    lags = (24, 40, 24, 38)
    case = Case("duplicates", Channel(13, standard_paths(lags)))
    configure(case, lags, lambda_k=6)
    case.control(adapt=True)
    case.symbols(2000)
    case.weight_set()
    case.control(adapt=False)
    case.write(ADDR_DELAY[2], 26)
    case.write(ADDR_DELAY[3], 40)
    case.control(adapt=True)
    case.symbols(1600)
    case.weight_set()
    case.read_all()
    for weight_set in case.model.weight_sets:
        flags = weight_set["duplicates"]
        check(any(flags), "duplicates: no duplicate tap")
        for index, (re_part, im_part) in enumerate(weight_set["weights"]):
            column = index % 16
            if flags[column]:
                check(re_part == 0 and im_part == 0, "duplicates: weight of a duplicate tap")
            else:
                check(abs(re_part) < 131071 and abs(im_part) < 131071, "duplicates: saturated weight")
    case.notes.append(f"duplicate columns {[j for j, f in enumerate(case.model.weight_sets[0]['duplicates']) if f]} "
                      f"and {[j for j, f in enumerate(case.model.weight_sets[1]['duplicates']) if f]}")
    return case


def case_lambda():
    lags = (30, 12, 20, 41)
    case = Case("lambda", Channel(14, standard_paths(lags)))
    configure(case, lags, lambda_k=10)
    case.control(adapt=True)
    case.symbols(1500)

    # write in a symbol gap while about 14 updates are still in the chain
    case.idle(100)
    case.write(ADDR_LAMBDA_K, 4)
    case.read(ADDR_LAMBDA_K)
    case.idle(100)
    case.symbols(600)

    # writes half-way between two update slots of continuous traffic
    case.async_symbols(1600)
    slot = case.model.interval
    done = len(case.symbol_words) - case.burst["sent"]
    phase = case.model.phase
    first = (slot - phase) % slot + slot // 2 - 2
    case.at_symbol(done + first)
    case.write(ADDR_LAMBDA_K, 9)
    case.at_symbol(done + first + 7 * slot)
    case.write(ADDR_LAMBDA_K, 2)
    case.at_symbol(done + first + 20 * slot)
    case.write(ADDR_LAMBDA_K, 15)
    case.sync()
    case.idle(32)
    case.read(ADDR_LAMBDA_K)
    case.weight_set()
    case.read_all()
    codes = []
    for event in events(case, "update"):
        if not codes or codes[-1] != event[2]:
            codes.append(event[2])
    check(codes == [10, 4, 9, 4, 10], f"lambda codes {codes}")
    return case


def case_gaps():
    lags = (100, 12, 20, 41)
    case = Case("gaps", Channel(15, standard_paths(lags)))

    # register reset values, masks and clamps
    case.read_all()
    case.read(0x048)
    case.read(0xFFC)
    case.write(ADDR_ID, 0)
    case.write(ADDR_BEST_LAG[1], 0x1FF)
    case.write(ADDR_UPDATES, 7)
    case.write(0x800, 0xFFFFFFFF)
    case.write(ADDR_LAMBDA_K, 2)
    case.read(ADDR_LAMBDA_K)
    case.write(ADDR_LAMBDA_K, 13)
    case.read(ADDR_LAMBDA_K)
    case.write(ADDR_DWELL_LEN, 5)
    case.read(ADDR_DWELL_LEN)
    case.write(ADDR_DELAY[3], 500)
    case.read(ADDR_DELAY[3])
    case.write(ADDR_REF_SCALE, 0xFFFFFFC5)
    case.read(ADDR_REF_SCALE)
    case.write(ADDR_INIT_DIAG, 0xFFFC0123)
    case.read(ADDR_INIT_DIAG)
    case.write(ADDR_HYSTERESIS, 0xFFFFFE07)
    case.read(ADDR_HYSTERESIS)
    case.read_all()

    configure(case, lags, lambda_k=8)
    case.write(ADDR_REF_SCALE, 40)
    case.write(ADDR_INIT_DIAG, 1000)
    case.control(adapt=True)
    case.write(ADDR_DELAY[0], 7)
    case.read(ADDR_DELAY[0])

    # first update needs a count of 104, so it goes out at the first slot at or above it
    slot = case.model.interval
    first = -(-104 // slot) * slot
    case.symbols(first - 30, gap_percent=30)
    case.read(ADDR_UPDATES)
    case.symbols(29, gap_percent=30)
    case.read(ADDR_UPDATES)
    case.symbols(1)
    case.idle(16)
    case.read(ADDR_UPDATES)
    check(case.model.updates == 1, f"gaps: first update at count {first}")
    case.symbols(2000, gap_percent=40)
    case.weight_set(gap_percent=25)

    # a long pause sends no update
    case.read(ADDR_UPDATES)
    case.idle(10000)
    case.read(ADDR_UPDATES)
    case.symbols(1, gap_percent=0)
    case.symbols(800, gap_percent=60)
    case.weight_set()
    case.read_all()
    return case


def case_moves():
    lags = (30, 12, 20, 41)
    paths = standard_paths(lags)
    case = Case("moves", Channel(16, paths))
    dwell = 64
    configure(case, (70, 90, 20, 41), lambda_k=6, dwell=dwell, hysteresis=2)
    case.control(adapt=True, search=True)

    # first sweep: entries 0 and 1 are far off and move to lags 30 and 12, which is accepted
    case.symbols(3000)
    case.weight_set()
    case.symbols_until("move", 20000)
    check(events(case, "move")[-1][5], "moves: the first move must be accepted")
    case.idle(40)
    for address in ADDR_BEST_LAG:
        case.read(address)

    # the rebuild takes about 4,400 cycles, so its outcome is read late in the freeze
    case.random_symbols(8000)
    case.idle(40)
    case.read(ADDR_STATUS, ~TIMED_STATUS)
    case.read(ADDR_MOVES)
    case.read(ADDR_DELAY[0])
    case.read(ADDR_DELAY[1])
    case.random_symbols(192)
    check(not case.model.frozen, "moves: the freeze must have ended")

    # resume: the first update after the freeze needs a count of 45, so the first slot below it is skipped
    slot = case.model.interval
    case.symbols(slot + 1)
    case.idle(16)
    case.read(ADDR_UPDATES)
    case.symbols(slot)
    case.idle(16)
    case.read(ADDR_UPDATES)
    case.read_all()

    # second sweep: ghost paths during the dwells of entries 0 and 1 pull their best lags away,
    # and the rebuild with those lags is rejected
    sweep_start = case.channel.time + (512 - case.model.count) - 1
    for entry, ghost_lag in ((0, 64), (1, 90)):
        main = paths[2 * entry]
        start = sweep_start + 32 * dwell * entry
        paths.append(Path(main.antenna, main.stream, ghost_lag, 1.8 * main.gain, start, start + 32 * dwell))
    case.symbols(1500)
    case.weight_set()
    case.symbols_until("move", 20000)
    move = events(case, "move")[-1]
    check(not move[5] and move[2][:2] == (64, 90), f"moves: the second move must be rejected, {move}")
    case.random_symbols(8192)
    case.symbols(200)
    case.idle(16)
    case.read_all()
    case.symbols(1500)
    case.weight_set()
    case.read_all()
    for event in events(case, "move"):
        case.notes.append(f"move at {event[1]} to {event[2]}: live {event[3]}, replay {event[4]}, "
                          f"{'accepted' if event[5] else 'rejected'}")
    return case


def case_search():
    # With 16-symbol dwells every lag block of an entry correlates the same 16 symbol times, so the 32 blocks
    # tie and the best lag lies in block 0. Lags 8 to 12 of entry 0 tie and lag 7 is one below them, so lag 8
    # wins only if the tie goes to the smaller lag and each of these metrics is exact.
    values = {}
    for time in range(499, 519):
        values[(0, time)] = (100, 0)
    values[(0, 519)] = (99, 0)
    for time in range(1020, 1036):
        values[(1, time)] = (0, -90)
    for time in range(1522, 1538):
        values[(0, time)] = (60, 20)
    for time in range(2032, 2048):
        values[(1, time)] = (-2048, 0)
    case = Case("search", Pattern(values, ((1, 1), (-2, 1))))
    case.write(ADDR_DWELL_LEN, 16)
    case.control(search=True)
    case.symbols_until("sweep_end", 4000)
    case.control(search=False)
    case.idle(40)
    for address in ADDR_BEST_LAG:
        case.read(address)
    case.read(ADDR_STATUS)
    sweep = events(case, "sweep_end")[-1]
    check(sweep[2] == (8, 3, 13, 15), f"search: best lags {sweep[2]}")

    # a window move that wins by less than one replay energy
    case.channel = Channel(21, standard_paths((30, 12, 20, 41)))
    configure(case, (30, 15, 20, 41), lambda_k=6, dwell=16)
    case.control(adapt=True)
    case.symbols(600)
    if (case.model.phase + 16 * DWELLS) % case.model.interval == 0:
        case.symbols(1)
    case.control(search=True)
    case.symbols(16 * DWELLS - 1)

    # INIT_DIAG, written before the sweep's last symbol, sets the replay's fresh factor. The first value is
    # taken at which the rebuild's sum is below the live sum by a quarter to three quarters of the 32nd replay
    # energy. Each trial replays 64 updates, so the scan starts at the value that it last found.
    for delta in range(2676, 8192):
        trial = copy.deepcopy(case)
        trial.write(ADDR_INIT_DIAG, delta)
        trial.symbols_until("move", 1)
        move = events(trial, "move")[-1]
        replayed = trial.model.replay_energies[ENERGY_WINDOW - 1]
        if replayed < 4 * (move[3] - move[4]) < 3 * replayed:
            break
    else:
        raise ModelError("search: no narrow rebuild")
    case = trial
    check(move[5] and move[2] == (30, 12, 20, 41), f"search: move {move}")
    case.notes.append(f"best lags {sweep[2]}; move with INIT_DIAG {delta}: live {move[3]}, replay {move[4]}, "
                      f"32nd replay energy {replayed}")
    case.random_symbols(8000)
    case.idle(40)
    case.read(ADDR_STATUS, ~TIMED_STATUS)
    case.read(ADDR_MOVES)
    case.read(ADDR_DELAY[1])
    case.random_symbols(192)
    case.symbols(300)
    case.weight_set()
    case.read_all()
    return case


def slot_gaps(case, gaps):
    """Follows two slot symbols with each gap of idle cycles, the second slot symbol at the other cycle parity.

    The builder can wait one cycle for the chain parity, so every gap is tried at both parities. A slot symbol
    comes interval + gap cycles after the one before, and splitting the symbols between them adds one idle
    cycle where the gap is even."""
    for gap in gaps:
        for second in (False, True):
            split = second and gap % 2 == 0
            sent = 0
            while True:
                case.feed(1)
                sent += 1
                if split and sent == case.model.interval // 2:
                    case.command(OP_SYMBOLS, 0, sent)
                    sent = 0
                    split = False
                if case.model.phase == 0:
                    break
            case.command(OP_SYMBOLS, 0, sent)
            if gap > 1:
                case.idle(gap - 1)


def slot_parities(case, first):
    return {event[1] % 2 for event in events(case, "update")[first:]}


def case_small_delays():
    # A symbol is written as one half of its word. The builder reads tap m of entry e at position n - D(e) - m
    # and both desired values at n, so at delay 0, and for the desired values at any delay, it can ask for the
    # even half of the word into which symbol n + 1 is being written. (0, 1, 2, 3) puts delay 0 on antenna 0
    # and delay 1 on antenna 1, and (1, 0, 3, 2) the other way round. Between them every lag from 0 to 6 is
    # read on both antennas, and entries 2 and 3 keep two taps each that are not duplicates.
    # Slot symbols have odd positions from reset. The sweep below starts at an odd symbol time and ends on an
    # even one, so after the freeze they have even positions, where n and n + 1 share a word. Each set of
    # delays runs at both parities.
    # The cycle in which the builder reads an element is not visible at the pins, so slot symbols are followed
    # by 1 to 44 idle cycles, the whole update interval, and the write of n + 1 meets every read.
    lags = (0, 1, 2, 3)
    swapped = (1, 0, 3, 2)
    case = Case("small_delays", Channel(22, standard_paths(lags)))
    sweep_gaps = list(range(1, case.model.interval + 1))
    configure(case, lags, lambda_k=6, dwell=64, hysteresis=0)
    case.control(adapt=True)

    # odd slot positions, delays (0, 1, 2, 3)
    case.symbols(900)
    case.weight_set()
    slot_gaps(case, sweep_gaps)
    case.weight_set(gap_percent=30)
    check(slot_parities(case, 0) == {1}, "small_delays: slots from reset must be odd")

    # odd slot positions, delays (1, 0, 3, 2), and a sweep that starts at an odd symbol time and moves every
    # entry back to its lag
    case.control(adapt=False)
    for entry, delay in enumerate(swapped):
        case.write(ADDR_DELAY[entry], delay)
    first = len(events(case, "update"))
    if case.model.symbols % 2 == 0:
        case.symbols(1)
    case.control(adapt=True, search=True)
    case.symbols(300)
    case.weight_set()
    case.symbols(200, gap_percent=30)
    case.symbols_until("move", 10000)
    check(slot_parities(case, first) == {1}, "small_delays: slots before the move must be odd")
    move = events(case, "move")[-1]
    check(events(case, "sweep_end")[-1][2] == lags, f"small_delays: best lags {events(case, 'sweep_end')[-1][2]}")
    check(move[1] % 2 == 0 and move[5] and move[2] == lags, f"small_delays: move {move}")
    case.notes.append(f"move at {move[1]} to {move[2]}: live {move[3]}, replay {move[4]}")
    case.control(search=False)
    case.random_symbols(8000)
    case.idle(40)
    case.read(ADDR_STATUS, ~TIMED_STATUS)
    case.read(ADDR_MOVES)
    for address in ADDR_DELAY:
        case.read(address)
    case.random_symbols(FREEZE - 8000)
    check(not case.model.frozen, "small_delays: the freeze must have ended")

    # even slot positions, delays (0, 1, 2, 3)
    first = len(events(case, "update"))
    case.symbols(300)
    for _ in range(3):
        case.weight_set()
        case.symbols(300)
    slot_gaps(case, sweep_gaps)
    case.weight_set(gap_percent=30)
    check(slot_parities(case, first) == {0}, "small_delays: slots after the freeze must be even")

    # even slot positions, delays (1, 0, 3, 2)
    case.control(adapt=False)
    for entry, delay in enumerate(swapped):
        case.write(ADDR_DELAY[entry], delay)
    case.control(adapt=True)
    case.symbols(1200)
    case.weight_set()
    slot_gaps(case, sweep_gaps)
    case.symbols(600, gap_percent=40)
    case.weight_set(gap_percent=30)
    check(slot_parities(case, first) == {0}, "small_delays: slots after the freeze must be even")
    case.read_all()
    return case


def case_reset_axi():
    lags = (30, 12, 20, 41)
    case = Case("reset_axi", Channel(17, standard_paths(lags)))
    case.write(ADDR_HYSTERESIS, 9)
    case.command(OP_RESET_MATRIX)
    case.model.core_reset()
    case.read_all()
    configure(case, lags)
    case.control(adapt=True)
    case.symbols(1200)
    case.weight_set()

    # an AXI reset alone keeps the weight-set status
    case.command(OP_AXI_RESET, 0, 4)
    case.read(ADDR_STATUS)
    case.read(ADDR_WT_SETS)
    check(case.model.wt_done and case.model.wt_sets == 1, "reset_axi: one set")
    return case


def case_reset_traffic():
    lags = (30, 12, 20, 41)
    case = Case("reset_traffic", Channel(18, standard_paths(lags)))
    configure(case, lags, lambda_k=7)
    case.control(adapt=True, search=True)
    case.symbols(1500)

    # AXI reset alone in mid-traffic and in the middle of a write: adaptation goes on
    case.async_symbols(1200)
    case.at_symbol(300)
    case.command(OP_RESET_IN_WRITE, (RESET_AXI << 20) | ADDR_HYSTERESIS, case.model.read(ADDR_HYSTERESIS), 3)
    case.at_symbol(700)
    case.command(OP_AXI_RESET, 0, 4)
    case.read(ADDR_HYSTERESIS)
    case.sync()
    case.idle(32)
    case.read_all()
    case.weight_set()

    # core reset alone in mid-traffic and in the middle of a write
    case.command(OP_RANDOM_ASYNC, 0, 6)
    case.command(OP_RESET_IN_WRITE, (RESET_CORE << 20) | ADDR_REF_SCALE, 32, 2)
    case.model.core_reset()
    case.read_all()
    case.read(ADDR_WT_SETS)
    configure(case, lags, lambda_k=9)
    case.control(adapt=True)
    case.symbols(1300)
    case.weight_set()

    # both resets together
    case.command(OP_RANDOM_ASYNC, 0, 6)
    case.command(OP_RESET_IN_WRITE, ((RESET_CORE | RESET_AXI) << 20) | ADDR_INIT_DIAG, 256, 5)
    case.model.core_reset()
    case.read_all()
    case.read(ADDR_WT_SETS)
    configure(case, lags, lambda_k=8)
    case.control(adapt=True)
    case.symbols(1300)
    case.weight_set()
    case.read_all()

    # Core resets that meet a set in the buffer: held at weight 9, or with its last weight taken at clk edge 2
    # of the reset, the east zone's reset edge, or at edge 1. Only the set taken at edge 1 is counted, which a
    # read aimed into the reset shows.
    for kind, role, hold in ((RESET_HELD, EDGE_SETS, 9), (RESET_LAST_EDGE_2, EDGE_STATUS, 31),
                             (RESET_LAST_EDGE_1, EDGE_STATUS, 31)):
        if kind != RESET_HELD:
            configure(case, lags, lambda_k=8)
            case.control(adapt=True)
            case.symbols(200)
        case.ready(READY_HOLD, 100, hold)
        case.request_weights()
        case.symbols_until("set_done", 2000)
        case.reset_in_set(kind, role, 2)
        case.ready(READY_ALWAYS)
        case.read(ADDR_STATUS)
        case.read(ADDR_WT_SETS)

    # The last reset rose at the other parity of axi_clk than the first reset of a run, so the core domain now
    # runs at phase 1, and the set ends of the weights run are taken again there.
    configure(case, lags, lambda_k=8)
    case.control(adapt=True)
    case.symbols(200)
    case.command(OP_CORE_PHASE, 1)
    for percent, edge in ((100, (EDGE_STATUS, -2)), (60, (EDGE_STATUS, -1)), (100, (EDGE_STATUS, 0)),
                          (85, (EDGE_STATUS, 1)), (100, (EDGE_STATUS, 2)), (70, (EDGE_STATUS, 3)),
                          (100, (EDGE_CLEAR, -1)), (50, (EDGE_CLEAR, 0)), (100, (EDGE_CLEAR, 1)),
                          (90, (EDGE_CLEAR, 2))):
        case.ready(READY_HOLD, percent)
        case.weight_set(edge=edge)
    case.ready(READY_ALWAYS)
    case.read(ADDR_WT_SETS)
    check(case.model.wt_sets == 10, "reset_traffic: ten sets at the other phase")

    # Core resets that meet a set before its first weight is taken: offered and held at weight 0, 300 cycles
    # after the last flush slot while the buffer is being filled, and six slots into the flush. No weight of
    # the last two is offered, and none of the three sets is counted.
    case.ready(READY_HOLD, 100, 0)
    case.request_weights()
    case.symbols_until("set_done", 2000)
    case.reset_in_set(RESET_HELD, EDGE_SETS, 2)
    case.ready(READY_ALWAYS)
    configure(case, lags, lambda_k=8)
    case.control(adapt=True)
    case.symbols(200)
    case.request_weights()
    case.symbols_until("set_done", 2000)
    case.idle(300)
    case.reset_in_set(RESET_FILLING, EDGE_STATUS, 2)
    configure(case, lags, lambda_k=8)
    case.control(adapt=True)
    case.symbols(200)
    case.request_weights()
    case.symbols_until("set_start", 2000)
    case.symbols(5 * case.model.interval)
    case.read(ADDR_STATUS, STATUS_FLUSHING | STATUS_WT_PENDING)
    case.reset_in_set(RESET_IN_FLUSH, EDGE_SETS, 2)
    case.read(ADDR_STATUS)
    case.read(ADDR_WT_SETS)

    # the buffer takes the next set as usual
    configure(case, lags, lambda_k=8)
    case.control(adapt=True)
    case.symbols(200)
    case.weight_set()
    case.read(ADDR_WT_SETS)
    check(case.model.wt_sets == 1, "reset_traffic: one set after the reset in the flush")
    return case


def case_axi_edges():
    lags = (30, 12, 20, 41)
    paths = standard_paths(lags)
    case = Case("axi_edges", Channel(19, paths))

    # byte strobes on registers at their reset values, with W ahead of AW (lead > 0) or behind it
    strobe_writes = (
        (ADDR_DWELL_LEN, 0x00000000, 0b0010, 0),
        (ADDR_DWELL_LEN, 0x00000305, 0b0001, 2),
        (ADDR_DWELL_LEN, 0x00000340, 0b0010, -3),
        (ADDR_LAMBDA_K, 0x00000F0F, 0b0010, 1),
        (ADDR_LAMBDA_K, 0xFFFFFF02, 0b0001, 5),
        (ADDR_INIT_DIAG, 0x00030000, 0b0100, 0),
        (ADDR_INIT_DIAG, 0xFFFFFFFF, 0b1000, 1),
        (ADDR_HYSTERESIS, 0x00000155, 0b0010, -1),
        (ADDR_REF_SCALE, 0xFFFFFF05, 0b0001, 3),
        (ADDR_REF_SCALE, 0x0000003F, 0b0000, 2),
        (ADDR_DELAY[0], 0x000000C0, 0b0001, 0),
        (ADDR_DELAY[0], 0x00000101, 0b0010, 3),
        (ADDR_DELAY[1], 0x0000012C, 0b0011, -2),
        (ADDR_DELAY[1], 0x000001FF, 0b0001, 1),
        (ADDR_CONTROL, CONTROL_ADAPT | CONTROL_SEARCH | CONTROL_FLUSH, 0b1110, 1),
        (ADDR_STATUS, 0xFFFFFFFF, 0b0001, 0),
    )
    for address, data, strobe, lead in strobe_writes:
        case.write_strobe(address, data, strobe, lead)
        case.read(address)
    check(case.model.dwell_len == 784 and case.model.lambda_k == 4 and case.model.init_diag == 0x30100,
          "axi_edges: strobed values")
    check(case.model.delays[:2] == [445, 445] and not case.model.adapt, "axi_edges: strobed delays")
    case.read_all()

    # Sweeps of 16-symbol dwells, with ADAPT off so that no window moves. All dwells of an entry correlate
    # the same 31 received symbols, so during the sweeps the channel is silent but for one path of each entry
    # that passes only that window. Entry 2 is flagged in every sweep and entry 3 in every second one, so each
    # attempt sweep finds the flag of entry 3 from the sweep before it, which a clear in the flag's cycle must
    # remove.
    configure(case, lags, lambda_k=7, dwell=16, hysteresis=2)
    case.write_strobe(ADDR_REF_SCALE, 32, 0b1111, 2)
    case.write_strobe(ADDR_INIT_DIAG, 256, 0b1111, -2)
    first = case.channel.time + 600
    roles = (RACE_CALIBRATE, RACE_CALIBRATE, RACE_CALIBRATE, RACE_CALIBRATE, RACE_CALIBRATE, RACE_ATTEMPT,
             RACE_CALIBRATE, RACE_ATTEMPT, RACE_CALIBRATE, RACE_ATTEMPT, RACE_CALIBRATE)
    sweep_symbols = DWELLS * 16
    race_end = first + len(roles) * sweep_symbols
    for path in paths:
        path.stop = first - 40
    for index in range(len(roles)):
        start = first + index * sweep_symbols
        for entry, lag in enumerate((30, 12, 470, 480 if index % 2 == 0 else 41)):
            main = paths[2 * entry]
            window = start + 512 * entry
            paths.append(Path(main.antenna, main.stream, lag, 2.5 * main.gain, window - 24, window + 24))
    for path in standard_paths(lags):
        path.start = race_end
        paths.append(path)
    case.symbols(600)
    case.control(search=True)
    held = 0
    for role in roles:
        held = case.lag_race(role, held)
    case.command(OP_LAG_RACE, RACE_REPORT)
    sweeps = events(case, "sweep_end")
    for index, sweep in enumerate(sweeps):
        flagged = [entry for entry in range(4) if sweep[2][entry] > LAG_LIMIT]
        check(flagged == ([2, 3] if index % 2 == 0 else [2]), f"axi_edges: sweep {index} best lags {sweep[2]}")
    case.notes.append(f"race sweeps {len(sweeps)}, best lags {sorted(set(sweep[2] for sweep in sweeps))}")

    # a strobe that leaves byte 0 low clears no flag
    case.write_strobe(ADDR_STATUS, 0xFFFFFFFF, 0b1110, 1)
    case.read(ADDR_STATUS)
    case.write_strobe(ADDR_STATUS, STATUS_LAG_RANGE, 0b0001, -1)
    case.read(ADDR_STATUS)

    # FLUSH while ADAPT is 0: the other fields are written, and no set follows
    case.write(ADDR_CONTROL, CONTROL_SEARCH | CONTROL_FLUSH)
    case.read(ADDR_CONTROL)
    case.write(ADDR_CONTROL, CONTROL_FLUSH)
    case.read(ADDR_CONTROL)
    case.symbols(300)
    case.read(ADDR_STATUS)

    # adaptation and a first set
    case.control(adapt=True)
    case.command(OP_LATENCY, 1)
    case.symbols(1200)
    case.weight_set()
    case.write_strobe(ADDR_DELAY[2], 0x000001FF, 0b0011, 1)
    case.read(ADDR_DELAY[2])

    # one write that clears ADAPT and requests a set: ADAPT takes effect first, so the request is ignored
    case.idle(16)
    case.write(ADDR_CONTROL, CONTROL_FLUSH)
    case.read(ADDR_CONTROL)
    case.symbols(400)
    case.read(ADDR_STATUS)
    case.read(ADDR_UPDATES)

    # One write that sets ADAPT and requests a set while the chain still holds the last live update, so that
    # its INIT waits for the empty chain and the slots until then are skipped. The set then takes the first
    # slot after the INIT and flushes the fresh factor, whose desired columns are 0. With symbols in every
    # cycle the update of slot n has sent its last element about 46 cycles after symbol n, so the INIT falls
    # between the slots 660 and 704 symbols after n, and the model takes the write between them.
    case.control(adapt=True)
    case.symbols(400)
    slot = case.model.interval

    # a read and an even idle ahead of the burst, as ahead of every other set, so that its slot symbols
    # meet the chain parity as theirs do and the set latency compares
    case.read(ADDR_UPDATES)
    case.idle(16)
    case.async_symbols(1600)
    last = slot - case.model.phase
    case.at_symbol(last + 1)
    check(events(case, "update")[-1][1] == case.channel.time - 2, "axi_edges: no update at the last slot")
    case.write(ADDR_CONTROL, 0)
    updates = case.model.updates
    case.command(OP_WRITE_STROBE, ADDR_CONTROL | 0b0001 << 12 | 3 << 16, CONTROL_ADAPT | CONTROL_FLUSH)
    case.at_symbol(last + 682)
    case.model.write(ADDR_CONTROL, CONTROL_ADAPT | CONTROL_FLUSH)
    case.sync()
    case.idle(32)
    case.wait_sets()
    case.read(ADDR_CONTROL)
    case.read(ADDR_STATUS)
    start = events(case, "set_start")[-1][1]
    check(start == case.channel.time - 1600 + last + 704 - 1, f"axi_edges: set at {start}")
    check(events(case, "set_done")[-1][1] > start, "axi_edges: the set must end in the burst")
    fresh = case.model.weight_sets[-1]
    check(all(weight == (0, 0) for weight in fresh["weights"]), "axi_edges: the set after INIT must be zero")
    check(any(weight != (0, 0) for weight in case.model.weight_sets[0]["weights"]), "axi_edges: first set is zero")
    case.notes.append(f"set from burst symbol {last + 704}, 704 symbols after the last live update, "
                      f"{case.model.updates - updates} updates after it")

    # adaptation resumes from the fresh factor
    case.symbols(1200)
    case.weight_set()
    case.read_all()
    check(len(case.model.weight_sets) == 3, "axi_edges: three sets")
    return case


CASES = [case_workload, case_weights, case_duplicates, case_lambda, case_gaps, case_moves, case_search,
         case_reset_axi, case_reset_traffic, case_axi_edges, case_small_delays]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=str(OUTPUT))
    parser.add_argument("cases", nargs="*")
    args = parser.parse_args()
    directory = pathlib.Path(args.out)
    directory.mkdir(parents=True, exist_ok=True)
    for build in CASES:
        name = build.__name__[len("case_"):]
        if args.cases and name not in args.cases:
            continue
        case = build()
        case.write_files(directory)
        print(f"{case.name}: {len(case.commands)} commands, {len(case.symbol_words)} symbols, "
              f"{len(case.model.weight_sets)} weight sets, {case.model.updates} updates since the last reset")
        for note in case.notes:
            print(f"  {note}")


if __name__ == "__main__":
    main()
