# Gadulka-SAC reference model

import math
from dataclasses import dataclass

MASK32 = 0xFFFF_FFFF
COUNT_MAX = MASK32
ANODES = 4
BINS = 2048
WORDS = 1024
TIME_MAX = (1 << 22) - 1
MASS_LIMIT = 524_032
ONE = 1 << 30
LOCK_COUNT_MAX = (1 << 24) - 1

OKAY = 0
SLVERR = 2

# CTRL bits
ACQ_EN = 1 << 0
LOCK_EN = 1 << 1
ANODE_DIS_SHIFT = 4
ANODE_DIS = 0xF << ANODE_DIS_SHIFT

# COMMAND bits
READOUT = 1 << 0
CLEAR = 1 << 1
APPLY = 1 << 2
CLEAR_COUNTERS = 1 << 3

# STATUS bits
ACQ_ACTIVE = 1 << 0
ENABLE_PENDING = 1 << 1
READOUT_BUSY = 1 << 2
CLEAR_BUSY = 1 << 3
CAL_VALID = 1 << 4
APPLY_PENDING = 1 << 5
ALL_IDLE = 1 << 6
LOCK_BUSY = 1 << 7
COMMIT_TIMEOUT = 1 << 8
READOUT_ABORT = 1 << 9
LOCK_REJECT = 1 << 10
LOCK_OVERFLOW = 1 << 11
COMMAND_IGNORED = 1 << 12
STICKY = COMMIT_TIMEOUT | READOUT_ABORT | LOCK_REJECT | LOCK_OVERFLOW | COMMAND_IGNORED
DIS_APPLIED_SHIFT = 13
DIS_APPLIED = 0xF << DIS_APPLIED_SHIFT
DIS_READOUT_SHIFT = 17
DIS_READOUT = 0xF << DIS_READOUT_SHIFT

# Only these STATUS bits are fixed once the block is quiet. The busy and idle bits
# follow the pipelines and the readout, which the model does not time.
STATUS_STEADY = ACQ_ACTIVE | CAL_VALID | APPLY_PENDING | STICKY | DIS_APPLIED | DIS_READOUT

REVISION_VALUE = 0x0001_0003


@dataclass(frozen=True)
class Register:
    name: str
    offset: int
    access: str
    domain: str
    reset: int = 0
    bits: int = MASK32
    compare: int = MASK32


def _register_table():
    table = [
        Register("ID", 0x000, "RO", "axi", 0x4753_4143),
        Register("CTRL", 0x004, "RW", "axi", 0, ANODE_DIS | LOCK_EN | ACQ_EN),
        Register("COMMAND", 0x008, "WO", "core", 0, 0xF),
        Register("STATUS", 0x00C, "STATUS", "core", 0, 0x1F_FFFF, STATUS_STEADY),
        Register("STAGE_A", 0x010, "RW", "axi"),
        Register("STAGE_B", 0x014, "RW", "axi"),
        Register("STAGE_C", 0x018, "RW", "axi"),
        Register("WORK_A", 0x020, "RO", "core"),
        Register("WORK_B", 0x024, "RO", "core"),
        Register("WORK_C", 0x028, "RO", "core"),
        Register("ACTIVE_B", 0x02C, "RO", "core"),
        Register("ACTIVE_C", 0x030, "RO", "core"),
        Register("LOCK_RATIO", 0x034, "RO", "core", ONE),
        Register("REVISION", 0x038, "RO", "axi", REVISION_VALUE),
        Register("MONO_LO", 0x040, "RW", "axi", 0, 0x7FFFF),
        Register("MONO_HI", 0x044, "RW", "axi", 0, 0x7FFFF),
        Register("M1_LO", 0x048, "RW", "axi", 0, 0x7FFFF),
        Register("M1_HI", 0x04C, "RW", "axi", 0, 0x7FFFF),
        Register("LOCK_REF", 0x050, "RW", "axi", 0, 0x7FF_FFFF),
        Register("SPACING_MIN", 0x054, "RW", "axi", 0, 0x7FF_FFFF),
        Register("SPACING_MAX", 0x058, "RW", "axi", 0, 0x7FF_FFFF),
        Register("RATIO_MIN", 0x05C, "RW", "axi", 0, 0xFFFF),
        Register("RATIO_MAX", 0x060, "RW", "axi", 0, 0xFFFF),
        Register("LOCK_PUSHES", 0x064, "RW", "axi", 1, 0xFFFF),
        Register("MIN_COUNT", 0x068, "RW", "axi", 1, 0xFF_FFFF),
        Register("COMMIT_TIMEOUT", 0x06C, "RW", "axi", 64, 0xFF),
        Register("LOCK_MONO", 0x070, "RO", "core", 0, 0x7FF_FFFF),
        Register("LOCK_M1", 0x074, "RO", "core", 0, 0x7FF_FFFF),
        Register("COMMIT_LATENCY", 0x078, "RO", "core", 0, MASK32, 0),
        Register("COMMIT_LATENCY_MAX", 0x07C, "RO", "core", 0, MASK32, 0),
        Register("PUSH_COUNT", 0x080, "RO", "core"),
        Register("COMMIT_COUNT", 0x084, "RO", "core"),
        Register("UPDATE_COUNT", 0x088, "RO", "core"),
        Register("REJECT_COUNT", 0x08C, "RO", "core"),
        Register("TIMEOUT_COUNT", 0x090, "RO", "core"),
    ]
    for anode in range(ANODES):
        base = 0x0A0 + 0x10 * anode
        table.append(Register(f"EVENTS_{anode}", base, "RO", "core"))
        table.append(Register(f"DROPS_{anode}", base + 4, "RO", "core"))
        table.append(Register(f"RANGE_{anode}", base + 8, "RO", "core"))
    return table


REGISTER_LIST = _register_table()
REGISTERS = {register.name: register for register in REGISTER_LIST}
BY_OFFSET = {register.offset: register for register in REGISTER_LIST}
COUNTERS = [
    "PUSH_COUNT", "COMMIT_COUNT", "UPDATE_COUNT", "REJECT_COUNT", "TIMEOUT_COUNT",
] + [f"{kind}_{anode}" for anode in range(ANODES) for kind in ("EVENTS", "DROPS", "RANGE")]


def disable_bits(*anodes):
    """CTRL.ANODE_DIS field with the given anodes left out."""
    return sum(1 << (ANODE_DIS_SHIFT + anode) for anode in anodes)


def signed32(value):
    value &= MASK32
    return value - (1 << 32) if value & (1 << 31) else value


def fits_signed32(value):
    return -(1 << 31) <= value < (1 << 31)


# Conversion and split

def convert(a_reg, b_reg, c_reg, time):
    """Mass code M (Q11.8, may be out of range) of a stamp under registers A, B, C."""
    product = b_reg + ((c_reg * time) >> 22)
    total = (a_reg << 22) + product * time
    return (total + (1 << 33)) >> 34


def in_range(mass):
    return 0 <= mass < MASS_LIMIT


def split(mass):
    """Bin and the weights of bins i and i + 1."""
    fraction = mass & 0xFF
    return mass >> 8, 255 - fraction, fraction


def saturate(value):
    return min(value, COUNT_MAX)


# Calibration encoding

def encode_coefficients(a, b, c):
    """Registers A, B, C nearest to m = a + b t + c t^2 (bins, t in samples)."""
    values = (round(a * (1 << 20)), round(b * (1 << 42)), round(c * (1 << 64)))
    for name, value in zip("ABC", values):
        if not fits_signed32(value):
            raise ValueError(f"coefficient {name} = {value} does not fit 32 bits")
    return values


def decode_coefficients(a_reg, b_reg, c_reg):
    return (signed32(a_reg) / (1 << 20), signed32(b_reg) / (1 << 42), signed32(c_reg) / (1 << 64))


def flight_law(offset, gain):
    """a, b, c of m = ((t - offset) / gain)^2, the usual time-of-flight law."""
    c = 1.0 / (gain * gain)
    return offset * offset * c, -2.0 * offset * c, c


def mass_code(mass):
    """Q11.8 code of a mass in bins, as the windows take it."""
    return round(mass * 256)


def centroid_code(mass):
    """Q11.16 code of a mass in bins (LOCK_REF, SPACING_MIN, SPACING_MAX)."""
    return round(mass * 65536)


def ratio_code(ratio):
    """UQ1.15 code (RATIO_MIN, RATIO_MAX)."""
    return round(ratio * 32768)


def time_for_mass(coefficients, mass, low=0, high=TIME_MAX):
    """Smallest time in [low, high] whose mass code is exactly `mass`.

    The conversion must rise monotonically over the interval. Raises ValueError
    when no time hits the code, so that a case never puts a stamp at another mass.
    """
    a_reg, b_reg, c_reg = coefficients
    if convert(a_reg, b_reg, c_reg, low) > mass or convert(a_reg, b_reg, c_reg, high) < mass:
        raise ValueError(f"mass code {mass} is outside [{low}, {high}]")
    while low < high:
        middle = (low + high) // 2
        if convert(a_reg, b_reg, c_reg, middle) < mass:
            low = middle + 1
        else:
            high = middle
    if convert(a_reg, b_reg, c_reg, low) != mass:
        raise ValueError(f"no time gives mass code {mass}")
    return low


# Lock-mass update

def isqrt_ratio(ratio):
    """k of step 7: the square root of a UQ2.30 ratio, in UQ2.30."""
    return math.isqrt(ratio << 30)


@dataclass
class LockUpdate:
    accepted: bool = False
    step: int = 0
    reason: str = ""
    n0: int = 0
    s0: int = 0
    n1: int = 0
    s1: int = 0
    c0: int | None = None
    c1: int | None = None
    q: int | None = None
    ratio: int | None = None
    k: int | None = None
    b: int | None = None
    c: int | None = None


@dataclass
class LockSettings:
    lock_ref: int
    spacing_min: int
    spacing_max: int
    ratio_min: int
    ratio_max: int
    min_count: int


def lock_update(settings, n0, s0, n1, s1, overflow, total_ratio, b0, c0_reg):
    """Steps 1 to 9 of the update. Returns a LockUpdate."""
    result = LockUpdate(n0=n0, s0=s0, n1=n1, s1=s1)

    # reject on counts
    # n0 = 0 with MIN_COUNT = 0 is rejected here too, because the centroid has no divisor.
    result.step = 1
    if overflow:
        result.reason = "count overflow"
        return result
    if n0 < settings.min_count or n0 == 0:
        result.reason = "n0 below MIN_COUNT"
        return result
    if n1 == 0:
        result.reason = "n1 is zero"
        return result

    # centroids
    result.step = 2
    result.c0 = (s0 << 8) // n0
    result.c1 = (s1 << 8) // n1

    # spacing
    result.step = 3
    spacing = result.c1 - result.c0
    if not settings.spacing_min <= spacing <= settings.spacing_max:
        result.reason = "spacing"
        return result

    # ratio
    result.step = 4
    if not settings.ratio_min * n0 <= n1 << 15 <= settings.ratio_max * n0:
        result.reason = "ratio"
        return result

    # ratio of this window
    # A zero centroid is taken as q >= 2^32, since the divider has nothing to divide by.
    result.step = 5
    if result.c0 == 0:
        result.reason = "q overflow"
        return result
    result.q = (settings.lock_ref << 30) // result.c0
    if result.q >= 1 << 32:
        result.reason = "q overflow"
        return result

    # total ratio
    result.step = 6
    result.ratio = (total_ratio * result.q) >> 30
    if result.ratio >= 1 << 32:
        result.reason = "total ratio overflow"
        return result

    # square root
    result.step = 7
    result.k = isqrt_ratio(result.ratio)

    # rescale from the working set
    result.step = 8
    result.b = (b0 * result.k) >> 30
    result.c = (c0_reg * result.ratio) >> 30
    if not fits_signed32(result.c):
        result.reason = "c overflow"
        return result
    if not fits_signed32(result.b):
        result.reason = "b overflow"
        return result

    result.step = 9
    result.accepted = True
    return result


# Block model

@dataclass
class LockWindow:
    n0: int = 0
    s0: int = 0
    n1: int = 0
    s1: int = 0
    overflow: bool = False
    pushes: int = 0


class GadulkaSac:
    """Transaction-level model of the block at its ports and registers.

    Every call is one event in order: a stamp, a push (with the commit that
    follows it), a register access, or a whole readout or clear. Stamps given
    before push() in one cycle belong to the period that the push ends, and
    they see the disable mask of that period.
    """

    def __init__(self):
        self.bins = [[0] * BINS for _ in range(ANODES)]
        self.stream = []
        self.updates = []
        self.core_in_reset = False
        self.armed = [False] * ANODES
        self._reset_axi()
        self._reset_core()

    # resets

    def _reset_axi(self):
        self.axi = {
            name: register.reset
            for name, register in REGISTERS.items()
            if register.domain == "axi" and register.access == "RW"
        }
        self.pending = (0, 0, 0)
        self.apply_pending = False

    def _reset_core(self):
        self.working = (0, 0, 0)
        self.active = (0, 0, 0)
        self.total_ratio = ONE
        self.cal_valid = False
        self.lock_mono = 0
        self.lock_m1 = 0
        self.sticky = 0
        self.counters = dict.fromkeys(COUNTERS, 0)
        self.window = LockWindow()
        self.armed = [False] * ANODES
        self.applied_mask = 0
        self.mask_follows = True
        self.readout_mask = 0

    def reset(self):
        """All three domains, as after power-up. Bin counts are kept."""
        self._reset_axi()
        self._reset_core()
        self.core_in_reset = False

    def reset_axi(self):
        self._reset_axi()
        self._settle()

    def set_core_reset(self, asserted):
        """Hold or release rst_core_n. Stamps and pushes are ignored while it is held."""
        if asserted:
            self._reset_core()
        self.core_in_reset = asserted
        self._settle()

    # state

    @property
    def acquisition_active(self):
        return bool(not self.core_in_reset and self.axi["CTRL"] & ACQ_EN and self.cal_valid)

    @property
    def lock_enabled(self):
        return bool(self.axi["CTRL"] & LOCK_EN)

    @property
    def anode_disable(self):
        """CTRL.ANODE_DIS as written."""
        return (self.axi["CTRL"] & ANODE_DIS) >> ANODE_DIS_SHIFT

    @property
    def disabled(self):
        """Mask that gates the stamps now. It follows CTRL from a core reset until the first push."""
        return self.anode_disable if self.mask_follows else self.applied_mask

    def _settle(self):
        if not self.acquisition_active:
            self.armed = [False] * ANODES

    def _count(self, name):
        self.counters[name] = saturate(self.counters[name] + 1)

    def status(self):
        value = self.sticky
        if self.acquisition_active:
            value |= ACQ_ACTIVE
        if self.cal_valid:
            value |= CAL_VALID
        if self.apply_pending:
            value |= APPLY_PENDING
        value |= self.disabled << DIS_APPLIED_SHIFT | self.readout_mask << DIS_READOUT_SHIFT
        return value | ALL_IDLE

    def lock_settings(self):
        return LockSettings(
            lock_ref=self.axi["LOCK_REF"],
            spacing_min=self.axi["SPACING_MIN"],
            spacing_max=self.axi["SPACING_MAX"],
            ratio_min=self.axi["RATIO_MIN"],
            ratio_max=self.axi["RATIO_MAX"],
            min_count=self.axi["MIN_COUNT"],
        )

    # acquisition

    def stamp(self, anode, time):
        """One stamp at the pins. Returns accumulated, dropped, range, disabled or ignored."""
        if not 0 <= time <= TIME_MAX:
            raise ValueError(f"time {time} is not a 22-bit stamp")
        if self.core_in_reset:
            return "ignored"
        if self.disabled >> anode & 1:
            return "disabled"

        if not (self.acquisition_active and self.armed[anode]):
            self._count(f"DROPS_{anode}")
            return "dropped"

        mass = convert(*self.active, time)
        if not in_range(mass):
            self._count(f"RANGE_{anode}")
            return "range"

        index, low_weight, high_weight = split(mass)
        spectrum = self.bins[anode]
        spectrum[index] = saturate(spectrum[index] + low_weight)
        spectrum[index + 1] = saturate(spectrum[index + 1] + high_weight)
        self._count(f"EVENTS_{anode}")

        if self.lock_enabled:
            self._lock_event(mass)
        return "accumulated"

    def _lock_event(self, mass):
        axi = self.axi
        if not axi["MONO_LO"] <= mass <= axi["M1_HI"]:
            return
        window = self.window
        if axi["MONO_LO"] <= mass <= axi["MONO_HI"]:
            window.n0 += 1
            window.s0 += mass
        if axi["M1_LO"] <= mass <= axi["M1_HI"]:
            window.n1 += 1
            window.s1 += mass
        if window.n0 > LOCK_COUNT_MAX or window.n1 > LOCK_COUNT_MAX:
            window.overflow = True
            self.sticky |= LOCK_OVERFLOW

    def push(self, timeout=False):
        """A push strobe and its commit. timeout=True stands for a commit forced by COMMIT_TIMEOUT."""
        if self.core_in_reset:
            return None
        self.applied_mask = self.anode_disable
        self.mask_follows = False
        if self.acquisition_active:
            self.armed = [True] * ANODES
        self._count("PUSH_COUNT")
        update = self._commit(timeout)
        self._settle()
        return update

    def cycle(self, times, push=False):
        """One clk_core cycle: a time (or None) for each anode, then the push strobe."""
        outcomes = [None] * ANODES
        for anode, time in enumerate(times):
            if time is not None:
                outcomes[anode] = self.stamp(anode, time)
        if push:
            self.push()
        return outcomes

    # commit

    def _restart_window(self):
        self.window = LockWindow()

    def _commit(self, timeout):
        self._count("COMMIT_COUNT")

        if timeout:
            self.sticky |= COMMIT_TIMEOUT
            self._count("TIMEOUT_COUNT")
            self._restart_window()
            return None

        if self.apply_pending:
            self.working = self.pending
            self.active = self.pending
            self.total_ratio = ONE
            self.cal_valid = True
            self.apply_pending = False
            self._restart_window()
            return None

        if not self.lock_enabled:
            self._restart_window()
            return None

        self.window.pushes += 1
        if self.window.pushes < max(self.axi["LOCK_PUSHES"], 1):
            return None

        window = self.window
        a0, b0, c0 = (signed32(value) for value in self.working)
        update = lock_update(
            self.lock_settings(), window.n0, window.s0, window.n1, window.s1,
            window.overflow, self.total_ratio, b0, c0,
        )
        if update.c0 is not None:
            self.lock_mono = update.c0
            self.lock_m1 = update.c1
        if update.accepted:
            self.active = (a0, update.b, update.c)
            self.total_ratio = update.ratio
            self._count("UPDATE_COUNT")
        else:
            self.sticky |= LOCK_REJECT
            self._count("REJECT_COUNT")
        self._restart_window()
        self.updates.append(update)
        return update

    # readout and clear

    def readout(self):
        """Read and clear every bin. Returns 1,024 (even, odd) pairs, summed over the anodes enabled at the start."""
        if self.core_in_reset:
            return None
        mask = self.disabled
        self.readout_mask = mask
        spectra = [spectrum for anode, spectrum in enumerate(self.bins) if not mask >> anode & 1]
        words = []
        for word in range(WORDS):
            even = saturate(sum(spectrum[2 * word] for spectrum in spectra))
            odd = saturate(sum(spectrum[2 * word + 1] for spectrum in spectra))
            words.append((even, odd))
        self._clear_bins()
        self.stream.extend(words)
        return words

    def clear(self):
        if self.core_in_reset:
            return
        self._clear_bins()

    def _clear_bins(self):
        self.bins = [[0] * BINS for _ in range(ANODES)]
        self.armed = [False] * ANODES

    # registers

    def read_register(self, offset):
        """AXI4-Lite read. Returns (data, response)."""
        register = BY_OFFSET.get(offset & 0xFFC)
        if register is None:
            return 0, SLVERR
        if register.domain == "core" and self.core_in_reset:
            return 0, SLVERR
        return self._value(register) & register.bits, OKAY

    def _value(self, register):
        name = register.name
        if register.access == "RW":
            return self.axi[name]
        if name in ("ID", "REVISION"):
            return register.reset
        if name == "COMMAND":
            return 0
        if name == "STATUS":
            return self.status()
        if name.startswith("WORK_"):
            return self.working["ABC".index(name[-1])] & MASK32
        if name == "ACTIVE_B":
            return self.active[1] & MASK32
        if name == "ACTIVE_C":
            return self.active[2] & MASK32
        if name == "LOCK_RATIO":
            return self.total_ratio
        if name == "LOCK_MONO":
            return self.lock_mono
        if name == "LOCK_M1":
            return self.lock_m1
        if name in ("COMMIT_LATENCY", "COMMIT_LATENCY_MAX"):
            return 0
        return self.counters[name]

    def write_register(self, offset, data, strobe=0xF):
        """AXI4-Lite write. Returns the response."""
        data &= MASK32
        register = BY_OFFSET.get(offset & 0xFFC)
        if register is None:
            return SLVERR
        if register.domain == "core" and self.core_in_reset:
            return SLVERR

        if register.access == "RW":
            byte_mask = sum(0xFF << (8 * lane) for lane in range(4) if strobe >> lane & 1)
            old = self.axi[register.name]
            self.axi[register.name] = ((old & ~byte_mask) | (data & byte_mask)) & register.bits
            self._settle()
            return OKAY
        if register.access == "STATUS":
            self.sticky &= ~(data & STICKY)
            return OKAY
        if register.access == "WO":
            self._command(data)
            return OKAY
        return SLVERR

    def _command(self, data):
        if data & APPLY:
            self.pending = (
                signed32(self.axi["STAGE_A"]),
                signed32(self.axi["STAGE_B"]),
                signed32(self.axi["STAGE_C"]),
            )
            self.apply_pending = True
        if data & CLEAR_COUNTERS:
            self.counters = dict.fromkeys(COUNTERS, 0)
        if data & READOUT:
            self.readout()
        elif data & CLEAR:
            self.clear()

    def register(self, name):
        """Read by name, for tests and the case generator."""
        data, response = self.read_register(REGISTERS[name].offset)
        if response != OKAY:
            raise RuntimeError(f"read of {name} answered {response}")
        return data

    def set_register(self, name, value):
        response = self.write_register(REGISTERS[name].offset, value)
        if response != OKAY:
            raise RuntimeError(f"write of {name} answered {response}")
