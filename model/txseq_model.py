# -----------------------------------------------------------------------------
# txseq_model.py  Bit-exact reference model of TXSEQ
# -----------------------------------------------------------------------------

from dataclasses import dataclass
from typing import NamedTuple

import numpy as np

# -----------------------------------------------------------------------------
# Constants
# -----------------------------------------------------------------------------

ELEMENTS       = 64
CANDIDATES     = 64
SURFACE_POINTS = 256

MODE_FOCAL    = 0
MODE_FMC      = 1
MODE_HADAMARD = 2

TIME_MAX   = 0xFFFF
MASKED_SUM = 0x1FFFF

REG_CAP         = 0x000
REG_CTRL        = 0x004
REG_STATUS      = 0x008
REG_LOAD_CYCLES = 0x00C
REG_MODE        = 0x010
REG_ELEM_X0     = 0x014
REG_ELEM_Z0     = 0x018
REG_ELEM_DX     = 0x01C
REG_ELEM_DZ     = 0x020
REG_FOC_X0      = 0x024
REG_FOC_Z0      = 0x028
REG_FOC_DX      = 0x02C
REG_FOC_DZ      = 0x030
REG_FOC_N       = 0x034
REG_SLOWNESS    = 0x038
REG_WINDOW      = 0x03C

REGISTER_NAMES = {
    REG_MODE:     "MODE",
    REG_ELEM_X0:  "ELEM_X0",
    REG_ELEM_Z0:  "ELEM_Z0",
    REG_ELEM_DX:  "ELEM_DX",
    REG_ELEM_DZ:  "ELEM_DZ",
    REG_FOC_X0:   "FOC_X0",
    REG_FOC_Z0:   "FOC_Z0",
    REG_FOC_DX:   "FOC_DX",
    REG_FOC_DZ:   "FOC_DZ",
    REG_FOC_N:    "FOC_N",
    REG_SLOWNESS: "SLOWNESS",
    REG_WINDOW:   "WINDOW",
}


def to_signed(value, bits):
    value = np.asarray(value, dtype=np.int64) & ((1 << bits) - 1)
    return np.where(value >= 1 << (bits - 1), value - (1 << bits), value)


# -----------------------------------------------------------------------------
# Configuration registers
# -----------------------------------------------------------------------------

@dataclass
class Config:
    mode:          int = MODE_FOCAL
    elem_x0:       int = 0
    elem_z0:       int = 0
    elem_dx:       int = 0
    elem_dz:       int = 0
    foc_x0:        int = 0
    foc_z0:        int = 0
    foc_dx:        int = 0
    foc_dz:        int = 0
    foc_nx:        int = 1
    foc_nz:        int = 1
    slow_couplant: int = 0
    slow_part:     int = 0
    win_base:      int = 0
    win_step:      int = 0

    def register_writes(self):
        fields24 = 0xFFFFFF
        return [
            (REG_MODE,     self.mode & 0x3),
            (REG_ELEM_X0,  self.elem_x0 & fields24),
            (REG_ELEM_Z0,  self.elem_z0 & fields24),
            (REG_ELEM_DX,  self.elem_dx & fields24),
            (REG_ELEM_DZ,  self.elem_dz & fields24),
            (REG_FOC_X0,   self.foc_x0 & fields24),
            (REG_FOC_Z0,   self.foc_z0 & fields24),
            (REG_FOC_DX,   self.foc_dx & fields24),
            (REG_FOC_DZ,   self.foc_dz & fields24),
            (REG_FOC_N,    ((self.foc_nx - 1) & 0xFF) | (((self.foc_nz - 1) & 0xFF) << 8)),
            (REG_SLOWNESS, (self.slow_couplant & 0xFFFF) | ((self.slow_part & 0xFFFF) << 16)),
            (REG_WINDOW,   (self.win_base & 0xFFFF) | ((self.win_step & 0xFFFF) << 16)),
        ]

    @classmethod
    def from_registers(cls, writes):
        regs = dict(writes)
        foc_n = regs.get(REG_FOC_N, 0)
        slowness = regs.get(REG_SLOWNESS, 0)
        window = regs.get(REG_WINDOW, 0)
        return cls(
            mode=regs.get(REG_MODE, 0) & 0x3,
            elem_x0=regs.get(REG_ELEM_X0, 0) & 0xFFFFFF,
            elem_z0=regs.get(REG_ELEM_Z0, 0) & 0xFFFFFF,
            elem_dx=regs.get(REG_ELEM_DX, 0) & 0xFFFFFF,
            elem_dz=regs.get(REG_ELEM_DZ, 0) & 0xFFFFFF,
            foc_x0=regs.get(REG_FOC_X0, 0) & 0xFFFFFF,
            foc_z0=regs.get(REG_FOC_Z0, 0) & 0xFFFFFF,
            foc_dx=regs.get(REG_FOC_DX, 0) & 0xFFFFFF,
            foc_dz=regs.get(REG_FOC_DZ, 0) & 0xFFFFFF,
            foc_nx=(foc_n & 0xFF) + 1,
            foc_nz=((foc_n >> 8) & 0xFF) + 1,
            slow_couplant=slowness & 0xFFFF,
            slow_part=(slowness >> 16) & 0xFFFF,
            win_base=int(to_signed(window, 16)),
            win_step=int(to_signed(window >> 16, 16)),
        )


# -----------------------------------------------------------------------------
# Positions
# -----------------------------------------------------------------------------

def round_position(position):
    """24-bit position at 1/16384 mm to 18-bit signed at 1/256 mm."""
    position = np.asarray(position, dtype=np.int64)
    return to_signed(((position + 32) & 0xFFFFFF) >> 6, 18)


def element_positions(config):
    element = np.arange(ELEMENTS, dtype=np.int64)
    x = (config.elem_x0 + element * config.elem_dx) & 0xFFFFFF
    z = (config.elem_z0 + element * config.elem_dz) & 0xFFFFFF
    return round_position(x), round_position(z)


def focal_position(config, column, row):
    x = (config.foc_x0 + column * config.foc_dx) & 0xFFFFFF
    z = (config.foc_z0 + row * config.foc_dz) & 0xFFFFFF
    return int(round_position(x)), int(round_position(z))


def pack_point(x, z):
    return ((int(x) & 0xFFFF) << 16) | (int(z) & 0xFFFF)


def surface_positions(points):
    """srf_data words to x, z at 1/256 mm."""
    words = np.asarray(points, dtype=np.int64)
    return 4 * to_signed(words >> 16, 16), 4 * to_signed(words, 16)


def store_surface(stream):
    """Surface store after one stream ending with srf_last.

    Returns the stored words and the overflow flag."""
    stream = [int(word) & 0xFFFFFFFF for word in stream]
    return stream[:SURFACE_POINTS], len(stream) > SURFACE_POINTS


# -----------------------------------------------------------------------------
# Distance and time
# -----------------------------------------------------------------------------

def isqrt(radicand):
    """Floored square root, exact for radicands below 2**52."""
    radicand = np.asarray(radicand, dtype=np.int64)
    root = np.floor(np.sqrt(radicand.astype(np.float64))).astype(np.int64)
    root = root - (root * root > radicand)
    root = root + ((root + 1) * (root + 1) <= radicand)
    return root


def distance(ax, az, bx, bz):
    dx = np.asarray(ax, dtype=np.int64) - np.asarray(bx, dtype=np.int64)
    dz = np.asarray(az, dtype=np.int64) - np.asarray(bz, dtype=np.int64)
    return isqrt(dx * dx + dz * dz)


def travel_time(dist, slowness):
    product = np.asarray(dist, dtype=np.int64) * (int(slowness) & 0xFFFF)
    return np.minimum(TIME_MAX, (product + (1 << 13)) >> 14)


# -----------------------------------------------------------------------------
# Candidate window
# -----------------------------------------------------------------------------

def window_base(config, column, count):
    base = int(to_signed(config.win_base, 16))
    step = int(to_signed(config.win_step, 16))
    start = base + ((column * step) >> 8)
    return min(max(start, 0), max(count - CANDIDATES, 0))


def window(config, surface, column):
    """Candidate positions of a column and their valid mask."""
    count = len(surface)
    base = window_base(config, column, count)
    index = base + np.arange(CANDIDATES)
    valid = index < count
    words = np.zeros(CANDIDATES, dtype=np.int64)
    words[valid] = np.asarray(surface, dtype=np.int64)[index[valid]]
    x, z = surface_positions(words)
    return x, z, valid, base


# -----------------------------------------------------------------------------
# Focal law
# -----------------------------------------------------------------------------

class FocalLaw(NamedTuple):
    sums:         np.ndarray
    element_time: np.ndarray
    entry:        np.ndarray
    delay:        np.ndarray
    base:         int


def leg_times(config, surface, column, row):
    """Couplant legs [element, candidate] and part legs [candidate] of one focal point."""
    point_x, point_z, valid, base = window(config, surface, column)
    elem_x, elem_z = element_positions(config)
    focal_x, focal_z = focal_position(config, column, row)

    couplant = travel_time(distance(elem_x[:, None], elem_z[:, None], point_x[None, :], point_z[None, :]),
                           config.slow_couplant)
    part = travel_time(distance(point_x, point_z, focal_x, focal_z), config.slow_part)
    return couplant, part, valid, base


def candidate_sums(config, surface, column, row):
    """Leg sums [element, candidate], masked candidates at 0x1FFFF."""
    couplant, part, valid, base = leg_times(config, surface, column, row)
    sums = np.where(valid[None, :], couplant + part[None, :], MASKED_SUM)
    return sums, base


def focal_law(config, surface, column, row):
    sums, base = candidate_sums(config, surface, column, row)

    # argmin keeps the first of equal sums, so the lowest candidate wins a tie
    entry = np.argmin(sums, axis=1)
    element_time = sums[np.arange(ELEMENTS), entry]

    law_max = element_time.max()
    delay = np.minimum(TIME_MAX, law_max - element_time)
    return FocalLaw(sums, element_time, entry, delay, base)


# -----------------------------------------------------------------------------
# Hadamard law
# -----------------------------------------------------------------------------

def hadamard_times(config, column, row):
    elem_x, elem_z = element_positions(config)
    source_x, source_z = focal_position(config, column, row)
    return travel_time(distance(elem_x, elem_z, source_x, source_z), config.slow_couplant)


def hadamard_delay(config, column, row):
    element_time = hadamard_times(config, column, row)
    return element_time - element_time.min()


def hadamard_polarity(shot):
    element = np.arange(ELEMENTS)
    bits = np.asarray(shot & element, dtype=np.int64)
    parity = np.zeros(ELEMENTS, dtype=np.int64)
    while bits.any():
        parity ^= bits & 1
        bits = bits >> 1
    return parity


# -----------------------------------------------------------------------------
# Full-matrix law
# -----------------------------------------------------------------------------

def full_matrix_enable(shot):
    return (np.arange(ELEMENTS) == shot).astype(np.int64)


# -----------------------------------------------------------------------------
# Law words
# -----------------------------------------------------------------------------

def pack_word(delay, element, polarity, enable, last):
    return ((int(delay) & 0xFFFF)
            | ((int(element) & 0x3F) << 16)
            | ((int(polarity) & 1) << 22)
            | ((int(enable) & 1) << 23)
            | ((int(last) & 1) << 24))


def shot_words(delay, polarity, enable):
    delay = np.broadcast_to(delay, ELEMENTS)
    polarity = np.broadcast_to(polarity, ELEMENTS)
    enable = np.broadcast_to(enable, ELEMENTS)
    return [pack_word(delay[e], e, polarity[e], enable[e], e == ELEMENTS - 1)
            for e in range(ELEMENTS)]


# -----------------------------------------------------------------------------
# Frame
# -----------------------------------------------------------------------------

def frame_shots(config, surface=()):
    """Every shot of one frame in drain order, as lists of 64 words."""
    if config.mode == MODE_FMC:
        return [shot_words(0, 0, full_matrix_enable(shot)) for shot in range(ELEMENTS)]

    shots = []
    for column in range(config.foc_nx):
        for row in range(config.foc_nz):
            if config.mode == MODE_FOCAL:
                law = focal_law(config, surface, column, row)
                shots.append(shot_words(law.delay, 0, 1))
            elif config.mode == MODE_HADAMARD:
                delay = hadamard_delay(config, column, row)
                shots.extend(shot_words(delay, hadamard_polarity(shot), 1) for shot in range(ELEMENTS))
            else:
                raise ValueError(f"mode {config.mode} is refused by the block")
    return shots


def frame(config, surface=()):
    return [word for shot in frame_shots(config, surface) for word in shot]
