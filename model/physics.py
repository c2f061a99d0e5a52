import math
from dataclasses import dataclass

import numpy as np

BOLTZMANN = 1.380649e-23
CHARGE = 1.602176634e-19
LN2 = math.log(2.0)

CELLS_PER_SUBSTRING = 20
SUBSTRINGS_PER_MODULE = 3
MODULES_PER_STRING = 20
SUBSTRINGS_PER_STRING = SUBSTRINGS_PER_MODULE * MODULES_PER_STRING

# array-wide settings
TREF = 298.15
TDEF = 298.15
TMIN = 248.15
TMAX = 358.15
IRRADIANCE_REF = 1000.0
IRRADIANCE_MAX = 1200.0
IMAX = 14.0
DIMAX = 1.0
GCEIL = 64.0
WSTEP = 0.25


@dataclass(frozen=True)
class ModuleType:
    name: str
    isc: float
    voc: float
    ideality: float
    rs: float
    rsh: float
    alpha: float
    beta: float
    scales: tuple


# data-sheet figures at 1000 W/m2 and 25 C, per 60-cell module
MODULE_TYPES = (
    ModuleType("mono 285", 9.05, 38.4, 1.05, 0.30, 400.0, 0.00050, -0.0030, (1.0, 1.0, 1.0)),
    ModuleType("poly 250", 8.25, 37.2, 1.10, 0.42, 300.0, 0.00060, -0.0033, (1.0, 0.98, 1.0)),
    ModuleType("perc 300", 9.60, 40.1, 1.00, 0.25, 500.0, 0.00045, -0.0029, (1.0, 1.0, 1.0)),
    ModuleType("hjt 310", 8.70, 44.6, 1.20, 0.36, 350.0, 0.00050, -0.0026, (0.99, 1.0, 1.01)),
    ModuleType("perc 320", 10.00, 41.5, 1.08, 0.22, 600.0, 0.00040, -0.0027, (1.0, 1.0, 1.0)),
    ModuleType("poly soiled", 9.30, 39.0, 1.30, 0.48, 250.0, 0.00055, -0.0035, (1.0, 1.0, 0.85)),
    ModuleType("mono aged", 8.50, 42.8, 1.15, 0.33, 450.0, 0.00050, -0.0030, (1.02, 0.97, 1.0)),
    ModuleType("hjt 330", 9.80, 45.0, 1.25, 0.28, 550.0, 0.00048, -0.0025, (1.0, 1.0, 1.0)),
)

TYPE_FIELDS = ("rs", "gsh", "scale0", "scale1", "scale2", "vmax", "p0", "p1", "kb", "c0", "c1")


def substring_voc(iph, b, c, gsh):
    low = 0.0
    high = (math.log2(iph + 1.0) - c) / b
    for _ in range(200):
        mid = 0.5 * (low + high)
        if iph - gsh * mid - 2.0 ** (b * mid + c) > 0.0:
            low = mid
        else:
            high = mid
    return low


def type_parameters(module):
    """Register values (floats) of one module type, in the order of TYPE_FIELDS."""
    rs = module.rs / SUBSTRINGS_PER_MODULE
    gsh = SUBSTRINGS_PER_MODULE / module.rsh
    kb = CHARGE / (module.ideality * CELLS_PER_SUBSTRING * BOLTZMANN * LN2)
    iph_ref = module.isc * (1.0 + rs * gsh)
    p0 = iph_ref / IRRADIANCE_REF
    p1 = p0 * module.alpha
    voc_ref = module.voc / SUBSTRINGS_PER_MODULE

    # log2 saturation current fitted to the Voc coefficient
    def log2_saturation(temperature):
        dt = temperature - TREF
        voc = voc_ref * (1.0 + module.beta * dt)
        iph = iph_ref * (1.0 + module.alpha * dt)
        return math.log2(iph - gsh * voc) - kb / temperature * voc

    c0 = log2_saturation(TREF)
    c1 = (log2_saturation(TREF + 25.0) - log2_saturation(TREF - 25.0)) / 50.0

    # start ceiling 5% above the coldest, brightest open circuit
    dt = TMIN - TREF
    iph_cold = IRRADIANCE_MAX * (p0 + p1 * dt) * max(module.scales)
    voc_cold = substring_voc(iph_cold, kb / TMIN, c0 + c1 * dt, gsh)
    vmax = math.ceil(1.05 * voc_cold * 4.0) / 4.0

    values = (rs, gsh) + tuple(module.scales) + (vmax, p0, p1, kb, c0, c1)
    return dict(zip(TYPE_FIELDS, values))


def module_terms(parameters, irradiance, temperature):
    """Float64 photocurrent, exponent slope and log2 saturation current of one module."""
    dt = temperature - TREF
    iph = max(0.0, irradiance * (parameters["p0"] + parameters["p1"] * dt))
    b = parameters["kb"] / temperature
    c = min(parameters["c0"] + parameters["c1"] * dt, 0.0)
    return iph, b, c


def frame_float(value):
    """Nearest 16-bit frame float (M * 2**(E - 8)) with the finest exponent that fits."""
    if value <= 0.0:
        return 0
    for exponent in range(16):
        mantissa = int(round(value * 2.0 ** (8 - exponent)))
        if mantissa < 4096:
            return (exponent << 12) | mantissa
    return 0xFFFF


class StringSolver:
    """A string of substrings with ideal bypass diodes, solved by bisection on the current."""

    def __init__(self, iph, b, c, rs, gsh, imax=IMAX):
        self.iph = np.asarray(iph, dtype=float)
        self.b = np.asarray(b, dtype=float)
        self.c = np.asarray(c, dtype=float)
        self.rs = np.broadcast_to(np.asarray(rs, dtype=float), self.iph.shape)
        self.gsh = np.broadcast_to(np.asarray(gsh, dtype=float), self.iph.shape)
        self.imax = imax

    def junction(self, current):
        """Junction voltage of every substring at this current, and which are bypassed."""
        low = current * self.rs
        f_low = self.iph - self.gsh * low - np.exp2(self.b * low + self.c) - current
        bypassed = f_low <= 0.0
        high = low + (np.log2(self.iph + current + 1.0) - self.c) / self.b + 1.0
        for _ in range(90):
            mid = 0.5 * (low + high)
            f_mid = self.iph - self.gsh * mid - np.exp2(self.b * mid + self.c) - current
            above = f_mid > 0.0
            low = np.where(above, mid, low)
            high = np.where(above, high, mid)
        return 0.5 * (low + high), bypassed

    def voltage(self, current):
        vj, bypassed = self.junction(current)
        v = vj - current * self.rs
        return float(np.sum(np.where(bypassed, 0.0, np.maximum(v, 0.0))))

    def solve(self, vin):
        """Smallest current in [0, imax] at which the string voltage is at or below vin."""
        vin = max(vin, 0.0)
        if self.voltage(0.0) <= vin:
            return 0.0
        if self.voltage(self.imax) > vin:
            return self.imax
        low, high = 0.0, self.imax
        for _ in range(60):
            mid = 0.5 * (low + high)
            if self.voltage(mid) > vin:
                low = mid
            else:
                high = mid
        return high

    def conductance(self, current):
        """Incremental conductance -dI/dV of the string, or None when every substring is bypassed."""
        vj, bypassed = self.junction(current)
        g = self.gsh + self.b * LN2 * np.exp2(self.b * vj + self.c)
        slopes = np.where(bypassed, 0.0, 1.0 / g + self.rs)
        total = float(np.sum(slopes))
        return None if total == 0.0 else 1.0 / total
