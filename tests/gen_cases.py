#!/usr/bin/env python3
"""Writes the testbench cases in tests/cases from the reference model."""

import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

import binner_model as bm  # noqa: E402

GENERATOR = "tests/gen_cases.py"
MASK = 0xFFFFFFFF
TILE = 256

# stimulus opcodes, as tb/binner_tb.sv reads them
OP_END = 0x00
OP_VERTEX = 0x01
OP_WRITE = 0x02
OP_READ = 0x03
OP_WAIT = 0x04
OP_WAIT_VERTICES = 0x05
OP_WAIT_OUTPUT = 0x06
OP_WAIT_REGISTERS = 0x07
OP_POLL = 0x08
OP_LW_MODE = 0x09
OP_VERTEX_MODE = 0x0A
OP_CORE_RESET = 0x0B
OP_CFG_RESET = 0x0C
OP_QUIET_END = 0x0D
OP_REPORT = 0x0E
OP_WAIT_REQUEST = 0x0F
OP_TIMED_RESET = 0x10
OP_VERTEX_REPEAT = 0x11

# register command flags
NO_WAIT = 0x01
HAS_ALTERNATIVE = 0x02
ACROSS_CORE_RESET = 0x04
AT_RELEASE = 0x08
SWEEP = 0x10
SWEEP_START = 0x20
CALIBRATE = 0x40

# timed reset anchors: the cfg_clk edge that raised the request, or its calibrated acknowledge edge
ANCHOR_RAISE = 0
ANCHOR_ACK = 1

# core reset flags
ON_HANDSHAKE = 0x01
READY_AT_RESET = 0x02
RELEASE_BEFORE_CFG_EDGE = 0x04

# expected output kinds
EXPECT_WRITE = 0x01
EXPECT_DUMP = 0x02
EXPECT_RESYNC = 0x03
EXPECT_END = 0xFF

# report kinds
REPORT_LATENCY = 1
REPORT_LATENCY_IDLE = 2
REPORT_THROUGHPUT = 3
REPORT_STALLED_THROUGHPUT = 4
REPORT_POLYLINE = 5
REPORT_FULL_COVER = 6
REPORT_SEGMENT_LATENCY = 7

# lw_ready modes
READY_HIGH = 0
READY_RANDOM = 1
READY_LOW = 2
READY_PULSE = 3


def stamp_byte(slot):
    return 0 if slot is None else 0x80 | slot


class Case:
    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.model = bm.Binner()
        self.stimulus = []
        self.expected = []
        self.headers = []
        self.dumps = 0
        self.unseen_dump = None
        self.alternative_base = None
        self.deferred = []

    # file records

    def command(self, opcode, flags=0, stamp=None, arg0=0, arg1=0, arg2=0, data=0, note=None):
        word = (opcode << 248) | (flags << 240) | (stamp_byte(stamp) << 232)
        word |= ((arg0 & MASK) << 192) | ((arg1 & MASK) << 160) | ((arg2 & MASK) << 128)
        word |= data & ((1 << 128) - 1)
        if note:
            self.stimulus.append("// " + note)
        self.stimulus.append(f"{word:064x}")

    def expect(self, kind, address=0, data=0, stamp=None, flags=0, alternative=0):
        word = (kind << 120) | (stamp_byte(stamp) << 112) | (flags << 104)
        word |= (alternative << 64) | (address << 32) | data
        self.expected.append(word)
        return len(self.expected) - 1

    def take_outputs(self, outputs, stamp_last=None):
        indices = []
        for output in outputs:
            if output[0] == "write":
                # A write record carries the entry's list slot, b 2^CAP + n, in the alternative field.
                indices.append(self.expect(EXPECT_WRITE, output[1], output[2], alternative=output[3]))
            else:
                flags = 0
                alternative = 0
                if self.alternative_base is not None:
                    flags = 1
                    alternative = self.alternative_base
                    self.alternative_base = None
                index = self.expect(EXPECT_DUMP, output[1], self.dumps, flags=flags, alternative=alternative)
                self.headers.extend(output[2])
                self.dumps += 1
                self.unseen_dump = index
        if stamp_last is not None:
            self.stamp_last_write(indices, stamp_last)
        return indices

    def stamp_last_write(self, indices, slot):
        writes = [index for index in indices if self.expected[index] >> 120 == EXPECT_WRITE]
        self.expected[writes[-1]] |= stamp_byte(slot) << 112

    # vertex stream

    def beat(self, tdata, last=False, stamp=None, stamp_last=None, note=None):
        self.command(OP_VERTEX, int(last), stamp, data=tdata, note=note)
        return self.take_outputs(self.model.beat(tdata, last), stamp_last)

    def point(self, x, y, size=1, smooth=False, last=False, junk=0, stamp=None, stamp_last=None):
        return self.beat(bm.vertex_beat(x, y, size, False, smooth, junk=junk), last, stamp, stamp_last)

    def strip(self, vertices, size=0, smooth=False, last=True, junk=0, stamp=None, stamp_last=None,
              stamp_first=None):
        indices = []
        for number, (x, y) in enumerate(vertices):
            final = number == len(vertices) - 1
            vertex_stamp = stamp if final else None
            if number == 0 and stamp_first is not None:
                vertex_stamp = stamp_first
            indices += self.beat(bm.vertex_beat(x, y, size, True, smooth, junk=junk), last and final, vertex_stamp)
        if stamp_last is not None:
            self.stamp_last_write(indices, stamp_last)
        return indices

    def repeated_beat(self, tdata, count, note=None):
        """One beat sent count times in a row, as a single stimulus line."""
        self.command(OP_VERTEX_REPEAT, arg0=count, data=tdata, note=note)
        for _ in range(count):
            self.take_outputs(self.model.beat(tdata, False))

    def frame_end(self, junk=0, note=None):
        return self.beat(bm.frame_end_beat(junk), note=note)

    def deferred_beat(self, tdata, last=False):
        """A beat that is offered now and reaches the model only at the next flush."""
        self.command(OP_VERTEX, int(last), data=tdata)
        self.deferred.append((tdata, last))

    def flush_deferred(self):
        for tdata, last in self.deferred:
            self.take_outputs(self.model.beat(tdata, last))
        self.deferred = []

    # registers

    def write(self, address, data, flags=0, model=True, note=None):
        if address in bm.FRAME_SCOPED and self.unseen_dump is not None:
            self.wait_output(self.unseen_dump, 1)
        self.command(OP_WRITE, flags, arg0=address, arg1=data, note=note)
        if model:
            self.model.write_register(address, data)

    def unmodelled_write(self, address, data, flags, note):
        """A write whose effect the case settles later, by a read or another write."""
        if address in bm.FRAME_SCOPED and self.unseen_dump is not None:
            self.wait_output(self.unseen_dump, 1)
        self.command(OP_WRITE, flags, arg0=address, arg1=data, note=note)

    def read(self, address, expected=None, mask=MASK, alternative=None, flags=0, note=None):
        if expected is None:
            expected = self.model.read_register(address)
        if alternative is not None:
            flags |= HAS_ALTERNATIVE
        self.command(OP_READ, flags, arg0=address, arg1=expected, arg2=mask,
                     data=alternative or 0, note=note)

    def poll(self, address, value, mask, tries=64):
        self.command(OP_POLL, arg0=address, arg1=value, arg2=mask, data=tries)

    def start(self):
        self.write(bm.REG_CTRL, 1)
        self.poll(bm.REG_STATUS, 1, 3)

    def setup(self, list_base, header_base, cap=6, screen=0x0022003C, prim_base=0):
        self.write(bm.REG_LIST_BASE, list_base)
        self.write(bm.REG_HEADER_BASE, header_base)
        self.write(bm.REG_CAP, cap)
        self.write(bm.REG_SCREEN, screen)
        self.write(bm.REG_PRIM_BASE, prim_base)
        self.start()

    def read_counters(self):
        for address in bm.COUNTERS:
            self.read(address)
        self.read(bm.REG_STATUS, mask=0xD)

    # waits and modes

    def wait(self, cycles):
        self.command(OP_WAIT, arg0=cycles)

    def wait_vertices(self):
        self.command(OP_WAIT_VERTICES)

    def wait_output(self, index, headers=0):
        self.command(OP_WAIT_OUTPUT, arg0=index, arg1=headers)
        if self.unseen_dump is not None and (index > self.unseen_dump or (index == self.unseen_dump and headers)):
            self.unseen_dump = None

    def wait_idle(self, cycles=300):
        self.wait_vertices()
        self.command(OP_WAIT_OUTPUT, arg0=len(self.expected), arg1=0)
        self.unseen_dump = None
        self.wait(cycles)

    def wait_registers(self):
        self.command(OP_WAIT_REGISTERS)

    def lw_mode(self, mode, seed=1, probability=0, length=1):
        self.command(OP_LW_MODE, arg0=mode, arg1=seed, arg2=(probability & 0xFF) | ((length & 0xFF) << 8))

    def lw_pulse(self, cycles):
        self.command(OP_LW_MODE, arg0=READY_PULSE, arg2=cycles)

    def vertex_mode(self, gaps, seed=1, probability=0, length=1):
        self.command(OP_VERTEX_MODE, arg0=int(gaps), arg1=seed, arg2=(probability & 0xFF) | ((length & 0xFF) << 8))

    def report(self, kind, vertex_slot, output_slot, value=0, bound=0):
        self.command(OP_REPORT, arg0=kind, arg1=(vertex_slot << 8) | output_slot, arg2=value, data=bound)

    def core_reset(self, flags, fall_ps, cycles, rise_ps):
        self.expect(EXPECT_RESYNC)
        self.command(OP_CORE_RESET, flags, arg0=fall_ps, arg1=cycles, arg2=rise_ps)
        self.model.reset()
        self.unseen_dump = None
        self.alternative_base = None

    def cfg_reset(self, fall_ps, cycles, rise_ps):
        self.command(OP_CFG_RESET, arg0=fall_ps, arg1=cycles, arg2=rise_ps)

    def timed_reset(self, anchor, first=0, edges=0, cfg_at=0, cfg_edges=0):
        """Resets placed on the edges of the request just pushed, counted from the anchor."""
        if edges:
            self.expect(EXPECT_RESYNC)
            self.model.reset()
            self.unseen_dump = None
            self.alternative_base = None
        self.command(OP_TIMED_RESET, arg0=anchor, arg1=((edges & 0xFF) << 16) | (first & 0xFFFF),
                     arg2=((cfg_edges & 0xFF) << 8) | (cfg_at & 0xFF))

    def finish(self):
        self.wait_idle(100)
        self.expect(EXPECT_END)
        self.command(OP_END)

    def save(self, root, seed):
        folder = os.path.join(root, self.name)
        os.makedirs(folder, exist_ok=True)
        header = f"// generated by {GENERATOR} (case {self.name}, seed {seed}); do not edit"
        with open(os.path.join(folder, "stimulus.hex"), "w") as handle:
            handle.write(header + "\n")
            handle.write("\n".join(self.stimulus) + "\n")
        with open(os.path.join(folder, "expected.hex"), "w") as handle:
            handle.write(header + "\n")
            handle.writelines(f"{word:032x}\n" for word in self.expected)
        with open(os.path.join(folder, "headers.hex"), "w") as handle:
            handle.write(header + "\n")
            handle.write("// nonzero header words only, at dump * 4096 + bin\n")
            for dump in range(self.dumps):
                handle.write(f"// dump {dump}\n")
                run = []
                for bin_number in range(bm.BINS + 1):
                    word = self.headers[dump * bm.BINS + bin_number] if bin_number < bm.BINS else 0
                    if word:
                        if not run:
                            handle.write(f"@{dump * bm.BINS + bin_number:x}\n")
                        run.append(f"{word:08x}")
                    elif run:
                        for row in range(0, len(run), 8):
                            handle.write(" ".join(run[row:row + 8]) + "\n")
                        run = []
        return len(self.stimulus), len(self.expected), self.dumps


def tile_point(tx, ty, fx=128, fy=128):
    return TILE * tx + fx, TILE * ty + fy


def screen_word(width, height):
    return (height << 16) | width


# test=primitives

def case_primitives(case):
    rng = case.rng
    case.setup(0x10000000, 0x20000000, cap=6, prim_base=0x100)

    # points, every size class, smooth and not
    case.point(*tile_point(2, 2), size=0)
    case.point(*tile_point(4, 2), size=1, smooth=True)
    case.point(*tile_point(6, 2), size=2, last=True)
    case.point(*tile_point(8, 2, 20, 30), size=16, smooth=True)
    case.point(*tile_point(12, 6), size=255)
    case.point(*tile_point(12, 6), size=255, smooth=True)
    case.point(TILE * 20, TILE * 3, size=1)
    case.point(TILE * 22 + 4, TILE * 3 + 4, size=1)
    case.point(TILE * 24 + 5, TILE * 3 + 5, size=1)
    case.point(TILE * 26 - 12, TILE * 3 + 100, size=1, smooth=True)
    case.point(*tile_point(30, 3), size=0, junk=rng.getrandbits(85))

    # thin lines in all octants and along the axes
    centre = tile_point(10, 12, 101, 77)
    for dx, dy in ((700, 300), (300, 700), (-300, 700), (-700, 300), (-700, -300), (-300, -700),
                   (300, -700), (700, -300), (900, 0), (0, 900), (-900, 0), (0, -900),
                   (600, 600), (-600, 600), (-600, -600), (600, -600), (1, 0), (0, 1)):
        case.strip([centre, (centre[0] + dx, centre[1] + dy)])

    # diamond exit: the end pixel alone reaches the next tile
    case.strip([(TILE * 3 + 100, TILE * 16 + 128), (TILE * 4 + 2, TILE * 16 + 128)])
    case.strip([(TILE * 3 + 100, TILE * 17 + 128), (TILE * 4 - 4, TILE * 17 + 128)])
    case.strip([(TILE * 3 + 100, TILE * 18 + 128), (TILE * 4 - 5, TILE * 18 + 128)])
    case.strip([(TILE * 6 + 128, TILE * 17 + 100), (TILE * 6 + 128, TILE * 18 + 3)])
    case.strip([(TILE * 8 + 100, TILE * 16 + 100), (TILE * 9 + 2, TILE * 17 + 2)])
    case.strip([(TILE * 12 + 10, TILE * 16 + 250), (TILE * 14 - 20, TILE * 17 + 5)])

    # wide lines, x-major and y-major, and the widest
    case.strip([(TILE * 20 + 10, TILE * 8 + 50), (TILE * 26, TILE * 10 + 30)], size=8)
    case.strip([(TILE * 30 + 60, TILE * 8 + 10), (TILE * 32 + 20, TILE * 15)], size=5, smooth=True)
    case.strip([(TILE * 36, TILE * 20), (TILE * 36 + 700, TILE * 20 - 700)], size=2)
    case.strip([(TILE * 40 + 3, TILE * 4 + 9), (TILE * 52 + 7, TILE * 9 + 1)], size=255)

    # segments within a few subpixels of the diagonal at every magnitude, so that one bit of |dx|
    # or |dy| picks the major axis: the wide lines' boxes show it, and so does the stipple phase of
    # a second segment after a first one that lies off screen
    for bit in range(3, 12):
        for major, minor in ((1 << bit, (1 << bit) - 3), ((1 << bit) - 3, 1 << bit)):
            x0 = TILE * (4 + 5 * (bit - 3)) + 30
            y0 = TILE * 2 + 10 if major > minor else TILE * 8 + 10
            case.strip([(x0, y0), (x0 + major, y0 + minor)], size=2 + 2 * bit)
            case.strip([(x0 + major, y0 + TILE * 3 + minor), (x0, y0 + TILE * 3)], size=3)
    for bit in range(3, 16):
        pairs = [(1 << bit, (1 << bit) - 3), ((1 << bit) + 5, (1 << bit) - 2), (1 << bit, 1 << bit)]
        if bit < 15:
            pairs.append(((1 << (bit + 1)) - 1, (1 << (bit + 1)) - 4))
        for major, minor in pairs:
            for sign in (1, -1):
                y_end = TILE * (1 + bit % 13) + 40 + 30 * (sign > 0)
                x_end = -8 if sign > 0 else TILE * 60 + 8
                if bit == 15 and sign > 0:
                    x_end = 0
                start = (x_end - sign * major, y_end - sign * minor)
                if not -32768 <= start[0] <= 32767:
                    continue
                case.strip([start, (x_end, y_end), (x_end + sign * 60, y_end + 20)])
                x_end = TILE * (2 + 3 * (bit % 13)) + 40 + 30 * (sign > 0)
                y_end = -8 if sign > 0 else TILE * 34 + 8
                start = (x_end - sign * minor, y_end - sign * major)
                if not -32768 <= start[1] <= 32767:
                    continue
                case.strip([start, (x_end, y_end), (x_end + 20, y_end + sign * 60)])

    # zero-length segments
    case.strip([tile_point(44, 20), tile_point(44, 20)])
    case.strip([(TILE * 46, TILE * 20), (TILE * 46, TILE * 20)])
    case.strip([tile_point(48, 20, 30, 30), tile_point(48, 20, 30, 30)], size=12)

    # strips: size and smooth from the first vertex only, stipple running past 4096 pixels
    zigzag = [(TILE * 2 + 50, TILE * 22 + 40)]
    for step in range(10):
        x = TILE * 2 + 50 if step % 2 else TILE * 18 + 70
        zigzag.append((x, TILE * 22 + 40 + 37 * (step + 1)))
    case.strip(zigzag, size=0, smooth=True)
    case.beat(bm.vertex_beat(TILE * 20, TILE * 25, 9, True, False))
    case.beat(bm.vertex_beat(TILE * 24, TILE * 26, 0, True, True))
    case.beat(bm.vertex_beat(TILE * 25, TILE * 30, 1, True, True), last=True)

    # a point ends an open strip; strips of one vertex
    case.strip([tile_point(30, 25), tile_point(33, 26), tile_point(35, 28)], last=False)
    case.point(*tile_point(36, 28), size=3)
    case.strip([tile_point(38, 28)], last=True)
    case.strip([tile_point(40, 28)], last=False)
    case.point(*tile_point(40, 28), size=1, last=True)
    case.strip([tile_point(42, 28), tile_point(42, 29, 60, 60)], last=False, junk=rng.getrandbits(85))
    case.strip([tile_point(42, 30)], last=True)

    # polylines whose later segments merge, also after leaving a bin and coming back
    case.strip([tile_point(50, 28, 40, 40), tile_point(50, 28, 200, 60), tile_point(50, 28, 60, 200),
                tile_point(50, 28, 210, 210), tile_point(50, 28, 40, 120)])
    case.strip([tile_point(54, 28, 40, 40), tile_point(55, 28, 200, 40), tile_point(54, 28, 60, 60),
                tile_point(55, 28, 120, 120), tile_point(54, 28, 40, 200)])
    case.strip([tile_point(54, 30), tile_point(57, 30), tile_point(54, 30, 130, 160)])

    # polylines that leave a tile and come back one or two groups later, in every bank
    for ty in range(24, 28):
        for tx in (20, 22, 25):
            first = lambda fx, fy: tile_point(tx, ty, fx, fy)
            second = lambda fx, fy: tile_point(tx + 1, ty, fx, fy)
            case.strip([first(40, 40), first(200, 60), second(60, 80), first(100, 200), second(150, 150),
                        second(60, 200), first(30, 120)])
            case.strip([second(40, 40), first(120, 60), second(200, 200), first(30, 30)])

    # random mixture
    for _ in range(60):
        kind = rng.random()
        x0 = rng.randrange(0, TILE * 60)
        y0 = rng.randrange(0, TILE * 34)
        if kind < 0.3:
            case.point(x0, y0, size=rng.choice((0, 1, 4, 30, 90)), smooth=rng.random() < 0.5)
        else:
            vertices = [(x0, y0)]
            for _ in range(rng.randint(1, 4)):
                vertices.append((vertices[-1][0] + rng.randint(-600, 600), vertices[-1][1] + rng.randint(-600, 600)))
            case.strip(vertices, size=rng.choice((0, 1, 2, 6, 20)), smooth=rng.random() < 0.3)

    case.frame_end()
    case.wait_idle()
    case.read_counters()


# test=screen_edges

def case_screen_edges(case):
    case.setup(0x00400000, 0x00800000, cap=5, screen=screen_word(13, 9), prim_base=0x40)
    right = TILE * 13
    top = TILE * 9

    # across and on each edge
    case.point(-20, TILE * 4 + 100, size=4)
    case.point(right + 20, TILE * 4 + 100, size=4)
    case.point(TILE * 5, -30, size=8)
    case.point(TILE * 5, top + 30, size=8)
    case.point(0, 0, size=2)
    case.point(right, top, size=2)
    case.strip([(-400, TILE * 2 + 7), (right + 400, TILE * 3 - 9)])
    case.strip([(TILE * 7 + 3, -500), (TILE * 6 + 11, top + 500)], size=3)
    case.strip([(-2000, -2000), (right + 2000, top + 2000)], size=16)

    # boxes ending exactly on tile edges and corners
    case.point(right + 8, TILE * 6 + 128, size=2)
    case.point(right + 9, TILE * 6 + 128, size=2)
    case.point(TILE * 3 + 128, -8, size=2)
    case.point(TILE * 3 + 128, -9, size=2)
    case.point(TILE * 4 + 128, TILE * 4 - 4, size=1)
    case.point(TILE * 6 - 4, TILE * 6 - 4, size=1)
    case.point(TILE * 8 - 5, TILE * 6 - 5, size=1)
    case.strip([(TILE * 2 + 4, TILE * 7 + 100), (TILE * 3 - 4, TILE * 7 + 100)])
    case.strip([(TILE * 10 + 40, TILE * 1), (TILE * 10 + 200, TILE * 1)], size=2)

    # fully off screen on every side
    case.point(-200, TILE * 3, size=20)
    case.point(right + 200, TILE * 3, size=20)
    case.point(TILE * 3, -200, size=20)
    case.point(TILE * 3, top + 200, size=20)
    case.strip([(-32768, -32768), (-300, -10)], size=1)
    case.strip([(32767, 32767), (right + 20, top + 20)], size=40)
    case.strip([(-32768, 32767), (32767, 32767)])
    case.point(-32768, -32768, size=255, smooth=True)
    case.point(*tile_point(6, 4), size=1)
    case.frame_end()

    # the largest screen, written above its limit
    case.write(bm.REG_SCREEN, screen_word(0x7F, 0x41))
    case.read(bm.REG_SCREEN)
    case.frame_end()
    far = TILE * 64
    case.point(far - 1, far - 1, size=1)
    case.point(far, far, size=1)
    case.point(far - 128, 128, size=2)
    case.strip([(-100, far - 300), (far + 100, far - 250)], size=6)
    case.strip([(TILE * 62, TILE * 61), (TILE * 70, TILE * 70)])
    case.point(TILE * 60 + 128, TILE * 33 + 128, size=1)

    # and the smallest
    case.write(bm.REG_SCREEN, 0)
    case.read(bm.REG_SCREEN)
    case.frame_end()
    case.point(128, 128, size=1)
    case.point(TILE + 100, 100, size=1)
    case.point(TILE + 3, 100, size=1)
    case.strip([(-50, 300), (400, 300)], size=0)
    case.frame_end()
    case.wait_idle()
    case.read_counters()


# test=overflow

def case_overflow(case):
    rng = case.rng
    case.setup(0x01000000, 0x02000000, cap=0, screen=screen_word(16, 16), prim_base=0)

    # one entry a bin: every second append in a bin drops
    for _ in range(24):
        case.point(*tile_point(rng.randrange(3), rng.randrange(3)), size=1)
    case.strip([tile_point(0, 0), tile_point(4, 0), tile_point(4, 4)])
    case.point(TILE * 2, TILE * 2, size=4)
    case.wait_idle()
    case.read(bm.REG_STATUS, mask=0xD)
    case.read(bm.REG_DROP_COUNT)
    case.write(bm.REG_STATUS, 0x3)
    case.read(bm.REG_STATUS, mask=0xD)
    case.write(bm.REG_STATUS, 0x8)
    case.read(bm.REG_STATUS, mask=0xD)

    # CAP and LIST_BASE written in mid-frame apply at the next frame
    case.write(bm.REG_CAP, 3)
    case.write(bm.REG_LIST_BASE, 0x05000000)
    case.frame_end()
    for _ in range(12):
        case.point(*tile_point(5, 5), size=1)
    case.point(*tile_point(6, 5), size=1)
    case.write(bm.REG_CAP, 1)
    case.write(bm.REG_LIST_BASE, 0x06000000)
    case.read(bm.REG_CAP)
    for _ in range(10):
        case.point(*tile_point(5, 5), size=1)
    case.point(*tile_point(6, 5), size=1)
    case.frame_end()
    for _ in range(5):
        case.point(*tile_point(5, 5), size=1)
        case.point(*tile_point(6, 5, 10, 10), size=2)

    # the largest list, filled exactly and then one more
    case.write(bm.REG_CAP, 15)
    case.read(bm.REG_CAP)
    case.frame_end()
    for number in range(1025):
        case.point(TILE * 7 + 20 + (number % 200), TILE * 9 + 20 + (number % 190), size=1)
    case.frame_end()
    case.wait_idle()
    case.read_counters()
    case.write(bm.REG_DROP_COUNT, 0x1234)
    case.read(bm.REG_DROP_COUNT)


# test=frames

def case_frames(case):
    rng = case.rng

    # settings written before START are the first frame's
    case.setup(0x40000000, 0x00010000, cap=4, screen=screen_word(20, 12), prim_base=0)

    # empty frames back to back
    case.frame_end()
    case.frame_end()

    # primitive 0 after a clear, in every bin it covers
    case.point(*tile_point(5, 5), size=200)
    case.strip([tile_point(1, 1), tile_point(9, 2), tile_point(1, 1)])
    for _ in range(20):
        case.point(rng.randrange(TILE * 20), rng.randrange(TILE * 12), size=rng.choice((1, 30)))
    case.strip([tile_point(12, 8), tile_point(14, 9)], last=False)
    case.frame_end(note="ends an open strip")

    # the same bins, clean in the next frame
    case.point(*tile_point(5, 5), size=200)
    case.point(*tile_point(5, 5), size=1)
    case.write(bm.REG_LIST_BASE, 0x48000000)
    case.write(bm.REG_PRIM_BASE, 0x0FFFF)
    case.frame_end()

    # HEADER_BASE written while this frame's headers wait behind lw_ready
    case.wait_idle(50)
    case.point(*tile_point(3, 3), size=50)
    case.point(*tile_point(3, 3), size=1)
    case.lw_mode(READY_LOW)
    case.frame_end()
    case.wait_vertices()
    case.wait(60)
    case.command(OP_WRITE, arg0=bm.REG_HEADER_BASE, arg1=0x00030000, note="header base while headers are held")
    case.model.write_register(bm.REG_HEADER_BASE, 0x00030000)
    case.alternative_base = 0x00030000
    case.wait(40)
    case.lw_mode(READY_HIGH)
    case.point(*tile_point(4, 4), size=1)
    case.frame_end()
    case.point(*tile_point(4, 4), size=1)
    case.frame_end()
    case.wait_idle()
    case.read_counters()
    case.write(bm.REG_FRAME_COUNT, 0)
    case.read(bm.REG_FRAME_COUNT)


# test=prim_limit

def case_prim_limit(case):
    case.setup(0x00100000, 0x00200000, cap=3, screen=screen_word(16, 16), prim_base=0x1FFFC)
    case.point(*tile_point(1, 1), size=1)
    case.strip([tile_point(2, 1, 40, 40), tile_point(2, 1, 200, 60), tile_point(2, 1, 60, 200)])
    case.point(*tile_point(3, 1), size=1)
    case.wait_idle()
    case.read(bm.REG_STATUS, mask=0xD, note="no primitive has taken the overflow index yet")

    # every primitive from here on is 0x1FFFF: no merges, in a bin or along a strip
    case.strip([tile_point(5, 5, 40, 40), tile_point(5, 5, 200, 60), tile_point(5, 5, 60, 200),
                tile_point(5, 5, 210, 210), tile_point(5, 5, 40, 120)])
    case.point(*tile_point(5, 5), size=1)
    case.point(*tile_point(5, 5), size=1)
    case.strip([tile_point(7, 7), tile_point(9, 8), tile_point(7, 7)])
    for _ in range(8):
        case.point(*tile_point(6, 6), size=1)
    case.wait_idle()
    case.read(bm.REG_STATUS, mask=0xD)
    case.read(bm.REG_PRIM_COUNT)
    case.write(bm.REG_STATUS, 0x4)
    case.read(bm.REG_STATUS, mask=0xD)
    case.frame_end()

    # numbering starts again at PRIM_BASE; a base of 0x1FFFF overflows at once
    case.point(*tile_point(5, 5), size=1)
    case.point(*tile_point(5, 5), size=1)
    case.write(bm.REG_PRIM_BASE, 0x1FFFF)
    case.frame_end()

    # two segments of the overflow index in tile (0, 0) alone: two entries, no certain merge
    case.strip([tile_point(0, 0, 40, 40), tile_point(0, 0, 200, 60), tile_point(0, 0, 60, 200)])
    case.point(*tile_point(5, 5), size=1)
    case.strip([tile_point(6, 5, 30, 30), tile_point(6, 5, 220, 30)])
    case.point(*tile_point(5, 5), size=1)
    case.write(bm.REG_PRIM_BASE, 0x1FFFE)
    case.frame_end()
    case.strip([tile_point(5, 5, 30, 30), tile_point(5, 5, 220, 30), tile_point(5, 5, 30, 220)])
    case.strip([tile_point(5, 5, 30, 30), tile_point(5, 5, 220, 30), tile_point(5, 5, 30, 220)])
    case.frame_end()
    case.wait_idle()
    case.read_counters()

    # indices one bit away from the overflow index, each first in cleared bins of all 16 banks
    near_limit = [bm.PRIM_OVERFLOW ^ (1 << bit) for bit in range(17)]
    case.write(bm.REG_PRIM_BASE, near_limit[10])
    case.frame_end()
    regions = iter((4 * (number % 4), 4 * (number // 4)) for number in range(16))
    for prim in range(near_limit[10], bm.PRIM_OVERFLOW):
        if prim in near_limit:
            tx, ty = next(regions)
            case.point(TILE * (tx + 2), TILE * (ty + 2), size=100)
        else:
            case.point(-2000, -2000, size=1)

    # from here on every primitive is 0x1FFFF: repeated appends and strips in every bank
    for _ in range(3):
        case.point(TILE * 14, TILE * 10, size=100)
    for tx in range(4):
        for ty in range(12, 16):
            case.strip([tile_point(tx, ty, 40, 40), tile_point(tx, ty, 200, 60), tile_point(tx, ty, 60, 200)])
    for bit in range(11, 17):
        case.write(bm.REG_PRIM_BASE, near_limit[bit])
        case.frame_end()
        case.point(TILE * 2, TILE * 2, size=100)
        case.point(TILE * 2, TILE * 2, size=100)
    case.frame_end()
    case.wait_idle()
    case.read_counters()

    # Bit 13 of the index in all 16 banks: a bin takes 0x1FF0 + k first and 0x3FF0 + k later, which
    # differs from it in bit 13 alone and must append. The later one is a strip that moves on to the
    # next tile and comes back two groups later, so its return merges in the bank, not in the walker.
    case.write(bm.REG_PRIM_BASE, 0x1FF0)
    case.frame_end()
    bins = [(3 * (bank % 4), 3 * (bank // 4)) for bank in range(16)]
    for tx, ty in bins:
        case.point(*tile_point(tx, ty), size=1)
    case.repeated_beat(bm.vertex_beat(-2000, -2000, 1), 0x3FF0 - 0x2000, note="off-screen points up to 0x3FEF")
    for tx, ty in bins:
        case.strip([tile_point(tx, ty, 40, 40), tile_point(tx, ty, 200, 60), tile_point(tx + 1, ty, 60, 80),
                    tile_point(tx + 1, ty, 200, 200), tile_point(tx, ty, 100, 200)])
    case.frame_end()
    case.wait_idle()
    case.read_counters()


# test=registers

def case_registers(case):
    reset_values = ((bm.REG_ID, 0x42494E01), (bm.REG_CTRL, 0), (bm.REG_STATUS, 0),
                    (bm.REG_LIST_BASE, 0), (bm.REG_HEADER_BASE, 0), (bm.REG_CAP, 6),
                    (bm.REG_SCREEN, 0x0022003C), (bm.REG_PRIM_BASE, 0), (bm.REG_FRAME_COUNT, 0),
                    (bm.REG_ENTRY_COUNT, 0), (bm.REG_DROP_COUNT, 0), (bm.REG_PRIM_COUNT, 0))
    for address, value in reset_values:
        case.read(address, value)
    for address in (0x30, 0x34, 0x40, 0x80, 0xC4, 0xFC):
        case.read(address, 0)

    # writable fields, clamps and read-only bits
    patterns = ((bm.REG_LIST_BASE, 0xFFFFFFFF), (bm.REG_LIST_BASE, 0x12345677), (bm.REG_LIST_BASE, 0xA5A5A5A6),
                (bm.REG_HEADER_BASE, 0xFFFFFFFF), (bm.REG_HEADER_BASE, 0x5A5A5A59),
                (bm.REG_CAP, 0), (bm.REG_CAP, 10), (bm.REG_CAP, 11), (bm.REG_CAP, 15), (bm.REG_CAP, 9),
                (bm.REG_SCREEN, 0), (bm.REG_SCREEN, 0x00400040), (bm.REG_SCREEN, 0x00410041),
                (bm.REG_SCREEN, 0x007F0001), (bm.REG_SCREEN, 0x0001007F), (bm.REG_SCREEN, 0x002A0015),
                (bm.REG_PRIM_BASE, 0x1FFFF), (bm.REG_PRIM_BASE, 0x0A5A5), (bm.REG_PRIM_BASE, 0x15A5A))
    for address, data in patterns:
        case.write(address, data)
        case.read(address)
    case.write(bm.REG_PRIM_BASE, 0xFFFFFFFF)
    case.read(bm.REG_PRIM_BASE, mask=0x1FFFF)
    case.write(bm.REG_CAP, 0xA)
    case.write(bm.REG_ID, 0)
    case.write(bm.REG_CTRL, 0xFFFFFFFE)
    case.write(bm.REG_STATUS, 0xFFFFFFFF)
    for address in (0x30, 0x40, 0xFC):
        case.write(address, 0xFFFFFFFF)
    for address, _ in reset_values:
        case.read(address)
    for address in (0x30, 0x40, 0xFC):
        case.read(address, 0)

    # START, then START again while busy and while ready
    case.write(bm.REG_LIST_BASE, 0x00A00000)
    case.write(bm.REG_HEADER_BASE, 0x00B00000)
    case.write(bm.REG_SCREEN, screen_word(8, 8))
    case.write(bm.REG_PRIM_BASE, 0x10)
    case.write(bm.REG_CAP, 2)
    case.write(bm.REG_CTRL, 1)
    case.write(bm.REG_LIST_BASE, 0x00C00000, model=False)
    case.write(bm.REG_CTRL, 1)
    case.model.write_register(bm.REG_LIST_BASE, 0x00C00000)
    case.poll(bm.REG_STATUS, 1, 3)
    case.read(bm.REG_CTRL, 0)
    for _ in range(3):
        case.point(*tile_point(2, 2), size=1)
    case.wait_idle()
    case.write(bm.REG_CTRL, 1)
    case.read(bm.REG_STATUS, mask=0xD)
    for _ in range(4):
        case.point(*tile_point(2, 2), size=1)
    case.strip([tile_point(1, 1), tile_point(6, 6)])
    case.wait_idle()

    # counters, W1C status bits and the clearing writes
    case.read_counters()
    case.write(bm.REG_STATUS, 0x4)
    case.read(bm.REG_STATUS, mask=0xD)
    case.write(bm.REG_STATUS, 0x8)
    case.read(bm.REG_STATUS, mask=0xD)
    case.frame_end()
    case.wait_idle()
    case.read_counters()
    for address in bm.COUNTERS:
        case.write(address, 0xDEADBEEF)
        case.read(address)
    case.point(*tile_point(3, 3), size=1)
    case.frame_end()
    case.wait_idle()
    case.read_counters()


# test=core_reset

def traffic(case, count, spread=(60, 34), sizes=(0, 1, 3, 12, 40)):
    rng = case.rng
    for _ in range(count):
        x0 = rng.randrange(TILE * spread[0])
        y0 = rng.randrange(TILE * spread[1])
        if rng.random() < 0.4:
            case.point(x0, y0, size=rng.choice(sizes), smooth=rng.random() < 0.5)
        else:
            vertices = [(x0, y0)]
            for _ in range(rng.randint(1, 5)):
                vertices.append((vertices[-1][0] + rng.randint(-500, 500), vertices[-1][1] + rng.randint(-500, 500)))
            case.strip(vertices, size=rng.choice(sizes), smooth=rng.random() < 0.3)


def other_registers(case, address):
    """Every frame-scoped register but one, and STATUS, read against the model."""
    for other in bm.FRAME_SCOPED:
        if other != address:
            case.read(other)
    case.read(bm.REG_STATUS, mask=0xD)


def request_sweeps(case, address, value):
    """A four-cycle rst_n moved through one write and then one read of a register.

    Up to the third clk edge after the raising cfg_clk edge the core cannot have served the request,
    so a write lands after the reset and a read returns the reset value. From the clk edge after the
    cfg_clk edge before the one at which cfg_ack rises, the two-flop acknowledge synchronizer has
    already seen the access, so a write is undone by the reset and a read returns the written value.
    In between either outcome is allowed, but it may change only once as the reset moves later."""
    fresh = bm.Binner()
    reset_value = fresh.read_register(address)
    fresh.write_register(address, value)
    stored = fresh.read_register(address)
    zones = (("held", ANCHOR_RAISE, range(1, 3)), ("either", ANCHOR_RAISE, range(3, 42)),
             ("served", ANCHOR_ACK, range(-10, 4)))
    for kind in (OP_WRITE, OP_READ):
        case.wait_registers()
        case.wait(60)
        if kind == OP_WRITE:
            case.write(address, value, flags=CALIBRATE, note="calibration of the acknowledge edge")
        else:
            case.write(address, value)
            case.wait(60)
            case.read(address, stored, flags=CALIBRATE, note="calibration of the acknowledge edge")
        for zone, anchor, offsets in zones:
            for offset in offsets:
                case.wait_registers()
                case.wait(40)
                if kind == OP_WRITE:
                    case.command(OP_WRITE, NO_WAIT | ACROSS_CORE_RESET, arg0=address, arg1=value,
                                 note=f"write, rst_n from offset {offset} ({zone})")
                else:
                    case.write(address, value)
                    case.wait(40)
                    if zone == "either":
                        flags = SWEEP | (SWEEP_START if offset == offsets[0] else 0)
                        case.read(address, reset_value, alternative=stored, flags=NO_WAIT | ACROSS_CORE_RESET | flags,
                                  note=f"read, rst_n from offset {offset} ({zone})")
                    else:
                        case.read(address, reset_value if zone == "held" else stored,
                                  flags=NO_WAIT | ACROSS_CORE_RESET, note=f"read, rst_n from offset {offset} ({zone})")
                case.timed_reset(anchor, offset, 4)
                case.wait_registers()
                if kind == OP_READ:
                    case.read(address)
                elif zone == "either":
                    flags = SWEEP | (SWEEP_START if offset == offsets[0] else 0)
                    case.read(address, stored, alternative=reset_value, flags=flags)
                else:
                    case.read(address, stored if zone == "held" else reset_value)
                if offset % 8 == 0:
                    other_registers(case, address)


def case_core_reset(case):
    rng = case.rng
    case.setup(0x11000000, 0x12000000, cap=5, prim_base=0x200)
    traffic(case, 40)
    case.frame_end()

    # reset 1: during a vertex handshake with list writes held back
    case.lw_mode(READY_LOW)
    traffic(case, 120)
    case.wait(150)
    case.lw_mode(READY_RANDOM, seed=11, probability=96, length=6)
    traffic(case, 300)
    case.wait(120)
    case.command(OP_WRITE, AT_RELEASE, arg0=bm.REG_LIST_BASE, arg1=0x13000000,
                 note="raised in the first clk cycle after the release")
    case.core_reset(ON_HANDSHAKE | READY_AT_RESET | RELEASE_BEFORE_CFG_EDGE, 300, 24, 0)
    case.model.write_register(bm.REG_LIST_BASE, 0x13000000)
    case.deferred_beat(bm.vertex_beat(*tile_point(4, 4), size=1))
    case.read(bm.REG_LIST_BASE)
    case.read(bm.REG_STATUS, 0)
    case.read_counters()
    case.write(bm.REG_HEADER_BASE, 0x14000000)
    case.write(bm.REG_CAP, 4)
    case.command(OP_QUIET_END)
    case.start()
    case.flush_deferred()
    traffic(case, 60)
    case.frame_end()
    case.wait_idle()
    case.read_counters()

    # reset 2: a START request raised just before the reset falls
    case.lw_mode(READY_RANDOM, seed=12, probability=64, length=20)
    case.vertex_mode(True, seed=5, probability=40, length=3)
    traffic(case, 200)
    case.wait(200)
    case.command(OP_WRITE, NO_WAIT | ACROSS_CORE_RESET, arg0=bm.REG_CTRL, arg1=1, note="START across the reset")
    case.command(OP_WAIT_REQUEST, arg0=0)
    case.core_reset(READY_AT_RESET, 700, 8, 300)
    case.command(OP_QUIET_END)
    case.wait_registers()

    # START again, since the first one may have been served before the reset and undone by it
    case.start()
    case.vertex_mode(False)
    case.lw_mode(READY_HIGH)
    traffic(case, 40)
    case.frame_end()
    case.wait_idle()
    case.read_counters()

    # reset 3: a write that the core has taken when the reset falls
    case.lw_mode(READY_RANDOM, seed=13, probability=80, length=8)
    traffic(case, 150)
    case.wait(rng.randrange(40, 60))
    case.command(OP_WRITE, NO_WAIT | ACROSS_CORE_RESET, arg0=bm.REG_LIST_BASE, arg1=0x15000000,
                 note="list base write across the reset")
    case.command(OP_WAIT_REQUEST, arg0=14)
    case.core_reset(0, 300, 12, 500)
    case.wait_registers()
    case.read(bm.REG_LIST_BASE, alternative=0x15000000)
    case.write(bm.REG_LIST_BASE, 0x15000000)
    case.read(bm.REG_LIST_BASE)
    case.command(OP_QUIET_END)
    case.write(bm.REG_PRIM_BASE, 0x300)
    case.start()
    traffic(case, 30)
    case.frame_end()
    case.wait_idle()
    case.read_counters()

    # rst_n moved through a write and a read of LIST_BASE
    request_sweeps(case, bm.REG_LIST_BASE, 0x5A5A5A5A)


# test=cfg_reset

def cut_request_sweeps(case):
    """A write cut by cfg_rst_n at the first or second cfg_clk edge after it is raised, with rst_n
    asserted on clk edges before that edge and released about the time of it, so that in some of them
    the core has seen the request and rst_n holds it until the port reset has cleared it.

    Either the write lands or the reset value stays, and no other register changes. SCREEN shows a
    write made from cleared capture registers, since a write of 0 stores 1 by 1 tiles."""
    for address, value in ((bm.REG_LIST_BASE, 0x5A5A5A5A), (bm.REG_SCREEN, screen_word(23, 21))):
        fresh = bm.Binner()
        fresh.write_register(address, value)
        stored = fresh.read_register(address)
        for cut in (1, 2):
            edge = 10 * cut
            for start in range(edge - 9, edge - 2):
                for last in range(max(start + 3, edge - 3), edge + 2):
                    case.wait_registers()
                    case.wait(40)
                    case.command(OP_WRITE, NO_WAIT, arg0=address, arg1=value,
                                 note=f"write cut at cfg_clk edge {cut}, rst_n on clk edges {start} to {last}")
                    case.timed_reset(ANCHOR_RAISE, start, last - start + 1, cfg_at=cut, cfg_edges=4)
                    case.wait_registers()
                    case.read(address, stored, alternative=case.model.read_register(address))
                    other_registers(case, address)


def case_cfg_reset(case):
    case.setup(0x21000000, 0x22000000, cap=7, prim_base=0x30)
    case.lw_mode(READY_RANDOM, seed=3, probability=40, length=4)
    case.vertex_mode(True, seed=4, probability=30, length=2)

    # a request cut before the binner can have seen it
    traffic(case, 250)
    case.unmodelled_write(bm.REG_HEADER_BASE, 0x23000000, NO_WAIT, note="cut early")
    case.command(OP_WAIT_REQUEST, arg0=3)
    case.cfg_reset(0, 5, 3000)
    case.read(bm.REG_HEADER_BASE, 0x22000000, alternative=0x23000000)
    case.write(bm.REG_HEADER_BASE, 0x23000000)
    case.read(bm.REG_HEADER_BASE)
    traffic(case, 100)
    case.frame_end()

    # a request cut after the binner has taken it
    traffic(case, 250)
    case.unmodelled_write(bm.REG_LIST_BASE, 0x24000000, NO_WAIT, note="cut late")
    case.command(OP_WAIT_REQUEST, arg0=25)
    case.cfg_reset(0, 4, 2000)
    case.read(bm.REG_LIST_BASE, 0x21000000, alternative=0x24000000)
    case.write(bm.REG_LIST_BASE, 0x24000000)
    case.read(bm.REG_LIST_BASE)
    case.read(bm.REG_ID)
    traffic(case, 100)
    case.frame_end()

    # a reset with no request, during the header dump
    case.wait_vertices()
    case.cfg_reset(1500, 6, 500)
    case.read(bm.REG_CAP)
    case.wait_idle()
    case.read_counters()

    # both resets around a write
    cut_request_sweeps(case)


# test=backpressure

def full_cover_line(case, row, stamp_first=None, stamp_last=None):
    """Horizontal wide line: every tile of its box is covered."""
    y = TILE * row + TILE * 4
    return case.strip([(40, y), (TILE * 60 - 40, y)], size=255, stamp_first=stamp_first, stamp_last=stamp_last)


def case_backpressure(case):
    rng = case.rng
    case.setup(0x31000000, 0x32000000, cap=6, prim_base=0x1000)

    # a fully covered large primitive with a one-cycle stall behind it
    case.wait_idle(50)
    first_walk = len(case.model.walks)
    indices = full_cover_line(case, 2, stamp_first=0)
    indices += full_cover_line(case, 10, stamp_last=0)
    cycles = sum(walk.cycles + walk.idle for walk in case.model.walks[first_walk:])
    case.wait_output(indices[4])
    case.lw_pulse(1)
    case.report(REPORT_FULL_COVER, 0, 0, value=cycles, bound=cycles + 1 + 20 + 1 + 4)
    case.wait_idle(50)

    # long and short stalls with gaps in the vertex stream
    case.lw_mode(READY_RANDOM, seed=21, probability=12, length=60)
    case.vertex_mode(True, seed=22, probability=50, length=4)
    traffic(case, 250)
    case.lw_mode(READY_RANDOM, seed=23, probability=120, length=2)
    traffic(case, 250)
    case.lw_mode(READY_LOW)
    traffic(case, 60)
    case.wait(400)
    case.lw_mode(READY_RANDOM, seed=24, probability=200, length=1)
    for _ in range(6):
        full_cover_line(case, rng.randrange(20))
    case.frame_end()
    case.lw_mode(READY_RANDOM, seed=25, probability=30, length=9)
    traffic(case, 100)
    case.frame_end()
    case.wait_idle()
    case.read_counters()


# test=latency

def case_latency(case):
    case.setup(0x41000000, 0x42000000, cap=6, prim_base=0)
    case.wait_idle(50)

    # one group, queues empty
    case.point(*tile_point(9, 9), size=1, stamp=0, stamp_last=0)
    case.report(REPORT_LATENCY, 0, 0, bound=20)
    case.wait_idle(50)
    case.strip([tile_point(11, 9, 40, 40), tile_point(11, 9, 200, 90)], stamp=1, stamp_last=1)
    case.report(REPORT_SEGMENT_LATENCY, 1, 1, bound=20)
    case.wait_idle(50)

    # the walker's idle cycle: the same bank one cycle earlier
    case.point(*tile_point(13, 9), size=1)
    case.point(*tile_point(17, 9), size=1, stamp=2, stamp_last=2)
    assert case.model.walks[-1].idle == 1
    case.report(REPORT_LATENCY_IDLE, 2, 2, bound=20)
    case.wait_idle(50)

    # tiles (0, 0), (4, 0) and (0, 0) of bank 0 back to back, the same in bank 5, and five points
    # alternating between two bins of bank 5
    for tiles in (((0, 0), (4, 0), (0, 0)), ((1, 1), (5, 1), (1, 1)), ((9, 5), (13, 5), (9, 5), (13, 5), (9, 5))):
        for tile in tiles:
            case.point(*tile_point(*tile), size=1)
        case.wait_idle(50)

    # single-bin polylines of eight short segments, eight walker cycles each
    first_walk = len(case.model.walks)
    strips = 16
    beats = 0
    for number in range(strips):
        tile = (5, 7) if number % 2 == 0 else (6, 7)
        vertices = [tile_point(*tile, 40 + 20 * (step % 5), 40 + 17 * step) for step in range(9)]
        case.strip(vertices, stamp_first=3 if number == 0 else None,
                   stamp_last=3 if number == strips - 1 else None)
        beats += len(vertices)
    walks = case.model.walks[first_walk:]
    cycles = sum(walk.cycles + walk.idle for walk in walks)
    assert cycles == 8 * strips
    case.report(REPORT_POLYLINE, 3, 3, value=cycles, bound=max(cycles, beats) + 20 + 4)
    case.wait_idle(50)
    case.frame_end()
    case.wait_idle()
    case.read_counters()


# test=workload

def workload_stream(rng, segments, wide_lines, points):
    """Primitives of the sustained workload in submission order."""
    width = TILE * 60
    height = TILE * 34
    primitives = []
    while segments > 0:
        count = min(rng.randint(16, 64), segments)
        segments -= count
        x = rng.randrange(TILE, width - TILE)
        y = rng.randrange(TILE, height - TILE)
        vertices = [(x, y)]
        direction = rng.random() * 6.283
        for _ in range(count):
            length = 8 * rng.randint(16, 96)
            direction += rng.uniform(-1.2, 1.2)
            x = vertices[-1][0] + int(length * math.cos(direction))
            y = vertices[-1][1] + int(length * math.sin(direction))
            if not 0 <= x < width:
                direction = 3.1416 - direction
                x = min(max(x, 0), width - 1)
            if not 0 <= y < height:
                direction = -direction
                y = min(max(y, 0), height - 1)
            vertices.append((x, y))
        primitives.append(("strip", vertices, 1))
    for _ in range(wide_lines):
        length = 8 * rng.randint(64, 512)
        direction = rng.random() * 6.283
        x0 = rng.randrange(0, width)
        y0 = rng.randrange(0, height)
        x1 = x0 + int(length * math.cos(direction))
        y1 = y0 + int(length * math.sin(direction))
        primitives.append(("strip", [(x0, y0), (x1, y1)], rng.randint(4, 16)))
    for _ in range(points):
        primitives.append(("point", (rng.randrange(width), rng.randrange(height)), rng.randint(16, 128)))
    rng.shuffle(primitives)
    return primitives


def send_workload(case, primitives, first_slot, last_slot):
    indices = []
    for number, primitive in enumerate(primitives):
        stamp = first_slot if number == 0 else None
        if primitive[0] == "strip":
            indices += case.strip(primitive[1], size=primitive[2], stamp_first=stamp)
        else:
            indices += case.point(*primitive[1], size=primitive[2], smooth=True, stamp=stamp)
    case.stamp_last_write(indices, last_slot)


def case_workload(case):
    rng = case.rng
    case.setup(0x51000000, 0x52000000, cap=8, prim_base=0)
    case.wait_idle(50)

    # measured window, no backpressure
    first_walk = len(case.model.walks)
    send_workload(case, workload_stream(rng, 1200, 400, 400), 0, 0)
    groups = sum(walk.groups for walk in case.model.walks[first_walk:])
    case.report(REPORT_THROUGHPUT, 0, 0, value=groups)
    case.frame_end()
    case.wait_idle(50)

    # second window with short stalls
    case.lw_mode(READY_RANDOM, seed=31, probability=26, length=3)
    first_walk = len(case.model.walks)
    send_workload(case, workload_stream(rng, 300, 100, 100), 1, 1)
    groups = sum(walk.groups for walk in case.model.walks[first_walk:])
    case.report(REPORT_STALLED_THROUGHPUT, 1, 1, value=groups)
    case.frame_end()
    case.wait_idle()
    case.read_counters()


# test=mixed_random

def case_mixed_random(case):
    rng = case.rng
    case.setup(0x61000000, 0x62000000, cap=rng.randint(2, 5), screen=screen_word(rng.randint(20, 64), rng.randint(10, 40)),
               prim_base=rng.randrange(0x1FF00))
    for frame in range(3):
        case.lw_mode(READY_RANDOM, seed=40 + frame, probability=rng.randint(10, 120), length=rng.randint(1, 16))
        case.vertex_mode(True, seed=50 + frame, probability=rng.randint(0, 80), length=rng.randint(1, 5))
        for _ in range(6):
            traffic(case, rng.randint(20, 60), spread=(66, 42), sizes=(0, 1, 2, 5, 17, 64, 200))
            choice = rng.random()
            if choice < 0.3:
                case.read(bm.REG_ID)
            elif choice < 0.6:
                address = rng.choice(bm.FRAME_SCOPED)
                case.read(address)
            elif choice < 0.8:
                case.read(rng.choice(bm.COUNTERS), 0, mask=0)
            else:
                address = rng.choice(bm.FRAME_SCOPED)
                values = {bm.REG_LIST_BASE: rng.getrandbits(32), bm.REG_HEADER_BASE: rng.getrandbits(32),
                          bm.REG_CAP: rng.randint(0, 12), bm.REG_SCREEN: rng.getrandbits(23) & 0x7F007F,
                          bm.REG_PRIM_BASE: rng.choice((rng.randrange(0x1FF00), 0x1FFF0))}
                case.write(address, values[address])
        case.frame_end()
    case.wait_idle()
    case.read_counters()


CASES = {
    "primitives": (case_primitives, 101),
    "screen_edges": (case_screen_edges, 102),
    "overflow": (case_overflow, 103),
    "frames": (case_frames, 104),
    "prim_limit": (case_prim_limit, 105),
    "registers": (case_registers, 106),
    "core_reset": (case_core_reset, 107),
    "cfg_reset": (case_cfg_reset, 108),
    "backpressure": (case_backpressure, 109),
    "latency": (case_latency, 110),
    "workload": (case_workload, 111),
    "mixed_random": (case_mixed_random, 112),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "cases"))
    parser.add_argument("--reseed", type=int, default=0, help="added to every case's seed, for extra local runs")
    parser.add_argument("names", nargs="*")
    options = parser.parse_args()
    for name in options.names or CASES:
        function, seed = CASES[name]
        seed += options.reseed
        case = Case(name, seed)
        function(case)
        case.finish()
        commands, expected, dumps = case.save(options.out, seed)
        print(f"{name}: {commands} stimulus lines, {expected} expected records, {dumps} header dumps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
