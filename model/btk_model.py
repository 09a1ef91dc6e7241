# ---------------------------------------------------------------------------
# btk_model.py: bit-accurate transaction model of the tracker
# ---------------------------------------------------------------------------
import math
from typing import NamedTuple

# ---------------------------------------------------------------------------
# Sizes and register map
# ---------------------------------------------------------------------------
ELEMENTS = 256
LANES = 4
BEATS_PER_SET = 64

SHORTEST_INTERVAL = {1: 32, 2: 16, 3: 11}
INFO_TAG = 0x0B7C

CONTROL = 0x000
INTERVAL_SETS = 0x001
PRODUCT_SHIFT = 0x002
MAG_THRESHOLD = 0x003
NOISE_Q = 0x004
NOISE_R = 0x005
LEAD = 0x006
STATUS = 0x007
INFO = 0x008
CAL_BASE = 0x100

STATUS_FRAME_ERROR = 1 << 31
STATUS_SYNCED = 1 << 30

SUM_OVERFLOW = -32768
SUM_LIMIT = 32767

THETA_MODULUS = 1 << 24
PHASE_MODULUS = 1 << 16
COMMAND_MODULUS = 1 << 12

# Arc tangents of 2^-i in turns * 2^16
ATAN = [round(math.atan(2.0 ** -i) / (2 * math.pi) * 65536) for i in range(16)]

# Reciprocal seeds for a normalized 17-bit divisor, indexed by its bits 15:10
SEED = [(1 << 32) // ((1 << 16) + i * (1 << 10) + (1 << 9)) for i in range(64)]


# ---------------------------------------------------------------------------
# Integer helpers
# ---------------------------------------------------------------------------
def clamp(value, low, high):
    return low if value < low else high if value > high else value


def sat_u16(value):
    return clamp(value, 0, 65535)


def sat_s16(value):
    return clamp(value, -32768, 32767)


def sat_s18(value):
    return clamp(value, -131072, 131071)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def unpack_slots(value):
    """Four signed 8-bit slots, from a list or from a packed 32-bit bus."""
    if isinstance(value, int):
        return [signed(value >> (8 * slot), 8) for slot in range(LANES)]
    slots = [signed(sample, 8) for sample in value]
    assert len(slots) == LANES
    return slots


# ---------------------------------------------------------------------------
# Correlator lane
# ---------------------------------------------------------------------------
def lane_product(sample_i, sample_q, reference_i, reference_q, shift):
    """Sample times conjugate reference, each component shifted right (floor)."""
    product_i = sample_i * reference_i + sample_q * reference_q
    product_q = sample_q * reference_i - sample_i * reference_q
    return product_i >> shift, product_q >> shift


def accumulate(old, product, first_set):
    """One component of a lane sum. -32768 is the sticky overflow code."""
    if first_set:
        old = 0
    if old == SUM_OVERFLOW:
        return SUM_OVERFLOW
    value = old + product
    if value < -SUM_LIMIT or value > SUM_LIMIT:
        return SUM_OVERFLOW
    return value


# ---------------------------------------------------------------------------
# Phase extractor
# ---------------------------------------------------------------------------
def cordic(i, q):
    """Vectoring CORDIC of a 16-bit sum: (magnitude, phase in turns * 2^16, overflow)."""
    overflow = i == SUM_OVERFLOW or q == SUM_OVERFLOW

    if i < 0:
        x, y, z = -i, -q, 0x8000
    else:
        x, y, z = i, q, 0

    # two guard bits
    x <<= 2
    y <<= 2
    for step in range(16):
        if y >= 0:
            x, y, z = x + (y >> step), y - (x >> step), z + ATAN[step]
        else:
            x, y, z = x - (y >> step), y + (x >> step), z - ATAN[step]

    return x >> 2, z % PHASE_MODULUS, overflow


# ---------------------------------------------------------------------------
# Kalman engine
# ---------------------------------------------------------------------------
class EngineState(NamedTuple):
    theta: int
    omega: int
    p00: int
    p01: int
    p11: int


class PassParams(NamedTuple):
    sets_current: int
    sets_previous: int
    q_phase: int
    q_rate: int
    r: int
    p11_init: int
    mag_threshold: int
    lead: int
    fresh: bool


def engine_terms(state, params):
    """Prediction, gain and updated covariance, none of which needs the measurement."""
    step = params.sets_previous + params.sets_current

    # prediction
    a = step * state.p11
    pp01 = sat_s16(state.p01 + (a >> 5))
    x = min(a >> 5, 65535)
    b = step * x
    c = step * state.p01
    pp00 = sat_u16(state.p00 + (c >> 4) + (b >> 5) + params.q_phase)
    pp11 = sat_u16(state.p11 + params.q_rate)
    theta_predicted = (state.theta + ((step * state.omega) >> 2)) % THETA_MODULUS

    # reciprocal of the innovation variance
    s = pp00 + params.r
    if s == 0:
        s = 1
    shift = 17 - s.bit_length()
    m = s << shift
    x0 = SEED[(m >> 10) & 63]
    y = (m * x0) >> 16
    e = (1 << 17) - y
    x1 = (x0 * e) >> 16

    # gains and updated covariance
    k0 = min((pp00 * x1) >> (16 - shift), 65535)
    k1 = sat_s18((pp01 * x1) >> (16 - shift))
    p00u = pp00 - ((k0 * pp00) >> 16)
    p01u = sat_s16(pp01 - ((k0 * pp01) >> 16))
    p11u = sat_u16(pp11 - ((k1 * pp01) >> 16))

    return dict(step=step, a=a, b=b, c=c, x=x, pp00=pp00, pp01=pp01, pp11=pp11,
                theta_predicted=theta_predicted, omega_predicted=state.omega,
                s=s, shift=shift, m=m, x0=x0, y=y, e=e, x1=x1, k0=k0, k1=k1,
                p00u=p00u, p01u=p01u, p11u=p11u)


def engine_step(state, measurement, params):
    """Every term of one element's update. state is None in a fresh pass."""
    phase, magnitude, overflow = measurement
    weak = overflow or magnitude < params.mag_threshold

    if params.fresh:
        terms = {}
        new_state = EngineState(phase << 8, 0, params.r, 0, params.p11_init)
    else:
        terms = engine_terms(state, params)
        innovation = signed((phase << 8) - terms["theta_predicted"], 24)
        nu18 = innovation >> 6
        terms.update(innovation=innovation, nu18=nu18)
        if weak:
            new_state = EngineState(terms["theta_predicted"], terms["omega_predicted"],
                                    terms["pp00"], terms["pp01"], terms["pp11"])
        else:
            theta = (terms["theta_predicted"] + ((terms["k0"] * nu18) >> 10)) % THETA_MODULUS
            omega = sat_s18(terms["omega_predicted"] + ((terms["k1"] * nu18) >> 13))
            new_state = EngineState(theta, omega, terms["p00u"], terms["p01u"], terms["p11u"])

    lead = (params.lead * new_state.omega) >> 1
    track = (new_state.theta + lead) % THETA_MODULUS
    terms.update(weak=weak, lead=lead, track=track, state=new_state)
    return terms


def engine_update(state, measurement, params):
    """(new_state, track) for one element. measurement is (phase, magnitude, overflow)."""
    terms = engine_step(state, measurement, params)
    return terms["state"], terms["track"]


# ---------------------------------------------------------------------------
# Command formatter
# ---------------------------------------------------------------------------
def command_phase(track, calibration):
    """12-bit command from a 24-bit track and a calibration word (offset in bits 15:0)."""
    offset = (calibration & 0xFFFF) << 8
    return ((track + offset + (1 << 11)) >> 12) % COMMAND_MODULUS


# ---------------------------------------------------------------------------
# Whole block
# ---------------------------------------------------------------------------
class Tracker:
    def __init__(self, engines=2):
        assert engines in SHORTEST_INTERVAL
        self.engines = engines
        self.shortest_interval = SHORTEST_INTERVAL[engines]

        # memories: undefined (None) until written
        self.calibration = [None] * ELEMENTS
        self.sums = [[None] * ELEMENTS for half in range(2)]
        self.state = [None] * ELEMENTS

        self.commands = []
        self.passes = []
        self.boundaries = 0
        self.reset_trk()

    # -----------------------------------------------------------------------
    # Resets
    # -----------------------------------------------------------------------
    def reset_trk(self):
        self.control = 0
        self.interval_sets = self.shortest_interval
        self.product_shift = 8
        self.mag_threshold = 64
        self.noise_q = (4 << 16) | 16
        self.noise_r = (4096 << 16) | 256
        self.lead = 32
        self.frame_error = False
        self.synced = False
        self.status_overflow = 0
        self.status_weak = 0

        self.beat_index = 0
        self.set_index = 0
        self.open_half = 0
        self.open_shadow = self._shadow()
        self.sets_before = None
        self.tracking = False

    def reset_cfg(self):
        """The register file is on clk_trk, so a clk_cfg reset leaves every value in place."""

    # -----------------------------------------------------------------------
    # Register port
    # -----------------------------------------------------------------------
    def write(self, address, data):
        data &= 0xFFFFFFFF
        if address == CONTROL:
            self.control = data & 1
        elif address == INTERVAL_SETS:
            self.interval_sets = max(data & 0xFF, self.shortest_interval)
        elif address == PRODUCT_SHIFT:
            self.product_shift = data & 0xF
        elif address == MAG_THRESHOLD:
            self.mag_threshold = data & 0x1FFFF
        elif address == NOISE_Q:
            self.noise_q = data
        elif address == NOISE_R:
            self.noise_r = data
        elif address == LEAD:
            self.lead = data & 0x3FF
        elif address == STATUS:
            if data & STATUS_FRAME_ERROR:
                self.frame_error = False
        elif CAL_BASE <= address < CAL_BASE + ELEMENTS:
            self.calibration[address - CAL_BASE] = data

    def read(self, address):
        if address == CONTROL:
            return self.control
        if address == INTERVAL_SETS:
            return self.interval_sets
        if address == PRODUCT_SHIFT:
            return self.product_shift
        if address == MAG_THRESHOLD:
            return self.mag_threshold
        if address == NOISE_Q:
            return self.noise_q
        if address == NOISE_R:
            return self.noise_r
        if address == LEAD:
            return self.lead
        if address == STATUS:
            return ((STATUS_FRAME_ERROR if self.frame_error else 0)
                    | (STATUS_SYNCED if self.synced else 0)
                    | (self.status_weak << 16) | self.status_overflow)
        if address == INFO:
            return (INFO_TAG << 16) | (self.shortest_interval << 8) | self.engines
        if CAL_BASE <= address < CAL_BASE + ELEMENTS:
            word = self.calibration[address - CAL_BASE]
            assert word is not None, f"read of unwritten calibration word {address:#x}"
            return word
        return 0

    def _shadow(self):
        return dict(sets=self.interval_sets, shift=self.product_shift,
                    mag_threshold=self.mag_threshold,
                    q_phase=self.noise_q & 0xFFFF, q_rate=self.noise_q >> 16,
                    r=self.noise_r & 0xFFFF, p11_init=self.noise_r >> 16,
                    lead=self.lead, restart=bool(self.control))

    # -----------------------------------------------------------------------
    # Sample stream
    # -----------------------------------------------------------------------
    def beat(self, first, elem_i, elem_q, ref_i, ref_q):
        """One accepted beat. Returns True when it was the interval boundary."""
        samples_i = unpack_slots(elem_i)
        samples_q = unpack_slots(elem_q)
        reference_i = signed(ref_i, 16)
        reference_q = signed(ref_q, 16)

        # framing
        if first:
            if 0 < self.beat_index < BEATS_PER_SET:
                self.frame_error = True
            self.synced = True
            self.beat_index = 0
        elif not self.synced:
            return False
        elif self.beat_index in (0, BEATS_PER_SET):
            # beats past 64 are dropped until the next smp_first
            self.frame_error = True
            self.beat_index = BEATS_PER_SET
            return False

        # accumulate
        first_set = self.set_index == 0
        shift = self.open_shadow["shift"]
        bank = self.sums[self.open_half]
        for lane in range(LANES):
            element = LANES * self.beat_index + lane
            product_i, product_q = lane_product(samples_i[lane], samples_q[lane],
                                                reference_i, reference_q, shift)
            old_i, old_q = (0, 0) if first_set else bank[element]
            bank[element] = (accumulate(old_i, product_i, first_set),
                             accumulate(old_q, product_q, first_set))

        # set and interval counting
        self.beat_index += 1
        if self.beat_index < BEATS_PER_SET:
            return False
        self.beat_index = 0
        self.set_index += 1
        if self.set_index < self.open_shadow["sets"]:
            return False
        self._boundary()
        return True

    # -----------------------------------------------------------------------
    # Interval boundary and update pass
    # -----------------------------------------------------------------------
    def _boundary(self):
        finished = self.open_shadow
        finished_half = self.open_half
        self.open_half ^= 1
        self.set_index = 0
        self.open_shadow = self._shadow()
        self.control = 0
        self.boundaries += 1

        fresh = finished["restart"] or not self.tracking
        sets_previous = finished["sets"] if self.sets_before is None else self.sets_before
        self.sets_before = finished["sets"]
        self.tracking = True
        params = PassParams(finished["sets"], sets_previous, finished["q_phase"], finished["q_rate"],
                            finished["r"], finished["p11_init"], finished["mag_threshold"],
                            finished["lead"], fresh)
        self._update_pass(self.sums[finished_half], params)

    def _update_pass(self, bank, params):
        number = len(self.passes)
        records = []
        overflow_count = 0
        weak_count = 0
        for element in range(ELEMENTS):
            sum_i, sum_q = bank[element]
            magnitude, phase, overflow = cordic(sum_i, sum_q)
            state = None if params.fresh else self.state[element]
            assert params.fresh or state is not None, f"engine state of element {element} never written"
            terms = engine_step(state, (phase, magnitude, overflow), params)
            self.state[element] = terms["state"]

            calibration = self.calibration[element]
            assert calibration is not None, f"calibration word of element {element} never written"
            command = command_phase(terms["track"], calibration)
            self.commands.append((number, element, command))

            overflow_count += overflow
            weak_count += terms["weak"]
            new_state = terms["state"]
            records.append(dict(element=element, sum_i=sum_i, sum_q=sum_q, mag=magnitude, phase=phase,
                                overflow=overflow, weak=terms["weak"], theta=new_state.theta,
                                omega=new_state.omega, P00=new_state.p00, P01=new_state.p01,
                                P11=new_state.p11, track=terms["track"], command=command,
                                terms=terms))

        self.status_overflow = overflow_count
        self.status_weak = weak_count
        self.passes.append(dict(index=number, fresh=params.fresh, params=params,
                                overflow=overflow_count, weak=weak_count, elements=records))
