"""Reference model of the binner at its ports, from the Binner interface document."""

PRIM_OVERFLOW = 0x1FFFF
BINS = 4096
TILE = 256
WORD_MASK = 0xFFFFFFFF

REG_ID = 0x00
REG_CTRL = 0x04
REG_STATUS = 0x08
REG_LIST_BASE = 0x0C
REG_HEADER_BASE = 0x10
REG_CAP = 0x14
REG_SCREEN = 0x18
REG_PRIM_BASE = 0x1C
REG_FRAME_COUNT = 0x20
REG_ENTRY_COUNT = 0x24
REG_DROP_COUNT = 0x28
REG_PRIM_COUNT = 0x2C

DESIGN_ID = 0x42494E01
FRAME_SCOPED = (REG_LIST_BASE, REG_HEADER_BASE, REG_CAP, REG_SCREEN, REG_PRIM_BASE)
COUNTERS = (REG_FRAME_COUNT, REG_ENTRY_COUNT, REG_DROP_COUNT, REG_PRIM_COUNT)


def ceil_div(numerator, denominator):
    return -((-numerator) // denominator)


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def bank_of(tile):
    # from the Binner specification's Bin state section; only walker cycle counts use it
    tx, ty = tile
    return (tx % 4) + 4 * (ty % 4)


def bin_of(tile):
    tx, ty = tile
    return 64 * ty + tx


# beat encoding

def vertex_beat(x, y, size=0, line=False, smooth=False, frame_end=False, junk=0):
    """128-bit vtx_tdata for one vertex; junk fills the bits the beat ignores."""
    word = (x & 0xFFFF) | ((y & 0xFFFF) << 16) | ((size & 0xFF) << 32)
    word |= int(line) << 40
    word |= int(smooth) << 41
    word |= int(frame_end) << 42
    word |= (junk << 43) & ((1 << 128) - (1 << 43))
    return word


def frame_end_beat(junk=0):
    return vertex_beat(0, 0, frame_end=True, junk=junk)


# shapes

def point_shape(x, y, size, smooth):
    half = 4 * (size if size else 1) + (8 if smooth else 0)
    return (x - half, x + half, y - half, y + half), None


def segment_shape(x0, y0, x1, y1, size):
    """Box and band of one segment; the band is (x0, y0, dx, dy, hw * M)."""
    dx = x1 - x0
    dy = y1 - y0
    major = max(abs(dx), abs(dy))
    if size >= 2:
        half_width = 4 * size
        extension = 0
    else:
        half_width = 4
        extension = 4
    if abs(dx) >= abs(dy):
        box = (min(x0, x1) - extension, max(x0, x1) + extension,
               min(y0, y1) - half_width, max(y0, y1) + half_width)
    else:
        box = (min(x0, x1) - half_width, max(x0, x1) + half_width,
               min(y0, y1) - extension, max(y0, y1) + extension)
    return box, (x0, y0, dx, dy, half_width * major)


def tile_range(low, high, count):
    first = max(ceil_div(low, TILE) - 1, 0)
    last = min(high // TILE, count - 1)
    return first, last


def band_covers(tile, band):
    """Edge-function rule: some corner on each side of the band's limits."""
    if band is None:
        return True
    x0, y0, dx, dy, limit = band
    tx, ty = tile
    values = [dx * (y - y0) - dy * (x - x0)
              for x in (TILE * tx, TILE * tx + TILE)
              for y in (TILE * ty, TILE * ty + TILE)]
    return min(values) <= limit and max(values) >= -limit


def walk_groups(box, band, width, height, rule=band_covers):
    """Groups in walk order, each a list of (tile, covered) in group order."""
    tx_lo, tx_hi = tile_range(box[0], box[1], width)
    ty_lo, ty_hi = tile_range(box[2], box[3], height)
    groups = []
    if tx_lo > tx_hi or ty_lo > ty_hi:
        return groups
    for group_y in range(ty_lo, ty_hi + 1, 2):
        for group_x in range(tx_lo, tx_hi + 1, 2):
            group = []
            for tile in ((group_x, group_y), (group_x + 1, group_y),
                         (group_x, group_y + 1), (group_x + 1, group_y + 1)):
                if tile[0] <= tx_hi and tile[1] <= ty_hi:
                    group.append((tile, rule(tile, band)))
            groups.append(group)
    return groups


def covered_tiles(box, band, width, height, rule=band_covers):
    return [tile for group in walk_groups(box, band, width, height, rule)
            for tile, covered in group if covered]


# the binner

class Bin:
    __slots__ = ("fill", "overflow", "last")

    def __init__(self):
        self.fill = 0
        self.overflow = False
        self.last = None


class Walk:
    """One point or segment as the walker saw it."""
    __slots__ = ("prim", "groups", "cycles", "idle")

    def __init__(self, prim, groups):
        self.prim = prim
        self.groups = groups
        self.cycles = max(groups, 1)
        self.idle = 0


class Binner:
    def __init__(self):
        self.reset()

    def reset(self):
        self.settings = {"list_base": 0, "header_base": 0, "cap": 6,
                         "width": 60, "height": 34, "prim_base": 0}
        self.working = None
        self.bins = None
        self.ready = False
        self.prim_limit = False
        self.overflow = False
        self.frame_count = 0
        self.entry_count = 0
        self.drop_count = 0
        self.prim_count = 0
        self.next_prim = 0
        self.strip = None
        self.previous_group = None
        self.walks = []

    # registers

    def write_register(self, address, data):
        data &= WORD_MASK
        if address == REG_CTRL:
            if data & 1:
                self.start()
        elif address == REG_STATUS:
            if data & 4:
                self.prim_limit = False
            if data & 8:
                self.overflow = False
        elif address == REG_LIST_BASE:
            self.settings["list_base"] = data & ~3 & WORD_MASK
        elif address == REG_HEADER_BASE:
            self.settings["header_base"] = data & ~3 & WORD_MASK
        elif address == REG_CAP:
            self.settings["cap"] = min(data & 0xF, 10)
        elif address == REG_SCREEN:
            self.settings["width"] = min(max(data & 0x7F, 1), 64)
            self.settings["height"] = min(max((data >> 16) & 0x7F, 1), 64)
        elif address == REG_PRIM_BASE:
            self.settings["prim_base"] = data & PRIM_OVERFLOW
        elif address == REG_FRAME_COUNT:
            self.frame_count = 0
        elif address == REG_ENTRY_COUNT:
            self.entry_count = 0
        elif address == REG_DROP_COUNT:
            self.drop_count = 0
        elif address == REG_PRIM_COUNT:
            self.prim_count = 0

    def read_register(self, address):
        settings = self.settings
        values = {
            REG_ID: DESIGN_ID,
            REG_CTRL: 0,
            REG_STATUS: int(self.ready) | (int(self.prim_limit) << 2) | (int(self.overflow) << 3),
            REG_LIST_BASE: settings["list_base"],
            REG_HEADER_BASE: settings["header_base"],
            REG_CAP: settings["cap"],
            REG_SCREEN: settings["width"] | (settings["height"] << 16),
            REG_PRIM_BASE: settings["prim_base"],
            REG_FRAME_COUNT: self.frame_count,
            REG_ENTRY_COUNT: self.entry_count,
            REG_DROP_COUNT: self.drop_count,
            REG_PRIM_COUNT: self.prim_count,
        }
        return values.get(address, 0)

    def start(self):
        if self.ready:
            return False
        self.take_settings()
        self.ready = True
        return True

    def take_settings(self):
        self.working = dict(self.settings)
        self.bins = [Bin() for _ in range(BINS)]
        self.next_prim = self.working["prim_base"]
        self.previous_group = None

    # vertex stream

    def beat(self, tdata, last):
        """Handle one transferred beat; returns the outputs it causes in order."""
        outputs = []
        x = signed16(tdata)
        y = signed16(tdata >> 16)
        size = (tdata >> 32) & 0xFF
        line = (tdata >> 40) & 1
        smooth = (tdata >> 41) & 1
        frame_end = (tdata >> 42) & 1
        if frame_end:
            self.strip = None
            self.end_frame(outputs)
        elif not line:
            self.strip = None
            prim = self.number()
            entry = prim | (1 << 30) | (smooth << 31)
            box, band = point_shape(x, y, size, smooth)
            self.walk(prim, entry, box, band, outputs)
        else:
            if self.strip is None:
                self.strip = {"prim": self.number(), "size": size, "smooth": smooth,
                              "x": x, "y": y, "length": 0}
            else:
                strip = self.strip
                wide = 1 if strip["size"] >= 2 else 0
                phase = (strip["length"] >> 3) & 0xFFF
                entry = strip["prim"] | (phase << 17) | (wide << 29) | (strip["smooth"] << 31)
                box, band = segment_shape(strip["x"], strip["y"], x, y, strip["size"])
                self.walk(strip["prim"], entry, box, band, outputs)
                strip["length"] += max(abs(x - strip["x"]), abs(y - strip["y"]))
                strip["x"] = x
                strip["y"] = y
            if last:
                self.strip = None
        return outputs

    def number(self):
        prim = self.next_prim
        if prim == PRIM_OVERFLOW:
            self.prim_limit = True
        self.next_prim = min(prim + 1, PRIM_OVERFLOW)
        self.prim_count = (self.prim_count + 1) & WORD_MASK
        return prim

    def walk(self, prim, entry, box, band, outputs):
        working = self.working
        groups = walk_groups(box, band, working["width"], working["height"])
        walk = Walk(prim, len(groups))
        for index, group in enumerate(groups):
            covered = [tile for tile, hit in group if hit]
            previous = self.previous_group
            dropped = set()
            if previous and previous[0] == prim and prim != PRIM_OVERFLOW:
                dropped = {tile for tile in covered if tile in previous[1]}
            banks = {bank_of(tile) for tile in covered if tile not in dropped}
            if index == 0 and previous and banks & previous[2]:
                walk.idle = 1
            for tile in covered:
                self.append(tile, prim, entry, outputs)
            self.previous_group = (prim, set(covered), banks)
        if not groups:
            self.previous_group = None
        self.walks.append(walk)

    def append(self, tile, prim, entry, outputs):
        state = self.bins[bin_of(tile)]
        if state.last == prim and prim != PRIM_OVERFLOW:
            return
        state.last = prim
        cap = self.working["cap"]
        if state.fill == 1 << cap:
            state.overflow = True
            self.overflow = True
            self.drop_count = (self.drop_count + 1) & WORD_MASK
            return
        slot = (bin_of(tile) << cap) + state.fill
        address = (self.working["list_base"] + 4 * slot) & WORD_MASK
        state.fill += 1
        self.entry_count = (self.entry_count + 1) & WORD_MASK
        outputs.append(("write", address, entry, slot))

    def end_frame(self, outputs):
        base = self.working["header_base"]
        headers = [(int(state.overflow) << 31) | state.fill for state in self.bins]
        outputs.append(("dump", base, headers))
        self.take_settings()
        self.frame_count = (self.frame_count + 1) & WORD_MASK
