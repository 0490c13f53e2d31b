#!/usr/bin/env python3
import argparse
import sys
from functools import partial
from pathlib import Path

import numpy as np

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
import pipit_model as pm  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
A = pm.ADDRESS

NR_FIRST_CP = 352
NR_CP = 288
SHORT_CP = 128
LONG_CP = 4400
NEAR_CLIP = 30000
LONG_QUIET = 33000
QUIET_TAIL = LONG_QUIET + 400


def gain_table_writes(step_db=1.0):
    return [(0x020 + i, round(1024 * 10 ** ((12 - i) * step_db / 20))) for i in range(16)]


def steps(attack, release, reset=12):
    return attack | (release << 4) | (reset << 8)


def classify_reg(jam_delta, hist_shift, block_level):
    return jam_delta | (hist_shift << 4) | (block_level << 8)


def exponent_reg(base, boost, sum_view=0):
    return base | (boost << 8) | (sum_view << 12)


# stimulus

class Stream:
    """Beats of eight complex antennas with strobes, laid out as symbols."""

    def __init__(self, pre, symbols):
        self.starts = []
        self.lengths = []
        beat = pre
        for body, cp in symbols:
            self.starts.append(beat)
            self.lengths.append(body)
            beat += body + cp
        self.beats = beat
        self.signal = np.zeros((beat, pm.ANTENNAS), dtype=np.complex128)
        self.strobes = np.zeros(beat, dtype=bool)
        self.strobes[self.starts] = True

    def at(self, symbol, t):
        return self.starts[symbol] + t

    def body(self, symbol):
        return slice(self.starts[symbol], self.starts[symbol] + self.lengths[symbol])

    def cp_after(self, symbol):
        first = self.starts[symbol] + self.lengths[symbol]
        last = self.starts[symbol + 1] if symbol + 1 < len(self.starts) else self.beats
        return slice(first, last)

    def fill_bodies(self, window_source):
        for symbol in range(len(self.starts)):
            windows = [window_source(symbol, w) for w in range(4)]
            body = np.concatenate(windows, axis=0)[:self.lengths[symbol]]
            self.signal[self.body(symbol)] = body

    def fill_prefixes(self, rng, rms):
        """CP samples repeat the tail of the body that follows, as in OFDM."""
        first = self.starts[0]
        self.signal[:first] = noise(rng, first, rms)
        for symbol in range(len(self.starts)):
            gap = self.cp_after(symbol)
            length = gap.stop - gap.start
            if length == 0:
                continue
            following = symbol + 1
            if following < len(self.starts) and self.lengths[following] == pm.BODY:
                tail = self.signal[self.starts[following] + pm.BODY - length:self.starts[following] + pm.BODY]
                self.signal[gap] = tail
            else:
                self.signal[gap] = noise(rng, length, rms)

    def samples(self):
        iq = np.stack([self.signal.real, self.signal.imag], axis=2)
        return np.clip(np.round(iq), -32768, 32767).astype(np.int64)


def noise(rng, length, rms, antennas=pm.ANTENNAS):
    shape = (length, antennas)
    return rms * (rng.standard_normal(shape) + 1j * rng.standard_normal(shape))


def prb_bins(prb):
    return [(-409 + 3 * prb + j) % 1024 for j in range(3)]


def ofdm_window(rng, prb_gain, rms):
    """One 1024-sample window per antenna of random bins shaped per PRB."""
    spectrum = np.zeros((1024, prb_gain.shape[1]), dtype=np.complex128)
    for prb in range(pm.PRBS):
        for b in prb_bins(prb):
            spectrum[b] = prb_gain[prb] * (rng.standard_normal(prb_gain.shape[1])
                                           + 1j * rng.standard_normal(prb_gain.shape[1]))
    x = np.fft.ifft(spectrum, axis=0)
    power = np.mean(np.abs(x) ** 2, axis=0)
    return x * (rms * np.sqrt(2) / np.sqrt(np.maximum(power, 1e-30)))


def tone(b, amplitude, phase=0.0, length=1024):
    n = np.arange(length)
    return amplitude * np.exp(1j * (2 * np.pi * b * n / 1024 + phase))


def clip_burst(rng, length, level=NEAR_CLIP):
    sign_i = rng.choice([-1, 1], size=length)
    sign_q = rng.choice([-1, 1], size=length)
    return sign_i * rng.integers(level, 32768, size=length) + 1j * sign_q * rng.integers(0, level, size=length)


def profile(antenna_db):
    """PRB gains (amplitude) by antenna: a staircase of 6 dB steps and some empty PRBs."""
    prb = np.arange(pm.PRBS)
    gain = 10 ** (-6.0 * np.abs(((prb + 12) // 25) % 20 - 10) / 20)
    gain[(prb % 29) == 13] = 0.0
    return gain[:, None] * 10 ** (np.asarray(antenna_db)[None, :] / 20)


# case writer

def hex_lines(values, digits):
    return "".join(f"{v:0{digits}x}\n" for v in values)


def beat_words(samples):
    unsigned = samples & 0xFFFF
    lines = []
    for beat in unsigned.tolist():
        lines.append("".join(f"{q:04x}{i:04x}" for i, q in reversed(beat)))
    return lines


def write_case(name, stream, config, mid=(), events=(), width=None, blockers=None, exponents=None):
    samples = stream.samples()
    model = pm.PipitModel(config, mid, events, width)
    result = model.run(samples, stream.strobes)

    # releases placed around the blocker flags need the flags to come out as planned
    found = [log["blockers"] for log in result.symbols]
    if blockers is not None and found != blockers:
        raise RuntimeError(f"{name}: blocker flags {[f'{f:02x}' for f in found]}, "
                           f"the case is built for {[f'{f:02x}' for f in blockers]}")

    # planned exponents of some symbols, before the clamp, against their expected tables
    tables = dict(result.tables)
    for count, planned in (exponents or {}).items():
        if count not in tables:
            raise RuntimeError(f"{name}: no table of symbol {count}")
        found = {key: table_nibble(tables[count], *key) for key in planned}
        wrong = {key: value for key, value in found.items() if value != min(planned[key], 15)}
        if wrong:
            raise RuntimeError(f"{name}: table {count} has exponents {wrong} (prb, antenna), "
                               f"the case is built for {({key: planned[key] for key in wrong})} before the clamp")

    folder = CASES / name
    folder.mkdir(parents=True, exist_ok=True)

    din = [f"{int(s)}{word}" for s, word in zip(stream.strobes, beat_words(samples))]
    dout = beat_words(result.dout)
    gcmd = [(beat << 32) | word for beat, word in result.commands]
    exp = [word for _, beats in result.tables for word in beats]
    files = {
        "din.hex": "".join(line + "\n" for line in din),
        "dout.hex": "".join(line + "\n" for line in dout),
        "gcmd.hex": hex_lines(gcmd, 16),
        "exp.hex": hex_lines(exp, 16),
        "config.hex": hex_lines([(address << 16) | data for address, data in config], 8),
        "config_mid.hex": hex_lines([(beat << 32) | (address << 16) | data for beat, address, data in mid], 16),
        "events.hex": hex_lines([(beat << 32) | (kind << 16) | argument for beat, kind, argument in events], 16),
    }
    counts = [len(din), len(dout), len(gcmd), len(result.tables), len(config), len(mid), len(events)]
    files["counts.hex"] = hex_lines(counts, 8)
    for file_name, text in files.items():
        (folder / file_name).write_text(text)
    size = sum((folder / file_name).stat().st_size for file_name in files)
    return result, counts, size


def describe(name, result, counts, size, verbose):
    tables = [count for count, _ in result.tables]
    print(f"{name}: {counts[0]} beats, {counts[2]} commands, tables {tables}, {size / 1e6:.2f} MB")
    for count, strobe_beat, settled_beat in result.late_flags:
        print(f"  flags of symbol {count} may come after the strobe at beat {strobe_beat}, "
              f"up to beat {settled_beat}; BLOCKERS is not in the vectors")
    if not verbose:
        return
    for beat, word in result.commands:
        fields = dict(mask=word & 0xFF, value=(word >> 8) & 15, raise_=(word >> 12) & 1,
                      absolute=(word >> 13) & 1, cp=(word >> 14) & 3, offset=(word >> 16) & 0xFF)
        print(f"  command at beat {beat}: {fields}")
    for log in result.symbols:
        values, frequency = np.unique(log["exponents"], return_counts=True)
        level = log["sums"] >> 10
        guard = np.r_[0:34, 307:341]
        print(f"  symbol {log['count']}: blockers {log['blockers']:02x}, jammers {int(log['jammer'].sum())}, "
              f"exponents {dict(zip(values.tolist(), frequency.tolist()))}")
        print(f"    prb level {level[34:307].min()}..{level[34:307].max()}, guard level by antenna "
              f"{level[guard].max(axis=0).tolist()}")
    print(f"  landings {result.landings[:40]}")


# cases

def traffic_config(**overrides):
    # between clipping bursts and the blocker tone at any FFT width
    block_level = 2 * pm.fft_width() + 8
    values = {
        "ATTACK_THRESHOLD": 0x7000,
        "RELEASE_THRESHOLD": 0x1800,
        "ATTACK_COUNT": 4,
        "ATTACK_WINDOW": 256,
        "RELEASE_QUIET": 1500,
        "STEPS": steps(3, 1),
        "LANDING": 32,
        "MIN_LEAD": 64,
        "ANTENNA_ENABLE": 0xFF,
        "FFT_SCALE": 0x01F,
        "CLASSIFY": classify_reg(4, 2, block_level),
        "EXPONENT": exponent_reg(8, 4),
    }
    values.update(overrides)
    writes = [(A[name], value) for name, value in values.items()]
    return writes + gain_table_writes()


def traffic_stream(seed, pre, symbols, rms=4000.0, jammer=True, blocker=(2, 5), antenna_db=None):
    """Traffic in stream.signal; the blocker tone is returned apart, to be added last."""
    rng = np.random.default_rng(seed)
    stream = Stream(pre, symbols)
    antenna_db = -1.0 * np.arange(pm.ANTENNAS) if antenna_db is None else antenna_db
    gains = profile(antenna_db)
    jammer_bin = prb_bins(100)[1]

    def window(symbol, w):
        x = ofdm_window(rng, gains, rms)
        if jammer:
            x += tone(jammer_bin, 2500)[:, None]
        return x

    stream.fill_bodies(window)
    stream.fill_prefixes(rng, rms / 2)
    blocker_signal = np.zeros_like(stream.signal)
    n = np.arange(stream.beats)
    for a in blocker:
        blocker_signal[:, a] = 1500 * np.exp(1j * (2 * np.pi * 450 * n / 1024 + a))
    return stream, rng, blocker_signal


def jammer_tone_amplitude(exponent, base, boost, width):
    """Amplitude of a bin-centred tone that gives its PRB, flagged as a jammer,
    this exponent before the clamp: floor(log2 A) + W - 5 + JAM_BOOST - EXP_BASE.
    The amplitude is a quarter octave above the step, so that the 3 dB step of
    one attack keeps it in its octave."""
    return 2.0 ** (exponent - width + 5 - boost + base + 0.25)


def table_nibble(beats, prb, antenna):
    return (beats[prb // 2] >> (32 * (prb % 2) + 4 * antenna)) & 15


def loud_tick(stream, beat, antennas, level=12000):
    stream.signal[beat, antennas] = level


def loud_ticks(stream, first, last, antenna, threshold, spacing=1200):
    """I-only and Q-only samples just above the release threshold in turn, and
    samples exactly at it between them. Either component alone would leave a
    quiet gap of twice the spacing."""
    for k, beat in enumerate(range(first + spacing // 2, last, spacing)):
        value = (threshold + 1) * (1 if k % 4 < 2 else -1)
        stream.signal[beat, antenna] = value if k % 2 == 0 else 1j * value
        stream.signal[beat + spacing // 4, antenna] = -threshold if k % 2 == 0 else 1j * threshold


def case_workload(verbose):
    symbols = [(pm.BODY, NR_CP)] * 4 + [(pm.BODY, 0)]
    stream, rng, blocker = traffic_stream(11, NR_FIRST_CP, symbols)

    # level jump in PRBs 196 to 208 from symbol 4 on (history jammer)
    for symbol in (3, 4):
        for prb in range(196, 209):
            for b in prb_bins(prb):
                stream.signal[stream.body(symbol)] += tone(b, 300, phase=b + symbol, length=pm.BODY)[:, None]

    # clipping bursts: attacks in the body, one late enough for cp 2
    for a, offset in ((1, 0), (3, 0), (6, 7)):
        first = stream.at(1, 1200 + offset)
        stream.signal[first:first + 60, a] = clip_burst(rng, 60)
    first = stream.at(2, 4070)
    stream.signal[first:first + 12, 4] = clip_burst(rng, 12)

    # quiet stretches: releases, and releases held off by blocker flags
    for a, first_symbol in ((0, 2), (2, 2), (5, 1)):
        start = stream.starts[first_symbol] - NR_CP
        stream.signal[start:, a] *= 0.05
    blocker[stream.body(1), 2] = 0
    blocker[stream.body(2), 5] = 0
    for symbol in (3, 4):
        loud_tick(stream, stream.starts[symbol] - 1200, [2, 5])
    stream.signal += blocker

    config = traffic_config(STEPS=steps(3, 2))
    return write_case("workload", stream, config, blockers=[0x24, 0x20, 0x04, 0x24, 0x24]), verbose


def case_stalls(verbose):
    symbols = [(pm.BODY, NR_CP)] * 2 + [(pm.BODY, 0)]
    stream, rng, blocker = traffic_stream(12, 100, symbols)

    # quiet from the first landing with loud samples on one component at a time
    land = stream.at(0, pm.BODY + 32)
    stream.signal[land:, [2, 5, 6]] *= 0.05
    stream.signal += blocker
    for a in (2, 5, 6):
        loud_ticks(stream, land + 41 * a, land + 2400, a, 0x1800)

    first = stream.at(1, 2000)
    stream.signal[first:first + 40, 0:8:3] = clip_burst(rng, 40)[:, None]
    config = traffic_config(FFT_SCALE=0x03F, ATTACK_COUNT=0)
    return write_case("stalls", stream, config, blockers=[0x24] * 3), verbose


def case_r2_tones(verbose):
    symbols = [(pm.BODY, SHORT_CP)] * 3 + [(pm.BODY, QUIET_TAIL)]
    stream = Stream(64, symbols)
    groups = {34: (-409, -408, -407), 170: (-1, 0, 1), 306: (407, 408, 409), 121: (-148, -147, -146)}
    base = np.zeros((1024, pm.ANTENNAS), dtype=np.complex128)
    for g_index, (group, bins) in enumerate(groups.items()):
        for lane, k in enumerate(bins):
            for a in range(pm.ANTENNAS):
                amplitude = 600 + 211 * lane + 97 * a + 331 * g_index
                base[:, a] += tone(k % 1024, amplitude, phase=0.7 * a + lane + g_index)

    stream.fill_bodies(lambda symbol, w: base)
    rng = np.random.default_rng(21)
    stream.fill_prefixes(rng, 300)
    config = [(A["RELEASE_QUIET"], LONG_QUIET), (A["EXPONENT"], exponent_reg(16, 2, 1)), (A["GAIN_TABLE12"], 1100)]
    return write_case("r2_tones", stream, config), verbose


def case_r3_attack(verbose):
    offset = 200
    landing = min(offset, pm.LANDING_LIMIT)
    symbols = [(pm.BODY, NR_CP)] * 3 + [(pm.BODY, 150), (1500, 0)]
    rng = np.random.default_rng(31)
    stream = Stream(64, symbols)
    stream.signal[:] = noise(rng, stream.beats, 3000)

    def quiet(first, last, antennas):
        stream.signal[first:last, antennas] = noise(rng, last - first, 500, len(antennas))

    def clips(first, last, antennas):
        for a in antennas:
            stream.signal[first:last, a] = clip_burst(rng, last - first)

    # first landing (absolute command) at CP 1 sample 127
    land = stream.at(0, pm.BODY + landing)

    # attack on 0 to 3 and release on 4 to 6, due on the same beat
    trigger = land + 599
    quiet(land, trigger + 1, [4, 5, 6])
    stream.signal[trigger - 3:trigger + 1, 0:4] = NEAR_CLIP + 1j * 100

    # cp 0 in CP 2 on antenna 7, then all eight clip from its landing on
    cp2 = stream.at(1, pm.BODY)
    clips(cp2 + 17, cp2 + 21, [7])
    clips(cp2 + landing, stream.at(2, pm.BODY + landing), range(8))

    # antennas 0 to 3 keep clipping through CP 3 and stay loud to the end
    cp3 = stream.at(2, pm.BODY)
    clips(cp3 + landing, stream.at(3, 0), range(4))
    clips(stream.at(4, 0), stream.beats, range(4))

    config = [
        (A["RELEASE_THRESHOLD"], 0x1000),
        (A["ATTACK_WINDOW"], 64),
        (A["RELEASE_QUIET"], 600),
        (A["STEPS"], steps(5, 4)),
        (A["LANDING"], offset),
        (A["MIN_LEAD"], 64),
        (A["FFT_SCALE"], 0x3FF),
        (A["EXPONENT"], exponent_reg(14, 2)),
    ] + gain_table_writes()
    return write_case("r3_attack", stream, config), verbose


def case_r4_fullscale(verbose):
    symbols = [(pm.BODY, SHORT_CP)] * 3 + [(pm.BODY, 0)]
    stream = Stream(64, symbols)
    rng = np.random.default_rng(41)
    n = np.arange(1024)
    windows = []
    for w in range(4):
        x = np.zeros((1024, pm.ANTENNAS), dtype=np.complex128)
        x[:, 0] = tone(37 + w, 33500, phase=0.3)
        x[:, 1] = np.where((n // 8) % 2, 32767, -32768) + 1j * -32768
        x[:, 2] = rng.integers(-32768, 32768, 1024) + 1j * rng.integers(-32768, 32768, 1024)
        x[:, 3] = 16000 * (rng.standard_normal(1024) + 1j * rng.standard_normal(1024))
        x[:, 4] = tone(5, 17000) + tone(1019 - w, 17000, phase=1.0)
        x[:, 5] = np.where(n % 256 == 0, 32767 - 65535j, 0) + 32767 * (w == 2)
        x[:, 6] = 32767 * np.exp(1j * np.pi * n * n / 1024 * (w + 1))
        x[:, 7] = tone(256, 32767, phase=np.pi / 4) * 1.5
        windows.append(x)
    stream.fill_bodies(lambda symbol, w: windows[w])
    stream.fill_prefixes(rng, 20000)
    config = [
        (A["ANTENNA_ENABLE"], 0x00),
        (A["FFT_SCALE"], 0x3F8),
        (A["EXPONENT"], exponent_reg(16, 2, 1)),
        (A["GAIN_TABLE12"], 1100),
    ]
    return write_case("r4_fullscale", stream, config), verbose


def case_r5_overrun(verbose):
    symbols = [(pm.BODY, SHORT_CP)] * 3 + [(pm.BODY, 0)]
    stream, _, blocker = traffic_stream(51, 64, symbols)

    # jammer tones in the quietest PRBs at exponents 13 to 17 before the clamp, rotated over the antennas
    base, boost = 8, 8
    planned = {}
    n = np.arange(stream.beats)
    for k, prb in enumerate(range(2, 12, 2)):
        for a in range(pm.ANTENNAS):
            exponent = 13 + (k + a) % 5
            amplitude = jammer_tone_amplitude(exponent, base, boost, pm.fft_width())
            stream.signal[:, a] += amplitude * np.exp(1j * (2 * np.pi * prb_bins(prb)[1] * n / 1024 + prb + a))
            planned[(prb, a)] = exponent

    # isolated near-clip samples on antenna 1, counted without a window restart
    for beat in range(stream.at(1, 100), stream.at(1, 100) + 4 * 700, 700):
        stream.signal[beat, 1] = NEAR_CLIP

    # landing offset 0, and a late trigger with cp 2 that passes one CP start
    first = stream.at(1, 4070)
    stream.signal[first:first + 8, 3] = clip_burst(np.random.default_rng(52), 8)
    stream.signal += blocker
    config = traffic_config(ATTACK_WINDOW=0, LANDING=0, EXPONENT=exponent_reg(base, boost))

    # the near-clip samples of symbol 2 spread over every bin, and its table is the one lost
    exponents = {count: planned for count in (1, 3, 4)}
    return write_case("r5_overrun", stream, config, exponents=exponents), verbose


def case_reset_core(verbose):
    symbols = [(pm.BODY, SHORT_CP), (2500 + 1000, 0), (pm.BODY, SHORT_CP), (pm.BODY, SHORT_CP), (pm.BODY, SHORT_CP),
               (2034 + 300, 0)]
    stream, rng, blocker = traffic_stream(61, 64, symbols, blocker=(4,))
    reset_beat = stream.at(1, 2499)

    # last reset with the fft stopped: after body sample 2033 the start token
    # of the second window waits in the pipeline of the third twiddle multiplier
    idle_reset_beat = stream.at(5, 2033)

    # PRBs 140 to 160 much louder after the reset than before, so stale history would flag them
    for symbol in (2, 3, 4):
        for prb in range(140, 161):
            for b in prb_bins(prb):
                stream.signal[stream.body(symbol)] += tone(b, 250, phase=b, length=pm.BODY)[:, None]

    # steps before the reset: attacks issued in CP 1 and symbol 2, still pending at the reset
    cp1 = stream.at(0, pm.BODY)
    stream.signal[cp1 + 40:cp1 + 46, 0:2] = clip_burst(rng, 6)[:, None]
    first = stream.at(1, 1800)
    stream.signal[first:first + 10, 3] = clip_burst(rng, 10)

    # after the reset: attacks once the absolute command has landed, then at index 0
    for symbol in (2, 3):
        cp = stream.at(symbol, pm.BODY)
        stream.signal[cp + 40:cp + 46, 0:2] = clip_burst(rng, 6)[:, None]

    # antenna 4 quiet after the reset: a release, then held off by its blocker flag
    stream.signal[stream.at(2, 0):stream.starts[5], 4] *= 0.05
    loud_tick(stream, stream.starts[4] - 1, [4])
    stream.signal += blocker

    # the table of symbol 1 waits for exp_ready at the first reset and is lost
    config = traffic_config(STEPS=steps(4, 2, 3))
    config = [(address, data) for address, data in config if address < 0x020]
    events = [
        (stream.at(0, 0), 6, 0),
        (reset_beat, 1, 8), (reset_beat, 4, 0),
        (idle_reset_beat, 5, 16), (idle_reset_beat, 1, 8),
    ]
    return write_case("reset_core", stream, config, events=events, blockers=[0x10] * 4), verbose


def case_reset_ring(verbose):
    symbols = [(pm.BODY, SHORT_CP), (pm.BODY, LONG_CP), (pm.BODY, 0)]
    stream, rng, blocker = traffic_stream(71, 64, symbols)
    first = stream.at(1, 500)
    stream.signal[first:first + 30, 2] = clip_burst(rng, 30)

    # triggers at CP samples 31 and 32 with a landing offset of 32 and MIN_LEAD 0 (acting as 1)
    cp = stream.at(1, pm.BODY)
    stream.signal[cp + 28:cp + 32, 5] = clip_burst(rng, 4)
    stream.signal[cp + 29:cp + 33, 6] = clip_burst(rng, 4)

    # a trigger late in the long CP, at t = 8396
    stream.signal[cp + 4300:cp + 4310, 2] = clip_burst(rng, 10)

    # quiet from the first landing with loud samples on one component at a time, then a release
    land = stream.at(0, pm.BODY + 32)
    for a in (0, 1, 3, 4, 7):
        stream.signal[land:, a] *= 0.05
        loud_ticks(stream, land + 41 * a, land + 6000, a, 0x1800)
    stream.signal += blocker
    events = [(stream.at(1, 2000), 2, 8)]
    config = traffic_config(MIN_LEAD=0)
    return write_case("reset_ring", stream, config, events=events), verbose


def case_strobe_errors(verbose):
    symbols = [
        (700, 0),
        (pm.BODY, SHORT_CP),
        (600, 0),
        (pm.BODY, 2000),
        (2600, 0),
        (pm.BODY, 100),
        (200, 0),
        (pm.BODY, 0),
    ]
    stream, rng, blocker = traffic_stream(81, 64, symbols)
    for a, symbol, t in ((4, 2, 300), (2, 3, 3000), (3, 3, 4096 + 500), (5, 5, 4096 + 60), (6, 4, 1000)):
        first = stream.at(symbol, t)
        stream.signal[first:first + 8, a] = clip_burst(rng, 8)
    stream.signal += blocker
    config = traffic_config(CLASSIFY=classify_reg(4, 2, 63))
    return write_case("strobe_errors", stream, config), verbose


def case_scale_change(verbose):
    symbols = [(pm.BODY, SHORT_CP)] * 4 + [(pm.BODY, 0)]
    stream, _, blocker = traffic_stream(91, 64, symbols, rms=3000.0)

    # near-clip samples in groups of three within 200 samples, 300 apart, so
    # no window of ATTACK_WINDOW samples holds ATTACK_COUNT of them
    for a in range(pm.ANTENNAS):
        for group in range(12):
            first = stream.at(1, 300 + 7 * a + 500 * group)
            for beat in (first, first + 100, first + 200):
                stream.signal[beat, a] = NEAR_CLIP * (1 if group % 2 else -1)
    stream.signal += blocker
    config = traffic_config(FFT_SCALE=0x3FF, EXPONENT=exponent_reg(16, 2, 1))
    mid = [(stream.at(1, 1000), A["FFT_SCALE"], 0x0AB)]
    return write_case("scale_change", stream, config, mid=mid), verbose


def case_short_cp_landing(verbose):
    symbols = [(pm.BODY, 150)] * 3
    stream = Stream(64, symbols)
    stream.signal[:] = 0x0100

    # near-clip at CP sample 100, where a step can no longer land in the same CP
    stream.signal[stream.at(1, pm.BODY + 100), 0] = 0x5000
    config = [
        (A["ATTACK_THRESHOLD"], 0x4000),
        (A["ATTACK_COUNT"], 1),
        (A["STEPS"], 0x0C11),
        (A["LANDING"], 200),
        (A["MIN_LEAD"], 64),
    ] + gain_table_writes()
    return write_case("short_cp_landing", stream, config), verbose


def case_strobe_burst(strobes, verbose):
    # the stream ends 1,500 beats into the symbol after the burst, well after
    # the table of symbol 3 is due
    symbols = [(pm.BODY, 200)] * 3 + [(20, 0)] * strobes + [(1500, 0)]
    stream, _, _ = traffic_stream(101, 64, symbols, blocker=())
    config = traffic_config(ANTENNA_ENABLE=0, CLASSIFY=classify_reg(4, 2, 63))
    return write_case(f"strobe_burst_{strobes}", stream, config), verbose


def case_late_blockers(verbose):
    # the stream ends 1,500 beats into symbol 9, once the table of symbol 8 is out
    symbols = [(pm.BODY, SHORT_CP)] * 4 + [(200, 0)] * 2 + [(pm.BODY, SHORT_CP)] * 2 + [(1500, 0)]
    rng = np.random.default_rng(111)
    stream = Stream(64, symbols)
    stream.signal[:] = noise(rng, stream.beats, 100)

    # guard group 330 tone: antennas 0 to 3 in symbols 1 to 3, 4 to 7 in symbol 4
    n = np.arange(stream.beats)
    blocker = 8000 * np.exp(1j * 2 * np.pi * 480 * n / 1024)
    for symbol, antennas in ((0, range(4)), (1, range(4)), (2, range(4)), (3, range(4, 8))):
        span = slice(stream.starts[symbol], stream.starts[symbol + 1])
        for a in antennas:
            stream.signal[span, a] += blocker[span]
    config = [(A["ATTACK_THRESHOLD"], 0x7FFF), (A["CLASSIFY"], 0x2134)]
    blockers = [0x0F, 0x0F, 0x0F, 0xF0, 0x00, 0x00]
    return write_case("late_blockers", stream, config, blockers=blockers), verbose


def case_held_blockers(verbose):
    # CPs of 1,600 after symbols 2, 4 and 6 let their classification end
    # while the flags of the symbol before still wait for their strobe
    symbols = [(pm.BODY, SHORT_CP), (pm.BODY, 1600)] * 3 + [(400, 0), (600, 0)]
    rng = np.random.default_rng(131)
    stream = Stream(64, symbols)
    stream.signal[:] = noise(rng, stream.beats, 100)

    # guard group 330 tone on other antennas in each symbol
    n = np.arange(stream.beats)
    blocker = 8000 * np.exp(1j * 2 * np.pi * 480 * n / 1024)
    blockers = [0x11, 0x22, 0x44, 0x88, 0x33, 0xCC]
    for symbol, flags in enumerate(blockers):
        span = slice(stream.starts[symbol], stream.starts[symbol + 1])
        for a in range(pm.ANTENNAS):
            if flags >> a & 1:
                stream.signal[span, a] += blocker[span]
    config = [(A["ATTACK_THRESHOLD"], 0x7FFF), (A["CLASSIFY"], 0x2134)]
    return write_case("held_blockers", stream, config, blockers=blockers), verbose


def case_zero_cp(verbose):
    # symbol 2 follows without a CP and is cut by the strobe at its body sample 1
    symbols = [(pm.BODY, 0), (1, 0), (pm.BODY, SHORT_CP), (pm.BODY, 0)]
    stream, _, _ = traffic_stream(121, 64, symbols, blocker=())
    config = traffic_config(CLASSIFY=classify_reg(4, 2, 63))
    return write_case("zero_cp", stream, config), verbose


CASE_FUNCTIONS = {
    "workload": case_workload,
    "stalls": case_stalls,
    "r2_tones": case_r2_tones,
    "r3_attack": case_r3_attack,
    "r4_fullscale": case_r4_fullscale,
    "r5_overrun": case_r5_overrun,
    "reset_core": case_reset_core,
    "reset_ring": case_reset_ring,
    "strobe_errors": case_strobe_errors,
    "scale_change": case_scale_change,
    "short_cp_landing": case_short_cp_landing,
    "strobe_burst_17": partial(case_strobe_burst, 17),
    "late_blockers": case_late_blockers,
    "held_blockers": case_held_blockers,
    "zero_cp": case_zero_cp,
}


def main():
    parser = argparse.ArgumentParser(description="Write the vector cases into tests/cases.")
    parser.add_argument("cases", nargs="*", help="cases to write (all by default)")
    parser.add_argument("--verbose", action="store_true", help="print commands and exponent spread")
    args = parser.parse_args()
    for name in args.cases or CASE_FUNCTIONS:
        (result, counts, size), verbose = CASE_FUNCTIONS[name](args.verbose)
        describe(name, result, counts, size, verbose)


if __name__ == "__main__":
    main()
