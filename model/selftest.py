#!/usr/bin/env python3
import math
import random
import sys
import time
from fractions import Fraction
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

from aude_model import (SINE_TABLE, ChainConfig, ChainModel, clamp_start, correlate, delay_error, derotate,
                        dump_cfg_word, farrow, kalman_block, kf_div, kf_mul, lag_power, lag_sums,
                        nco_sincos, phase_error, position_to_start, replica, sat24, start_count, steering)
from stimulus import make_echo, make_reference

failures = []


def check(name, passed, detail=""):
    print(("PASS " if passed else "FAIL ") + name + ("" if passed or not detail else ": " + detail))
    if not passed:
        failures.append(name)


def angle_error(value, expected):
    return (value - expected + 32768) % 65536 - 32768


def catmull_rom(xm1, x0, x1, x2, mu):
    return x0 + 0.5 * mu * ((x1 - xm1) + mu * ((2 * xm1 - 5 * x0 + 4 * x1 - x2)
                                               + mu * (x2 - xm1 + 3 * x0 - 3 * x1)))


def sine_table():
    exact = True
    for index in range(1024):
        angle = 2 * math.pi * (index + 0.5) / 1024
        s, c = nco_sincos(index << 22)
        exact &= (s, c) == (round(32767 * math.sin(angle)), round(32767 * math.cos(angle)))
    check("sine table matches sin and cos at every index", exact)

    symmetric = all(nco_sincos(((index + 256) & 1023) << 22) == (nco_sincos(index << 22)[1],
                                                                -nco_sincos(index << 22)[0])
                    for index in range(1024))
    check("quarter turn rotates (sin, cos) to (cos, -sin)", symmetric)
    check("table ends", SINE_TABLE[0] == 101 and SINE_TABLE[255] == 32767,
          f"{SINE_TABLE[0]} {SINE_TABLE[255]}")


def farrow_checks(rng):
    quads = [[rng.randint(-20000, 20000) for _ in range(4)] for _ in range(2000)]
    check("farrow at mu = 0 returns x0", all(farrow(*q, 0) == q[1] for q in quads))

    worst = 0.0
    for q in quads:
        mu = rng.randint(0, 4095)
        expected = catmull_rom(*q, mu / 4096)
        if -32768 <= expected <= 32767:
            worst = max(worst, abs(farrow(*q, mu) - expected))
    check("farrow within 2 LSB of cubic Hermite", worst <= 2.0, f"worst {worst:.2f}")

    ramp = all(abs(farrow(a - b, a, a + b, a + 2 * b, mu) - (a + b * mu / 4096)) <= 1
               for a, b in ((0, 100), (-5000, 737), (12000, -3001)) for mu in range(0, 4096, 61))
    check("farrow follows a ramp within 1 LSB", ramp)
    check("farrow saturates", farrow(-32768, 32767, 32767, -32768, 2048) == 32767)


def rotator_checks(rng):
    worst_replica = 0.0
    worst_derotate = 0.0
    for _ in range(3000):
        index = rng.randint(0, 1023)
        s, c = nco_sincos(index << 22)
        angle = 2 * math.pi * (index + 0.5) / 1024
        turn = complex(math.cos(angle), math.sin(angle))
        fi, fq = rng.randint(-23000, 23000), rng.randint(-23000, 23000)
        value = complex(fi, fq) * turn
        out = replica(fi, fq, s, c)
        worst_replica = max(worst_replica, abs(out[0] - value.real), abs(out[1] - value.imag))
        ri, rq = rng.randint(-1400, 1400), rng.randint(-1400, 1400)
        value = complex(ri, rq) / turn / 16
        out = derotate(ri, rq, s, c)
        worst_derotate = max(worst_derotate, abs(out[0] - value.real), abs(out[1] - value.imag))
    check("replica rotation within 2 LSB", worst_replica <= 2.0, f"worst {worst_replica:.2f}")
    check("rx derotation within 1 LSB", worst_derotate <= 1.0, f"worst {worst_derotate:.2f}")

    s, c = nco_sincos(0)
    check("derotation saturates to 8 bits",
          derotate(2047, 0, s, c) == (127, 0) and derotate(-2048, -2048, s, c)[0] == -128)
    check("correlator product floors after the multiply",
          correlate(1, 0, -1, 0) == (-1, 0) and correlate(1024, 0, 3, 0) == (3, 0)
          and correlate(0, 1024, 0, 1) == (1, 0) and correlate(2047, -2048, 32767, -32768)
          == ((2047 * 32767 + 2048 * 32768) >> 10, (-2048 * 32767 - 2047 * -32768) >> 10))


def discriminator_checks(rng):
    check("delay error limits",
          delay_error((1000, 0), (1000, 0)) == 0 and delay_error((5, 3), (0, 0)) == 32767
          and delay_error((0, 0), (-7, 2)) == -32767 and delay_error((0, 0), (0, 0)) == 0)

    matched = True
    for _ in range(3000):
        early = (rng.randint(-2 ** 31, 2 ** 31 - 1), rng.randint(-2 ** 31, 2 ** 31 - 1))
        late = (rng.randint(-2 ** 20, 2 ** 20), rng.randint(-2 ** 31, 2 ** 31 - 1))
        m_early = max(map(abs, early)) + min(map(abs, early)) // 2
        m_late = max(map(abs, late)) + min(map(abs, late)) // 2
        ratio = Fraction(m_early - m_late, m_early + m_late)
        expected = min(32767, math.floor(abs(ratio) * 32768)) * (1 if ratio >= 0 else -1)
        matched &= delay_error(early, late) == expected
    check("delay error division matches exact rationals", matched)

    known = True
    for degrees in (0, 30, 45, 60, 90, 120, 135, 180, -30, -45, -60, -90, -135, -179, 179):
        angle = math.radians(degrees)
        prompt = (int(2 ** 30 * math.cos(angle)), int(2 ** 30 * math.sin(angle)))
        expected = math.atan2(prompt[1] >> 8, prompt[0] >> 8) / (2 * math.pi) * 65536
        known &= abs(angle_error(phase_error(prompt), expected)) <= 2
    check("cordic of known angles within 2 LSB of atan2", known)

    worst = 0.0
    for _ in range(20000):
        angle = rng.uniform(-math.pi, math.pi)
        radius = 2 ** rng.uniform(24, 31)
        prompt = (int(radius * math.cos(angle)), int(radius * math.sin(angle)))
        expected = math.atan2(prompt[1] >> 8, prompt[0] >> 8) / (2 * math.pi) * 65536
        worst = max(worst, abs(angle_error(phase_error(prompt), expected)))
    check("cordic over random angles, |P| >= 2^24, within 4 LSB", worst <= 4.0, f"worst {worst:.2f}")


def kalman_checks(rng):
    matched = True
    for _ in range(3000):
        p = rng.randint(-2 ** 23, 2 ** 23 - 1)
        s = rng.randint(1, 2 ** 23 - 1)
        expected = min(2 ** 23 - 1, (abs(p) << 22) // s)
        matched &= kf_div(p, s) == (expected if p >= 0 else -expected)
        a, b = rng.randint(-2 ** 23, 2 ** 23 - 1), rng.randint(-2 ** 23, 2 ** 23 - 1)
        product = math.floor(Fraction(a * b, 2 ** 22))
        matched &= kf_mul(a, b) == max(-2 ** 23, min(2 ** 23 - 1, product))
    check("kalman multiply and divide match Python integers", matched)
    check("kalman saturation", kf_div(-2 ** 23, 1) == -(2 ** 23 - 1) and sat24(2 ** 24) == 2 ** 23 - 1
          and kf_mul(-2 ** 23, -2 ** 23) == 2 ** 23 - 1)

    p0, q1, q2, r, e = 0x040000, 0x40, 0x4, 0x4000, -8137 << 7
    p11, p12, p22, rate, correction = kalman_block(p0, 0, p0, 0, q1, q2, r, e)
    scale = 2.0 ** 22
    f11 = (2 * p0 + q1) / scale
    f12 = p0 / scale
    f22 = (p0 + q2) / scale
    gain1 = f11 / (f11 + r / scale)
    gain2 = f12 / (f11 + r / scale)
    close = (abs(correction / scale - gain1 * e / scale) < 1e-5
             and abs(rate / scale - gain2 * e / scale) < 1e-5
             and abs(p11 / scale - (1 - gain1) * f11) < 1e-5
             and abs(p12 / scale - (1 - gain1) * f12) < 1e-5
             and abs(p22 / scale - (f22 - gain2 * f12)) < 1e-5)
    check("kalman update agrees with floating point", close)
    check("kalman prediction only without a measurement",
          kalman_block(100, 7, 9, 5, 1, 2, 3, None) == (124, 16, 11, 5, 0))

    check("steering clamps and shifts",
          steering(1 << 23, 256, 3, 1, 8, 0x00400000, 0) == (1 << 21, 0x00400001, 12, 1 << 10)
          and steering(-5, -(1 << 23), -(1 << 22), -1, 12, 0x003F0000, 0x7FFFFFFF)
          == (-5, 0x003FC000, -(1 << 20), (1 << 24) - 1)
          and steering(0, 0, 1 << 23, 0, 8, 0x10000000, -(1 << 31))[1:]
          == (0x00404000, 1 << 24, -(1 << 24)))


def lag_checks(rng):
    lags, count = 12, 256
    rx = [(rng.randint(-128, 127), rng.randint(-128, 127)) for _ in range(count)]
    words = [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(count + lags - 1)]
    rx_complex = np.array([complex(*v) for v in rx])
    sign = np.array([complex(1 if w[0] >= 0 else -1, 1 if w[1] >= 0 else -1) for w in words])
    expected = []
    for i in range(lags):
        total = np.sum(rx_complex[lags - 1:] * np.conj(sign[i + lags - 1:i + count]))
        expected.append((int(round(total.real)), int(round(total.imag))))
    check("lag sums match the correlation definition", lag_sums(rx, words, lags) == expected)
    check("lag power", lag_power(-(1 << 20), 1 << 20) == 1 << 27 and lag_power(127, 0) == 0)


def closed_loop():
    reference = make_reference(40000, 1, bandwidth=0.5, rms=5000.0)
    delay, delay_rate, doppler, first = 300.0, 1e-6, 2e-5, 600
    rx = make_echo(reference, 40000, delay, delay_rate=delay_rate, doppler=doppler,
                   amplitude=0.08, noise=20.0, seed=3)

    def aligned(slot):
        return first + slot - delay - delay_rate * (first + slot)

    start_pos, reference_start = position_to_start(aligned(0) + 0.3)
    config = ChainConfig(start_pos=start_pos, track_en=True)
    model = ChainModel(config, reference, reference_start).run(rx[first:first + 20480].tolist())
    errors = [d.upos / 2 ** 22 - aligned(d.first_slot) for d in model.dumps]
    late_error = max(abs(e) for e in errors[-30:])
    target = doppler * 2 ** 32
    late_freq = abs(sum(d.act_freq for d in model.dumps[-30:]) / 30 - target) / target
    spread = max(abs(d.act_freq - target) for d in model.dumps[-30:]) / target
    check("closed loop pulls in a 0.3-sample delay error", errors[0] > 0.29 and late_error < 0.03,
          f"last 30 dumps within {late_error:.4f} samples")
    check("closed loop first dump sees the replica early", model.dumps[0].e_tau < 0)
    check("closed loop pulls in the Doppler offset", late_freq < 0.02 and spread < 0.1,
          f"mean off by {late_freq:.3f}, spread {spread:.3f}")
    print(f"     delay error {errors[0]:+.3f} -> {late_error:.4f} samples, frequency mean off by "
          f"{100 * late_freq:.1f}%, spread {100 * spread:.1f}%, after {len(model.dumps)} dumps")

    latency = all(model.dumps[d + 2].act_step == model.dumps[d].steer_step
                  and model.dumps[d + 2].upos == model.dumps[d + 1].upos
                  + 256 * model.dumps[d + 1].act_step + model.dumps[d].adj
                  for d in range(len(model.dumps) - 2))
    check("kalman write for dump d applies at boundary (d+2)N", latency)


def lag_sweep():
    reference = make_reference(14000, 5, bandwidth=0.5, rms=5000.0)
    offset, delay, first, doppler = 37, 300, 700, 1e-4
    rx = make_echo(reference, 14000, delay, doppler=doppler, amplitude=0.1, noise=10.0, seed=6).tolist()
    start_pos, reference_start = position_to_start(first - delay - offset)
    config = ChainConfig(start_pos=start_pos, freq=round(doppler * 2 ** 32), lag_en=True,
                         dump_cfg=dump_cfg_word(8, -128, 2))
    slots = rx[first:first + 46 * 256 + 1]
    slots[300] = None
    model = ChainModel(config, reference, reference_start).run(slots)

    check("missing pair gives no beat and an invalid dump",
          model.beats[300] is None and model.beats[299] is not None and not model.dumps[1].valid
          and all(d.valid for d in model.dumps if d.dump != 1))
    check("invalid dump repeats its pass",
          [p.pass_index for p in model.passes[:3]] == [0, 1, 2] and model.passes[1].dump == 2)
    check("sweep finishes one group", len(model.groups) == 1 and model.groups[0].group_count == 1,
          f"{model.groups}")
    expected = offset - config.lag_base
    peak = model.groups[0].peak_lag if model.groups else None
    check("peak lag equals the planted echo offset", peak == expected, f"peak {peak}, expected {expected}")

    first_sweep = [p for p in model.passes if p.sweep == 0]
    second_sweep = [p for p in model.passes if p.sweep == 1]
    summed = all(b.words == [x + y for x, y in zip(a.powers, b.powers)]
                 for a, b in zip(first_sweep, second_sweep))
    check("second sweep of a group adds to the first", len(second_sweep) == 22 and summed)
    ram = [p for p in model.passes if p.group == 0][-1].ram
    check("peak is the largest word, lowest lag on a tie",
          ram.index(max(ram)) == peak and model.groups[0].peak_power == max(ram))


def open_loop():
    reference = make_reference(8000, 9)
    start_pos, reference_start = position_to_start(300.25)
    model = ChainModel(ChainConfig(start_pos=start_pos), reference, reference_start)
    model.host_write(255, step=0x00400100, freq=1000, rate=-7)
    model.host_write(256, step=0x00500000)
    model.run([(0, 0)] * 1024)
    boundary = [(d.act_step, d.act_freq, d.act_rate) for d in model.dumps]
    check("host steering applies at the first boundary after its slot",
          boundary == [(0x00400000, 0, 0), (0x00400100, 1000, -7), (0x00404000, 1000, -7)], f"{boundary}")
    check("stream position follows the step",
          model.dumps[2].upos == (300 << 22) + (1 << 20) + 256 * 0x00400000 + 256 * 0x00400100)


def start_clamp():
    check("START_POS clamp and start count",
          [clamp_start(v) for v in (0, 0x00200000, 0x003FFFFF, 0x00400000, 0x02000000)]
          == [0x00400000, 0x00400000, 0x00400000, 0x00400000, 0x02000000]
          and [start_count(v) for v in (0, 0x003FFFFF, 0x00400000, 0x00600000, 0x02000000)] == [4, 4, 4, 4, 11])

    # a start below one sample reads stream indices 0 to 3 and reports one sample in POS
    reference = make_reference(2000, 13)
    below = ChainModel(ChainConfig(start_pos=0x00200000), reference, 1, trace=True).run([(0, 0)] * 512)
    exact = ChainModel(ChainConfig(start_pos=0x00400000), reference, 1, trace=True).run([(0, 0)] * 512)
    check("a start below one sample runs as a start at one sample",
          below.dumps[0].pos == 0x00400000 and below.dumps[0].upos == 1 << 22
          and [s.rep for s in below.trace] == [s.rep for s in exact.trace]
          and [d.pos for d in below.dumps] == [d.pos for d in exact.dumps])
    try:
        ChainModel(ChainConfig(start_pos=0), reference, 0)
        refused = False
    except ValueError:
        refused = True
    check("reference_start is checked against the clamped START_POS", refused)


def throughput():
    reference = make_reference(40000, 11)
    rx = make_echo(reference, 40000, 500.0, doppler=1e-5, amplitude=0.08, noise=20.0, seed=12)
    start_pos, reference_start = position_to_start(1000.0 - 500.0)
    config = ChainConfig(start_pos=start_pos, track_en=True, lag_en=True, lags_per_pass=12)
    slots = rx[1000:31000].tolist()
    begin = time.perf_counter()
    ChainModel(config, reference, reference_start).run(slots)
    elapsed = time.perf_counter() - begin
    check("30,000 slots with L = 12 in under 20 s", elapsed < 20.0, f"{elapsed:.2f} s")
    print(f"     30,000 slots in {elapsed:.2f} s")


def main():
    begin = time.perf_counter()
    rng = random.Random(2024)
    sine_table()
    farrow_checks(rng)
    rotator_checks(rng)
    discriminator_checks(rng)
    kalman_checks(rng)
    lag_checks(rng)
    open_loop()
    closed_loop()
    lag_sweep()
    start_clamp()
    throughput()
    print(f"{len(failures)} failed, {time.perf_counter() - begin:.1f} s")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
