#!/usr/bin/env python3
# ------------------------------------------------------------------
# figures.py: estimator figures quoted by the specification
# ------------------------------------------------------------------

import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import feu_model as feu  # noqa: E402

CENTER     = 37
AMPLITUDE  = 1000.0
PHASES     = (0.0, 1.0, 2.0, 3.0)
THRESHOLDS = (66, 164, 328, 655, 1310)


def tone(frequency, phase, amplitude=AMPLITUDE):
    samples = []
    for n in range(feu.SEGMENT_SAMPLES):
        angle = 2 * math.pi * frequency * n / feu.SEGMENT_SAMPLES + phase
        i = int(math.floor(amplitude * math.cos(angle) + 0.5))
        q = int(math.floor(amplitude * math.sin(angle) + 0.5))
        samples.append((i << 4, q << 4))
    return samples


def bins(fw):
    return fw / float(1 << 23)


def power(samples):
    return float(sum(i * i + q * q for i, q in samples))


def figure(name, value):
    print("FIGURE %s %s" % (name, value))


def offsets(low, high, step):
    count = int(round((high - low) / step))
    return [low + k * step for k in range(count + 1)]


# ------------------------------------------------------------------
# R1: start offset sweep
# ------------------------------------------------------------------

def sweep(starts, config):
    most_passes = 0
    failed = []
    worst = 0.0
    for phase in PHASES:
        for offset in starts:
            found = feu.estimate(tone(CENTER + offset, phase), CENTER, config)
            most_passes = max(most_passes, found.passes)
            if not found.converged:
                failed.append((offset, phase))
                continue
            worst = max(worst, abs(bins(found.fw_final) - CENTER - offset))
    return most_passes, failed, worst


def r1():
    config = feu.Config(threshold=655, max_passes=6)
    starts = offsets(-0.5, 0.5, 0.005)
    most_passes, failed, worst = sweep(starts, config)
    print("R1  tone %d LSB at %d + offset, offsets -0.5 to +0.5 bin in 0.005, phases %s"
          % (AMPLITUDE, CENTER, ", ".join("%.0f" % p for p in PHASES)))
    print("    starts %d, largest passes %d, unconverged %d, worst error %.6f bin"
          % (len(starts) * len(PHASES), most_passes, len(failed), worst))
    for offset, phase in failed:
        print("    unconverged at offset %+.3f, phase %.0f" % (offset, phase))
    figure("r1_max_passes", most_passes)
    figure("r1_unconverged", len(failed))
    figure("r1_worst_error_bin", "%.6f" % worst)

    # Starts 1 to 2 bins away put the seed on the tone's first sidelobe.
    # A return there can converge on the sidelobe peak, because the zero
    # bin is locally the largest.
    starts = offsets(1.0, 2.0, 0.005)
    on_tone = 0
    on_sidelobe = 0
    unconverged = 0
    most_passes = 0
    worst_lock = 0.0
    for phase in PHASES:
        for sign in (1, -1):
            for offset in starts:
                found = feu.estimate(tone(CENTER + sign * offset, phase), CENTER, config)
                most_passes = max(most_passes, found.passes)
                error = abs(bins(found.fw_final) - CENTER - sign * offset)
                if not found.converged:
                    unconverged += 1
                elif error < 0.01:
                    on_tone += 1
                else:
                    on_sidelobe += 1
                    worst_lock = max(worst_lock, error)
    total = on_tone + on_sidelobe + unconverged
    print("R1  sidelobe start: offsets 1.0 to 2.0 bin either side, %d starts" % total)
    print("    converged on the tone %d, converged off the tone %d (up to %.3f bin), "
          "unconverged %d, largest passes %d"
          % (on_tone, on_sidelobe, worst_lock, unconverged, most_passes))
    figure("r1_sidelobe_on_tone", on_tone)
    figure("r1_sidelobe_false_locks", on_sidelobe)
    figure("r1_sidelobe_unconverged", unconverged)


# ------------------------------------------------------------------
# R5: cancellation residual against threshold
# ------------------------------------------------------------------

def r5():
    starts = offsets(-0.5, 0.5, 0.01)
    print("R5  residual power after cancellation, relative to the tone, %d offsets, phase 1"
          % len(starts))
    print("    threshold  bin      at fw_last worst  mean    at fw_final worst  mean")
    for threshold in THRESHOLDS:
        config = feu.Config(threshold=threshold, max_passes=6)
        rows = {"last": [], "final": []}
        for offset in starts:
            samples = tone(CENTER + offset, 1.0)
            reference = power(samples)
            found = feu.estimate(samples, CENTER, config)
            rows["last"].append(power(found.residual) / reference)
            residual, _ = feu.cancel(samples, found.fw_final, found.v0r, found.v0i)
            rows["final"].append(power(residual) / reference)
        summary = {}
        for key, values in rows.items():
            summary[key] = (10 * math.log10(max(values)), 10 * math.log10(sum(values) / len(values)))
        print("    %9d  %.4f   %17.1f  %5.1f  %18.1f  %5.1f"
              % (threshold, threshold / 65536.0, summary["last"][0], summary["last"][1],
                 summary["final"][0], summary["final"][1]))
        figure("r5_residual_db_last_t%d" % threshold, "%.1f" % summary["last"][0])
        figure("r5_residual_db_final_t%d" % threshold, "%.1f" % summary["final"][0])


# ------------------------------------------------------------------
# Step gain
# ------------------------------------------------------------------

def sinc(x):
    return 1.0 if x == 0 else math.sin(math.pi * x) / (math.pi * x)


def parabola_offset(p0, pp, pm):
    return (pp - pm) / (4.0 * (2 * p0 - pp - pm))


def step_gain():
    # The vertex of the parabola through the powers at -1/2, 0 and +1/2 bin
    # moves by about 0.68 of the tone offset, which the gain of 3/2 lifts
    # to about 1.02.
    ideal = parabola_offset(1.0, sinc(0.5 - 1e-6) ** 2, sinc(0.5 + 1e-6) ** 2) / 1e-6
    print("STEP  uncorrected slope, ideal powers: %.4f" % ideal)

    print("      offset  vertex/offset  step/offset (gain 3/2)")
    config = feu.Config()
    slopes = []
    for offset in (0.01, 0.02, 0.05, 0.1, 0.15, 0.2, 0.24):
        measured = feu.measure_bins(tone(CENTER + offset, 1.0), CENTER << 23)
        p0, pp, pm = measured.powers()
        vertex = parabola_offset(p0, pp, pm) / offset
        step = feu.newton_step(CENTER << 23, measured, config.threshold)
        ratio = step.fw_units / float(1 << 23) / offset
        slopes.append((offset, vertex, ratio))
        print("      %6.2f  %13.4f  %22.4f" % (offset, vertex, ratio))
    figure("step_slope_uncorrected", "%.4f" % slopes[0][1])
    figure("step_slope_corrected", "%.4f" % slopes[0][2])
    figure("step_slope_ideal", "%.4f" % ideal)


def main():
    r1()
    r5()
    step_gain()
    return 0


if __name__ == "__main__":
    sys.exit(main())
