#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# residual_cases.py   Residual phase against known phase modulation
# ---------------------------------------------------------------------------
"""Runs the bit-exact model on two directed cases and fails on a miss.

slow   a sinusoidal phase at bins 2 and 4 of the 1,024-sample frame must
       reach the averaged spectrum within 1 dB of its own power, for three
       carrier loop gains, the reset gain among them
offset a constant phase near 180 degrees, with a carrier offset that wraps
       the CORDIC angle, must give the spectrum of a zero offset within
       0.5 dB in every band of 16 bins
"""

import math
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))

import averager  # noqa: E402
import pna_model  # noqa: E402
import reference  # noqa: E402
import stimulus  # noqa: E402

PHASE_RATE = 25.0e6
FRAME = 1024
SLOW_TOLERANCE_DB = 1.0
OFFSET_TOLERANCE_DB = 0.5

# CARRIER_GAIN_RESET of the package first, then a narrower and a wider loop
CARRIER_GAINS = (0x0803, 0x0A05, 0x0602)


# ===========================================================================
# Helpers
# ===========================================================================

def settled_phases(produced):
    """(index, signed phase) of every sample that may reach the averager."""
    kept = []
    for sample in produced:
        index, phase = sample[0], sample[1]
        if len(sample) > 2 and not sample[2]:
            continue
        kept.append((index, phase - 0x10000 if phase & 0x8000 else phase))
    return kept


def spectrum(samples, window, skip=0):
    """Sum of P[k] over every frame pair that the averager completes."""
    model = averager.Averager(window)
    frames = []
    for index, phase in samples:
        frame = model.push(index, phase)
        if frame is not None:
            frames.append(frame["power"])
    frames = frames[skip:]
    if not frames:
        raise SystemExit("residual_cases: no frame pair completed")
    return [sum(column) for column in zip(*frames)], len(frames)


def db(ratio):
    return 10.0 * math.log10(max(ratio, 1e-30))


# ===========================================================================
# Slow phase modulation through the whole sample path
# ===========================================================================

def slow_case(window):
    failures = 0
    amplitude_deg = 2.0
    for bin_number in (2, 4):
        spur_hz = bin_number * PHASE_RATE / FRAME
        digitizer = stimulus.Digitizer(
            seed=21, modulation="qpsk", rate_ppm=0.0, timing_offset=0.3,
            carrier_hz=3.0e3, phase_noise_deg=0.0, spur_hz=spur_hz,
            spur_deg=amplitude_deg)
        lane_i, lane_q = digitizer.samples(4 * (1024 * 12 + 160))
        lane_i = [stimulus.signed(word) for word in lane_i]
        lane_q = [stimulus.signed(word) for word in lane_q]

        # the same tone as a phase word, straight into the averager
        scale = math.radians(amplitude_deg) * 32768 / math.pi
        ideal = [(n, round(scale * math.sin(2 * math.pi * bin_number * n / FRAME + 0.7)))
                 for n in range(2048 * 4)]
        expected, pairs = spectrum(ideal, window)
        expected_bin = expected[bin_number] / pairs

        for gain in CARRIER_GAINS:
            settings = dict(modulation=0, timing_gain=0x0A05, carrier_gain=gain,
                            eq_step=6, ref_threshold=64, window=window)
            result = pna_model.run(lane_i, lane_q, settings)
            produced = result.get("settled", result["phase"])
            measured, pairs = spectrum(settled_phases(produced), window, skip=1)
            error = db(measured[bin_number] / pairs / expected_bin)
            verdict = "ok" if abs(error) <= SLOW_TOLERANCE_DB else "FAIL"
            failures += verdict != "ok"
            print("slow    bin %d  CARRIER_GAIN %04x  %2d pairs  %+6.2f dB  %s"
                  % (bin_number, gain, pairs, error, verdict))
    return failures


# ===========================================================================
# Constant offset near 180 degrees, unit model alone
# ===========================================================================

def offset_stream(offset_deg, freq, decisions, seed):
    """Phase samples of the reference model for one constant offset."""
    rng = random.Random(seed)
    model = reference.Reference(0, 64)
    gains = reference.level_gains(0)
    levels = [(rng.choice((-1, 1)), rng.choice((-1, 1))) for _ in range(decisions)]
    noise = [rng.gauss(0.0, math.radians(1.0)) for _ in range(2 * decisions)]

    def ideal(index):
        total_i = 0
        total_q = 0
        for m in range(max(0, (index - 8) // 2), min(len(levels), (index + 8) // 2 + 1)):
            tap = abs(index - 2 * m)
            if tap <= 8:
                total_i += levels[m][0] * gains[tap]
                total_q += levels[m][1] * gains[tap]
        return total_i, total_q

    produced = []
    written = 0
    for m, (level_i, level_q) in enumerate(levels):
        while written <= 2 * m - 7:
            r_i, r_q = ideal(written)
            angle = (math.radians(offset_deg) + noise[written]
                     + 2 * math.pi * freq * written / 2 ** 25)
            x_i = max(-32768, min(32767, round(r_i * math.cos(angle) - r_q * math.sin(angle))))
            x_q = max(-32768, min(32767, round(r_i * math.sin(angle) + r_q * math.cos(angle))))
            model.push_x(written, x_i, x_q)
            written += 1
        produced += model.push_decision(m, level_i, level_q, freq)
    return settled_phases(produced)


def offset_case(window):
    failures = 0
    freq = 2 ** 25 // 700
    decisions = 1024 * 14 + 8
    base, pairs = spectrum(offset_stream(0.0, freq, decisions, 5), window)
    for offset_deg in (179.5, 180.0, -179.5, 90.0):
        measured, _ = spectrum(offset_stream(offset_deg, freq, decisions, 5), window)
        worst = 0.0
        for first in range(2, 512, 16):
            band = sum(measured[first:first + 16])
            band_base = sum(base[first:first + 16])
            worst = max(worst, abs(db(band / band_base)))
        verdict = "ok" if worst <= OFFSET_TOLERANCE_DB else "FAIL"
        failures += verdict != "ok"
        print("offset  %+6.1f deg  %2d pairs  worst band %6.2f dB  %s"
              % (offset_deg, pairs, worst, verdict))
    return failures


def main():
    window = stimulus.half_window("hann")
    failures = slow_case(window) + offset_case(window)
    print("residual_cases: %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
