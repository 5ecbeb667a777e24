# Reference model tests

import math
import subprocess
import sys
from decimal import Decimal, getcontext
from pathlib import Path

import pytest

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent
CASES = ROOT / "tests" / "cases"
sys.path.insert(0, str(HERE))

import gsac_model as gsac  # noqa: E402
from gsac_model import (  # noqa: E402
    ACQ_EN, APPLY, COUNT_MAX, LOCK_EN, MASS_LIMIT, ONE, OKAY, REGISTERS, SLVERR, GadulkaSac, LockSettings,
    convert, disable_bits, encode_coefficients, lock_update, split, time_for_mass,
)
from gsac_scenario import ScenarioError, replay  # noqa: E402

BOUND = 2.0 ** -9 + 2.0 ** -20


class Sequence:
    def __init__(self, seed):
        self.state = seed

    def next(self, bits):
        self.state = (self.state * 6364136223846793005 + 1442695040888963407) % (1 << 64)
        return self.state >> (64 - bits)

    def signed(self, bits):
        return self.next(bits) - (1 << (bits - 1))


def conversion_cases(count=4000):
    sequence = Sequence(7)
    cases = []
    for _ in range(count):
        cases.append((sequence.signed(32), sequence.signed(32), sequence.signed(32), sequence.next(22)))
    for a_reg in (-(1 << 31), (1 << 31) - 1, 0, -1):
        for b_reg in (-(1 << 31), (1 << 31) - 1, 0, -1):
            for c_reg in (-(1 << 31), (1 << 31) - 1, 0, -1):
                for time in (0, 1, (1 << 21) + 1, (1 << 22) - 1):
                    cases.append((a_reg, b_reg, c_reg, time))
    return cases


def truncating_convert(a_reg, b_reg, c_reg, time):
    def divide(numerator, denominator):
        quotient = abs(numerator) // denominator
        return quotient if numerator >= 0 else -quotient

    product = b_reg + divide(c_reg * time, 1 << 22)
    total = (a_reg << 22) + product * time
    return divide(total + (1 << 33), 1 << 34)


def conversion_errors(converter, cases):
    errors = []
    for a_reg, b_reg, c_reg, time in cases:
        mass = a_reg / 2.0 ** 20 + b_reg / 2.0 ** 42 * time + c_reg / 2.0 ** 64 * time * time
        error = abs(converter(a_reg, b_reg, c_reg, time) / 256 - mass)
        if error > BOUND + 1e-9:
            errors.append((a_reg, b_reg, c_reg, time, error))
    return errors


def split_errors(splitter):
    errors = []
    for mass in range(0, MASS_LIMIT, 97):
        index, low, high = splitter(mass)
        if low + high != 255 or index != mass >> 8 or high != mass & 0xFF or not 0 <= index <= 2046:
            errors.append(mass)
    return errors


def wide_split(mass):
    return mass >> 8, 256 - (mass & 0xFF), mass & 0xFF


# conversion

def test_conversion_within_bound_of_real_law():
    cases = conversion_cases()
    print(f"checking {len(cases)} stamps against the real-number law")
    assert conversion_errors(convert, cases) == []


def test_conversion_check_fails_on_truncation():
    cases = conversion_cases()
    errors = conversion_errors(truncating_convert, cases)
    print(f"truncating division: {len(errors)} stamps off the bound")
    assert errors


def test_conversion_floors_product_on_negative_c():
    # P = floor(-1 / 2^22) = -1, so S + 2^33 lands one below 2^34
    assert convert(2048, 0, -1, 1) == 0
    assert truncating_convert(2048, 0, -1, 1) == 1


def test_conversion_rounds_half_up():
    assert convert(1 << 11, 0, 0, 0) == 1
    assert convert((1 << 11) - 1, 0, 0, 0) == 0
    assert convert(-(1 << 11), 0, 0, 0) == 0
    assert convert(-(1 << 11) - 1, 0, 0, 0) == -1


def test_encoding_of_flight_law():
    a, b, c = gsac.flight_law(-150_000.0, 96_000.0)
    registers = encode_coefficients(a, b, c)
    for real, decoded, unit in zip((a, b, c), gsac.decode_coefficients(*registers), (2 ** -20, 2 ** -42, 2 ** -64)):
        assert abs(real - decoded) <= unit / 2
    for mass in (3.0, 100.0, 921.35, 2000.0):
        time = round(-150_000.0 + 96_000.0 * math.sqrt(mass))
        assert abs(convert(*registers, time) / 256 - mass) < 0.01


def test_encoding_out_of_range_fails():
    with pytest.raises(ValueError):
        encode_coefficients(0.0, 0.0, 2.0 ** -33)
    with pytest.raises(ValueError):
        encode_coefficients(2048.0, 0.0, 0.0)


def test_time_for_mass_hits_code_or_fails():
    registers = (-(1 << 20), 0x7FF0_0000, 1 << 22)
    for mass in (-256, -1, 0, 255, 256, 524_031, 524_032):
        assert convert(*registers, time_for_mass(registers, mass)) == mass
    with pytest.raises(ValueError):
        time_for_mass(registers, 600_000)
    with pytest.raises(ValueError):
        time_for_mass(registers, -257)


# split and saturation

def test_split_weights_sum_to_255():
    assert split_errors(split) == []
    assert split(524_031) == (2046, 0, 255)
    assert split(0) == (0, 255, 0)


def test_split_check_fails_on_wrong_weights():
    assert split_errors(wide_split)


def armed_model(coefficients=(0, 1 << 30, 0)):
    model = GadulkaSac()
    for name, value in zip(("STAGE_A", "STAGE_B", "STAGE_C"), coefficients):
        model.set_register(name, value)
    model.set_register("COMMAND", APPLY)
    model.set_register("CTRL", ACQ_EN)
    model.push()
    model.push()
    return model


def test_bin_saturates():
    model = armed_model()
    time = time_for_mass(model.active, (10 << 8) | 100)
    model.bins[0][10] = COUNT_MAX - 20
    model.bins[0][11] = COUNT_MAX - 200
    model.stamp(0, time)
    assert model.bins[0][10] == COUNT_MAX
    assert model.bins[0][11] == COUNT_MAX - 100


def test_readout_sum_saturates_and_clears():
    model = armed_model()
    for anode in range(4):
        model.bins[anode][6] = 1 << 30
        model.bins[anode][7] = 5 + anode
    words = model.readout()
    assert words[3] == ((1 << 32) - 1, 26)
    assert model.readout()[3] == (0, 0)


def test_counter_saturates():
    model = armed_model()
    model.counters["DROPS_2"] = COUNT_MAX
    model.set_register("CTRL", 0)
    model.stamp(2, 1000)
    assert model.register("DROPS_2") == COUNT_MAX


def test_saturation_check_fails_without_saturation(monkeypatch):
    monkeypatch.setattr(gsac, "saturate", lambda value: value)
    with pytest.raises(AssertionError):
        test_bin_saturates()


# acquisition rules

def test_stamps_before_arming_are_dropped():
    model = GadulkaSac()
    assert model.stamp(0, 1000) == "dropped"
    model.set_register("STAGE_B", 1 << 30)
    model.set_register("COMMAND", APPLY)
    model.set_register("CTRL", ACQ_EN)
    assert model.cycle([1000, None, None, None], push=True) == ["dropped", None, None, None]
    assert model.register("STATUS") & gsac.ACQ_ACTIVE
    assert model.cycle([1000, 1000, None, None], push=True) == ["dropped", "dropped", None, None]
    assert model.cycle([1000, None, None, None], push=True) == ["accumulated", None, None, None]
    assert model.register("DROPS_0") == 3
    assert model.register("EVENTS_0") == 1
    model.readout()
    assert model.stamp(0, 1000) == "dropped"


def test_core_reset_ignores_stamps_and_keeps_bins():
    model = armed_model()
    model.stamp(1, time_for_mass(model.active, 5000))
    model.set_core_reset(True)
    assert model.stamp(1, 1000) == "ignored"
    assert model.read_register(REGISTERS["EVENTS_1"].offset) == (0, SLVERR)
    assert model.write_register(REGISTERS["MONO_LO"].offset, 5) == OKAY
    model.set_core_reset(False)
    assert model.register("EVENTS_1") == 0
    assert not model.register("STATUS") & gsac.CAL_VALID
    words = model.readout()
    assert words[9:11] == [(0, 255 - 136), (136, 0)]


def test_command_in_core_reset_is_refused():
    model = armed_model()
    working = model.register("WORK_B")
    model.set_register("STAGE_B", working ^ 0x100)
    model.set_core_reset(True)
    assert model.write_register(REGISTERS["COMMAND"].offset, APPLY) == SLVERR
    assert model.write_register(REGISTERS["COMMAND"].offset, gsac.READOUT) == SLVERR
    assert model.read_register(REGISTERS["COMMAND"].offset) == (0, SLVERR)
    model.set_core_reset(False)
    assert model.stream == []
    assert not model.register("STATUS") & gsac.APPLY_PENDING
    model.push()
    assert not model.register("STATUS") & gsac.CAL_VALID
    assert model.read_register(REGISTERS["COMMAND"].offset) == (0, OKAY)


def test_register_map():
    model = GadulkaSac()
    assert model.register("ID") == 0x4753_4143
    assert model.register("LOCK_RATIO") == ONE
    assert model.register("COMMIT_TIMEOUT") == 64
    assert model.read_register(0x01C) == (0, SLVERR)
    assert model.write_register(0x000, 1) == SLVERR
    assert model.write_register(0x040, 0xFFFF_FFFF, 0x3) == OKAY
    assert model.register("MONO_LO") == 0xFFFF
    assert model.write_register(0x00C, 0xFFFF_FFFF) == OKAY
    assert model.register("COMMAND") == 0
    assert model.register("CTRL") == 0
    assert model.write_register(0x004, 0xFFFF_FFFF) == OKAY
    assert model.register("CTRL") == 0xF3
    assert model.write_register(0x004, 0xFFFF_FF00, 0xE) == OKAY
    assert model.register("CTRL") == 0xF3


def test_revision_register():
    model = GadulkaSac()
    assert model.read_register(0x038) == (0x0001_0003, OKAY)
    assert model.write_register(0x038, 0) == SLVERR
    assert model.register("REVISION") == 0x0001_0003
    model.set_core_reset(True)
    assert model.read_register(0x038) == (0x0001_0003, OKAY)
    assert model.read_register(0x00C) == (0, SLVERR)
    assert model.read_register(0x03C) == (0, SLVERR)


# per-anode disable

def anode_counts(model, anode):
    return tuple(model.register(f"{kind}_{anode}") for kind in ("EVENTS", "DROPS", "RANGE"))


class LateMask(GadulkaSac):
    """Loads the disable mask one cycle after the push lands."""

    loaded = None

    def cycle(self, times, push=False):
        loaded = self.loaded
        before = (self.applied_mask, self.mask_follows)
        outcomes = super().cycle(times, push)
        after = (self.applied_mask, self.mask_follows)
        self.applied_mask, self.mask_follows = loaded or before
        self.loaded = after if push else None
        return outcomes


def push_edge_errors(model):
    """Disable anode 1 within a push, with stamps in the push cycle and the cycle after."""
    for name, value in zip(("STAGE_A", "STAGE_B", "STAGE_C"), (0, 1 << 30, 0)):
        model.set_register(name, value)
    model.set_register("COMMAND", APPLY)
    model.set_register("CTRL", ACQ_EN)
    model.cycle([None] * 4, push=True)
    model.cycle([None] * 4, push=True)
    time = time_for_mass(model.active, 4000)
    errors = []
    model.cycle([time] * 4)
    model.set_register("CTRL", ACQ_EN | disable_bits(1))
    model.cycle([time] * 4)
    if model.register("EVENTS_1") != 2:
        errors.append("the mask changed before the push")
    model.cycle([time] * 4, push=True)
    model.cycle([time] * 4)
    expected = [4, 3, 4, 4]
    actual = [model.register(f"EVENTS_{anode}") for anode in range(4)]
    if actual != expected:
        errors.append(f"EVENTS {actual}, expected {expected}")
    return errors


def test_mask_loads_on_the_push_edge():
    assert push_edge_errors(GadulkaSac()) == []


def test_mask_check_fails_on_a_late_mask():
    errors = push_edge_errors(LateMask())
    print(errors)
    assert errors


def test_disabled_anode_counts_nothing():
    model = armed_model((-(1 << 20), 0x7FF0_0000, 1 << 22))
    model.set_register("MONO_LO", 0)
    model.set_register("MONO_HI", 0x7FFFF)
    model.set_register("M1_LO", 0)
    model.set_register("M1_HI", 0x7FFFF)
    model.set_register("CTRL", ACQ_EN | LOCK_EN | disable_bits(2))
    model.push()
    inside = time_for_mass(model.active, 5000)
    outside = time_for_mass(model.active, MASS_LIMIT + 10)
    assert model.cycle([inside, inside, inside, outside]) == ["accumulated", "accumulated", "disabled", "range"]
    assert model.stamp(2, outside) == "disabled"
    assert model.window.n0 == 2
    assert anode_counts(model, 2) == (0, 0, 0)
    model.readout()
    assert model.stamp(2, inside) == "disabled"
    assert model.stamp(1, inside) == "dropped"
    assert anode_counts(model, 2) == (0, 0, 0)
    assert model.register("PUSH_COUNT") == model.register("COMMIT_COUNT") == 3


def test_readout_sums_enabled_anodes_and_clears_all():
    model = armed_model()
    for anode in range(4):
        model.bins[anode][6] = 100 << anode
        model.bins[anode][9] = 1 + anode
    model.set_register("CTRL", ACQ_EN | disable_bits(0, 3))
    assert model.readout()[3] == (1500, 0)
    model.push()
    assert model.readout()[3:5] == [(0, 0), (0, 0)]
    model.bins[3][6] = 7
    model.bins[1][6] = 5
    assert model.readout()[3] == (5, 0)
    model.set_register("CTRL", ACQ_EN)
    model.push()
    assert model.readout()[3] == (0, 0)


def test_clear_clears_disabled_anodes():
    model = armed_model()
    model.bins[1][40] = 5
    model.set_register("CTRL", ACQ_EN | disable_bits(1))
    model.push()
    model.clear()
    model.set_register("CTRL", ACQ_EN)
    model.push()
    assert model.readout()[20] == (0, 0)


def test_core_reset_mask_follows_ctrl_until_first_push():
    model = armed_model()
    model.set_register("CTRL", ACQ_EN | disable_bits(1))
    model.push()
    model.set_core_reset(True)
    model.set_core_reset(False)
    assert model.cycle([1000] * 4) == ["dropped", "disabled", "dropped", "dropped"]
    model.set_register("CTRL", ACQ_EN | disable_bits(3))
    assert model.cycle([1000] * 4) == ["dropped", "dropped", "dropped", "disabled"]
    model.push()
    model.set_register("CTRL", ACQ_EN | disable_bits(0))
    assert model.cycle([1000] * 4) == ["dropped", "dropped", "dropped", "disabled"]
    assert [model.register(f"DROPS_{anode}") for anode in range(4)] == [3, 2, 3, 1]


def test_axi_reset_mask_follows_at_next_push():
    model = armed_model()
    model.set_register("CTRL", ACQ_EN | disable_bits(2))
    model.push()
    model.reset_axi()
    assert model.register("CTRL") == 0
    assert model.cycle([1000] * 4) == ["dropped", "dropped", "disabled", "dropped"]
    model.push()
    assert model.cycle([1000] * 4) == ["dropped"] * 4


def status_masks(model):
    status = model.register("STATUS")
    return status >> 13 & 0xF, status >> 17 & 0xF


class ReadoutOnClear(GadulkaSac):
    """Also loads the readout's disable mask when a clear is accepted."""

    def clear(self):
        super().clear()
        self.readout_mask = self.disabled


class StatusShowsCtrl(GadulkaSac):
    """Reports CTRL.ANODE_DIS as the applied mask."""

    def status(self):
        return super().status() & ~gsac.DIS_APPLIED | self.anode_disable << 13


def status_mask_errors(model):
    """Both STATUS masks across a mask change, two readouts, a clear, a STATUS write and each reset."""
    errors = []

    def expect(label, applied, readout):
        actual = status_masks(model)
        if actual != (applied, readout):
            errors.append(f"{label}: DIS_APPLIED, DIS_READOUT {actual}, expected {(applied, readout)}")

    for name, value in zip(("STAGE_A", "STAGE_B", "STAGE_C"), (0, 1 << 30, 0)):
        model.set_register(name, value)
    model.set_register("COMMAND", APPLY)
    model.set_register("CTRL", ACQ_EN | disable_bits(1))
    expect("before the first push", 0b0010, 0)
    model.push()
    model.set_register("CTRL", ACQ_EN | disable_bits(0, 3))
    expect("within a push", 0b0010, 0)
    model.push()
    expect("after the push", 0b1001, 0)
    model.readout()
    model.set_register("CTRL", ACQ_EN | disable_bits(2))
    model.push()
    expect("after the first readout", 0b0100, 0b1001)
    model.readout()
    expect("after the second readout", 0b0100, 0b0100)
    model.set_register("CTRL", ACQ_EN | disable_bits(0, 1))
    model.push()
    model.clear()
    model.write_register(0x00C, 0xFFFF_FFFF)
    expect("after a clear and a STATUS write", 0b0011, 0b0100)
    model.reset_axi()
    expect("after rst_axi_n", 0b0011, 0b0100)
    model.push()
    expect("after the push that follows rst_axi_n", 0, 0b0100)
    model.set_register("CTRL", disable_bits(3))
    model.set_core_reset(True)
    model.set_core_reset(False)
    expect("after rst_core_n", 0b1000, 0)
    return errors


def test_status_masks():
    assert status_mask_errors(GadulkaSac()) == []


@pytest.mark.parametrize("faulty", [ReadoutOnClear, StatusShowsCtrl], ids=lambda kind: kind.__name__)
def test_status_mask_check_fails_on_a_faulty_model(faulty):
    errors = status_mask_errors(faulty())
    print(errors)
    assert errors


def test_whole_word_writes_leave_every_anode_enabled():
    model = armed_model()
    model.set_register("CTRL", ACQ_EN | LOCK_EN)
    model.set_register("CTRL", ACQ_EN)
    model.push()
    time = time_for_mass(model.active, 4000)
    assert model.cycle([time] * 4) == ["accumulated"] * 4


# lock update

def settings(reference):
    return LockSettings(
        lock_ref=reference, spacing_min=0, spacing_max=1 << 26, ratio_min=0, ratio_max=1 << 16, min_count=1,
    )


def test_update_hand_worked():
    # c0 = 1024 x 2^8 = 2^18, q = 409600 x 2^30 / 2^18 = 25/16, k = 5/4
    update = lock_update(settings(409_600), 2, 2048, 1, 1280, False, ONE, -1001, -17)
    assert update.accepted
    assert update.c0 == 1 << 18
    assert update.c1 == 1280 << 8
    assert update.q == 1_677_721_600
    assert update.ratio == 1_677_721_600
    assert update.k == 1_342_177_280
    assert update.b == -1252
    assert update.c == -27
    update = lock_update(settings(409_600), 2, 2048, 1, 1280, False, ONE, 1000, 16)
    assert (update.b, update.c) == (1250, 25)


def test_update_second_step_hand_worked():
    # q = floor(0.8 x 2^30), Q = floor(25/16 q) = 5/4 x 2^30 - 1
    update = lock_update(settings(409_600), 1, 2000, 1, 3000, False, 1_677_721_600, 1_000_000, 1_000_000)
    assert update.q == 858_993_459
    assert update.ratio == 1_342_177_279
    getcontext().prec = 60
    root = int((Decimal(update.ratio) * (1 << 30)).sqrt())
    assert update.k == root
    assert update.b == 1_000_000 * root >> 30
    assert update.c == 1_000_000 * 1_342_177_279 >> 30


@pytest.mark.parametrize(
    "counts, reference, total, step",
    [
        ((7, 7 * 1000, 1, 1100), 256_000, ONE, 1),
        ((8, 8 * 1000, 0, 0), 256_000, ONE, 1),
        ((8, 8 * 1000, 1, 1000), 256_000, ONE, 3),
        ((80, 80 * 1000, 1, 1100), 256_000, ONE, 4),
        ((8, 8 * 1000, 8, 8 * 1100), 256_000, ONE, 4),
        ((8, 8 * 1000, 2, 2200), 4 * 256_000, ONE, 5),
        ((8, 8 * 1000, 2, 2200), 256_001, 4 * ONE - 1, 6),
    ],
)
def test_update_rejects(counts, reference, total, step):
    bounds = LockSettings(
        lock_ref=reference, spacing_min=90 << 8, spacing_max=110 << 8,
        ratio_min=4096, ratio_max=16384, min_count=8,
    )
    update = lock_update(bounds, *counts, False, total, 1 << 20, 1 << 20)
    assert not update.accepted
    assert update.step == step


def test_update_rejects_c_overflow_and_count_overflow():
    update = lock_update(settings(270_000), 1, 1024, 1, 1280, False, ONE, 0, 0x7F00_0000)
    assert (update.accepted, update.step) == (False, 8)
    update = lock_update(settings(262_144), 1, 1024, 1, 1280, True, ONE, 0, 0)
    assert (update.accepted, update.step) == (False, 1)


def test_lock_count_overflow_rejects_window():
    model = armed_model()
    model.set_register("MONO_LO", 0)
    model.set_register("MONO_HI", 0x7FFFF)
    model.set_register("M1_LO", 0)
    model.set_register("M1_HI", 0x7FFFF)
    model.set_register("CTRL", ACQ_EN | LOCK_EN)
    model.window.n0 = gsac.LOCK_COUNT_MAX - 1
    model.window.n1 = gsac.LOCK_COUNT_MAX - 1
    model.stamp(0, 100_000)
    assert not model.register("STATUS") & gsac.LOCK_OVERFLOW
    model.stamp(0, 100_000)
    assert model.register("STATUS") & gsac.LOCK_OVERFLOW
    update = model.push()
    assert (update.accepted, update.step, update.reason) == (False, 1, "count overflow")
    assert model.register("REJECT_COUNT") == 1


def drift_run(model, windows, chained=False):
    """Lock windows on a stretching time axis. Returns (B0, C0) and the sets after each update."""
    law = gsac.flight_law(-150_000.0, 96_000.0)
    registers = encode_coefficients(*law)
    model.set_register("MONO_LO", gsac.mass_code(920.0))
    model.set_register("MONO_HI", gsac.mass_code(923.0))
    model.set_register("M1_LO", gsac.mass_code(924.0))
    model.set_register("M1_HI", gsac.mass_code(927.0))
    model.set_register("LOCK_REF", gsac.centroid_code(921.5))
    model.set_register("SPACING_MAX", gsac.centroid_code(5.0))
    model.set_register("RATIO_MAX", 0xFFFF)
    for name, value in zip(("STAGE_A", "STAGE_B", "STAGE_C"), registers):
        model.set_register(name, value)
    model.set_register("COMMAND", APPLY)
    model.set_register("CTRL", ACQ_EN)
    model.push()
    model.push()
    model.set_register("CTRL", ACQ_EN | LOCK_EN)
    history = []
    for window in range(windows):
        stretch = 1.0 + 3e-6 * window
        for mass in (921.3, 921.5, 921.7, 925.5):
            model.stamp(0, round(stretch * (-150_000.0 + 96_000.0 * math.sqrt(mass))))
        update = model.push()
        assert update.accepted
        if chained and len(history):
            # a chained update scales the last committed set by this window's ratio
            _, b_last, c_last = history[-1]
            k = gsac.isqrt_ratio(update.q)
            model.active = (model.active[0], b_last * k >> 30, c_last * update.q >> 30)
        history.append(model.active)
    return registers, history


def drift_errors(registers, history, ratios):
    a0, b0, c0 = registers
    errors = []
    for active, ratio in zip(history, ratios):
        expected = (a0, b0 * gsac.isqrt_ratio(ratio) >> 30, c0 * ratio >> 30)
        if active != expected:
            errors.append((active, expected))
    return errors


def test_lock_drift_keeps_b_and_c_on_the_working_set():
    model = GadulkaSac()
    registers, history = drift_run(model, 300)
    ratios = [update.ratio for update in model.updates]
    print(f"{len(history)} updates, final Q = {ratios[-1] / ONE:.6f}")
    assert drift_errors(registers, history, ratios) == []
    assert abs(model.updates[-1].c0 - gsac.centroid_code(921.5)) < gsac.centroid_code(0.02)


def test_lock_drift_check_fails_on_chained_update():
    model = GadulkaSac()
    registers, history = drift_run(model, 300, chained=True)
    ratios = [update.ratio for update in model.updates]
    assert drift_errors(registers, history, ratios)


# scenario files

SCENARIOS = sorted(CASES.glob("*.scn"))


def test_scenarios_present():
    names = {path.stem for path in SCENARIOS}
    assert {"workload", "hazards", "coef_sets", "prepush", "lock_drift", "axi_map"} <= names
    assert sum(path.stat().st_size for path in SCENARIOS) < 1 << 20


@pytest.mark.parametrize("path", SCENARIOS, ids=lambda path: path.stem)
def test_scenario_replays_on_model(path):
    text = path.read_text()
    assert text.startswith("# generated by tests/cases/gen_cases.py")
    assert replay(text) == []


def test_scenario_replay_finds_a_wrong_expectation():
    lines = (CASES / "hazards.scn").read_text().splitlines()
    index = lines.index("readout") + 1
    even, odd = lines[index].split()
    lines[index] = f"{int(even, 16) + 1:08x} {odd}"
    assert replay("\n".join(lines)) != []


def test_scenario_replay_refuses_a_malformed_line():
    text = (CASES / "prepush.scn").read_text() + "cycle 1 5\n"
    with pytest.raises(ScenarioError):
        replay(text)


def test_generated_files_are_current():
    command = [sys.executable, str(CASES / "gen_cases.py"), "--check"]
    result = subprocess.run(command, capture_output=True, text=True, check=False)
    print(result.stdout)
    assert result.returncode == 0


def test_generator_check_fails_on_a_stale_file(tmp_path):
    for path in SCENARIOS:
        (tmp_path / path.name).write_text(path.read_text())
    stale = tmp_path / "coef_sets.scn"
    stale.write_text(stale.read_text().replace("wait_commit", "idle 300", 1))
    command = [sys.executable, str(CASES / "gen_cases.py"), "--check", "--out", str(tmp_path)]
    result = subprocess.run(command, capture_output=True, text=True, check=False)
    assert result.returncode == 1
    assert "coef_sets" in result.stdout
