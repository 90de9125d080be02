#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# kfp_model.py : whole-design model at the top-level ports
# ---------------------------------------------------------------------------

import argparse
import sys

import numpy as np

import kfp_pred
import kfp_track

TRACKS           = 256
ID_VALUE         = 0x4B465001
CONFIG_RESET_N   = 3
DROP_COUNT_MAX   = 0xFFFF
BEATS_PER_PACKET = 4

ADDR_ID          = 0x0000
ADDR_CONFIG      = 0x0001
ADDR_STATUS      = 0x0002
ADDR_DROP_COUNT  = 0x0003
BASE_PARAM       = 0x1000
BASE_BEAMS       = 0x2000
BASE_COMMAND     = 0x3000
BASE_RECORD      = 0x4000
RECORD_END       = 0x8000
RECORD_WORDS     = 10
RECORD_PARTS     = 4

COMMAND_INIT     = 1


class ModelError(Exception):
    """A stimulus whose outcome the design leaves undefined."""


def decode_address(addr):
    addr &= 0xFFFF
    if addr in (ADDR_ID, ADDR_CONFIG, ADDR_STATUS, ADDR_DROP_COUNT):
        return ("global", addr)
    if BASE_PARAM <= addr < BASE_PARAM + TRACKS:
        return ("param", addr - BASE_PARAM)
    if BASE_BEAMS <= addr < BASE_BEAMS + 2 * TRACKS:
        return ("beams", addr - BASE_BEAMS)
    if BASE_COMMAND <= addr < BASE_COMMAND + TRACKS:
        return ("command", addr - BASE_COMMAND)
    if BASE_RECORD <= addr < RECORD_END and (addr >> 2) & 0xF < RECORD_WORDS:
        return ("record", ((addr >> 6) & 0xFF, (addr >> 2) & 0xF, addr & 0x3))
    return ("unmapped", addr)


def record_address(track, word, part):
    return BASE_RECORD + 64 * track + 4 * word + part


def record_part(record, word, part):
    return (record[word] >> (32 * part)) & 0xFFFFFFFF


def observation_words(beats):
    # Beat n holds beams 2n and 2n+1, so two beats fill one record word.
    data = [tdata & (2**64 - 1) for tdata, _, _ in beats]
    return [data[0] | data[1] << 64, data[2] | data[3] << 64]


def state_word(record):
    return record[8] | record[9] << 128


def _signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def _complex_entries(word, count=4, frac=14):
    return [complex(_signed16(word >> (32 * i)), _signed16(word >> (32 * i + 16))) / 2**frac
            for i in range(count)]


def decode_record(record):
    """Factor L (8x8) and state x of a record, as floats."""
    factor = np.zeros((8, 8), dtype=complex)
    for i in range(8):
        factor[i, i] = _signed16(record[0] >> (16 * i)) / 2**14
    entries = []
    for word in record[1:8]:
        entries += _complex_entries(word)
    lower = [(i, j) for i in range(1, 8) for j in range(i)]
    for (i, j), value in zip(lower, entries):
        factor[i, j] = value
    state = np.array(_complex_entries(record[8]) + _complex_entries(record[9]))
    return factor, state


def decode_prediction(packet, frac=11):
    """Antenna coefficients of one prediction packet, horizon 1 and 2."""
    values = []
    for tdata, _, _ in packet:
        values += _complex_entries(tdata, frac=frac)
    return np.array(values[:64]), np.array(values[64:])


# ---------------------------------------------------------------------------
# Design model
# ---------------------------------------------------------------------------

class KfpModel:
    """Sequential model: every good packet is loaded, updated and predicted
    at its place in the stimulus, before the next access or packet."""

    def __init__(self, fold=2):
        self.fold = fold
        self.records = [None] * TRACKS
        self.params = [None] * TRACKS
        self.beams = [[None, None] for _ in range(TRACKS)]
        self.predictions = [[] for _ in range(TRACKS)]
        self.updates = [0] * TRACKS
        self.core_in_reset = False
        self.reg_in_reset = False
        self.status_core_reset = 0
        self._clear_core()

    def _clear_core(self):
        self.symbols_per_slot = CONFIG_RESET_N
        self.drop_count = 0
        self.status_malformed = 0
        self.packet = []
        self.dropping = False

    # -----------------------------------------------------------------------
    # Resets
    # -----------------------------------------------------------------------

    def core_reset_assert(self, lost_tracks=()):
        """Core reset. Tracks in lost_tracks had a packet in the tile or the
        predictor when the reset arrived; their records are then unknown."""
        self.core_in_reset = True
        self._clear_core()
        for track in lost_tracks:
            self.records[track] = None
        if not self.reg_in_reset:
            self.status_core_reset = 1

    def core_reset_release(self):
        self.core_in_reset = False

    def reg_reset_assert(self):
        self.reg_in_reset = True
        self.status_core_reset = 0

    def reg_reset_release(self):
        self.reg_in_reset = False
        if self.core_in_reset:
            self.status_core_reset = 1

    def reset_all(self):
        self.reg_reset_assert()
        self.core_reset_assert(lost_tracks=range(TRACKS))
        self.core_reset_release()
        self.reg_reset_release()

    # -----------------------------------------------------------------------
    # Register port
    # -----------------------------------------------------------------------

    def reg_write(self, addr, data):
        self._check_reg_port()
        kind, index = decode_address(addr)
        data &= 0xFFFFFFFF

        if kind == "global":
            if index == ADDR_CONFIG:
                self.symbols_per_slot = data & 0x7
        elif kind == "param":
            self.params[index] = data & 0xFFFFFFF
        elif kind == "beams":
            self.beams[index // 2][index % 2] = data
        elif kind == "command":
            if data >> 28 == COMMAND_INIT:
                self.records[index] = kfp_track.init_record(data & 0xFFFF)
                self.updates[index] = 0
        elif kind == "record":
            track, word, part = index
            record = self._record(track)
            shift = 32 * part
            record[word] = record[word] & ~(0xFFFFFFFF << shift) | data << shift

    def reg_read(self, addr):
        self._check_reg_port()
        kind, index = decode_address(addr)

        if kind == "global":
            if index == ADDR_ID:
                return ID_VALUE
            if index == ADDR_CONFIG:
                return (self.fold & 0x3) << 16 | self.symbols_per_slot
            if index == ADDR_STATUS:
                value = self.status_malformed << 1 | self.status_core_reset
                self.status_malformed = 0
                self.status_core_reset = 0
                return value
            return self.drop_count
        if kind == "param":
            if self.params[index] is None:
                raise ModelError(f"PARAM {index} read before it was written")
            return self.params[index]
        if kind == "beams":
            half = self.beams[index // 2][index % 2]
            if half is None:
                raise ModelError(f"BEAMS {index // 2}.{index % 2} read before it was written")
            return half
        if kind == "command":
            # Queued, working and pending bits: every packet is finished here.
            return 0
        if kind == "record":
            track, word, part = index
            return record_part(self._record(track), word, part)
        return 0

    def _record(self, track):
        # The SRAM of a track never initialised holds unknown data, and a
        # write of one part would merge into it.
        if self.records[track] is None:
            raise ModelError(f"record of track {track} accessed before its factor was initialised")
        return self.records[track]

    def _check_reg_port(self):
        if self.reg_in_reset:
            raise ModelError("register access while the register side is in reset")

    # -----------------------------------------------------------------------
    # SRS stream
    # -----------------------------------------------------------------------

    def srs_beat(self, tdata, tuser, tlast):
        if self.core_in_reset:
            raise ModelError("SRS beat while the core is in reset")

        if self.dropping:
            if tlast:
                self.dropping = False
            return

        self.packet.append((tdata, tuser, tlast))
        if tlast and len(self.packet) < BEATS_PER_PACKET:
            self._malformed()
            return
        if len(self.packet) == BEATS_PER_PACKET:
            if tlast:
                beats = self.packet
                self.packet = []
                self._update(beats[0][1] & 0xFF, beats)
            else:
                self._malformed()
                self.dropping = True

    def srs_packet(self, track, samples):
        """Send one good packet; samples are 8 complex F codes (I, Q) pairs."""
        for beat in packet_beats(track, samples):
            self.srs_beat(*beat)

    def _malformed(self):
        self.packet = []
        self.drop_count = min(DROP_COUNT_MAX, self.drop_count + 1)
        self.status_malformed = 1

    # -----------------------------------------------------------------------
    # Track update and prediction
    # -----------------------------------------------------------------------

    def _update(self, track, beats):
        if self.records[track] is None:
            raise ModelError(f"packet for track {track} before its factor was initialised")
        if self.params[track] is None:
            raise ModelError(f"packet for track {track} before its parameters were written")
        if None in self.beams[track]:
            raise ModelError(f"packet for track {track} before its beam indices were written")

        record = list(self.records[track])
        record[10:12] = observation_words(beats)
        params = self.params[track]
        record = list(kfp_track.update_track(record, params))
        self.records[track] = record
        self.updates[track] += 1

        coef = (params >> 16) & 0xFFF
        beam_word = self.beams[track][0] | self.beams[track][1] << 32
        packet = kfp_pred.predict_packet(track, state_word(record), coef,
                                         self.symbols_per_slot, beam_word)
        self.predictions[track].append(list(packet))


# ---------------------------------------------------------------------------
# Stimulus words
# ---------------------------------------------------------------------------

def pack_complex(i_code, q_code):
    return (q_code & 0xFFFF) << 16 | (i_code & 0xFFFF)


def packet_beats(track, samples):
    beats = []
    for n in range(BEATS_PER_PACKET):
        low = pack_complex(*samples[2 * n])
        high = pack_complex(*samples[2 * n + 1])
        beats.append((high << 32 | low, track & 0xFF, int(n == BEATS_PER_PACKET - 1)))
    return beats


def params_word(a_code, q_code, sigma_code):
    return (a_code & 0xFFF) << 16 | (q_code & 0xFF) << 8 | (sigma_code & 0xFF)


# ---------------------------------------------------------------------------
# Schedule report
# ---------------------------------------------------------------------------

def print_schedule():
    import kfp_schedule
    kfp_schedule.print_table()


def main():
    parser = argparse.ArgumentParser(description="Panaji-KFP design model")
    parser.add_argument("--schedule", action="store_true",
                        help="print the array schedule at FOLD 1, 2 and 3")
    args = parser.parse_args()
    if args.schedule:
        print_schedule()
        return 0
    parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
