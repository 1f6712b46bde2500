#!/usr/bin/env python3
# =============================================================================
# xcorr_model.py : bit-exact reference model of the correlator
# =============================================================================

import argparse
import math
import sys
from collections import deque
from dataclasses import dataclass
from pathlib import Path

import numpy as np

# Window geometry
BASE_SIZE = 32
SEARCH_SIZE = 46
MAX_LAG = 7
LAG_SPAN = 2 * MAX_LAG + 1
LAG_COUNT = LAG_SPAN * LAG_SPAN
SEPARATIONS = (1, 2, 3, 4)
OUTSTANDING_WINDOWS = 4
PREDICTOR_ENTRIES = 256
MEMORY_BYTES = 1 << 20
WORD_BYTES = 16

# Register map
REG_CTRL = 0x00
CTRL_ENABLE = 0x1
CTRL_ROW_LAST = 0x2
REG_COMMIT = 0x04
REG_PREV = (0x40, 0x44, 0x48, 0x4C)
REG_NEXT = (0x50, 0x54, 0x58, 0x5C)
REG_FRAME_SIZE = 0x60
REG_STRIDE = 0x64
REG_GRID_ORIGIN = 0x68
REG_GRID_STEP = 0x6C
REG_GRID_SIZE = 0x70
REG_SEED = 0x74
REG_THRESHOLD_PR = 0x78
REG_THRESHOLD_DR = 0x7C

PENDING_MASKS = {
    **{address: 0xFFFFFFF0 for address in REG_PREV + REG_NEXT},
    REG_FRAME_SIZE: 0x0FFF0FFF,
    REG_STRIDE: 0x0000FFF0,
    REG_GRID_ORIGIN: 0x0FFF0FFF,
    REG_GRID_STEP: 0x00FF00FF,
    REG_GRID_SIZE: 0x01FF01FF,
    REG_SEED: 0xFFFFFFFF,
    REG_THRESHOLD_PR: 0x000000FF,
    REG_THRESHOLD_DR: 0x07FFFFFF,
}

# Configuration list operations
OP_END = 0
OP_WRITE = 1
OP_POLL_COMMIT = 2
OP_WAIT_RESULTS = 3

# Logarithm mantissa table
LOG_TABLE = tuple(math.floor(64 * math.log2(1 + f / 64) + 0.5) for f in range(64))


# =============================================================================
# Fixed-point helpers
# =============================================================================

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate16(value):
    return max(-32768, min(32767, value))


def lag_dx(n):
    return n % LAG_SPAN - MAX_LAG


def lag_dy(n):
    return n // LAG_SPAN - MAX_LAG


def log2_fixed(value):
    exponent = value.bit_length() - 1
    if exponent >= 6:
        mantissa = (value >> (exponent - 6)) & 63
    else:
        mantissa = (value << (6 - exponent)) & 63
    return 64 * exponent + LOG_TABLE[mantissa]


def tile_offset(k, velocity):
    return (k * velocity + 128) >> 8


# =============================================================================
# Registers and frame sets
# =============================================================================

@dataclass(frozen=True)
class FrameSet:
    prev: tuple
    next: tuple
    width: int
    height: int
    stride: int
    x0: int
    y0: int
    step_x: int
    step_y: int
    cols: int
    rows: int
    seed: tuple
    threshold_pr: int
    threshold_dr: int
    row_last: bool = False

    def window_origin(self, column, row):
        return self.x0 + column * self.step_x, self.y0 + row * self.step_y


def grid_size_ok(address, data):
    cols = data & 0x1FF
    rows = (data >> 16) & 0x1FF
    return address != REG_GRID_SIZE or (1 <= cols <= 256 and 1 <= rows <= 256)


class Registers:
    def __init__(self):
        self.enable = False
        self.row_last = False
        self.committed = False
        self.pending = {address: 0 for address in PENDING_MASKS}
        self.pending[REG_GRID_SIZE] = 0x00010001

    def write(self, address, data):
        if address == REG_CTRL:
            self.enable = bool(data & CTRL_ENABLE)
            self.row_last = bool(data & CTRL_ROW_LAST)
        elif address == REG_COMMIT:
            self.committed |= bool(data & 1)
        elif address in PENDING_MASKS and not self.committed and grid_size_ok(address, data):
            self.pending[address] = data & PENDING_MASKS[address]

    def adopt(self):
        if not (self.enable and self.committed):
            return None
        self.committed = False
        regs = self.pending
        return FrameSet(
            prev=tuple(regs[address] for address in REG_PREV),
            next=tuple(regs[address] for address in REG_NEXT),
            width=regs[REG_FRAME_SIZE] & 0xFFF,
            height=regs[REG_FRAME_SIZE] >> 16,
            stride=regs[REG_STRIDE],
            x0=regs[REG_GRID_ORIGIN] & 0xFFF,
            y0=regs[REG_GRID_ORIGIN] >> 16,
            step_x=regs[REG_GRID_STEP] & 0xFF,
            step_y=regs[REG_GRID_STEP] >> 16,
            cols=regs[REG_GRID_SIZE] & 0x1FF,
            rows=regs[REG_GRID_SIZE] >> 16,
            seed=(signed(regs[REG_SEED], 16), signed(regs[REG_SEED] >> 16, 16)),
            threshold_pr=regs[REG_THRESHOLD_PR],
            threshold_dr=regs[REG_THRESHOLD_DR],
            row_last=self.row_last,
        )


def frame_sets_from_config(operations):
    registers = Registers()
    frame_sets = []
    wait_count = None

    def adopt():
        frame_set = registers.adopt()
        if frame_set is not None:
            frame_sets.append(frame_set)

    for op, address, data in operations:
        if op == OP_END:
            break
        if op == OP_WRITE:
            registers.write(address, data)
        elif op == OP_POLL_COMMIT:
            adopt()
        elif op == OP_WAIT_RESULTS:
            adopt()
            wait_count = data
        else:
            raise ValueError(f"unknown configuration operation {op}")
    adopt()
    return frame_sets, wait_count


# =============================================================================
# Tile extraction
# =============================================================================

def read_tile(memory, frame_base, frame_set, left, top, size):
    xs = np.arange(left, left + size)
    ys = np.arange(top, top + size)
    inside = ((ys >= 0) & (ys < frame_set.height))[:, None] & ((xs >= 0) & (xs < frame_set.width))[None, :]
    addresses = frame_base + ys[:, None] * frame_set.stride + xs[None, :]
    if np.any(inside & (addresses >= len(memory))):
        raise ValueError("frame pixel beyond the frame store")
    tile = np.zeros((size, size), dtype=np.int64)
    tile[inside] = memory[addresses[inside]]
    return tile


# =============================================================================
# Correlation plane
# =============================================================================

def correlate(base, search):
    # Row a, column b of the view is the 32x32 search patch at dy = a - 7, dx = b - 7.
    patches = np.lib.stride_tricks.sliding_window_view(search, (BASE_SIZE, BASE_SIZE))
    plane = patches.reshape(LAG_COUNT, BASE_SIZE * BASE_SIZE) @ base.reshape(BASE_SIZE * BASE_SIZE)
    return [int(value) for value in plane]


# =============================================================================
# Peak finder
# =============================================================================

@dataclass(frozen=True)
class EngineResult:
    peak_dx: int
    peak_dy: int
    frac_x: int
    frac_y: int
    ratio: int
    range: int
    peak_ok: int


def gauss_fraction(before, centre, after, minimum):
    a = log2_fixed(before - minimum)
    c = log2_fixed(centre - minimum)
    b = log2_fixed(after - minimum)
    numerator = b - a
    denominator = 4 * c - 2 * a - 2 * b
    assert denominator >= 0
    if denominator == 0:
        return 0
    magnitude = abs(numerator) * 256 // denominator
    return magnitude if numerator >= 0 else -magnitude


def find_peak(plane):
    # Scan 1
    peak = plane[0]
    peak_index = 0
    minimum = plane[0]
    for n, value in enumerate(plane):
        if value > peak:
            peak = value
            peak_index = n
        minimum = min(minimum, value)
    peak_dx = lag_dx(peak_index)
    peak_dy = lag_dy(peak_index)

    # Scan 2
    second = max(value for n, value in enumerate(plane)
                  if abs(lag_dx(n) - peak_dx) > 1 or abs(lag_dy(n) - peak_dy) > 1)

    # Peak checks
    inside = abs(peak_dx) <= MAX_LAG - 1 and abs(peak_dy) <= MAX_LAG - 1
    peak_ok = inside and peak > minimum and all(
        plane[peak_index + step] > minimum for step in (-1, 1, -LAG_SPAN, LAG_SPAN))

    # Sub-pixel fit
    frac_x = frac_y = 0
    if peak_ok:
        frac_x = gauss_fraction(plane[peak_index - 1], peak, plane[peak_index + 1], minimum)
        frac_y = gauss_fraction(plane[peak_index - LAG_SPAN], peak, plane[peak_index + LAG_SPAN], minimum)

    # Peak ratio
    if second <= minimum:
        ratio = 255
    else:
        ratio = min(255, 16 * (peak - minimum) // (second - minimum))

    return EngineResult(peak_dx, peak_dy, frac_x, frac_y, ratio, peak - minimum, int(peak_ok))


def engine_plane(memory, frame_set, k, origin, offset):
    wx, wy = origin
    ox, oy = offset
    base = read_tile(memory, frame_set.prev[k - 1], frame_set, wx - ox, wy - oy, BASE_SIZE)
    search = read_tile(memory, frame_set.next[k - 1], frame_set, wx + ox - MAX_LAG, wy + oy - MAX_LAG, SEARCH_SIZE)
    return correlate(base, search)


# =============================================================================
# Trajectory fit
# =============================================================================

@dataclass(frozen=True)
class Fit:
    vx: int
    vy: int
    valid: int
    mask: int
    chosen: int
    quality: int


def displacement(offset, peak, fraction):
    return 256 * (2 * offset + peak) + fraction


def trajectory_fit(engines, offsets, predictor, threshold_pr, threshold_dr):
    valid_k = [k for k, result in zip(SEPARATIONS, engines)
               if result.peak_ok and result.ratio >= threshold_pr and result.range >= threshold_dr]
    if not valid_k:
        return Fit(predictor[0], predictor[1], 0, 0, 0, 0)
    mask = sum(1 << (k - 1) for k in valid_k)

    # Weighted sums
    weight = sum(k * k for k in valid_k)
    reciprocal = (65536 + weight) // (2 * weight)
    sum_x = 0
    sum_y = 0
    for k in valid_k:
        result = engines[k - 1]
        sum_x += k * displacement(offsets[k - 1][0], result.peak_dx, result.frac_x)
        sum_y += k * displacement(offsets[k - 1][1], result.peak_dy, result.frac_y)
    vx = saturate16((sum_x * reciprocal + 32768) >> 16)
    vy = saturate16((sum_y * reciprocal + 32768) >> 16)

    # Separation choice
    chosen = max(valid_k, key=lambda k: (engines[k - 1].ratio * engines[k - 1].range, k))
    return Fit(vx, vy, 1, mask, chosen, engines[chosen - 1].ratio)


# =============================================================================
# Predictor table
# =============================================================================

class PredictorTable:
    def __init__(self):
        self.entries = [None] * PREDICTOR_ENTRIES
        self.flags = [False] * PREDICTOR_ENTRIES
        self.tag = 0

    def start_frame(self):
        self.flags = [False] * PREDICTOR_ENTRIES
        self.tag ^= 1

    def lookup(self, column, row, seed):
        if row > 0 and self.flags[column]:
            return self.entries[column], "entry"
        return seed, "seed"

    def write(self, column, velocity, tag):
        if tag != self.tag:
            return False
        self.entries[column] = velocity
        self.flags[column] = True
        return True


# =============================================================================
# Result word
# =============================================================================

def result_word(fit, column, row):
    return ((fit.vx & 0xFFFF)
            | (fit.vy & 0xFFFF) << 16
            | column << 32
            | row << 40
            | fit.chosen << 48
            | fit.valid << 51
            | fit.mask << 52
            | fit.quality << 56)


# =============================================================================
# Window sequence
# =============================================================================

@dataclass
class Window:
    frame: int
    column: int
    row: int
    tag: int
    predictor: tuple
    source: str
    offsets: list
    planes: list
    engines: list
    fit: Fit = None
    written: bool = False
    word: int = 0
    last: bool = False
    row_last: bool = False


def issue_window(memory, frame_set, frame, column, row, tag, predictor, source):
    origin = frame_set.window_origin(column, row)
    offsets = [(tile_offset(k, predictor[0]), tile_offset(k, predictor[1])) for k in SEPARATIONS]
    planes = [engine_plane(memory, frame_set, k, origin, offsets[k - 1]) for k in SEPARATIONS]
    engines = [find_peak(plane) for plane in planes]
    return Window(frame, column, row, tag, predictor, source, offsets, planes, engines)


def raster(frame_sets):
    for frame, frame_set in enumerate(frame_sets):
        for row in range(frame_set.rows):
            for column in range(frame_set.cols):
                yield frame, column, row


# A window carries CTRL.ROW_LAST as it stood when its set was adopted, which holds when software
# writes CTRL only while STATUS.BUSY reads 0. For a write during a frame, row_last maps each issue
# index to the value that the window carries.
def run(memory, frame_sets, limit=None, row_last=None):
    table = PredictorTable()
    outstanding = deque()
    fitted = set()
    windows = []

    def fit_oldest():
        window = outstanding.popleft()
        frame_set = frame_sets[window.frame]
        window.fit = trajectory_fit(window.engines, window.offsets, window.predictor,
                                    frame_set.threshold_pr, frame_set.threshold_dr)
        if window.fit.valid:
            window.written = table.write(window.column, (window.fit.vx, window.fit.vy), window.tag)
        window.word = result_word(window.fit, window.column, window.row)
        window.last = window.column == frame_set.cols - 1 and (window.row == frame_set.rows - 1 or window.row_last)
        fitted.add((window.frame, window.column, window.row))
        windows.append(window)

    # Windows are issued as early as the rules allow, so a new frame starts while fits of the
    # previous one are still owed and their predictor writes meet the frame tag check.
    current_frame = None
    for issued, (frame, column, row) in enumerate(raster(frame_sets)):
        if issued == limit:
            break
        frame_set = frame_sets[frame]
        if frame != current_frame:
            table.start_frame()
            current_frame = frame

        # Issue rules
        while len(outstanding) >= OUTSTANDING_WINDOWS or (row > 0 and (frame, column, row - 1) not in fitted):
            fit_oldest()

        predictor, source = table.lookup(column, row, frame_set.seed)
        window = issue_window(memory, frame_set, frame, column, row, table.tag, predictor, source)
        window.row_last = frame_set.row_last if row_last is None else row_last(issued)
        outstanding.append(window)

    while outstanding:
        fit_oldest()
    return windows


# =============================================================================
# Case files
# =============================================================================

def hex_tokens(path):
    for line in Path(path).read_text().splitlines():
        for token in line.split("//", 1)[0].split():
            yield token


def load_frames(path):
    memory = np.zeros(MEMORY_BYTES, dtype=np.uint8)
    address = 0
    for token in hex_tokens(path):
        if token.startswith("@"):
            address = int(token[1:], 16)
            continue
        value = int(token, 16)
        memory[address * WORD_BYTES:(address + 1) * WORD_BYTES] = np.frombuffer(
            value.to_bytes(WORD_BYTES, "little"), dtype=np.uint8)
        address += 1
    return memory


def load_config(path):
    words = [int(token, 16) for token in hex_tokens(path)]
    return [tuple(words[i:i + 3]) for i in range(0, len(words) - 2, 3)]


def load_expected(path):
    words = [int(token, 16) for token in hex_tokens(path)]
    return words[1:1 + words[0]]


def run_case(folder, row_last=None):
    folder = Path(folder)
    memory = load_frames(folder / "frames.hex")
    frame_sets, wait_count = frame_sets_from_config(load_config(folder / "config.hex"))
    return frame_sets, run(memory, frame_sets, wait_count, row_last)


# =============================================================================
# Command line
# =============================================================================

def describe(window, planes):
    fit = window.fit
    lines = [f"frame {window.frame} window c={window.column} r={window.row} "
             f"predictor {window.source} ({window.predictor[0]}, {window.predictor[1]})"]
    lines.append("  k   ox   oy  peak_dx peak_dy  frac_x frac_y  ratio      range  peak_ok")
    for k, (offset, result) in enumerate(zip(window.offsets, window.engines), start=1):
        lines.append(f"  {k} {offset[0]:4d} {offset[1]:4d}  {result.peak_dx:7d} {result.peak_dy:7d}"
                     f"  {result.frac_x:6d} {result.frac_y:6d}  {result.ratio:5d} {result.range:10d}"
                     f"  {result.peak_ok:7d}")
    if planes:
        for k, plane in enumerate(window.planes, start=1):
            lines.append(f"  plane {k}")
            for row in range(LAG_SPAN):
                lines.append("   " + " ".join(f"{value:07x}" for value in plane[row * LAG_SPAN:(row + 1) * LAG_SPAN]))
    lines.append(f"  result {window.word:016x}  vx {fit.vx} vy {fit.vy} ({fit.vx / 256:.3f}, {fit.vy / 256:.3f} px)"
                 f"  valid {fit.valid} mask {fit.mask:04b} k {fit.chosen} quality {fit.quality}"
                 f"  tlast {int(window.last)}  predictor write {int(window.written)}")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Run the reference model on a test case folder.")
    parser.add_argument("case", help="folder holding frames.hex, config.hex and expected.hex")
    parser.add_argument("--planes", action="store_true", help="also print every correlation plane, row dy by column dx, hex")
    parser.add_argument("--row-last-from", type=int, metavar="N",
                        help="windows issued from the Nth on (counting from 0) carry CTRL.ROW_LAST = 1, "
                             "as after a write of the bit during a frame")
    arguments = parser.parse_args()

    row_last = None
    if arguments.row_last_from is not None:
        first = arguments.row_last_from
        row_last = lambda issued: issued >= first

    folder = Path(arguments.case)
    _, windows = run_case(folder, row_last)
    for window in windows:
        print(describe(window, arguments.planes))

    expected_path = folder / "expected.hex"
    if not expected_path.exists():
        return 0
    expected = load_expected(expected_path)
    words = [window.word for window in windows]
    mismatches = [i for i in range(max(len(words), len(expected)))
                  if i >= len(words) or i >= len(expected) or words[i] != expected[i]]
    if mismatches:
        print(f"expected.hex: {len(mismatches)} of {len(expected)} results differ, first at result {mismatches[0]}")
        return 1
    print(f"expected.hex: all {len(expected)} results match")
    return 0


if __name__ == "__main__":
    sys.exit(main())
