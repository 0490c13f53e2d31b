import math
import re
from pathlib import Path

import numpy as np

ANTENNAS = 8
BODY = 4096
WINDOW = 1024
MIN_CP = 128
LANDING_LIMIT = MIN_CP - 1
GROUPS = 341
FIRST_PRB_GROUP = 34
PRBS = 273
TABLE_BEATS = 137
DEFAULT_RESET_INDEX = 12

# Beats between a symbol's body sample 4095 and the latest end of its
# classification and table readout. The model works in samples, so a core
# reset inside this span, or a release decided while the blocker flags may
# still change, has no single answer and is refused.
CLASSIFY_SPAN = 1400
TABLE_SPAN = 2000


def fft_width(root=None):
    root = Path(root) if root else Path(__file__).resolve().parent.parent
    text = (root / "rtl" / "pipit_pkg.sv").read_text()
    found = re.search(r"localparam\s+int\s+FFT_WIDTH\s*=\s*(\d+)\s*;", text)
    if not found:
        raise RuntimeError("FFT_WIDTH not found in rtl/pipit_pkg.sv")
    return int(found.group(1))


# register set

REGISTERS = {
    0x010: ("ATTACK_THRESHOLD", 0x7000, 0xFFFF),
    0x011: ("RELEASE_THRESHOLD", 0x2000, 0xFFFF),
    0x012: ("ATTACK_COUNT", 0x0004, 0xFFFF),
    0x013: ("ATTACK_WINDOW", 0x0400, 0xFFFF),
    0x014: ("RELEASE_QUIET", 0xFFFF, 0xFFFF),
    0x015: ("STEPS", 0x0C12, 0x0FFF),
    0x016: ("LANDING", 0x0020, 0x00FF),
    0x017: ("MIN_LEAD", 0x0040, 0x0FFF),
    0x018: ("ANTENNA_ENABLE", 0x00FF, 0x00FF),
    0x019: ("FFT_SCALE", 0x03FF, 0x03FF),
    0x01A: ("CLASSIFY", 0x3F34, 0x3FFF),
    0x01B: ("EXPONENT", 0x0210, 0x1F3F),
}
for _index in range(16):
    REGISTERS[0x020 + _index] = (f"GAIN_TABLE{_index}", 0x0400, 0x0FFF)
ADDRESS = {name: address for address, (name, _, _) in REGISTERS.items()}
COMMIT_ADDRESS = 0x001


class Config:
    def __init__(self, values=None):
        self.values = {address: reset for address, (_, reset, _) in REGISTERS.items()}
        if values:
            self.values.update(values)

    @classmethod
    def from_writes(cls, writes):
        config = cls()
        config.apply(writes)
        return config

    def apply(self, writes):
        for address, data in writes:
            if address in REGISTERS:
                self.values[address] = data & REGISTERS[address][2]

    def copy(self):
        return Config(dict(self.values))

    def reg(self, name):
        return self.values[ADDRESS[name]]

    @property
    def attack_threshold(self):
        return self.reg("ATTACK_THRESHOLD")

    @property
    def release_threshold(self):
        return self.reg("RELEASE_THRESHOLD")

    @property
    def attack_count(self):
        return max(1, self.reg("ATTACK_COUNT"))

    @property
    def attack_window(self):
        return self.reg("ATTACK_WINDOW")

    @property
    def release_quiet(self):
        return self.reg("RELEASE_QUIET")

    @property
    def attack_step(self):
        return self.reg("STEPS") & 0xF

    @property
    def release_step(self):
        return (self.reg("STEPS") >> 4) & 0xF

    @property
    def reset_index(self):
        return (self.reg("STEPS") >> 8) & 0xF

    @property
    def landing_sample(self):
        return min(self.reg("LANDING") & 0xFF, LANDING_LIMIT)

    @property
    def min_lead(self):
        return max(1, self.reg("MIN_LEAD"))

    @property
    def antenna_enable(self):
        return self.reg("ANTENNA_ENABLE")

    @property
    def fft_scale(self):
        return self.reg("FFT_SCALE")

    @property
    def jam_delta(self):
        return self.reg("CLASSIFY") & 0xF

    @property
    def hist_shift(self):
        return (self.reg("CLASSIFY") >> 4) & 0xF

    @property
    def block_level(self):
        return (self.reg("CLASSIFY") >> 8) & 0x3F

    @property
    def exp_base(self):
        return self.reg("EXPONENT") & 0x3F

    @property
    def jam_boost(self):
        return (self.reg("EXPONENT") >> 8) & 0xF

    @property
    def sum_view(self):
        return (self.reg("EXPONENT") >> 12) & 1

    @property
    def gain_table(self):
        return [self.values[0x020 + index] for index in range(16)]


# fixed-point helpers

def sat(value, bits):
    return np.clip(value, -(1 << (bits - 1)), (1 << (bits - 1)) - 1)


def rshift(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def bitrev10(value):
    value = np.asarray(value, dtype=np.int64)
    result = np.zeros_like(value)
    for bit in range(10):
        result |= ((value >> bit) & 1) << (9 - bit)
    return result


def compensate(samples, factors):
    return sat(rshift(samples * factors, 10), 16)


def feed_round(samples, width):
    return sat(rshift(samples, 17 - width), width - 1)


# transform

TWIDDLE_RE = np.array([round(16384 * math.cos(2 * math.pi * e / 1024)) for e in range(1024)], dtype=np.int64)
TWIDDLE_IM = np.array([round(-16384 * math.sin(2 * math.pi * e / 1024)) for e in range(1024)], dtype=np.int64)
TWIDDLE_ORDER = (0, 2, 1, 3)


def _scale(value, halve, width):
    if halve:
        return sat(rshift(value, 1), width)
    return sat(value, width)


def _butterfly(a_re, a_im, b_re, b_im, halve, width):
    return (_scale(a_re + b_re, halve, width), _scale(a_im + b_im, halve, width),
            _scale(a_re - b_re, halve, width), _scale(a_im - b_im, halve, width))


def fft_fixed(x_re, x_im, scale, width):
    """Frames of shape (batch, 1024); returns position-ordered outputs."""
    re_part = np.array(x_re, dtype=np.int64).reshape(-1, 1024).copy()
    im_part = np.array(x_im, dtype=np.int64).reshape(-1, 1024).copy()
    batch = re_part.shape[0]
    for pair in range(5):
        size = 1024 >> (2 * pair)
        quarter = size // 4

        # first butterfly
        halve = (scale >> (2 * pair)) & 1
        r = re_part.reshape(batch, -1, 2, size // 2)
        i = im_part.reshape(batch, -1, 2, size // 2)
        s_re, s_im, d_re, d_im = _butterfly(r[:, :, 0], i[:, :, 0], r[:, :, 1], i[:, :, 1], halve, width)
        re_part = np.stack([s_re, d_re], axis=2).reshape(batch, 1024)
        im_part = np.stack([s_im, d_im], axis=2).reshape(batch, 1024)

        # second butterfly, -j on the upper half
        halve = (scale >> (2 * pair + 1)) & 1
        r = re_part.reshape(batch, -1, 2, 2, quarter).copy()
        i = im_part.reshape(batch, -1, 2, 2, quarter).copy()
        b_re = r[:, :, :, 1].copy()
        b_im = i[:, :, :, 1].copy()
        rotated_re = b_im[:, :, 1].copy()
        rotated_im = sat(-b_re[:, :, 1], width)
        b_re[:, :, 1] = rotated_re
        b_im[:, :, 1] = rotated_im
        s_re, s_im, d_re, d_im = _butterfly(r[:, :, :, 0], i[:, :, :, 0], b_re, b_im, halve, width)
        re_part = np.stack([s_re, d_re], axis=3).reshape(batch, 1024)
        im_part = np.stack([s_im, d_im], axis=3).reshape(batch, 1024)

        # twiddle
        if pair < 4:
            exponent = (np.arange(quarter)[None, :] * np.array(TWIDDLE_ORDER)[:, None]) * (4 ** pair)
            w_re = TWIDDLE_RE[exponent]
            w_im = TWIDDLE_IM[exponent]
            r = re_part.reshape(batch, -1, 4, quarter)
            i = im_part.reshape(batch, -1, 4, quarter)
            new_re = sat(rshift(r * w_re - i * w_im, 14), width)
            new_im = sat(rshift(r * w_im + i * w_re, 14), width)
            re_part = new_re.reshape(batch, 1024)
            im_part = new_im.reshape(batch, 1024)
    return re_part, im_part


# 16-bit float

def bit_length(value):
    value = np.asarray(value, dtype=np.int64)
    length = np.zeros_like(value)
    rest = value.copy()
    for shift in (32, 16, 8, 4, 2, 1):
        high = rest >= (1 << shift)
        length += high * shift
        rest = np.where(high, rest >> shift, rest)
    return length + (rest > 0)


def to_float(value):
    value = np.asarray(value, dtype=np.int64)
    exponent = bit_length(value)
    shift = exponent - 11
    mantissa = np.where(shift >= 0, value >> np.maximum(shift, 0), value << np.maximum(-shift, 0)) & 1023
    return np.where(value == 0, 0, (exponent << 10) | mantissa).astype(np.int64)


def float_value(code):
    code = np.asarray(code, dtype=np.int64)
    exponent = code >> 10
    full = 1024 + (code & 1023)
    shift = exponent - 11
    value = np.where(shift >= 0, full << np.maximum(shift, 0), full >> np.maximum(-shift, 0))
    return np.where(code == 0, 0, value).astype(np.int64)


def float_add(code_a, code_b):
    return to_float(float_value(code_a) + float_value(code_b))


def bin_power_codes(out_re, out_im, scale):
    shift = 2 * bin(scale & 0x3FF).count("1")
    code = to_float(out_re * out_re + out_im * out_im)
    return np.where(code == 0, 0, code + (shift << 10))


# group map

def signed_bin(b):
    b = np.asarray(b)
    return np.where(b < 512, b, b - 1024)


def group_of_bin(b):
    k = signed_bin(b)
    return np.where(np.asarray(b) == 512, -1, (k + 511) // 3)


POSITION_BIN = bitrev10(np.arange(1024))
POSITION_GROUP = group_of_bin(POSITION_BIN)
GROUP_POSITIONS = np.array([np.sort(np.nonzero(POSITION_GROUP == g)[0]) for g in range(GROUPS)])


def group_sums(power_codes):
    """power_codes: (antennas, 4 windows, 1024 positions) -> (341, antennas)."""
    antennas = power_codes.shape[0]
    sums = np.zeros((GROUPS, antennas), dtype=np.int64)
    for window in range(power_codes.shape[1]):
        for lane in range(3):
            sums = float_add(sums, power_codes[:, window, GROUP_POSITIONS[:, lane]].T)
    return sums


# classification

def classify(sums, history, history_valid, config):
    code = sums.astype(np.int64)
    level = code >> 10
    prb = np.arange(FIRST_PRB_GROUP, FIRST_PRB_GROUP + PRBS)
    neighbour = np.maximum(code[prb - 1], code[prb + 1]) >> 10
    jammer = level[prb] >= neighbour + config.jam_delta
    if history_valid:
        jammer |= level[prb] >= (history[prb] >> 10) + config.jam_delta
    guard = np.r_[0:FIRST_PRB_GROUP, FIRST_PRB_GROUP + PRBS:GROUPS]
    blocker_bits = np.any(level[guard] >= config.block_level, axis=0)
    blockers = int(sum(int(bit) << a for a, bit in enumerate(blocker_bits)))
    exponents = np.clip((level[prb] + 1) // 2 + jammer * config.jam_boost - config.exp_base, 0, 15)
    if history_valid:
        new_history = history + ((code - history) >> config.hist_shift)
    else:
        new_history = code.copy()
    return exponents, jammer, blockers, new_history


def table_beats(prb_nibbles, count):
    nibbles = np.vstack([prb_nibbles, np.zeros((1, ANTENNAS), dtype=np.int64)])
    words = np.zeros(nibbles.shape[0], dtype=np.uint64)
    for a in range(ANTENNAS):
        words |= (nibbles[:, a].astype(np.uint64) & np.uint64(15)) << np.uint64(4 * a)
    beats = [int(words[2 * b]) | (int(words[2 * b + 1]) << 32) for b in range(TABLE_BEATS)]
    beats[-1] = (beats[-1] & 0xFFFFFFFF) | ((count & 0xFFFFFFFF) << 32)
    return beats


# gain commands

def gain_command(mask, value, raise_bit, absolute, cp, offset):
    return mask | (value << 8) | (raise_bit << 12) | (absolute << 13) | (cp << 14) | (offset << 16)


def choose_cp(t, offset, min_lead):
    ahead = BODY + offset - t >= min_lead
    if t < BODY:
        return 1 if ahead else 2
    return 0 if ahead else 1


class AmbiguousCase(Exception):
    pass


class Symbol:
    def __init__(self, count, strobe_beat, scale, transformed):
        self.count = count
        self.strobe_beat = strobe_beat
        self.scale = scale
        self.transformed = transformed
        self.abandoned = False
        self.complete_beat = None


class Result:
    pass


class PipitModel:
    def __init__(self, config_writes, mid_writes=(), events=(), width=None):
        self.width = width or fft_width()
        self.config_writes = list(config_writes)
        self.mid_writes = sorted(mid_writes)
        for _, address, _ in self.mid_writes:
            if address != ADDRESS["FFT_SCALE"]:
                raise ValueError("only FFT_SCALE may change in mid-traffic")
        self.events = {}
        for beat, kind, argument in events:
            self.events.setdefault(beat, []).append((kind, argument))

    def _core_reset(self, beat):
        for symbol in self.symbols:
            if symbol.complete_beat is not None and beat - symbol.complete_beat < TABLE_SPAN:
                raise AmbiguousCase(f"core reset at beat {beat} while symbol {symbol.count} may be in flight")
        self.config = Config()
        self.timing_known = False
        self.t = 0
        self.count = 0
        self.current = None
        self.index = [DEFAULT_RESET_INDEX] * ANTENNAS
        self.pending = [None] * ANTENNAS
        self.near = [0] * ANTENNAS
        self.window = [0] * ANTENNAS
        self.quiet = [0] * ANTENNAS
        self.blockers = 0
        self.previous_blockers = 0
        self.unsettled = 0
        self.unsettled_until = -1
        self.absolute_due = True
        self.calibrated = False
        self.history = np.zeros((GROUPS, ANTENNAS), dtype=np.int64)
        self.history_valid = False
        self.classified = {}
        self.symbols = []
        self.holding = False
        self.held = None

    def run(self, din, strobes):
        """din: (beats, 8, 2) int array of I, Q; strobes: (beats,) bool."""
        din = np.asarray(din, dtype=np.int64)
        beats = din.shape[0]
        strobes = [bool(s) for s in strobes]
        magnitude = np.abs(din).max(axis=2).tolist()
        self.din = din
        self.factor = np.zeros((beats, ANTENNAS), dtype=np.int64)
        self.gain_index = np.zeros((beats, ANTENNAS), dtype=np.int64)
        self.commands = []
        self.tables = []
        self.landings = []
        self.late_flags = []
        self.symbol_log = []
        self.symbols = []
        self._core_reset(-TABLE_SPAN)
        self.config = Config.from_writes(self.config_writes)
        mid_queue = list(self.mid_writes)

        for beat in range(beats):
            strobe = strobes[beat]
            cp_start = False

            # symbol timing
            if strobe:
                if self.timing_known:
                    position = self.t + 1
                    if position < BODY and self.current is not None and self.current.transformed:
                        self.current.abandoned = True
                    short = BODY <= position < BODY + MIN_CP
                else:
                    short = False
                while mid_queue and beat >= mid_queue[0][0] + 64:
                    _, address, data = mid_queue.pop(0)
                    self.config.apply([(address, data)])
                self.count = (self.count + 1) & 0xFFFFFFFF
                self.t = 0
                self.timing_known = True
                self.current = Symbol(self.count, beat, self.config.fft_scale, not short)
                self.symbols.append(self.current)
                self._update_blockers(beat)
            elif self.timing_known:
                self.t += 1
                cp_start = self.t == BODY

            # landing
            for a in range(ANTENNAS):
                step = self.pending[a]
                if step is None:
                    continue
                if cp_start and step[0] > 0:
                    step[0] -= 1
                if step[0] == 0 and not strobe and self.t == BODY + step[1]:
                    self.index[a] = step[2]
                    self.pending[a] = None
                    self.near[a] = self.window[a] = self.quiet[a] = 0
                    self.landings.append((beat, a, step[2]))
                    if step[3]:
                        self.calibrated = True

            table = self.config.gain_table
            self.gain_index[beat] = self.index
            self.factor[beat] = [table[i] for i in self.index]

            # detectors
            if self.timing_known:
                if strobe and self.absolute_due:
                    self._issue_absolute(beat)
                else:
                    self._detect(beat, magnitude[beat], strobe)

            if self.current is not None and self.current.transformed and not self.current.abandoned \
                    and self.t == BODY - 1:
                self.current.complete_beat = beat
                self._classify(self.current)

            for kind, argument in self.events.get(beat, []):
                if kind in (1, 3):
                    if mid_queue:
                        raise AmbiguousCase("core reset with a mid-traffic write outstanding")
                    self._core_reset(beat)
                elif kind == 4:
                    self.config = Config.from_writes(self.config_writes)
                elif kind == 6:
                    for symbol in self.symbols:
                        if symbol.complete_beat is not None and beat - symbol.complete_beat < TABLE_SPAN:
                            raise AmbiguousCase(f"exp_ready hold at beat {beat} while symbol {symbol.count} may be in flight")
                    self.holding = True
                elif kind not in (2, 5):
                    raise ValueError(f"unknown event kind {kind}")

        if self.holding:
            raise AmbiguousCase("exp_ready held at the end of the stream")

        result = Result()
        result.dout = compensate(din, self.factor[:, :, None])
        result.commands = self.commands
        result.tables = self.tables
        result.landings = self.landings
        result.late_flags = self.late_flags
        result.gain_index = self.gain_index
        result.symbols = self.symbol_log
        return result

    def _update_blockers(self, beat):
        earlier = self.classified.get(self.count - 2)
        if earlier is None:
            return
        flags, complete_beat = earlier
        if beat - complete_beat < CLASSIFY_SPAN and flags != self.blockers:
            # the flags change somewhere between this strobe and the end of
            # the classification, so only a release decided in between is refused
            self.unsettled = flags ^ self.blockers
            self.unsettled_until = complete_beat + CLASSIFY_SPAN
            self.late_flags.append((self.count - 2, beat, self.unsettled_until))
        self.previous_blockers = self.blockers
        self.blockers = flags

    def _issue_absolute(self, beat):
        config = self.config
        offset = config.landing_sample
        cp = choose_cp(0, offset, config.min_lead)
        for a in range(ANTENNAS):
            self.pending[a] = [cp, offset, config.reset_index, True]
        self.commands.append((beat, gain_command(0xFF, config.reset_index, 0, 1, cp, offset)))
        self.absolute_due = False

    def _detect(self, beat, magnitude, strobe):
        config = self.config
        changed = self.blockers ^ self.previous_blockers if strobe else 0
        if beat <= self.unsettled_until:
            changed |= self.unsettled
        attack_mask = 0
        release_mask = 0
        for a in range(ANTENNAS):
            if self.pending[a] is not None or not (config.antenna_enable >> a) & 1:
                continue
            level = magnitude[a]
            self.near[a] += level > config.attack_threshold
            attack = self.near[a] >= config.attack_count
            if not attack:
                self.window[a] += 1
                if config.attack_window and self.window[a] >= config.attack_window:
                    self.near[a] = 0
                    self.window[a] = 0
            if level > config.release_threshold:
                self.quiet[a] = 0
            else:
                self.quiet[a] = min(self.quiet[a] + 1, 0xFFFF)
            release = not attack and self.quiet[a] >= config.release_quiet and not (self.blockers >> a) & 1
            if (changed >> a) & 1 and not attack and self.quiet[a] >= config.release_quiet:
                raise AmbiguousCase(f"release of antenna {a} at beat {beat} depends on when the blocker flags change")
            if attack and max(0, self.index[a] - config.attack_step) != self.index[a]:
                attack_mask |= 1 << a
            elif attack:
                self.near[a] = 0
                self.window[a] = 0
            elif release and min(15, self.index[a] + config.release_step) != self.index[a]:
                release_mask |= 1 << a
        offset = config.landing_sample
        cp = choose_cp(self.t, offset, config.min_lead)
        if attack_mask:
            self.commands.append((beat, gain_command(attack_mask, config.attack_step, 0, 0, cp, offset)))
            for a in range(ANTENNAS):
                if (attack_mask >> a) & 1:
                    self.pending[a] = [cp, offset, max(0, self.index[a] - config.attack_step), False]
        if release_mask:
            self.commands.append((beat, gain_command(release_mask, config.release_step, 1, 0, cp, offset)))
            for a in range(ANTENNAS):
                if (release_mask >> a) & 1:
                    self.pending[a] = [cp, offset, min(15, self.index[a] + config.release_step), False]

    def symbol_bins(self, symbol):
        first = symbol.strobe_beat
        body = compensate(self.din[first:first + BODY], self.factor[first:first + BODY, :, None])
        fed = feed_round(body, self.width)
        frames_re = fed[:, :, 0].T.reshape(ANTENNAS * 4, WINDOW)
        frames_im = fed[:, :, 1].T.reshape(ANTENNAS * 4, WINDOW)
        out_re, out_im = fft_fixed(frames_re, frames_im, symbol.scale, self.width)
        return out_re.reshape(ANTENNAS, 4, WINDOW), out_im.reshape(ANTENNAS, 4, WINDOW)

    def _classify(self, symbol):
        out_re, out_im = self.symbol_bins(symbol)
        codes = bin_power_codes(out_re, out_im, symbol.scale)
        sums = group_sums(codes)
        exponents, jammer, blockers, history = classify(sums, self.history, self.history_valid, self.config)
        self.history = history
        self.history_valid = True
        self.classified[symbol.count] = (blockers, symbol.complete_beat)
        self.symbol_log.append({
            "count": symbol.count, "strobe_beat": symbol.strobe_beat, "scale": symbol.scale,
            "sums": sums, "exponents": exponents, "jammer": jammer, "blockers": blockers,
        })
        if self.holding:
            # the table waits for exp_ready until the core reset drops it; a
            # second one would be an overrun
            if self.held is not None:
                raise AmbiguousCase(f"symbol {symbol.count} completes while the table of symbol {self.held} waits")
            self.held = symbol.count
            return
        if self.config.sum_view:
            quarter = symbol.count % 4
            nibbles = (sums[FIRST_PRB_GROUP:FIRST_PRB_GROUP + PRBS] >> (4 * quarter)) & 15
        else:
            nibbles = exponents
        self.tables.append((symbol.count, table_beats(nibbles, symbol.count)))
