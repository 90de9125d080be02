#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# gen_vectors.py : testbench stimulus and expected packets
# ---------------------------------------------------------------------------

import argparse
import copy
import os
import re
import sys

import numpy as np

import kfp_model
import kfp_prior
from kfp_model import BASE_BEAMS, BASE_COMMAND, BASE_PARAM, COMMAND_INIT, RECORD_PARTS, RECORD_WORDS

STIM_LINES_MAX   = 8192
EXPECT_LINES_MAX = 12288

OP_END           = 0x00
OP_REG_WRITE     = 0x01
OP_REG_READ      = 0x02
OP_SRS_BEAT      = 0x03
OP_WAIT          = 0x04
OP_WAIT_OUT      = 0x05
OP_REG_WAIT      = 0x06
OP_RESET         = 0x07
OP_REG_READ_ANY  = 0x08
OP_HOLD_OUTPUT   = 0x09
OP_CUT_RESET     = 0x0A

RESET_CORE       = 1
RESET_REG        = 2

TAG_PACKET       = 0xE1
TAG_END          = 0xEF

D_ONE            = 0x4000
ALL              = 0xFFFFFFFF

SEEDS = {
    "workload":     11,
    "latency":      12,
    "regs":         13,
    "backpressure": 14,
    "malformed":    15,
    "inflight":     16,
    "covariance":   17,
    "zero":         18,
    "reset_core":   19,
    "reset_reg":    20,
    "capture":      21,
    "prior":        22,
}

# a = 0.999, q = 0.05, sigma = 0.5, the parameters of the saturating example
AT_BOUND_PARAMS  = (2046, 6, 64)

# clk_core cycles from a record write to a core reset that interrupts it. In the design as first run,
# the write is then dropped, starts one cycle after the pin falls, and is done before it (acknowledge
# lost).
LOAD_RESET_DELAYS = (32, 36, 44)

# Cycles from a clk_reg edge to the busy track's packet, and between the two packets. In the design
# as first run, seven of these make the write pending 1 to 5 cycles before the intake queues the
# track, and the others in that cycle or after. The window moves with the phase between the clocks.
WRITE_PHASES     = ((0, 5), (5, 5), (7, 5), (1, 7), (3, 7), (6, 7), (0, 8), (4, 8), (8, 8), (2, 10))

# Range of the delay from a clk_reg edge to a short core reset, and of its pulse, in ps. The pulse ends
# before the next clk_reg edge, so the access raised after that edge is taken and then cut.
CUT_RESET_PS     = (500, 1700)

# clk_reg edges of an idle port before a short core reset, and from the acknowledge of the access that
# it cut to the next access
IDLE_EDGES       = 8
AFTER_CUT_EDGES  = (7, 8)


def line(op, arg=0, aux=0, data=0):
    return f"{op << 120 | (arg & 0xFFFFFF) << 96 | (aux & ALL) << 64 | data & (2**64 - 1):032x}"


def f_code(value):
    return int(max(-32768, min(32767, np.floor(value * 2**14 + 0.5))))


def diagonal_code(rng):
    magnitude = rng.uniform(0.25, 1.75)
    return f_code(magnitude if rng.integers(0, 2) else -magnitude) & 0xFFFF


# ---------------------------------------------------------------------------
# Track stimulus
# ---------------------------------------------------------------------------

class Track:
    """Parameters, beam indices and a beam process of one track."""

    def __init__(self, rng, number, a=None, q=None, sigma=None, d=D_ONE, rms=0.4):
        self.rng = rng
        self.number = number
        self.a_code = a if a is not None else int(round(rng.uniform(0.9, 0.999) * 2**11))
        self.q_code = q if q is not None else int(round(rng.uniform(0.05, 0.5) * 2**7))
        self.sigma_code = sigma if sigma is not None else int(round(rng.uniform(0.05, 0.5) * 2**7))
        self.d_code = d
        self.beams = [int(k) for k in rng.integers(0, 256, 8)]

        a_value = self.a_code / 2**11
        q_value = self.q_code / 2**7
        self.sigma = self.sigma_code / 2**7
        self.a = a_value
        self.drive = min(q_value, rms * np.sqrt(max(0.0, 1.0 - a_value * a_value)))
        self.value = rms * self._noise()

    def _noise(self):
        return (self.rng.standard_normal(8) + 1j * self.rng.standard_normal(8)) / np.sqrt(2)

    def params(self):
        return kfp_model.params_word(self.a_code, self.q_code, self.sigma_code)

    def beam_half(self, half):
        return sum(k << (8 * i) for i, k in enumerate(self.beams[4 * half:4 * half + 4]))

    def samples(self):
        self.value = self.a * self.value + self.drive * self._noise()
        y = self.value + self.sigma * self._noise()
        return [(f_code(v.real), f_code(v.imag)) for v in y]

    def prior(self, at_bound=False):
        """Words 0 to 9 of a random valid full prior for this track."""
        a, q = self.a_code / 2**11, self.q_code / 2**7
        if at_bound:
            codes = kfp_prior.prior_at_bound(self.rng, a, q, self.sigma)
        else:
            codes = kfp_prior.full_prior(self.rng, a, q, self.sigma, self.rng.uniform(0.3, 0.95))
        return kfp_prior.record_words(codes, kfp_prior.random_state(self.rng))


def fixed_samples(values):
    return [(f_code(complex(v).real), f_code(complex(v).imag)) for v in values]


# ---------------------------------------------------------------------------
# Run builder
# ---------------------------------------------------------------------------

class Run:
    def __init__(self, name, seed, fold):
        self.name = name
        self.seed = seed
        self.rng = np.random.default_rng(seed)
        self.model = kfp_model.KfpModel(fold)
        self.model.reset_all()
        self.stim = []
        self.expected = []
        self.phase = 0
        self.phase_packets = 0
        self.taken = [0] * kfp_model.TRACKS
        self.numbers = [0] * kfp_model.TRACKS
        self.unsettled = set()

    def _collect(self):
        for track in range(kfp_model.TRACKS):
            packets = self.model.predictions[track]
            while self.taken[track] < len(packets):
                packet = packets[self.taken[track]]
                self.expected.append((self.phase, self.numbers[track], track, packet))
                self.taken[track] += 1
                self.numbers[track] += 1
                self.phase_packets += 1

    # register port
    # timed: the testbench bounds the clk_reg edges from reg_req to reg_ack
    def write(self, addr, data, nonblocking=False, timed=False):
        self.model.reg_write(addr, data)
        self.stim.append(line(OP_REG_WRITE, int(timed) << 1 | int(nonblocking), addr, data & ALL))

    def read(self, addr, mask=ALL, expected=None, nonblocking=False, timed=False):
        value = self.model.reg_read(addr)
        if expected is None:
            expected = value
        self.stim.append(line(OP_REG_READ, int(timed) << 1 | int(nonblocking), addr,
                              (mask & ALL) << 32 | expected & mask))

    def read_either(self, addr, first, second, nonblocking=False):
        value = self.model.reg_read(addr)
        if value not in (first, second):
            raise ValueError(f"{self.name}: read of {addr:#06x} gives {value:#010x}, neither of the two expected")
        self.stim.append(line(OP_REG_READ_ANY, int(nonblocking), addr, (first & ALL) << 32 | second & ALL))

    def reg_wait(self, edges=0):
        # edges: clk_reg edges to wait after the last access
        self.stim.append(line(OP_REG_WAIT, edges))

    # record window
    def load_record(self, number, words):
        for w in range(RECORD_WORDS):
            for k in range(RECORD_PARTS):
                self.write(kfp_model.record_address(number, w, k), words[w] >> (32 * k))

    def read_record(self, number, words=range(RECORD_WORDS)):
        for w in words:
            for k in range(RECORD_PARTS):
                self.read(kfp_model.record_address(number, w, k))

    def read_record_either(self, number, before, words=range(RECORD_WORDS)):
        for w in words:
            for k in range(RECORD_PARTS):
                self.read_either(kfp_model.record_address(number, w, k),
                                 kfp_model.record_part(before, w, k),
                                 kfp_model.record_part(self.model.records[number], w, k))

    def idle_check(self, number):
        self.read(BASE_COMMAND + number, mask=0x3, expected=0)

    def busy_check(self, number):
        # queued (COMMAND 1) or in a working slot (COMMAND 2); the model finishes every packet at once
        self.stim.append(line(OP_REG_READ_ANY, 0, BASE_COMMAND + number, 0x1 << 32 | 0x2))

    def setup(self, track):
        t = track.number
        self.write(BASE_PARAM + t, track.params())
        self.write(BASE_BEAMS + 2 * t, track.beam_half(0))
        self.write(BASE_BEAMS + 2 * t + 1, track.beam_half(1))
        self.initialise(t, track.d_code)

    def initialise(self, number, d_code, nonblocking=False):
        self.write(BASE_COMMAND + number, COMMAND_INIT << 28 | d_code, nonblocking)

    # SRS stream
    def beat(self, tdata, tuser, tlast, gap=0):
        self.model.srs_beat(tdata, tuser, tlast)
        self.stim.append(line(OP_SRS_BEAT, (gap & 0xFFF) << 12 | (tlast & 1) << 8 | tuser & 0xFF, 0, tdata))
        self._collect()

    def packet(self, number, samples, gaps=None):
        gaps = gaps or [0] * 4
        for (tdata, tuser, tlast), gap in zip(kfp_model.packet_beats(number, samples), gaps):
            self.beat(tdata, tuser, tlast, gap)
        self.unsettled.add(number)

    def send(self, track, gaps=None):
        self.packet(track.number, track.samples(), gaps)

    def hold_output(self, held):
        self.stim.append(line(OP_HOLD_OUTPUT, int(held)))

    # waits
    def wait(self, cycles, align=False):
        # align: count from the first clk_reg rising edge, to set the phase between the clocks
        self.stim.append(line(OP_WAIT, cycles, int(align)))

    def drain(self):
        self.stim.append(line(OP_WAIT_OUT, self.phase_packets))
        self.unsettled.clear()

    # resets
    def reset(self, kind, pulse_ps, interrupt=False):
        self.stim.append(line(OP_RESET, int(interrupt) << 2 | kind, pulse_ps))
        if kind == RESET_CORE:
            self._core_reset()
        else:
            self.model.reg_reset_assert()
            self.model.reg_reset_release()

    def cut_reset(self, addr, data, delay_ps, pulse_ps):
        # The write that the reset cuts may execute once or not at all, so the model leaves it out.
        self.stim.append(line(OP_CUT_RESET, (pulse_ps & 0xFFF) << 12 | delay_ps & 0xFFF, 1 << 16 | addr, data & ALL))
        self._core_reset()

    def _core_reset(self):
        self.model.core_reset_assert(lost_tracks=sorted(self.unsettled))
        self.model.core_reset_release()
        self.unsettled.clear()
        self.phase += 1
        self.phase_packets = 0

    def executed_record(self, addr, data):
        """The record of a RECORD or COMMAND write's track as it would stand after the write."""
        shadow = copy.deepcopy(self.model)
        shadow.reg_write(addr, data)
        kind, index = kfp_model.decode_address(addr)
        return shadow.records[index[0] if kind == "record" else index]

    # output
    def end(self):
        self.stim.append(line(OP_END))

    def files(self, command):
        header = f"// generated by {command}"
        stim = [header] + self.stim
        expect = [header]
        for phase, number, track, packet in self.expected:
            expect.append(line(TAG_PACKET, 0, phase, number << 32 | track & 0xFF))
            expect += [f"{tdata:032x}" for tdata, _, _ in packet]
        expect.append(line(TAG_END))
        if len(stim) - 1 > STIM_LINES_MAX or len(expect) - 1 > EXPECT_LINES_MAX:
            raise ValueError(f"{self.name}: vector files beyond the testbench's sizes")
        return {"stim.hex": "\n".join(stim) + "\n", "expect.hex": "\n".join(expect) + "\n"}


# ---------------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------------

def run_workload(run):
    tracks = [Track(run.rng, t, d=diagonal_code(run.rng)) for t in range(256)]
    run.write(kfp_model.ADDR_CONFIG, 3)
    for track in tracks:
        run.setup(track)

    # Full priors in every track of tile 0 make its whole array switch for the power analysis.
    for track in tracks[::4]:
        run.load_record(track.number, track.prior())

    for track in tracks:
        run.send(track)

    # Tracks late in each tile's queue are still waiting while these reads run. The wait lets the last
    # packets reach their queues first.
    run.wait(200)
    for track in reversed(tracks[96:]):
        run.read(BASE_COMMAND + track.number, mask=0x3, expected=0x1)

    # Beam words are read back while the predictor reads its own, to meet it on the beam SRAM.
    for _ in range(3):
        for track in tracks:
            for half in range(2):
                run.read(BASE_BEAMS + 2 * track.number + half, expected=track.beam_half(half))
    run.end()


def run_latency(run):
    tracks = [Track(run.rng, t) for t in range(8)]
    for track in tracks:
        run.setup(track)
    for track in tracks:
        run.send(track)
        run.drain()
    run.end()


def run_regs(run):
    # global registers
    run.read(kfp_model.ADDR_ID, expected=kfp_model.ID_VALUE)
    fold = run.model.fold << 16
    run.read(kfp_model.ADDR_CONFIG, expected=fold | 3)
    run.write(kfp_model.ADDR_CONFIG, 5)
    run.read(kfp_model.ADDR_CONFIG, expected=fold | 5)
    run.write(kfp_model.ADDR_CONFIG, ALL)
    run.read(kfp_model.ADDR_CONFIG, expected=fold | 7)
    run.write(kfp_model.ADDR_CONFIG, 0)
    run.read(kfp_model.ADDR_CONFIG, expected=fold)

    # one update with N = 0, which acts as 1
    tracks = [Track(run.rng, t) for t in (0, 1, 2, 3, 128, 255)]
    run.setup(tracks[0])
    run.send(tracks[0])
    run.drain()

    run.read(kfp_model.ADDR_STATUS, mask=ALL & ~1)
    run.read(kfp_model.ADDR_DROP_COUNT, expected=0)
    for addr in (kfp_model.ADDR_ID, kfp_model.ADDR_STATUS, kfp_model.ADDR_DROP_COUNT):
        run.write(addr, 0xA5A5A5A5)
        run.read(addr)

    # PARAM keeps 28 bits
    for track in tracks:
        run.write(BASE_PARAM + track.number, 0xF0000000 | track.params())
        run.read(BASE_PARAM + track.number, expected=track.params())

    # BEAMS halves are separate words
    for track in tracks[1:3]:
        base = BASE_BEAMS + 2 * track.number
        run.write(base, track.beam_half(0))
        run.write(base + 1, track.beam_half(1))
        run.read(base)
        run.read(base + 1)
        run.write(base, track.beam_half(1))
        run.read(base + 1)
        run.read(base)
        run.write(base, track.beam_half(0))
        run.read(base)

    # COMMAND
    run.read(BASE_COMMAND + 0, expected=0)
    run.write(BASE_COMMAND + 0, 2 << 28 | D_ONE)
    run.send(tracks[0])
    run.drain()

    busy = tracks[1:4] + tracks[:1]
    for track in busy[:3]:
        run.setup(track)
    for track in busy:
        run.send(track)
    for track in busy:
        run.read(BASE_COMMAND + track.number, mask=0x6, expected=0x2)
    run.drain()
    for track in busy:
        run.read(BASE_COMMAND + track.number, expected=0)

    # unmapped addresses
    for addr in (0x0004, 0x0FFF, 0x1100, 0x1FFF, 0x2200, 0x2FFF, 0x3100, 0x3FFF, 0x4028, 0x7FFF, 0x8000, 0xFFFF):
        run.write(addr, 0x5A5A5A5A)
        run.read(addr, expected=0)
    run.end()


def run_backpressure(run):
    tracks = [Track(run.rng, t) for t in range(32)]
    for track in tracks:
        run.setup(track)
    run.write(kfp_model.ADDR_CONFIG, 2)
    for _ in range(2):
        for track in tracks:
            run.send(track, gaps=[int(g) for g in run.rng.integers(0, 8, 4)])
    run.drain()
    run.end()


def run_malformed(run):
    tracks = [Track(run.rng, t) for t in range(6)]
    for track in tracks:
        run.setup(track)

    def raw(number, count, last_at):
        samples = tracks[number].samples()
        beats = kfp_model.packet_beats(number, samples)
        for n in range(count):
            tdata = beats[n % 4][0]
            run.beat(tdata, number, int(n + 1 == last_at))

    run.send(tracks[0])
    raw(1, 2, 2)
    run.send(tracks[1])
    raw(2, 6, 6)
    run.send(tracks[2])
    raw(3, 1, 1)
    run.send(tracks[3])
    raw(4, 4, 0)
    raw(4, 4, 4)
    run.send(tracks[4])
    run.wait(100)
    run.read(kfp_model.ADDR_DROP_COUNT, expected=4)
    run.read(kfp_model.ADDR_STATUS, mask=0x2, expected=0x2)
    run.read(kfp_model.ADDR_STATUS, mask=0x2, expected=0x0)
    run.send(tracks[5])
    run.drain()
    run.end()


def run_inflight(run):
    # tile 0 holds tracks 0, 4, 8 ...
    tile = {name: Track(run.rng, number) for name, number in
            zip("ABCDE", (0, 4, 8, 12, 16))}
    others = [Track(run.rng, t) for t in (1, 2, 3, 5, 6, 7, 9, 10)]
    for track in list(tile.values()) + others:
        run.setup(track)

    run.send(tile["A"])
    run.wait(100)
    run.send(tile["A"])
    for name in "BCD":
        run.send(tile[name])
    run.send(tile["E"])
    run.send(tile["E"])
    for track in others:
        run.send(track)
    run.drain()
    run.end()


def run_covariance(run):
    tracks = [Track(run.rng, t, a=0x800, q=0x80, sigma=0x80, d=D_ONE) for t in range(4)]
    for track in tracks:
        run.setup(track)
    for _ in range(3):
        for track in tracks:
            values = run.rng.uniform(-1.0, 1.0, 8) + 1j * run.rng.uniform(-1.0, 1.0, 8)
            run.packet(track.number, fixed_samples(values))
        run.drain()
    run.end()


def run_zero(run):
    cases = [
        Track(run.rng, 0, a=0, q=0, sigma=0x80),
        Track(run.rng, 1, a=0, q=0, sigma=0),
        Track(run.rng, 2, a=0x800, q=0x80, sigma=0x80, d=0),
        Track(run.rng, 3, a=0, q=0, sigma=0, d=0),
    ]
    for track in cases:
        run.setup(track)
    nonzero = fixed_samples([0.5 - 0.25j, -0.75, 0.125j, 1.0, -1.0 + 1.0j, 0.25, -0.5j, 0.0])
    zero = fixed_samples([0] * 8)
    for track in cases:
        run.packet(track.number, zero)
    for track in cases:
        run.packet(track.number, zero if track.number == 2 else nonzero)
    run.drain()

    # In the first measurement step of these tracks, the second Newton product of the inverse
    # square root lies within 2^9 below its rounding point, so an error there changes the packet.
    edges = [
        (0x52CB, 1764, 18, 107),
        (0x312F, 1738, 10, 31),
        (0x6947, 1751, 16, 54),
        (0x5973, 1932, 39, 46),
        (0x57C6, 1849, 13, 62),
        (0x2A67, 1753, 14, 20),
        (0x5BAE, 1812, 39, 176),
        (0x62F7, 1764, 60, 54),
    ]
    rounding = [Track(run.rng, 4 + n, a=a, q=q, sigma=sigma, d=d)
                for n, (d, a, q, sigma) in enumerate(edges)]
    for track in rounding:
        run.setup(track)
    for _ in range(2):
        for track in rounding:
            run.send(track)
    run.drain()

    # One transition at each leading-one position of format a, 1 to 4095, and
    # a = 2280, one of whose power products at N = 3 lies within 2^-24 of a
    # rounding step of the mantissa
    spread = [Track(run.rng, 12 + n, a=a)
              for n, a in enumerate((0x001, 0x013, 0x12C, 0x2BC, 0x6A5, 0xBB8, 0xFFF, 0x8E8))]
    for track in spread:
        run.setup(track)
    for track in spread:
        run.send(track)
    run.drain()
    run.end()


def run_reset_core(run):
    tracks = {t: Track(run.rng, t) for t in range(12)}
    for t in range(12):
        run.setup(tracks[t])

    # phase 0, mid-traffic
    for t in range(8):
        run.send(tracks[t])
    run.reset(RESET_CORE, 30000)

    # phase 1, first cycle after release, then mid-access
    run.read(kfp_model.ADDR_ID, nonblocking=True)
    run.send(tracks[8])
    run.reg_wait()
    run.initialise(0, D_ONE)
    run.send(tracks[0])
    run.initialise(0, D_ONE, nonblocking=True)
    run.wait(60)
    run.reset(RESET_CORE, 20000, interrupt=True)

    # phase 2
    run.read(kfp_model.ADDR_ID, nonblocking=True)
    run.send(tracks[9])
    run.reg_wait()
    for t in range(8):
        run.initialise(t, D_ONE)
    run.read(kfp_model.ADDR_STATUS, mask=0x1, expected=0x1)
    run.drain()
    run.reset(RESET_CORE, 3000)

    # phase 3, pulse shorter than one register clock
    run.read(kfp_model.ADDR_STATUS, mask=0x1, expected=0x1, nonblocking=True)
    run.send(tracks[0])
    run.reg_wait()
    for t in (1, 2, 10, 11):
        run.send(tracks[t])
    run.drain()

    # From phase 4 on, a core reset at part 17 of a prior load, at several delays, each followed by the
    # host's reload of the whole record.
    loaded = tracks[4]
    for delay in LOAD_RESET_DELAYS:
        prior = loaded.prior()
        run.idle_check(loaded.number)
        for w in range(RECORD_WORDS):
            for k in range(RECORD_PARTS):
                if RECORD_PARTS * w + k < 17:
                    run.write(kfp_model.record_address(loaded.number, w, k), prior[w] >> (32 * k))
        run.write(kfp_model.record_address(loaded.number, 4, 1), prior[4] >> 32, nonblocking=True)
        run.wait(delay)
        run.reset(RESET_CORE, 20000, interrupt=True)

        run.read(kfp_model.ADDR_STATUS, mask=0x1, expected=0x1)
        run.idle_check(loaded.number)
        run.load_record(loaded.number, prior)
        run.idle_check(loaded.number)
        run.read(kfp_model.ADDR_STATUS, mask=0x1, expected=0x0)
        run.read_record(loaded.number)
        run.send(loaded)
        run.drain()
    run.read_record(loaded.number)

    cut_access_episodes(run)
    run.end()


def run_reset_reg(run):
    tracks = {t: Track(run.rng, t) for t in range(8)}
    for t in range(8):
        run.setup(tracks[t])

    # mid-traffic
    for t in range(4):
        run.send(tracks[t])
    run.reset(RESET_REG, 24000)
    replacement = Track(run.rng, 4)
    run.write(BASE_PARAM + 4, replacement.params(), nonblocking=True)
    run.send(tracks[5])
    run.reg_wait()

    # mid-access: the initialise waits for the update, then runs once
    target = tracks[6]
    run.send(target)
    run.wait(40)
    run.initialise(target.number, D_ONE, nonblocking=True)
    run.wait(60)
    run.reset(RESET_REG, 24000, interrupt=True)
    later = Track(run.rng, 7)
    run.write(BASE_PARAM + 7, later.params(), nonblocking=True)
    run.send(target)
    run.reg_wait()
    run.read(BASE_PARAM + 7, expected=later.params())

    # reset while the acknowledge of a read is still crossing
    run.read(kfp_model.ADDR_ID, nonblocking=True)
    run.wait(20)
    run.reset(RESET_REG, 6000, interrupt=True)
    spare = Track(run.rng, 200)
    run.write(BASE_PARAM + 200, spare.params())
    run.read(BASE_PARAM + 200, expected=spare.params())
    run.drain()

    # register reset in mid record read, of an idle track and of one in its update
    idle = tracks[1]
    run.read(kfp_model.record_address(idle.number, 0, 1), nonblocking=True)
    run.wait(24)
    run.reset(RESET_REG, 16000, interrupt=True)
    run.read_record(idle.number, words=(0, 1))
    busy = tracks[2]
    before = list(run.model.records[busy.number])
    run.send(busy)
    run.wait(300)
    run.read(kfp_model.record_address(busy.number, 8, 0), mask=0, nonblocking=True)
    run.wait(30)
    run.reset(RESET_REG, 16000, interrupt=True)
    run.read_record_either(busy.number, before)
    run.drain()
    run.read_record(busy.number)
    run.end()


def run_capture(run):
    tracks = [Track(run.rng, t, d=diagonal_code(run.rng)) for t in range(8)]
    run.read(kfp_model.ADDR_ID, expected=kfp_model.ID_VALUE)
    for track in tracks:
        run.setup(track)
    for track in tracks[:4]:
        run.send(track)
    run.drain()

    # core reset from the pin
    for track in tracks[4:]:
        run.send(track)
    run.reset(RESET_CORE, 5000)
    run.read(kfp_model.ADDR_STATUS, mask=0x1, expected=0x1, nonblocking=True)
    run.send(tracks[0])
    run.reg_wait()
    for track in tracks[4:]:
        run.initialise(track.number, track.d_code)
    for track in tracks[1:]:
        run.send(track)
    run.drain()

    # register reset from the pin
    run.reset(RESET_REG, 16000)
    run.read(kfp_model.ADDR_ID, expected=kfp_model.ID_VALUE)
    run.read(kfp_model.ADDR_STATUS, mask=0x1, expected=0x0)
    spare = Track(run.rng, 200)
    run.write(BASE_PARAM + 200, spare.params())
    run.read(BASE_PARAM + 200, expected=spare.params())
    for track in tracks[:4]:
        run.send(track)
    run.drain()
    run.end()


def run_prior(run):
    # Two tracks a tile, local track 0 or 63 and a random one, and one prior at the bound in tile 1.
    numbers = []
    for tile in range(4):
        extra = int(run.rng.integers(5, 63))
        numbers += [4 * extra + tile, (0 if tile % 2 else 252) + tile]
    tracks = []
    for t in numbers:
        a, q, sigma = AT_BOUND_PARAMS if len(tracks) == 2 else (None, None, None)
        tracks.append(Track(run.rng, t, a=a, q=q, sigma=sigma, d=diagonal_code(run.rng)))
    at_bound = tracks[2]
    fillers = [Track(run.rng, 4 * local + tile) for local in (1, 2, 3, 4) for tile in range(4)]
    for track in tracks + fillers:
        run.setup(track)

    # load by the host protocol
    run.read(kfp_model.ADDR_STATUS, mask=0)
    for track in tracks:
        run.idle_check(track.number)
        run.load_record(track.number, track.prior(at_bound=track is at_bound))
        run.idle_check(track.number)
        run.read(kfp_model.ADDR_STATUS, mask=0x1, expected=0)
    for track in tracks[::3]:
        run.read_record(track.number)

    # words 10 to 15 are unmapped
    probe = tracks[1].number
    for w in (10, 11, 15):
        run.write(kfp_model.record_address(probe, w, 3), 0x12345678)
        run.read(kfp_model.record_address(probe, w, 3), expected=0)

    # first symbol, three records read back when idle
    for track in tracks:
        run.send(track)
    run.drain()
    for track in tracks[1::3]:
        run.read_record(track.number)
    run.read(kfp_model.record_address(probe, 10, 0), expected=0)
    run.read(kfp_model.record_address(probe, 11, 1), expected=0)

    # second symbol, reads in traffic give the record before or after the update
    before = {track.number: list(run.model.records[track.number]) for track in tracks}
    for track in tracks:
        run.send(track)
    for track in (tracks[0], tracks[5]):
        run.read_record_either(track.number, before[track.number])
    run.drain()

    # Third symbol with the output held. The fillers go first and take the predictor's buffer, so
    # the prior tracks stay queued or in their slots while their records are read.
    before = {track.number: list(run.model.records[track.number]) for track in tracks}
    run.hold_output(True)
    for track in fillers:
        run.send(track)
    for track in tracks:
        run.send(track)
    run.wait(5000)
    for track in tracks[1::2]:
        run.busy_check(track.number)
        run.read_record_either(track.number, before[track.number], words=(0, 1, 7, 8, 9))
        run.busy_check(track.number)
    run.hold_output(False)
    run.drain()

    # A record write raised just after a packet for its track, while tile 3 loads another track and
    # holds SRAM C. The update comes first, then the write.
    busy, target = tracks[6], tracks[7]
    for trial, (lead, gap) in enumerate(WRITE_PHASES):
        run.wait(lead, align=True)
        run.send(busy)
        run.send(target, gaps=[gap, 0, 0, 0])
        word = 8 + trial % 2
        part = trial % 4
        value = kfp_model.pack_complex(*kfp_prior.random_state(run.rng)[0])
        run.write(kfp_model.record_address(target.number, word, part), value)
        run.drain()
        run.read_record(target.number, words=(word,))

    # fourth symbol on the changed records
    for track in tracks:
        run.send(track)
    run.drain()
    for track in tracks:
        run.read_record(track.number)
    run.end()


def cut_access_episodes(run):
    # Two tracks a tile take the cut accesses, in turn over the tiles, and one more a tile the PARAM writes.
    # Tracks 0 to 11 are left to the rest of the core reset run.
    chosen = [run.rng.choice(np.arange(3, 64), 3, replace=False) for _ in range(4)]
    tracks = [Track(run.rng, 4 * int(chosen[tile][n]) + tile) for n in range(2) for tile in range(4)]
    spares = [Track(run.rng, 4 * int(chosen[tile][2]) + tile) for tile in range(4)]
    for track in tracks + spares:
        run.setup(track)

    # Each access that a short core reset cuts is an initialise command or a RECORD write of a track
    # whose packet enters the block in the reset. An ID read or a PARAM write of another tile follows.
    cases = [(cut, then) for cut in ("initialise", "record") for then in ("id", "param")] * 2
    for episode, case in enumerate(run.rng.permutation(len(cases))):
        cut, then = cases[case]
        track = tracks[episode]
        number = track.number
        tile = number % 4
        if cut == "initialise":
            addr = BASE_COMMAND + number
            data = COMMAND_INIT << 28 | track.d_code
            words = [(w, k) for w in (0, 8) for k in range(RECORD_PARTS)]
        else:
            word, part = 8 + episode % 2, int(run.rng.integers(0, RECORD_PARTS))
            addr = kfp_model.record_address(number, word, part)
            data = kfp_model.pack_complex(*kfp_prior.random_state(run.rng)[0])
            words = [(word, part)]
        delay, pulse = (int(ps) for ps in run.rng.integers(CUT_RESET_PS[0], CUT_RESET_PS[1], 2, endpoint=True))

        # cut access, packet in the reset
        run.reg_wait(edges=IDLE_EDGES)
        run.cut_reset(addr, data, delay, pulse)
        run.send(track)
        executed = run.executed_record(addr, data)
        words = [(w, k) for w, k in words if kfp_model.record_part(run.model.records[number], w, k)
                 != kfp_model.record_part(executed, w, k)]
        if not words:
            raise ValueError(f"{run.name}: the cut access to {addr:#06x} would leave its record unchanged")

        # next access on an idle port
        run.reg_wait(edges=int(run.rng.choice(AFTER_CUT_EDGES)))
        if then == "id":
            run.read(kfp_model.ADDR_ID, expected=kfp_model.ID_VALUE, timed=True)
        else:
            other = spares[(tile + int(run.rng.integers(1, 4))) % 4]
            replacement = Track(run.rng, other.number)
            run.write(BASE_PARAM + other.number, replacement.params(), timed=True)
            run.read(BASE_PARAM + other.number, expected=replacement.params())
        run.read(kfp_model.ADDR_STATUS, mask=0x1, expected=0x1)

        # the record with or without the cut access, then made definite again
        run.drain()
        run.idle_check(number)
        for word, part in words:
            run.read_either(kfp_model.record_address(number, word, part),
                            kfp_model.record_part(run.model.records[number], word, part),
                            kfp_model.record_part(executed, word, part))
        if cut == "initialise":
            run.initialise(number, track.d_code)
        else:
            run.write(addr, data)
        run.read_record(number, words=sorted({word for word, _ in words}))


# ---------------------------------------------------------------------------
# Replay of a stimulus file
# ---------------------------------------------------------------------------

def replay(folder, fold):
    """Run a stim.hex through the model; returns (expect text, problems)."""
    run = Run(os.path.basename(os.path.normpath(folder)), 0, fold)
    problems = []
    with open(os.path.join(folder, "stim.hex")) as handle:
        lines = [text.strip() for text in handle if text.strip() and not text.startswith("//")]

    for number, text in enumerate(lines, 1):
        word = int(text, 16)
        op = word >> 120
        arg = (word >> 96) & 0xFFFFFF
        aux = (word >> 64) & ALL
        data = word & (2**64 - 1)

        if op == OP_REG_WRITE:
            run.write(aux & 0xFFFF, data & ALL, bool(arg & 1), bool(arg & 2))
        elif op == OP_REG_READ:
            mask = data >> 32
            value = run.model.reg_read(aux & 0xFFFF)
            decoded = kfp_model.decode_address(aux)[0]
            if decoded != "command" and (value ^ data) & mask:
                problems.append(f"line {number}: read of {aux:#06x} gives {value:#010x}")
            run.stim.append(text)
        elif op == OP_REG_READ_ANY:
            value = run.model.reg_read(aux & 0xFFFF)
            decoded = kfp_model.decode_address(aux)[0]
            if decoded != "command" and value not in (data >> 32, data & ALL):
                problems.append(f"line {number}: read of {aux:#06x} gives {value:#010x}")
            run.stim.append(text)
        elif op == OP_HOLD_OUTPUT:
            run.hold_output(bool(arg & 1))
        elif op == OP_SRS_BEAT:
            run.beat(data, arg & 0xFF, (arg >> 8) & 1, arg >> 12)
            if (arg >> 8) & 1:
                run.unsettled.add(arg & 0xFF)
        elif op == OP_WAIT:
            run.wait(arg, bool(aux & 1))
        elif op == OP_WAIT_OUT:
            if arg != run.phase_packets:
                problems.append(f"line {number}: waits for {arg} packets, the model has {run.phase_packets}")
            run.drain()
        elif op == OP_REG_WAIT:
            run.reg_wait(arg)
        elif op == OP_RESET:
            run.reset(arg & 3, aux, bool(arg & 4))
        elif op == OP_CUT_RESET:
            run.cut_reset(aux & 0xFFFF, data & ALL, arg & 0xFFF, arg >> 12)
        elif op == OP_END:
            run.end()
        else:
            problems.append(f"line {number}: unknown operation {op:#04x}")

    return run.files(f"model/gen_vectors.py --replay {folder}")["expect.hex"], problems


RUNS = {
    "workload":     run_workload,
    "latency":      run_latency,
    "regs":         run_regs,
    "backpressure": run_backpressure,
    "malformed":    run_malformed,
    "inflight":     run_inflight,
    "covariance":   run_covariance,
    "zero":         run_zero,
    "reset_core":   run_reset_core,
    "reset_reg":    run_reset_reg,
    "capture":      run_capture,
    "prior":        run_prior,
}


def package_fold(path):
    # The regs run reads FOLD back from CONFIG, so the vectors follow the RTL's setting.
    with open(path) as handle:
        match = re.search(r"parameter\s+int\s+FOLD\s*=\s*(\d+)", handle.read())
    if match is None:
        raise ValueError(f"no FOLD parameter in {path}")
    return int(match.group(1))


def build(name, seed, fold):
    run = Run(name, seed, fold)
    RUNS[name](run)
    return run.files(f"model/gen_vectors.py --run {name} --seed {seed} --fold {fold}")


def main():
    parser = argparse.ArgumentParser(description="Write the testbench vectors")
    parser.add_argument("--run", choices=sorted(RUNS), action="append",
                        help="run to write (default: every run)")
    parser.add_argument("--seed", type=int, help="seed (default: the run's own)")
    parser.add_argument("--fold", type=int, help="FOLD (default: the value in rtl/kfp_pkg.sv)")
    parser.add_argument("--out", help="folder of the run folders (default: tests/cases)")
    parser.add_argument("--check", action="store_true",
                        help="compare with the files in --out instead of writing them")
    parser.add_argument("--replay", metavar="FOLDER",
                        help="run FOLDER/stim.hex through the model and compare with FOLDER/expect.hex")
    args = parser.parse_args()

    names = args.run or list(RUNS)
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    fold = args.fold if args.fold is not None else package_fold(os.path.join(root, "rtl", "kfp_pkg.sv"))
    out = args.out or os.path.join(root, "tests", "cases")

    if args.replay:
        text, problems = replay(args.replay, fold)
        with open(os.path.join(args.replay, "expect.hex")) as handle:
            committed = handle.read()
        body = [row for row in committed.splitlines() if not row.startswith("//")]
        if body != [row for row in text.splitlines() if not row.startswith("//")]:
            problems.append("expected packets differ from the model's")
        for problem in problems:
            print(problem)
        print(f"{0 if problems else 1} passed, {1 if problems else 0} failed")
        return 1 if problems else 0

    stale = []
    for name in names:
        seed = args.seed if args.seed is not None else SEEDS[name]
        folder = os.path.join(out, name)
        for filename, text in build(name, seed, fold).items():
            path = os.path.join(folder, filename)
            if args.check:
                try:
                    with open(path) as handle:
                        same = handle.read() == text
                except OSError:
                    same = False
                if not same:
                    stale.append(path)
                continue
            os.makedirs(folder, exist_ok=True)
            with open(path, "w") as handle:
                handle.write(text)

    if args.check:
        for path in stale:
            print(f"differs from the model: {path}")
        print(f"{len(names) * 2 - len(stale)} passed, {len(stale)} failed")
        return 1 if stale else 0
    return 0


if __name__ == "__main__":
    sys.exit(main())
