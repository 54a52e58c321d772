import math
from dataclasses import dataclass
from typing import Optional

MASK32 = 0xFFFFFFFF
LAG_COUNT = 256
STEP_MIN = 0x003FC000
STEP_MAX = 0x00404000
START_MIN = 0x00400000


# integer helpers

def sat(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def sat24(value):
    return sat(value, 24)


def sat_u32(value):
    return min(value, MASK32)


def clamp(value, low, high):
    return max(low, min(high, value))


def sext(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def clamp_step(value):
    return clamp(value, STEP_MIN, STEP_MAX)


def clamp_freq(value):
    return clamp(value, -(1 << 28), (1 << 28) - 1)


def clamp_rate(value):
    return clamp(value, -(1 << 24), (1 << 24) - 1)


def clamp_start(value):
    """START_POS as the chain reads it: a value below one sample is taken as exactly one sample."""
    return max(value & MASK32, START_MIN)


def start_count(start_pos):
    """Samples written since the core reset that a start needs, at the least."""
    return (clamp_start(start_pos) >> 22) + 3


# sine and cosine

SINE_TABLE = tuple(round(32767 * math.sin(2 * math.pi * (i + 0.5) / 1024)) for i in range(256))


def nco_sincos(phase):
    """Return (sin, cos) for a 32-bit NCO phase."""
    index = (phase >> 22) & 0x3FF
    quadrant = index >> 8
    a = index & 0xFF
    table = SINE_TABLE
    if quadrant == 0:
        return table[a], table[255 - a]
    if quadrant == 1:
        return table[255 - a], -table[a]
    if quadrant == 2:
        return -table[a], -table[255 - a]
    return -table[255 - a], table[a]


# farrow interpolator, one component

def farrow(xm1, x0, x1, x2, mu):
    """Cubic interpolation between x0 and x1; mu is pos[21:10] (0..4095)."""
    d1 = x1 - xm1
    d2 = 2 * xm1 - 5 * x0 + 4 * x1 - x2
    d3 = x2 - xm1 + 3 * x0 - 3 * x1
    t2 = d2 + ((d3 * mu) >> 12)
    t1 = d1 + ((t2 * mu) >> 12)
    t0 = (t1 * mu) >> 13
    return sat(x0 + t0, 16)


# rotators and correlator product

def replica(fi, fq, s, c):
    """Rotate the Farrow output by the NCO phase, 16-bit result."""
    rep_i = sat((fi * c - fq * s + 16384) >> 15, 16)
    rep_q = sat((fi * s + fq * c + 16384) >> 15, 16)
    return rep_i, rep_q


def derotate(ri, rq, s, c):
    """Derotate a 12-bit rx pair to 8 bits for the lag engine."""
    rd_i = sat((ri * c + rq * s + (1 << 18)) >> 19, 8)
    rd_q = sat((rq * c - ri * s + (1 << 18)) >> 19, 8)
    return rd_i, rd_q


def correlate(ri, rq, pi, pq):
    """One correlator term cm(rx, rep) = rx * conj(rep) >> 10."""
    return (ri * pi + rq * pq) >> 10, (rq * pi - ri * pq) >> 10


# discriminator

CORDIC_ANGLES = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1)


def magnitude(re, im):
    a = abs(re)
    b = abs(im)
    return max(a, b) + (min(a, b) >> 1)


def delay_error(early, late):
    """Normalised early-minus-late error e_tau, Q1.15 samples."""
    m_early = magnitude(*early)
    m_late = magnitude(*late)
    den = m_early + m_late
    num = m_early - m_late
    if den == 0:
        return 0
    value = min(32767, (abs(num) << 15) // den)
    return -value if num < 0 else value


def phase_error(prompt):
    """CORDIC angle of the prompt sum, signed 16-bit in 2^-16 cycle."""
    x = prompt[0] >> 8
    y = prompt[1] >> 8
    z = 0
    if x < 0:
        x, y, z = -x, -y, 32768

    # x and y never wrap here, so the rtl must carry them in at least 26 bits to match.
    # a zero prompt takes the else branch every step and gives -18177.
    for i, angle in enumerate(CORDIC_ANGLES):
        if y > 0:
            x, y, z = x + (y >> i), y - (x >> i), z + angle
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - angle
    return sext(z, 16)


# kalman arithmetic

def kf_mul(a, b):
    return sat24((a * b) >> 22)


def kf_div(p, s):
    """p / s in Q1.22 for s > 0, saturated to 2^23 - 1."""
    q = min((1 << 23) - 1, (abs(p) << 22) // s)
    return -q if p < 0 else q


def kalman_block(p11, p12, p22, rate, q1, q2, r, e):
    """Prediction then, when e is not None, the scalar measurement update.

    Returns (p11, p12, p22, rate, correction)."""
    p11 = sat24(p11 + 2 * p12 + p22 + q1)
    p12 = sat24(p12 + p22)
    p22 = sat24(p22 + q2)
    correction = 0
    if e is not None:
        s = sat24(p11 + r)
        if s > 0:
            k1 = kf_div(p11, s)
            k2 = kf_div(p12, s)
            correction = kf_mul(k1, e)
            rate = sat24(rate + kf_mul(k2, e))
            p22 = sat24(p22 - kf_mul(k2, p12))
            p12_next = sat24(p12 - kf_mul(k1, p12))
            p11 = sat24(p11 - kf_mul(k1, p11))
            p12 = p12_next
    return p11, p12, p22, rate, correction


def steering(dd, rd, df, rf, dump_log2, step_reg, rate_reg):
    """Steering write (adj, step, fadj, rate) from the Kalman outputs and the host STEP, RATE."""
    k = dump_log2
    adj = clamp(dd, -(1 << 21), 1 << 21)
    step = clamp_step((step_reg & MASK32) + (rd >> k))
    fadj = df << (10 - k) if k <= 10 else df >> (k - 10)
    fadj = clamp(fadj, -(1 << 24), 1 << 24)
    rate = clamp_rate(sext(rate_reg, 32) + (rf << (26 - 2 * k)))
    return adj, step, fadj, rate


class Kalman:
    """Per-chain Kalman state, reset as at chain start."""

    def __init__(self, config):
        # kf registers are taken as signed 24-bit, like the state
        self.q_delay = sext(config.kf_q_delay, 24)
        self.q_rate = sext(config.kf_q_rate, 24)
        self.r_delay = sext(config.kf_r_delay, 24)
        self.q_freq = sext(config.kf_q_freq, 24)
        self.q_frate = sext(config.kf_q_frate, 24)
        self.r_freq = sext(config.kf_r_freq, 24)
        p0 = sext(config.kf_p0, 24)
        self.p11d, self.p12d, self.p22d, self.rd = p0, 0, p0, 0
        self.p11f, self.p12f, self.p22f, self.rf = p0, 0, p0, 0
        self.phase_prev = 0
        self.phase_valid = False

    def update(self, valid, e_tau, e_phi, dump_log2, step_reg, rate_reg):
        """One dump: delay block, Doppler block, steering. Returns (adj, step, fadj, rate)."""
        e = (sext(e_tau, 16) << 7) if valid else None
        self.p11d, self.p12d, self.p22d, self.rd, dd = kalman_block(
            self.p11d, self.p12d, self.p22d, self.rd, self.q_delay, self.q_rate, self.r_delay, e)

        e = None
        if valid and self.phase_valid:
            e = sext(e_phi - self.phase_prev, 16) << 6
        self.p11f, self.p12f, self.p22f, self.rf, df = kalman_block(
            self.p11f, self.p12f, self.p22f, self.rf, self.q_freq, self.q_frate, self.r_freq, e)
        if valid:
            self.phase_prev = sext(e_phi, 16)
            self.phase_valid = True
        else:
            self.phase_valid = False

        return steering(dd, self.rd, df, self.rf, dump_log2, step_reg, rate_reg)


# lag engine

def sign(value):
    return 1 if value >= 0 else -1


def lag_sums(rx_derotated, words, lags):
    """Sums of one pass: rx_derotated holds the N derotated pairs of the dump, words[t] the
    reference word (i, q) at base + t for t = 0 .. N + lags - 2. Returns (re, im) per lag."""
    count = len(rx_derotated)
    sign_i = [sign(w[0]) for w in words]
    sign_q = [sign(w[1]) for w in words]
    sums = []
    for i in range(lags):
        re = 0
        im = 0
        for j in range(lags - 1, count):
            di, dq = rx_derotated[j]
            si = sign_i[i + j]
            sq = sign_q[i + j]
            re += di * si + dq * sq
            im += dq * si - di * sq
        sums.append((re, im))
    return sums


def lag_power(re, im):
    return (re * re + im * im) >> 14


def lag_word(old, power, first_sweep):
    return power if first_sweep else sat_u32(old + power)


# register words

def dump_cfg_word(dump_log2=8, lag_base=-128, sweeps_per_group=1):
    return ((sweeps_per_group & 0xF) << 28) | ((lag_base & 0x3FF) << 16) | (dump_log2 & 0xF)


def position_to_start(position):
    """START_POS and the stream index at its address for a stream position in samples."""
    fixed = round(position * (1 << 22))
    return fixed & MASK32, fixed >> 22


def pack_beat(rx_i, rx_q, rep_i, rep_q):
    return ((rx_i & 0xFFF) << 44) | ((rx_q & 0xFFF) << 32) | ((rep_i & 0xFFFF) << 16) | (rep_q & 0xFFFF)


def pack_reference(i, q):
    return ((i & 0xFFFF) << 16) | (q & 0xFFFF)


# chain model

@dataclass
class ChainConfig:
    """Register values of one chain, reset values by default."""
    start_pos: int = 0
    step: int = 0x00400000
    freq: int = 0
    rate: int = 0
    dump_cfg: int = 0x13800008
    kf_q_delay: int = 0x000040
    kf_q_rate: int = 0x000004
    kf_r_delay: int = 0x004000
    kf_q_freq: int = 0x000040
    kf_q_frate: int = 0x000004
    kf_r_freq: int = 0x004000
    kf_p0: int = 0x040000
    track_en: bool = False
    lag_en: bool = False
    lags_per_pass: int = 12

    @property
    def dump_log2(self):
        return clamp(self.dump_cfg & 0xF, 8, 12)

    @property
    def lag_base(self):
        return sext(self.dump_cfg >> 16, 10)

    @property
    def sweeps_per_group(self):
        return ((self.dump_cfg >> 28) & 0xF) or 16

    @property
    def passes_per_sweep(self):
        return -(-LAG_COUNT // self.lags_per_pass)


@dataclass
class DumpRecord:
    """One closed dump. pos, upos and act_* are what its first slot uses, the Kalman fields
    hold the state after its update (None in open loop)."""
    dump: int
    first_slot: int
    pos: int
    upos: int
    act_step: int
    act_freq: int
    act_rate: int
    close_slot: int = 0
    valid: bool = True
    early: tuple = (0, 0)
    prompt: tuple = (0, 0)
    late: tuple = (0, 0)
    e_tau: int = 0
    e_phi: int = 0
    rd: Optional[int] = None
    rf: Optional[int] = None
    p11d: Optional[int] = None
    p12d: Optional[int] = None
    p22d: Optional[int] = None
    p11f: Optional[int] = None
    p12f: Optional[int] = None
    p22f: Optional[int] = None
    adj: Optional[int] = None
    steer_step: Optional[int] = None
    fadj: Optional[int] = None
    steer_rate: Optional[int] = None


@dataclass
class PassRecord:
    """One written lag pass. ram is the lag SRAM after it, None where never written."""
    dump: int
    group: int
    sweep: int
    pass_index: int
    base: int
    first_lag: int
    sums: list
    powers: list
    words: list
    ram: tuple


@dataclass
class GroupRecord:
    dump: int
    group_count: int
    peak_lag: int
    peak_power: int


@dataclass
class SlotTrace:
    slot: int
    pos: int
    phase: int
    freq: int
    mu: int
    farrow: tuple
    sin: int
    cos: int
    rep: tuple
    rx_derotated: tuple


class ChainModel:
    """Slot-level model of one running chain.

    reference[m] is the reference sample (i, q) of stream index m, held at window address
    m mod 1024. START_POS is clamped to one sample first, and reference_start is the stream index
    at address int(START_POS) when the chain starts, so reference_start % 1024 must equal the
    clamped START_POS >> 22. Slot 0 is the start slot.
    Call step(rx) once per running slot with the delivered 12-bit pair or None."""

    def __init__(self, config, reference, reference_start, trace=False):
        self.config = config
        self.reference = [(int(v[0]), int(v[1])) for v in reference]
        start_pos = clamp_start(config.start_pos)
        if reference_start % 1024 != start_pos >> 22:
            raise ValueError("reference_start must sit at window address START_POS[31:22], after the clamp")

        # STEP is unsigned, FREQ and RATE signed, each clamped over its full 32 bits
        self.step_reg = config.step & MASK32
        self.freq_reg = sext(config.freq, 32)
        self.rate_reg = sext(config.rate, 32)
        self.dump_log2 = config.dump_log2
        self.dump_length = 1 << self.dump_log2
        self.lags = config.lags_per_pass
        if not 6 <= self.lags <= 24:
            raise ValueError("LAGS_PER_PASS must lie in 6..24")

        # pos is kept unwrapped: the stream index of w[k] is upos >> 22, and pos = upos mod 2^32
        self.upos = (reference_start << 22) | (start_pos & 0x3FFFFF)
        self.step_active = clamp_step(self.step_reg)
        self.freq_active = clamp_freq(self.freq_reg)
        self.freq_frac = 0
        self.rate_active = clamp_rate(self.rate_reg)
        self.phase = 0
        self.pending = None
        self.host_writes = {}

        self.kalman = Kalman(config) if config.track_en else None

        self.slot = 0
        self.early = [0, 0]
        self.prompt = [0, 0]
        self.late = [0, 0]
        self.rx_prev = (0, 0)
        self.rep_prev = (0, 0)
        self.dump_valid = True
        self.current = None
        self.lag_rx = []
        self.lag_start = 0

        self.lag_pass = 0
        self.lag_sweep = 0
        self.group_count = 0
        self.peak_lag = 0
        self.peak_power = 0
        # the first word of the last sweep always wins, same result as starting from lag 0, power 0
        self.best_lag = 0
        self.best_power = -1
        self.lag_ram = [None] * LAG_COUNT

        self.beats = []
        self.dumps = []
        self.passes = []
        self.groups = []
        self.trace = [] if trace else None

    def host_write(self, slot, step=None, freq=None, rate=None):
        """Host write of STEP, FREQ or RATE landing during the given slot. In open loop it makes
        a steering write pending, applied at the first dump boundary after that slot."""
        self.host_writes.setdefault(slot, []).append((step, freq, rate))

    def run(self, rx_pairs):
        for rx in rx_pairs:
            self.step(rx)
        return self

    def step(self, rx=None):
        """Advance one running slot. Returns the beat (rx_i, rx_q, rep_i, rep_q) or None."""
        n = self.slot
        boundary = n % self.dump_length == 0

        # boundary actions
        if boundary and n > 0 and self.pending is not None:
            self._apply(self.pending)
            self.pending = None

        # farrow
        upos = self.upos
        k = upos >> 22
        mu = (upos >> 10) & 0xFFF
        xm1, x0, x1, x2 = self._window(k - 1, 4)
        fi = farrow(xm1[0], x0[0], x1[0], x2[0], mu)
        fq = farrow(xm1[1], x0[1], x1[1], x2[1], mu)

        # nco, replica, derotation
        s, c = nco_sincos(self.phase)
        rep = replica(fi, fq, s, c)
        if rx is None:
            rx_pair = (0, 0)
            rx_derotated = (0, 0)
            beat = None
        else:
            ri, rq = int(rx[0]), int(rx[1])
            if not (-2048 <= ri < 2048 and -2048 <= rq < 2048):
                raise ValueError("rx pair must be 12-bit signed")
            rx_pair = (ri, rq)
            rx_derotated = derotate(ri, rq, s, c)
            beat = (ri, rq, rep[0], rep[1])
        self.beats.append(beat)
        if self.trace is not None:
            self.trace.append(SlotTrace(n, upos & MASK32, self.phase, self.freq_active, mu,
                                        (fi, fq), s, c, rep, rx_derotated))

        # early term of the previous slot closes the dump
        if n > 0:
            re, im = correlate(*self.rx_prev, *rep)
            self.early[0] += re
            self.early[1] += im
        if boundary and n > 0:
            self._close_dump(n)

        # new dump
        # POS and the active steering are taken after the boundary's application.
        # the lag pass index is already final here because the previous dump closed first.
        if boundary:
            self.current = DumpRecord(n // self.dump_length, n, upos & MASK32, upos, self.step_active,
                                      self.freq_active, self.rate_active)
            self.dump_valid = True
            self.lag_rx = []
            self.lag_start = (upos >> 22) + self.config.lag_base + self.lag_pass * self.lags

        # prompt and late
        re, im = correlate(*rx_pair, *rep)
        self.prompt[0] += re
        self.prompt[1] += im
        re, im = correlate(*rx_pair, *self.rep_prev)
        self.late[0] += re
        self.late[1] += im
        if rx is None:
            self.dump_valid = False
        self.lag_rx.append(rx_derotated)
        self.rx_prev = rx_pair
        self.rep_prev = rep

        # accumulator and nco advance
        self.upos = upos + self.step_active
        self.phase = (self.phase + self.freq_active) & MASK32
        facc = (self.freq_active << 16) + self.freq_frac + self.rate_active
        self.freq_active = clamp_freq(facc >> 16)
        self.freq_frac = facc & 0xFFFF

        # host writes land after this slot's boundary, so they apply at the next one.
        # the pending steering is one register and a later write replaces it.
        # in closed loop a host write only changes STEP, FREQ and RATE.
        for step, freq, rate in self.host_writes.pop(n, ()):
            if step is not None:
                self.step_reg = step & MASK32
            if freq is not None:
                self.freq_reg = sext(freq, 32)
            if rate is not None:
                self.rate_reg = sext(rate, 32)
            if not self.config.track_en:
                self.pending = ("host", clamp_step(self.step_reg), clamp_freq(self.freq_reg),
                                clamp_rate(self.rate_reg))

        self.slot = n + 1
        return beat

    # a read outside the reference stands for undefined window data, so it is an error
    def _window(self, index, count):
        if index < 0 or index + count > len(self.reference):
            raise IndexError(f"window read of stream index {index} outside the reference")
        return self.reference[index:index + count]

    def _apply(self, pending):
        if pending[0] == "kalman":
            _, adj, step, fadj, rate = pending
            self.upos += adj
            self.step_active = step
            self.freq_active = clamp_freq(self.freq_active + fadj)
            self.rate_active = rate
        else:
            _, step, freq, rate = pending
            self.step_active = step
            self.freq_active = freq
            self.freq_frac = 0
            self.rate_active = rate

    def _close_dump(self, n):
        record = self.current
        record.close_slot = n
        record.valid = self.dump_valid
        record.early = tuple(self.early)
        record.prompt = tuple(self.prompt)
        record.late = tuple(self.late)
        record.e_tau = delay_error(record.early, record.late)
        record.e_phi = phase_error(record.prompt)
        self.early = [0, 0]
        self.prompt = [0, 0]
        self.late = [0, 0]

        # kalman, written now, so it applies at the next boundary
        if self.kalman is not None:
            kf = self.kalman
            adj, step, fadj, rate = kf.update(record.valid, record.e_tau, record.e_phi,
                                              self.dump_log2, self.step_reg, self.rate_reg)
            record.rd, record.rf = kf.rd, kf.rf
            record.p11d, record.p12d, record.p22d = kf.p11d, kf.p12d, kf.p22d
            record.p11f, record.p12f, record.p22f = kf.p11f, kf.p12f, kf.p22f
            record.adj, record.steer_step, record.fadj, record.steer_rate = adj, step, fadj, rate
            self.pending = ("kalman", adj, step, fadj, rate)

        if self.config.lag_en and record.valid:
            self._lag_pass(record)
        self.dumps.append(record)

    def _lag_pass(self, record):
        lags = self.lags
        first_lag = self.lag_pass * lags
        words = self._window(self.lag_start, self.dump_length + lags - 1)
        sums = lag_sums(self.lag_rx, words, lags)
        first_sweep = self.lag_sweep == 0
        last_sweep = self.lag_sweep == self.config.sweeps_per_group - 1

        powers = []
        written = []
        for i, (re, im) in enumerate(sums):
            lag = first_lag + i
            if lag >= LAG_COUNT:
                break
            power = lag_power(re, im)
            word = lag_word(self.lag_ram[lag], power, first_sweep)
            self.lag_ram[lag] = word
            powers.append(power)
            written.append(word)
            if last_sweep and word > self.best_power:
                self.best_power = word
                self.best_lag = lag

        self.passes.append(PassRecord(record.dump, self.group_count, self.lag_sweep, self.lag_pass,
                                      self.lag_start % 1024, first_lag, sums, powers, written,
                                      tuple(self.lag_ram)))

        # sweep and group control
        self.lag_pass += 1
        if self.lag_pass < self.config.passes_per_sweep:
            return
        self.lag_pass = 0
        if not last_sweep:
            self.lag_sweep += 1
            return
        self.lag_sweep = 0
        # group count wraps at 16 bits
        self.group_count = (self.group_count + 1) & 0xFFFF
        self.peak_lag = self.best_lag
        self.peak_power = self.best_power
        self.groups.append(GroupRecord(record.dump, self.group_count, self.peak_lag, self.peak_power))
        self.best_lag = 0
        self.best_power = -1

    @property
    def position(self):
        """Tracked stream position in samples (unwrapped)."""
        return self.upos / (1 << 22)

    def registers(self):
        """Status registers of the chain after the last slot, as 32-bit words."""
        last = self.dumps[-1] if self.dumps else None
        boundary = self.current
        words = {
            "POS": boundary.pos if boundary else self.upos & MASK32,
            "ACT_STEP": self.step_active,
            "ACT_FREQ": self.freq_active & MASK32,
            "ACT_RATE": self.rate_active & MASK32,
            "DUMP_COUNT": len(self.dumps),
            "PEAK": (self.group_count << 16) | self.peak_lag,
            "PEAK_POWER": self.peak_power if self.groups else 0,
        }
        if last is not None:
            words["DISC_DELAY"] = last.e_tau & MASK32
            words["DISC_PHASE"] = last.e_phi & MASK32
            words["PROMPT_I"] = last.prompt[0] & MASK32
            words["PROMPT_Q"] = last.prompt[1] & MASK32
            if last.rd is not None:
                words["KF_RATE_DELAY"] = last.rd & MASK32
                words["KF_RATE_FREQ"] = last.rf & MASK32
        return words
