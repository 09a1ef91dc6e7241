# ---------------------------------------------------------------------------
# test_model.py: known answers for the reference model
# ---------------------------------------------------------------------------
import math
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from model.btk_model import (  # noqa: E402
    CAL_BASE, CONTROL, INFO, INTERVAL_SETS, PRODUCT_SHIFT, STATUS, STATUS_FRAME_ERROR, STATUS_SYNCED,
    SUM_OVERFLOW, PassParams, Tracker, accumulate, command_phase, cordic, engine_terms, engine_update,
    EngineState,
)


# ---------------------------------------------------------------------------
# Stimulus
# ---------------------------------------------------------------------------
class Stream:
    """Elements with a steady amplitude, phase and rate (turns per set) against a fixed reference."""

    def __init__(self, tracker, rates, amplitude=60, reference=(3000, 0)):
        self.tracker = tracker
        self.rates = list(rates)
        self.amplitudes = [amplitude] * 256
        self.phases = [((element * 37) % 256) / 256 for element in range(256)]
        self.reference = reference
        self.set_number = 0
        self.interval_starts = []
        self.interval_start = 0

    def phase(self, element, set_number):
        return (self.phases[element] + self.rates[element] * set_number) % 1.0

    def samples(self, beat, set_number):
        samples_i = []
        samples_q = []
        for lane in range(4):
            element = 4 * beat + lane
            angle = 2 * math.pi * self.phase(element, set_number)
            samples_i.append(round(self.amplitudes[element] * math.cos(angle)))
            samples_q.append(round(self.amplitudes[element] * math.sin(angle)))
        return samples_i, samples_q

    def offer_set(self, beats=range(64), first_at=0):
        boundary = False
        for beat in beats:
            samples_i, samples_q = self.samples(beat, self.set_number)
            boundary |= self.tracker.beat(beat == first_at, samples_i, samples_q, *self.reference)
        self.set_number += 1
        if boundary:
            self.interval_starts.append(self.interval_start)
            self.interval_start = self.set_number
        return boundary

    def interval(self):
        while not self.offer_set():
            pass

    def midpoint_error(self, element, pass_number, theta):
        """Track error against the true phase at the middle of the pass's interval, in turns."""
        start = self.interval_starts[pass_number]
        sets = self.tracker.passes[pass_number]["params"].sets_current
        truth = self.phase(element, start + (sets - 1) / 2)
        return (theta / 2 ** 24 - truth + 0.5) % 1.0 - 0.5


def started_tracker():
    tracker = Tracker(engines=2)
    tracker.reset_trk()
    for element in range(256):
        tracker.write(CAL_BASE + element, 0)
    return tracker


# ---------------------------------------------------------------------------
# Phase extractor
# ---------------------------------------------------------------------------
def test_cordic_axis_points():
    assert cordic(1000, 0) == (1648, 65534, False)
    assert cordic(0, 1000) == (1647, 16388, False)
    assert cordic(-1000, 0) == (1648, 32766, False)
    assert cordic(0, -1000) == (1648, 49150, False)
    assert cordic(1000, 1000) == (2329, 8192, False)


def test_cordic_against_atan2():
    gain = math.prod(math.sqrt(1 + 2.0 ** (-2 * step)) for step in range(16))
    for index in range(360):
        angle = 2 * math.pi * (index + 0.3) / 360
        i = round(30000 * math.cos(angle))
        q = round(30000 * math.sin(angle))
        magnitude, phase, overflow = cordic(i, q)
        expected = math.atan2(q, i) / (2 * math.pi) * 65536
        assert abs((phase - expected + 32768) % 65536 - 32768) <= 6
        assert abs(magnitude - gain * math.hypot(i, q)) <= 4
        assert not overflow


# ---------------------------------------------------------------------------
# Correlator lane
# ---------------------------------------------------------------------------
def test_overflow_code():
    assert accumulate(32000, 767, first_set=False) == 32767
    assert accumulate(32000, 768, first_set=False) == SUM_OVERFLOW
    assert accumulate(-32000, -767, first_set=False) == -32767
    assert accumulate(-32000, -768, first_set=False) == SUM_OVERFLOW
    assert accumulate(SUM_OVERFLOW, -5, first_set=False) == SUM_OVERFLOW
    assert accumulate(SUM_OVERFLOW, 5, first_set=True) == 5
    assert cordic(SUM_OVERFLOW, 12)[2]
    assert cordic(12, SUM_OVERFLOW)[2]


def test_overflowed_element_coasts_and_is_counted():
    tracker = started_tracker()
    stream = Stream(tracker, [0.0] * 256, amplitude=2, reference=(32767, 0))
    stream.interval()
    stream.interval()

    # element 9 at full scale overflows its I sum in the third set
    stream.amplitudes[9] = 127
    stream.phases[9] = 0.0
    stream.interval()
    record = tracker.passes[-1]["elements"][9]
    assert record["sum_i"] == SUM_OVERFLOW
    assert record["overflow"] and record["weak"]
    assert record["theta"] == record["terms"]["theta_predicted"]
    assert record["P00"] == record["terms"]["pp00"]
    assert tracker.read(STATUS) == STATUS_SYNCED | (1 << 16) | 1


# ---------------------------------------------------------------------------
# Kalman engine
# ---------------------------------------------------------------------------
def test_steady_ramp_is_tracked():
    # With a rate step of 20e-4 the outer columns pass the rate range of 2^-8 turns per set, and this
    # test failed as it should (seen once with that bad input).
    rate_step = 4e-4
    tracker = started_tracker()
    stream = Stream(tracker, [(element % 16 - 7) * rate_step for element in range(256)])
    for interval in range(30):
        stream.interval()

    last = len(tracker.passes) - 1
    for record in tracker.passes[last]["elements"]:
        element = record["element"]
        assert abs(stream.midpoint_error(element, last, record["theta"])) < 0.002
        assert abs(record["omega"] / 2 ** 25 - stream.rates[element]) < 2e-5
    assert tracker.read(STATUS) == STATUS_SYNCED


def test_coasting_element_follows_prediction():
    tracker = started_tracker()
    stream = Stream(tracker, [0.001] * 256)
    for interval in range(12):
        stream.interval()

    stream.amplitudes[40] = 0
    previous = tracker.passes[-1]["elements"][40]
    for interval in range(10):
        stream.interval()
        record = tracker.passes[-1]["elements"][40]
        assert record["weak"] and not record["overflow"]
        assert record["omega"] == previous["omega"]
        assert record["theta"] == (previous["theta"] + ((32 * previous["omega"]) >> 2)) % 2 ** 24
        assert record["P00"] > previous["P00"]
        assert tracker.read(STATUS) == STATUS_SYNCED | (1 << 16)
        previous = record

    # restored: the gain is high after coasting, so the error is small at once
    stream.amplitudes[40] = 60
    stream.interval()
    record = tracker.passes[-1]["elements"][40]
    assert not record["weak"]
    assert record["terms"]["k0"] > 40000
    assert abs(stream.midpoint_error(40, len(tracker.passes) - 1, record["theta"])) < 0.003


def test_interval_change_needs_no_rescaling():
    tracker = started_tracker()
    stream = Stream(tracker, [(element % 16 - 7) * 3e-4 for element in range(256)])
    for interval in range(12):
        stream.interval()

    # elements 0 to 31 coast across two changes of INTERVAL_SETS
    for element in range(32):
        stream.amplitudes[element] = 0
    for sets in (24, 17, 30):
        tracker.write(INTERVAL_SETS, sets)
        stream.interval()
    for element in range(32):
        stream.amplitudes[element] = 60
    for interval in range(3):
        stream.interval()

    passes = tracker.passes
    assert [entry["params"].sets_current for entry in passes[-6:]] == [16, 24, 17, 30, 30, 30]
    returned = len(passes) - 3
    for record in passes[returned]["elements"][:32]:
        predicted = record["terms"]["theta_predicted"]
        assert abs(stream.midpoint_error(record["element"], returned, predicted)) < 0.004
    for record in passes[-1]["elements"]:
        assert abs(stream.midpoint_error(record["element"], len(passes) - 1, record["theta"])) < 0.002


def test_engine_update_matches_block():
    state = EngineState(theta=0x123456, omega=-2000, p00=300, p01=40, p11=90)
    params = PassParams(16, 24, 16, 4, 256, 4096, 64, 32, False)
    terms = engine_terms(state, params)
    assert terms["step"] == 40
    assert terms["pp01"] == 40 + ((40 * 90) >> 5)
    new_state, track = engine_update(state, (0x1234, 5000, False), params)
    assert track == (new_state.theta + ((32 * new_state.omega) >> 1)) % 2 ** 24
    coasted, _ = engine_update(state, (0x1234, 63, False), params)
    assert coasted.theta == terms["theta_predicted"] and coasted.omega == state.omega


# ---------------------------------------------------------------------------
# Registers and framing
# ---------------------------------------------------------------------------
def test_interval_sets_floor():
    tracker = Tracker(engines=2)
    assert tracker.read(INTERVAL_SETS) == 16
    for written, stored in ((8, 16), (0, 16), (15, 16), (16, 16), (0x114, 20), (255, 255)):
        tracker.write(INTERVAL_SETS, written)
        assert tracker.read(INTERVAL_SETS) == stored
    assert tracker.read(INFO) == 0x0B7C1002
    assert Tracker(engines=1).read(INFO) == 0x0B7C2001
    tracker.write(PRODUCT_SHIFT, 0xFFFFFFFF)
    assert tracker.read(PRODUCT_SHIFT) == 15
    assert tracker.read(0x009) == 0 and tracker.read(0x200) == 0


def test_command_rounding():
    assert command_phase(0x0007FF, 0) == 0
    assert command_phase(0x000800, 0) == 1
    assert command_phase(0xFFF800, 0) == 0
    assert command_phase(0, 0xFFFF0010) == 1


def test_framing_errors_and_first_interval():
    tracker = started_tracker()
    stream = Stream(tracker, [0.0] * 256)

    # beats before the first smp_first are dropped
    assert not stream.offer_set(beats=range(10, 64), first_at=None)
    assert tracker.read(STATUS) == 0
    assert tracker.sums[0][100] is None

    # early smp_first restarts the set with the same set index
    stream.offer_set(beats=range(0, 20))
    assert tracker.read(STATUS) == STATUS_SYNCED
    for count in range(15):
        assert not stream.offer_set()
    assert tracker.read(STATUS) == STATUS_SYNCED | STATUS_FRAME_ERROR
    tracker.write(STATUS, STATUS_FRAME_ERROR)
    assert tracker.read(STATUS) == STATUS_SYNCED
    assert stream.offer_set()

    # beats past 64 are dropped until the next smp_first
    assert not stream.offer_set(beats=range(10), first_at=None)
    assert tracker.read(STATUS) & STATUS_FRAME_ERROR
    before = list(tracker.sums[1])
    assert not stream.offer_set(beats=range(10, 20), first_at=None)
    assert tracker.sums[1] == before
    assert len(tracker.passes) == 1


def test_restart_and_reset():
    tracker = started_tracker()
    stream = Stream(tracker, [0.0005] * 256)
    for interval in range(3):
        stream.interval()
    assert [entry["fresh"] for entry in tracker.passes] == [True, False, False]

    tracker.write(CONTROL, 1)
    assert tracker.read(CONTROL) == 1
    stream.interval()
    assert tracker.read(CONTROL) == 0
    assert not tracker.passes[-1]["fresh"]
    stream.interval()
    assert tracker.passes[-1]["fresh"]

    # reset in mid-set: values return, the rest of the set is dropped
    tracker.write(INTERVAL_SETS, 20)
    stream.offer_set(beats=range(30))
    tracker.reset_trk()
    assert tracker.read(INTERVAL_SETS) == 16 and tracker.read(STATUS) == 0
    assert not stream.offer_set(beats=range(30, 64), first_at=None)
    stream.interval()
    assert tracker.passes[-1]["fresh"]
    assert tracker.passes[-1]["params"].sets_current == 16


@pytest.mark.parametrize("engines, floor", [(1, 32), (2, 16), (3, 11)])
def test_floor_by_engine_count(engines, floor):
    tracker = Tracker(engines=engines)
    tracker.write(INTERVAL_SETS, 1)
    assert tracker.read(INTERVAL_SETS) == floor
