#!/usr/bin/env python3
# Testbench case generator

import argparse
import math
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent.parent
sys.path.insert(0, str(ROOT / "model"))

from gsac_model import (  # noqa: E402
    ACQ_EN, APPLY, CLEAR_COUNTERS, LOCK_EN, LOCK_REJECT, MASK32, REGISTER_LIST,
    TIME_MAX, centroid_code, disable_bits, encode_coefficients, flight_law, isqrt_ratio, mass_code,
    ratio_code, time_for_mass,
)
from gsac_scenario import ScenarioWriter  # noqa: E402

GENERATOR = "tests/cases/gen_cases.py"

COUNTER_READS = [
    "PUSH_COUNT", "COMMIT_COUNT", "UPDATE_COUNT", "REJECT_COUNT", "TIMEOUT_COUNT",
] + [f"{kind}_{anode}" for anode in range(4) for kind in ("EVENTS", "DROPS", "RANGE")]
COEFFICIENT_READS = ["WORK_A", "WORK_B", "WORK_C", "ACTIVE_B", "ACTIVE_C", "LOCK_RATIO"]
LOCK_READS = ["ACTIVE_B", "ACTIVE_C", "LOCK_RATIO", "LOCK_MONO", "LOCK_M1"]

# Time-of-flight law of the workload and lock_drift cases. The offset is negative,
# so the top few hundred samples of the time range map above bin 2,047.
FLIGHT_OFFSET = -150_000.0
FLIGHT_GAIN = 96_000.0
FLIGHT_SET = encode_coefficients(*flight_law(FLIGHT_OFFSET, FLIGHT_GAIN))
LOCK_MASS = 921.35
LOCK_SPACING = 4.0


def flight_time(mass, stretch=1.0):
    time = round(stretch * (FLIGHT_OFFSET + FLIGHT_GAIN * math.sqrt(mass)))
    return min(max(time, 0), TIME_MAX)


# Common sequences

def load_set(writer, coefficients):
    for name, value in zip(("STAGE_A", "STAGE_B", "STAGE_C"), coefficients):
        writer.write(name, value)
    writer.write("COMMAND", APPLY)


def settle(writer, reads=()):
    writer.wait_commit()
    writer.read_all(reads)


def begin(name, summary):
    # Clear first, because the SRAM holds no defined value after power-up.
    writer = ScenarioWriter(name, GENERATOR, summary)
    writer.clear()
    return writer


def start(writer, coefficients, lock=False):
    """Load a set, commit it with a first push and arm with a second."""
    writer.comment("load and commit the first set, then arm with a second push")
    load_set(writer, coefficients)
    writer.read("STATUS")
    writer.write("CTRL", ACQ_EN)
    writer.idle(16)
    writer.push()
    settle(writer, COEFFICIENT_READS + ["STATUS"])
    writer.push()
    writer.wait_commit()
    if lock:
        writer.write("CTRL", ACQ_EN | LOCK_EN)
        writer.idle(16)


def lock_settings(writer, mono, spacing, ratio_range, min_count, reference, half_width=1.0):
    writer.write("MONO_LO", mass_code(mono - half_width))
    writer.write("MONO_HI", mass_code(mono + half_width))
    writer.write("M1_LO", mass_code(mono + spacing - half_width))
    writer.write("M1_HI", mass_code(mono + spacing + half_width))
    writer.write("LOCK_REF", centroid_code(reference))
    writer.write("SPACING_MIN", centroid_code(spacing - 0.25))
    writer.write("SPACING_MAX", centroid_code(spacing + 0.25))
    writer.write("RATIO_MIN", ratio_code(ratio_range[0]))
    writer.write("RATIO_MAX", ratio_code(ratio_range[1]))
    writer.write("MIN_COUNT", min_count)
    writer.write("LOCK_PUSHES", 1)
    writer.write("COMMIT_TIMEOUT", 255)


def emit_schedule(writer, schedule, coefficients, push_last=True):
    """Each entry is four mass codes (or None). The last cycle carries the push."""
    for index, masses in enumerate(schedule):
        times = [None if mass is None else time_for_mass(coefficients, mass) for mass in masses]
        writer.cycle(times, push=push_last and index == len(schedule) - 1)


def stamps_at(writer, masses, low=0):
    """Stamps at exact mass codes under the active set, four a cycle, the last cycle with the push."""
    coefficients = writer.model.active
    times = [time_for_mass(coefficients, mass, low) for mass in masses]
    cycles = [times[index:index + 4] for index in range(0, len(times), 4)] or [[]]
    for index, group in enumerate(cycles):
        writer.cycle(group, push=index == len(cycles) - 1)


# workload

def case_workload():
    writer = begin(
        "workload",
        "every anode at one stamp per cycle over three lock windows, then a readout",
    )
    for name in ("events_per_cycle", "rmw_latency_cycles", "lock_update_cycles"):
        writer.figure(name)

    lock_settings(writer, LOCK_MASS, LOCK_SPACING, (0.15, 0.5), 100, LOCK_MASS)
    start(writer, FLIGHT_SET, lock=True)

    # Peaks are flat bursts of time, drawn with a fixed stretch of the time axis that the first update corrects.
    stretch = 1.0 + 120e-6

    def peak(mass, half_width):
        return flight_time(mass - half_width, stretch), flight_time(mass + half_width, stretch)

    mono = peak(LOCK_MASS, 0.6)
    isotope = peak(LOCK_MASS + LOCK_SPACING, 0.6)
    segments = [
        (150, (0, TIME_MAX)),
        (300, mono),
        (120, peak(180.3, 0.8)),
        (100, isotope),
        (120, peak(612.4, 0.8)),
        (6, peak(2045.5, 0.8)),
        (120, peak(1203.9, 0.8)),
        (100, (0, TIME_MAX)),
        (60, peak(1760.2, 0.8)),
        (123, mono),
    ]
    last_cycle = [flight_time(mass, stretch) for mass in (LOCK_MASS, 355.7, LOCK_MASS + LOCK_SPACING, 2046.5)]
    seed = 0
    for window in range(1, 4):
        writer.comment(f"window {window}: 1,200 cycles at full rate, the push in the last")
        for count, (low, high) in segments:
            seed = seed % 9 + 1
            writer.burst(count, seed, low, high)
        writer.push(last_cycle)
        update = writer.model.updates[-1]
        verdict = "accepted" if update.accepted else f"rejected at step {update.step} ({update.reason})"
        writer.comment(f"window {window}: update {verdict}")
        settle(writer, LOCK_READS + COUNTER_READS + ["STATUS"])

    accepted = sum(update.accepted for update in writer.model.updates)
    if accepted < 2:
        raise RuntimeError(f"workload accepts only {accepted} updates")

    writer.comment("readout of the summed spectrum")
    writer.idle(32)
    writer.readout()
    writer.read_all(COUNTER_READS + ["STATUS"])
    return writer


# hazards

HAZARD_SET = (-(1 << 20), 0x7FF0_0000, 1 << 22)


def bin_mass(index, fraction):
    return (index << 8) | fraction


def hazard_groups():
    groups = []

    # one anode, one bin, back to back
    fractions = (37, 80, 200, 3, 255, 128, 0, 64)
    groups.append(("one anode, bin 100 back to back", [[bin_mass(100, f), None, None, None] for f in fractions]))

    # one anode, one bin, at distances 1 to 5
    for distance in range(1, 6):
        schedule = [[None] * 4 for _ in range(2 * distance + 1)]
        for step, fraction in enumerate((11, 99, 250)):
            schedule[step * distance][1] = bin_mass(120 + 2 * distance, fraction)
        groups.append((f"one anode, one bin at distance {distance}", schedule))

    # several anodes, one bin
    schedule = [[bin_mass(160, 17)] * 4 for _ in range(3)]
    groups.append(("four anodes, bin 160 back to back", schedule))
    schedule = [[None] * 4 for _ in range(7)]
    for anode in range(4):
        schedule[anode][anode] = bin_mass(162, 40 + anode)
        schedule[anode + 3][anode] = bin_mass(162, 90 + anode)
    groups.append(("four anodes, bin 162 staggered", schedule))

    # neighbours i and i + 1
    schedule = [[None, None, bin_mass(bin_index, fraction), None]
                for bin_index, fraction in ((200, 10), (201, 20), (200, 30), (201, 40), (212, 50), (211, 60))]
    groups.append(("neighbours back to back", schedule))
    for distance in range(2, 5):
        schedule = [[None] * 4 for _ in range(distance + 1)]
        schedule[0][2] = bin_mass(220 + 4 * distance, 70)
        schedule[distance][2] = bin_mass(221 + 4 * distance, 180)
        groups.append((f"neighbours at distance {distance}", schedule))

    # one bank word reached from bins 2w - 1, 2w and 2w + 1
    schedule = [[None, None, None, bin_mass(bin_index, fraction)]
                for bin_index, fraction in ((301, 5), (302, 66), (300, 127), (303, 188), (302, 249))]
    groups.append(("shared bank words", schedule))

    # macro boundary between words 511 and 512
    sequence = ((1022, 15), (1023, 115), (1024, 215), (1023, 1), (1022, 254))
    groups.append(("macro boundary back to back", [[bin_mass(b, f), None, None, None] for b, f in sequence]))
    schedule = [[None] * 4 for _ in range(2 * len(sequence))]
    for step, (bin_index, fraction) in enumerate(sequence):
        schedule[2 * step][1] = bin_mass(bin_index, fraction)
    groups.append(("macro boundary at distance 2", schedule))

    # spectrum edges
    edges = [0, 1, 255, 256, 257, bin_mass(1, 128), bin_mass(2045, 0), bin_mass(2045, 200),
             bin_mass(2046, 0), bin_mass(2046, 1), bin_mass(2046, 128), bin_mass(2046, 255)]
    groups.append(("spectrum edges", [[mass, None, None, None] for mass in edges]))
    groups.append(("four anodes on bin 2046", [[bin_mass(2046, 255)] * 4 for _ in range(2)]))
    return groups


def case_hazards():
    writer = begin(
        "hazards",
        "stamps that meet in the banks, the spectrum edges and out-of-range masses",
    )
    writer.comment("Saturation of a bin needs about 16.8 million stamps on one bin, so no short run reaches it.")
    start(writer, HAZARD_SET)

    for label, schedule in hazard_groups():
        writer.comment(label)
        emit_schedule(writer, schedule, HAZARD_SET, push_last=False)
        writer.idle(12)

    writer.comment("out of range: bin 2047 as bin i, masses above it, and negative masses")
    for mass in (524_032, 524_033, 524_287):
        writer.cycle([time_for_mass(HAZARD_SET, mass), None, None, None])
    writer.cycle([TIME_MAX, 0, time_for_mass(HAZARD_SET, -1), time_for_mass(HAZARD_SET, -200)])
    writer.idle(12)

    writer.comment("last stamps in the cycle of the push")
    writer.push([time_for_mass(HAZARD_SET, bin_mass(500 + anode, 100)) for anode in range(4)])
    settle(writer, COUNTER_READS + ["STATUS"])
    writer.readout()
    writer.read_all(["STATUS"])
    return writer


# coef_sets

def period_times(period):
    return [[200_000 + 150_000 * anode + 40_000 * cycle + 977 * period for anode in range(4)] for cycle in range(4)]


def stamp_period(writer, period, push=True):
    times = period_times(period)
    for index, group in enumerate(times):
        writer.cycle(group, push=push and index == len(times) - 1)


def case_coef_sets():
    writer = begin(
        "coef_sets",
        "staging, APPLY and commit of coefficient sets, with stamps that show which set converted them",
    )
    step = 2.0 ** -12
    sets = {
        "X": encode_coefficients(10.0, step, 0.0),
        "Y": encode_coefficients(30.5, 0.9 * step, 1e-12),
        "Z": encode_coefficients(50.25, 1.1 * step, -2e-12),
        "W": encode_coefficients(-4.0, 0.7 * step, 3e-12),
        "V": encode_coefficients(70.0, 0.8 * step, 2e-12),
        "U": encode_coefficients(90.0, 0.6 * step, 0.0),
        "P": encode_coefficients(5.5, 1.2 * step, -1e-12),
        "R": encode_coefficients(15.75, 0.95 * step, 5e-13),
    }
    staging = ["STAGE_A", "STAGE_B", "STAGE_C"]
    start(writer, sets["X"])

    writer.comment("set X converts period 1")
    stamp_period(writer, 1)
    settle(writer, COEFFICIENT_READS)

    writer.comment("staging writes of set Y without APPLY have no effect across a push")
    for name, value in zip(staging, sets["Y"]):
        writer.write(name, value)
    writer.read_all(staging + ["STATUS"])
    stamp_period(writer, 2)
    settle(writer, COEFFICIENT_READS + ["STATUS"])

    writer.comment("APPLY of set Y, committed by the next push")
    writer.write("COMMAND", APPLY)
    writer.read_all(["STATUS", "WORK_A", "WORK_B", "WORK_C"])
    stamp_period(writer, 3)
    settle(writer, COEFFICIENT_READS + ["STATUS"])

    writer.comment("set Z applied, then B and C of set W staged before the commit")
    load_set(writer, sets["Z"])
    writer.write("STAGE_B", sets["W"][1])
    writer.write("STAGE_C", sets["W"][2])
    writer.read_all(staging + ["STATUS"])
    stamp_period(writer, 4)
    settle(writer, COEFFICIENT_READS + staging + ["STATUS"])

    writer.comment("set V applied, set U staged right after the push, before its commit")
    load_set(writer, sets["V"])
    stamp_period(writer, 5)
    for name, value in zip(staging, sets["U"]):
        writer.write(name, value)
    settle(writer, COEFFICIENT_READS + staging + ["STATUS"])

    writer.comment("two APPLY writes before one commit: the later set P then R, R is committed")
    load_set(writer, sets["P"])
    load_set(writer, sets["R"])
    stamp_period(writer, 6)
    settle(writer, COEFFICIENT_READS + ["STATUS"])

    writer.comment("set R converts period 7")
    stamp_period(writer, 7)
    settle(writer, COEFFICIENT_READS + COUNTER_READS + ["STATUS"])
    writer.readout()
    return writer


# prepush

PREPUSH_SET = encode_coefficients(5.0, 2.0 ** -12, 0.0)


def prepush_cycles(writer, period, count, push=False):
    for cycle in range(count):
        times = [100_000 * period + 7_000 * anode + 13 * cycle for anode in range(4)]
        writer.cycle(times, push=push and cycle == count - 1)


def case_prepush():
    writer = begin(
        "prepush",
        "stamps before the first push, in its cycle, and while the calibration is invalid",
    )
    counters = COUNTER_READS + ["STATUS"]

    writer.comment("acquisition disabled and no calibration: dropped and counted")
    prepush_cycles(writer, 1, 3)
    writer.idle(16)
    writer.read_all(counters)

    writer.comment("acquisition enabled, calibration still invalid")
    writer.write("CTRL", ACQ_EN)
    prepush_cycles(writer, 2, 3)
    load_set(writer, PREPUSH_SET)
    prepush_cycles(writer, 3, 2)
    writer.idle(16)
    writer.read_all(counters)

    writer.comment("first push commits the set, its own stamps are dropped")
    prepush_cycles(writer, 4, 1, push=True)
    settle(writer, counters + COEFFICIENT_READS)

    writer.comment("acquisition active but no push since: dropped")
    prepush_cycles(writer, 5, 4)
    writer.idle(16)
    writer.read_all(counters)

    writer.comment("the arming push drops the stamps of its own cycle")
    prepush_cycles(writer, 6, 1, push=True)
    writer.wait_commit()
    prepush_cycles(writer, 7, 5)
    prepush_cycles(writer, 8, 1, push=True)
    settle(writer, counters)

    writer.comment("disable and enable again: dropped until the next push")
    writer.write("CTRL", 0)
    prepush_cycles(writer, 9, 2)
    writer.write("CTRL", ACQ_EN)
    prepush_cycles(writer, 10, 2)
    prepush_cycles(writer, 11, 1, push=True)
    writer.wait_commit()
    prepush_cycles(writer, 12, 3)
    writer.idle(32)
    writer.read_all(counters)

    writer.comment("a readout disarms acquisition until the next push")
    writer.readout()
    prepush_cycles(writer, 13, 2)
    prepush_cycles(writer, 14, 1, push=True)
    writer.wait_commit()
    prepush_cycles(writer, 15, 2)
    writer.idle(32)
    writer.read_all(counters)

    writer.comment("so does a clear")
    writer.clear()
    prepush_cycles(writer, 16, 2)
    prepush_cycles(writer, 17, 1, push=True)
    writer.wait_commit()
    prepush_cycles(writer, 18, 2)
    writer.idle(32)
    writer.read_all(counters)
    writer.readout()
    writer.read_all(counters + COEFFICIENT_READS)
    return writer


# lock_drift

def drift_masses():
    mono = [LOCK_MASS + offset for offset in (-0.55, -0.4, -0.25, -0.1, 0.1, 0.25, 0.4, 0.55)] * 3
    isotope = [LOCK_MASS + LOCK_SPACING + offset for offset in (-0.35, -0.1, 0.1, 0.35)] * 2
    cycles = []
    for cycle in range(8):
        cycles.append(mono[3 * cycle:3 * cycle + 3] + [isotope[cycle]])
    return cycles


def case_lock_drift():
    writer = begin(
        "lock_drift",
        "200 lock updates under a time axis that stretches by 1.5 ppm a window",
    )
    windows = 200
    lock_settings(writer, LOCK_MASS, LOCK_SPACING, (0.15, 0.5), 16, LOCK_MASS)
    start(writer, FLIGHT_SET, lock=True)
    a0, b0, c0 = FLIGHT_SET
    writer.comment("every window: ACTIVE_B = B0 sqrt(Q) and ACTIVE_C = C0 Q exactly, with Q = LOCK_RATIO")

    for window in range(1, windows + 1):
        stretch = 1.0 + 200e-6 + 1.5e-6 * window
        for index, masses in enumerate(drift_masses()):
            writer.cycle([flight_time(mass, stretch) for mass in masses], push=index == 7)
        update = writer.model.updates[-1]
        if not update.accepted:
            raise RuntimeError(f"lock_drift window {window} rejected at step {update.step}")
        ratio = writer.model.total_ratio
        expected = (a0, (b0 * isqrt_ratio(ratio)) >> 30, (c0 * ratio) >> 30)
        if writer.model.active != expected:
            raise RuntimeError(f"lock_drift window {window}: set {writer.model.active} is not {expected}")
        if window > 3 and abs(update.c0 - centroid_code(LOCK_MASS)) > centroid_code(0.01):
            raise RuntimeError(f"lock_drift window {window}: lock centroid moved to {update.c0 / 65536:.4f}")
        writer.wait_commit()
        writer.read_all(LOCK_READS)
        if window % 25 == 0:
            writer.read_all(["UPDATE_COUNT", "REJECT_COUNT", "STATUS"])

    writer.idle(32)
    writer.read_all(COUNTER_READS + ["STATUS"])
    writer.readout()
    return writer


# lock_reject

REJECT_SET = (0, 1 << 29, 1 << 26)
OVERFLOW_SET = (0, -(1 << 26), 0x7E00_0000)


def case_lock_reject():
    writer = begin(
        "lock_reject",
        "every reject condition of the lock update, its boundaries and window edges",
    )
    writer.comment("A count past 2^24 - 1 needs over 16 million stamps in a window, so no short run reaches it.")
    mono = bin_mass(300, 0)
    isotope = bin_mass(304, 0)
    reference = mono << 8
    writer.write("MONO_LO", bin_mass(299, 0))
    writer.write("MONO_HI", bin_mass(301, 0))
    writer.write("M1_LO", bin_mass(303, 0))
    writer.write("M1_HI", bin_mass(305, 0))
    writer.write("LOCK_REF", reference)
    writer.write("SPACING_MIN", 998 << 8)
    writer.write("SPACING_MAX", 1050 << 8)
    writer.write("RATIO_MIN", ratio_code(0.125))
    writer.write("RATIO_MAX", ratio_code(0.5))
    writer.write("MIN_COUNT", 8)
    writer.write("COMMIT_TIMEOUT", 255)
    start(writer, REJECT_SET, lock=True)

    def window(label, masses, low=0):
        writer.comment(label)
        stamps_at(writer, masses, low)
        update = writer.model.updates[-1]
        verdict = "accepted" if update.accepted else f"rejected at step {update.step} ({update.reason})"
        writer.comment(f"update {verdict}")
        settle(writer, LOCK_READS + ["UPDATE_COUNT", "REJECT_COUNT", "STATUS"])
        return update

    window("n0 one below MIN_COUNT", [mono] * 7 + [isotope] * 2)
    window("n1 zero", [mono] * 10)
    window("n0 at MIN_COUNT and n1 / n0 at RATIO_MIN", [mono] * 8 + [isotope])
    window("spacing one code below SPACING_MIN", [mono] * 10 + [mono + 997] * 3)
    window("spacing at SPACING_MIN", [mono] * 10 + [mono + 998] * 3)
    window("spacing at SPACING_MAX", [mono] * 10 + [mono + 1050] * 3)
    window("spacing one code above SPACING_MAX", [mono] * 10 + [mono + 1051] * 3)
    window("n1 / n0 below RATIO_MIN", [mono] * 20 + [isotope] * 2)
    window("n1 / n0 above RATIO_MAX", [mono] * 8 + [isotope] * 5)
    window("n1 / n0 at RATIO_MAX", [mono] * 8 + [isotope] * 4)

    low_edge, high_edge = bin_mass(299, 0), bin_mass(301, 0)
    m1_low, m1_high = bin_mass(303, 0), bin_mass(305, 0)
    window(
        "window edges: the bounds count, one code outside does not",
        [low_edge] * 4 + [high_edge] * 5 + [low_edge - 1] * 3 + [high_edge + 1] * 2
        + [m1_low] * 2 + [m1_high] + [m1_high + 1] * 2 + [m1_low - 1],
    )

    writer.write("M1_LO", bin_mass(300, 128))
    both = bin_mass(300, 200)
    window("overlapping windows: a stamp in both counts in both", [mono] * 8 + [both] * 2 + [isotope] * 2)
    writer.write("M1_LO", bin_mass(295, 0))
    writer.write("M1_HI", bin_mass(297, 0))
    window("M+1 window below the monoisotopic one: no stamp reaches the top", [mono] * 10 + [bin_mass(296, 0)] * 3)
    writer.write("M1_LO", m1_low)
    writer.write("M1_HI", m1_high)

    writer.write("LOCK_REF", 4 * reference)
    window("q exactly 2^32", [mono] * 8 + [isotope] * 2)
    writer.write("LOCK_REF", 4 * reference - 1)
    window("q just below 2^32, accepted with Q near 4", [mono] * 8 + [isotope] * 2)
    writer.write("LOCK_REF", reference + (1 << 16))
    window("total ratio at or above 2^32", [mono] * 8 + [isotope] * 2)
    writer.write("LOCK_REF", reference // 2)
    window("q of one half brings Q back near 2", [mono] * 8 + [isotope] * 2)

    writer.comment("status: LOCK_REJECT is sticky and cleared by a write of one")
    writer.read("STATUS")
    writer.write("STATUS", LOCK_REJECT)
    writer.read("STATUS")

    writer.comment("a window of three pushes, then LOCK_PUSHES = 0 acting as 1")
    writer.write("LOCK_REF", centroid_code(300.3))
    writer.write("LOCK_PUSHES", 3)
    for offset in (-40, 0, 40):
        stamps_at(writer, [mono + offset] * 4 + [isotope + offset])
        settle(writer, LOCK_READS + ["UPDATE_COUNT", "REJECT_COUNT"])
    writer.write("LOCK_PUSHES", 0)
    window("one push with LOCK_PUSHES = 0", [mono] * 8 + [isotope] * 2)

    writer.comment("a new set near the top of C, applied with lock tracking off")
    writer.write("CTRL", ACQ_EN)
    load_set(writer, OVERFLOW_SET)
    writer.idle(16)
    writer.push()
    settle(writer, COEFFICIENT_READS + ["STATUS"])
    writer.write("CTRL", ACQ_EN | LOCK_EN)
    writer.write("LOCK_PUSHES", 1)
    writer.write("LOCK_REF", round(reference * 1.02))
    window("c' past 2^31 - 1", [mono] * 8 + [isotope] * 2, low=100_000)
    writer.write("LOCK_REF", round(reference * 1.005))
    window("c' just inside, with a negative B0", [mono] * 8 + [isotope] * 2, low=100_000)

    outcomes = {(update.accepted, update.step) for update in writer.model.updates}
    for step in (1, 3, 4, 5, 6, 8):
        if (False, step) not in outcomes:
            raise RuntimeError(f"lock_reject has no reject at step {step}")

    writer.idle(32)
    writer.read_all(COUNTER_READS + ["STATUS"])
    writer.readout()
    return writer


# axi_map

UNMAPPED = (0x01C, 0x03C, 0x094, 0x098, 0x09C, 0x0AC, 0x0BC, 0x0CC, 0x0DC, 0x0E0, 0x100, 0x400, 0x800, 0xFFC)
PATTERNS = (MASK32, 0, 0xA5A5_A5A5, 0x5A5A_5A5A, 0x1234_5678)


def case_axi_map():
    writer = begin(
        "axi_map",
        "reset values, read and write behaviour and SLVERR of every register",
    )
    writer.comment("reset values")
    for register in REGISTER_LIST:
        mask = register.compare if register.name == "STATUS" else MASK32
        writer.read(register.name, mask)

    writer.comment("unmapped addresses")
    for offset in UNMAPPED:
        writer.read(offset)
        writer.write(offset, MASK32)

    writer.comment("read-write registers keep their own bits")
    for register in REGISTER_LIST:
        if register.access != "RW":
            continue
        for data in PATTERNS:
            writer.write(register.name, data)
            writer.read(register.name)
        writer.write(register.name, register.reset)
        writer.read(register.name)

    writer.comment("read-only registers refuse writes and keep their value")
    for register in REGISTER_LIST:
        if register.access == "RO":
            writer.write(register.name, MASK32)
            writer.read(register.name, MASK32)

    writer.comment("STATUS takes writes to its sticky bits only, COMMAND reads zero")
    writer.write("STATUS", MASK32)
    writer.read("STATUS")
    writer.read("COMMAND", MASK32)

    writer.comment("two pushes with nothing loaded still commit, CLEAR_COUNTERS clears the counts")
    writer.push()
    writer.wait_commit()
    writer.push()
    writer.wait_commit()
    writer.read_all(["PUSH_COUNT", "COMMIT_COUNT", "UPDATE_COUNT", "REJECT_COUNT", "TIMEOUT_COUNT", "STATUS"])
    writer.write("COMMAND", CLEAR_COUNTERS)
    writer.read_all(["PUSH_COUNT", "COMMIT_COUNT"])
    return writer


# per-anode disable

ALL_ANODES = (0, 1, 2, 3)
OUT_OF_RANGE = (524_100, -200, 524_032, -1)


def anode_cycle(writer, masses, push=False):
    """One cycle with a stamp at an exact mass code (or none) on each anode, under the active set."""
    times = [None if mass is None else time_for_mass(writer.model.active, mass) for mass in masses]
    return writer.cycle(times, push)


def mark(period, anode, slot):
    """A mass code of its own for each period, anode and slot, so that the readout shows which stamps counted."""
    return bin_mass(60 + 110 * period + 26 * anode + 5 * slot, (40 + 53 * anode + 17 * slot) & 0xFF)


def marks(period, slot):
    return [mark(period, anode, slot) for anode in ALL_ANODES]


def write_disable(writer, anodes, control=ACQ_EN):
    writer.write("CTRL", control | disable_bits(*anodes))


def push_disable(writer, anodes, control=ACQ_EN, reads=()):
    """Write CTRL.ANODE_DIS and apply it with a push that carries no stamp."""
    write_disable(writer, anodes, control)
    writer.idle(2)
    writer.push()
    settle(writer, reads)


def check_update(writer, accepted):
    update = writer.model.updates[-1]
    if update.accepted != accepted:
        raise RuntimeError(f"{writer.name}: update {update.accepted} at step {update.step}, expected {accepted}")
    verdict = "accepted" if update.accepted else f"rejected at step {update.step} ({update.reason})"
    writer.comment(f"update {verdict}")


def lock_window(writer, per_anode):
    """Stamps of a lock window, given as a list of mass codes for each anode, and the push that closes it."""
    depth = max(len(masses) for masses in per_anode)
    for index in range(depth):
        masses = [masses[index] if index < len(masses) else None for masses in per_anode]
        anode_cycle(writer, masses, push=index == depth - 1)


DISABLE_LOCK = (300.0, 4.0, (0.125, 0.5))


def disable_lock_settings(writer, min_count):
    mono, spacing, ratio_range = DISABLE_LOCK
    lock_settings(writer, mono, spacing, ratio_range, min_count, mono)


def lock_masses(offsets, isotopes=0):
    mono, spacing, _ = DISABLE_LOCK
    return [mass_code(mono + offset) for offset in offsets] + [mass_code(mono + spacing)] * isotopes


def case_anode_dis_legacy():
    writer = begin(
        "anode_dis_legacy",
        "release 1.0 register sequence with CTRL written as whole words, every anode counting",
    )
    writer.comment("CTRL and ID as release 1.0 reads them after reset")
    writer.read("ID")
    writer.read("CTRL")
    disable_lock_settings(writer, 8)
    start(writer, HAZARD_SET, lock=True)
    writer.read("CTRL")

    writer.comment("two lock windows that pass MIN_COUNT only with all four anodes")
    for window in range(2):
        lock_window(writer, [lock_masses((-0.3, 0.2), isotopes=1 - anode % 2) for anode in ALL_ANODES])
        check_update(writer, True)
        settle(writer, LOCK_READS + COUNTER_READS + ["STATUS"])

    writer.comment("full-rate burst, then the readout of all four anodes")
    writer.burst(200, 7, 0, TIME_MAX)
    writer.push()
    settle(writer, COUNTER_READS)
    writer.readout()
    writer.write("CTRL", 0)
    writer.read("CTRL")
    return writer


def case_anode_dis_push():
    writer = begin(
        "anode_dis_push",
        "CTRL.ANODE_DIS changed within pushes, with stamps in each push cycle and in the cycle after it",
    )
    start(writer, HAZARD_SET)
    schedule = [
        ("anodes 0 and 2 disabled", [(0, 2)]),
        ("anodes 1 and 3 disabled instead", [(1, 3)]),
        ("every anode disabled", [ALL_ANODES]),
        ("every anode enabled", [()]),
        ("two writes in one period, the later one counts", [(0, 3), (1, 2)]),
        ("every anode enabled", [()]),
    ]
    for period, (label, writes) in enumerate(schedule):
        writer.comment(f"period {period + 1}: {label} at the push")
        anode_cycle(writer, marks(period, 0))
        anode_cycle(writer, OUT_OF_RANGE)
        for index, anodes in enumerate(writes):
            write_disable(writer, anodes)
            anode_cycle(writer, marks(period, 1 + index))
        writer.idle(2)
        writer.comment("stamps in the push cycle see the old mask, the cycle after sees the new one")
        anode_cycle(writer, marks(period, 3), push=True)
        anode_cycle(writer, marks(period, 4))
        settle(writer, ["CTRL"] + COUNTER_READS)
    writer.readout()
    return writer


def other_writes(writer, nibble):
    """Write every writable register but CTRL with bits 7 to 4 at the given value."""
    for register in REGISTER_LIST:
        if register.name in ("CTRL", "COMMIT_TIMEOUT"):
            continue
        if register.access == "RW":
            writer.write(register.name, 0x0000_0A05 | nibble)
        elif register.access == "RO":
            writer.write(register.name, nibble)
    writer.write("COMMAND", CLEAR_COUNTERS | nibble)
    writer.write("STATUS", nibble)
    writer.write("COMMIT_TIMEOUT", nibble | 0x5)
    writer.read_all(["CTRL", "MONO_LO", "LOCK_PUSHES", "COMMIT_TIMEOUT"])


def case_anode_dis_writes():
    writer = begin(
        "anode_dis_writes",
        "every other register written with bits 7 to 4 at 1 and at 0, CTRL.ANODE_DIS and the applied mask unchanged",
    )
    start(writer, HAZARD_SET)

    writer.comment("every anode enabled, other registers written with bits 7 to 4 set")
    other_writes(writer, 0xF0)
    writer.write("COMMIT_TIMEOUT", 0xFF)
    anode_cycle(writer, marks(0, 0))
    anode_cycle(writer, marks(0, 1), push=True)
    settle(writer, ["CTRL"] + COUNTER_READS)
    anode_cycle(writer, marks(0, 2))

    writer.comment("anodes 1 and 3 disabled, other registers written with bits 7 to 4 clear")
    push_disable(writer, (1, 3))
    other_writes(writer, 0x00)
    writer.comment("COMMIT_TIMEOUT goes back above the commit latency, so no commit times out")
    writer.write("COMMIT_TIMEOUT", 0x40)
    anode_cycle(writer, marks(1, 0))
    anode_cycle(writer, marks(1, 1), push=True)
    settle(writer, ["CTRL"] + COUNTER_READS)
    anode_cycle(writer, marks(1, 2))
    writer.idle(32)
    writer.read_all(COUNTER_READS)
    writer.readout()
    return writer


def case_anode_dis_readout():
    writer = begin(
        "anode_dis_readout",
        "an anode disabled in mid-acquisition, readouts of the enabled anodes, and the disabled anode's bins cleared",
    )
    start(writer, HAZARD_SET)

    writer.comment("period 1: every anode enabled")
    writer.burst(150, 1, 0, TIME_MAX)
    writer.push()
    writer.wait_commit()

    writer.comment("period 2: anode 2 disabled in mid-period, so the whole period still counts")
    writer.burst(80, 2, 0, TIME_MAX)
    write_disable(writer, (2,))
    writer.burst(80, 3, 0, TIME_MAX)
    writer.push()
    writer.wait_commit()

    writer.comment("period 3: anode 2 left out")
    writer.burst(150, 4, 0, TIME_MAX)
    writer.push()
    settle(writer, COUNTER_READS)

    writer.comment("readout of anodes 0, 1 and 3, which clears anode 2 too")
    writer.readout()
    writer.comment("stamps before the next push are dropped and counted on the enabled anodes alone")
    writer.burst(40, 5, 0, TIME_MAX)
    writer.idle(32)
    writer.read_all(COUNTER_READS)

    writer.comment("anode 2 enabled again: the second readout shows that its bins were cleared")
    push_disable(writer, ())
    writer.readout()

    writer.comment("every anode counts a period, then anodes 0, 1 and 3 are disabled before the readout")
    writer.push()
    writer.wait_commit()
    writer.burst(150, 6, 0, TIME_MAX)
    push_disable(writer, (0, 1, 3), reads=COUNTER_READS)
    writer.readout()
    return writer


def case_anode_dis_all():
    writer = begin(
        "anode_dis_all",
        "all four anodes disabled: nothing counted, every push committed, nothing for lock tracking",
    )
    disable_lock_settings(writer, 2)
    start(writer, HAZARD_SET, lock=True)
    window = [lock_masses((-0.3, 0.2), isotopes=1) for anode in ALL_ANODES]

    writer.comment("one window with every anode enabled")
    lock_window(writer, window)
    check_update(writer, True)
    settle(writer, LOCK_READS + COUNTER_READS)

    writer.comment("every anode disabled from the next push")
    push_disable(writer, ALL_ANODES, ACQ_EN | LOCK_EN)
    check_update(writer, False)
    for period in range(3):
        writer.comment(f"disabled period {period + 1}: lock window stamps, masses out of range and a burst")
        anode_cycle(writer, OUT_OF_RANGE)
        writer.burst(60, period + 1, 0, TIME_MAX)
        lock_window(writer, window)
        check_update(writer, False)
        settle(writer, LOCK_READS + COUNTER_READS + ["STATUS"])

    writer.comment("enabled again: the readout holds the first window alone")
    push_disable(writer, (), ACQ_EN | LOCK_EN)
    writer.readout()
    writer.read_all(COUNTER_READS + ["STATUS"])
    return writer


def case_anode_dis_lock():
    writer = begin(
        "anode_dis_lock",
        "lock tracking over the enabled anodes, and CTRL.ANODE_DIS written while a lock update runs",
    )
    disable_lock_settings(writer, 6)
    start(writer, HAZARD_SET, lock=True)
    push_disable(writer, (1,), ACQ_EN | LOCK_EN)

    writer.comment("window 1: anode 1 is disabled, and its stamps would shift both centroids and the ratio")
    window = [
        lock_masses((-0.25, 0.2)),
        lock_masses((0.6, 0.7, 0.8), isotopes=3),
        lock_masses((-0.1, 0.1), isotopes=1),
        lock_masses((0.05, 0.15), isotopes=1),
    ]
    lock_window(writer, window)
    check_update(writer, True)

    writer.comment("anode 3 disabled while the update runs; stamps that wait for its commit still see the old mask")
    write_disable(writer, (3,), ACQ_EN | LOCK_EN)
    anode_cycle(writer, marks(0, 0))
    anode_cycle(writer, lock_masses((0.3, 0.3, -0.2, 0.0)))
    settle(writer, ["CTRL"] + LOCK_READS + COUNTER_READS)

    writer.comment("window 2 closes under the mask of window 1, and its push applies the new one")
    lock_window(writer, window)
    check_update(writer, True)
    settle(writer, LOCK_READS + COUNTER_READS)

    writer.comment("window 3: anode 3 left out, anode 1 back")
    lock_window(writer, [lock_masses((-0.2, 0.2), isotopes=1)] * 4)
    check_update(writer, True)
    settle(writer, LOCK_READS + COUNTER_READS)
    writer.readout()
    return writer


CASES = {
    "anode_dis_all": case_anode_dis_all,
    "anode_dis_legacy": case_anode_dis_legacy,
    "anode_dis_lock": case_anode_dis_lock,
    "anode_dis_push": case_anode_dis_push,
    "anode_dis_readout": case_anode_dis_readout,
    "anode_dis_writes": case_anode_dis_writes,
    "axi_map": case_axi_map,
    "coef_sets": case_coef_sets,
    "hazards": case_hazards,
    "lock_drift": case_lock_drift,
    "lock_reject": case_lock_reject,
    "prepush": case_prepush,
    "workload": case_workload,
}


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases from the reference model.")
    parser.add_argument("--check", action="store_true", help="compare with the files on disk, write nothing")
    parser.add_argument("--out", type=Path, default=HERE, help="folder of the .scn files")
    parser.add_argument("names", nargs="*", help=f"cases (default: all of {', '.join(sorted(CASES))})")
    arguments = parser.parse_args()

    names = arguments.names or sorted(CASES)
    unknown = [name for name in names if name not in CASES]
    if unknown:
        parser.error(f"unknown case {', '.join(unknown)}")
    stale = []
    for name in names:
        text = CASES[name]().text()
        path = arguments.out / f"{name}.scn"
        if arguments.check:
            current = path.read_text() if path.exists() else None
            state = "up to date" if current == text else "differs"
            if current != text:
                stale.append(name)
            print(f"{name}.scn: {state}")
        else:
            path.write_text(text)
            print(f"{name}.scn: {len(text.splitlines())} lines, {len(text)} bytes")
    if stale:
        print(f"stale cases: {', '.join(stale)}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
