# =============================================================================
# crw_model.py : reference model of the coarse raster walker
# =============================================================================
from fractions import Fraction
import math

# Screen and store sizes
LAST_COLUMN  = 239
LAST_ROW     = 134
ENGINES      = 8
TILES        = 16
TILE_PIXELS  = 16
STORE_TILES  = 4080
CLEAR_CYCLES = 128

# Field limits
X_MIN        = -(1 << 16)
X_MAX        = (1 << 16) - 1
GRADIENT_MIN = -(1 << 29)
GRADIENT_MAX = (1 << 29) - 1
Z0_MIN       = -(1 << 33)
Z0_MAX       = (1 << 33) - 1
DEPTH_ONE    = 1 << 32
DEPTH_TOP    = (1 << 32) - 1

# Depth write and read timing seen from the ports, in gclk edges.
# A depth write sampled at edge n is written at edge n + WRITE_DELAY, and the
# first-segment read of a triangle accepted at edge m into an idle block is
# captured at edge m + READ_CAPTURE.
WRITE_DELAY  = 2
READ_CAPTURE = 8

# Command codes
COMMAND_CLEAR = 0x01


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def field(word, low, bits):
    return (word >> low) & ((1 << bits) - 1)


# -----------------------------------------------------------------------------
# Triangle word
# -----------------------------------------------------------------------------
class Edge:
    def __init__(self, a, b, c, x0, dx):
        self.a, self.b, self.c, self.x0, self.dx = a, b, c, x0, dx

    def pack(self):
        word  = self.a & 0xFFFF
        word |= (self.b & 0xFFFF) << 16
        word |= (self.c & ((1 << 30) - 1)) << 32
        word |= (self.x0 & ((1 << 17) - 1)) << 62
        word |= (self.dx & ((1 << 17) - 1)) << 79
        return word

    @staticmethod
    def unpack(word):
        return Edge(signed(field(word, 0, 16), 16),
                    signed(field(word, 16, 16), 16),
                    signed(field(word, 32, 30), 30),
                    signed(field(word, 62, 17), 17),
                    signed(field(word, 79, 17), 17))


class Triangle:
    def __init__(self, ident, col_min, col_max, row_min, row_max, edges,
                 z0, dzdx, dzdy, nocull=0, command=0):
        self.ident   = ident
        self.col_min = col_min
        self.col_max = col_max
        self.row_min = row_min
        self.row_max = row_max
        self.edges   = edges
        self.z0      = z0
        self.dzdx    = dzdx
        self.dzdy    = dzdy
        self.nocull  = nocull
        self.command = command

    def pack(self):
        word  = self.ident & 0xFFFFFFFF
        word |= (self.col_min & 0xFF) << 32
        word |= (self.col_max & 0xFF) << 40
        word |= (self.row_min & 0xFF) << 48
        word |= (self.row_max & 0xFF) << 56
        for k, edge in enumerate(self.edges):
            word |= edge.pack() << (64 + 96 * k)
        word |= (self.z0 & ((1 << 34) - 1)) << 352
        word |= (self.dzdx & ((1 << 30) - 1)) << 386
        word |= (self.dzdy & ((1 << 30) - 1)) << 416
        word |= (self.nocull & 1) << 446
        word |= (self.command & 1) << 447
        return word

    @staticmethod
    def unpack(word):
        edges = [Edge.unpack(field(word, 64 + 96 * k, 96)) for k in range(3)]
        return Triangle(field(word, 0, 32), field(word, 32, 8), field(word, 40, 8),
                        field(word, 48, 8), field(word, 56, 8), edges,
                        signed(field(word, 352, 34), 34),
                        signed(field(word, 386, 30), 30),
                        signed(field(word, 416, 30), 30),
                        field(word, 446, 1), field(word, 447, 1))


def command_word(code, filler=0):
    """A command word. filler fills every ignored field."""
    mask = (1 << 447) - 1
    word = (filler & mask & ~0xFF) | (code & 0xFF)
    return word | (1 << 447)


# -----------------------------------------------------------------------------
# Segment word
# -----------------------------------------------------------------------------
def pack_segment(ident, row, col, index, cover, full, epoch):
    word  = ident & 0xFFFFFFFF
    word |= (row & 0xFF) << 32
    word |= (col & 0xFF) << 40
    word |= (index & 0xFFF) << 48
    word |= (cover & 0xFFFF) << 60
    word |= (full & 0xFFFF) << 76
    word |= (epoch & 0xF) << 92
    return word


def unpack_segment(word):
    return {"id": field(word, 0, 32), "row": field(word, 32, 8), "col": field(word, 40, 8),
            "index": field(word, 48, 12), "cover": field(word, 60, 16),
            "full": field(word, 76, 16), "epoch": field(word, 92, 4)}


def tile_index(row, column):
    return 240 * (row // ENGINES) + column


# -----------------------------------------------------------------------------
# Depth write word
# -----------------------------------------------------------------------------
def pack_depth_write(index, zmin, zmax, epoch):
    return (zmin & 0xFFFF) | (zmax & 0xFFFF) << 16 | (index & 0xFFF) << 32 | (epoch & 0xF) << 44


def unpack_depth_write(word):
    return field(word, 32, 12), field(word, 0, 16), field(word, 16, 16), field(word, 44, 4)


# -----------------------------------------------------------------------------
# Ring words
# -----------------------------------------------------------------------------
def ring_update(engine, clear_depth, bist_start=0, cull_off=0):
    return (engine & 7) | (clear_depth & 0xFFFF) << 3 | (bist_start & 1) << 19 | (cull_off & 1) << 20


def ring_status(engine, clear_depth, configured, bist_done=0, bist_pass=0,
                bist_fail=0, bist_cycles=0, cull_off=0):
    word  = (engine & 7) | (clear_depth & 0xFFFF) << 3 | (configured & 1) << 19
    word |= (bist_done & 1) << 20 | (bist_pass & 1) << 21
    word |= (bist_fail & ((1 << 23) - 1)) << 22 | (bist_cycles & 0xFFFF) << 45
    word |= (cull_off & 1) << 61
    return word


# -----------------------------------------------------------------------------
# Walk of one triangle
# -----------------------------------------------------------------------------
def spans(tri, engine):
    """(row, L, R) of every owned row with L <= R, in walk order."""
    last_row = min(tri.row_max, LAST_ROW)
    last_col = min(tri.col_max, LAST_COLUMN)
    found = []
    for row in range(tri.row_min, last_row + 1):
        if row % ENGINES != engine:
            continue
        left, right = tri.col_min, last_col
        for edge in tri.edges:
            top    = edge.x0 + (row - tri.row_min) * edge.dx
            bottom = top + edge.dx
            if edge.a > 0:
                left = max(left, min(top, bottom) >> 7)
            elif edge.a < 0:
                right = min(right, max(top, bottom) >> 7)
        if left <= right:
            found.append((row, left, right))
    return found


def tile_test(tri, row, column):
    """(intersects, covered, near16) of one tile."""
    x = TILE_PIXELS * (column - tri.col_min)
    y = TILE_PIXELS * (row - tri.row_min)
    intersects, covered = True, True
    for edge in tri.edges:
        base    = edge.a * x + edge.b * y + edge.c
        largest = base + TILE_PIXELS * max(edge.a, 0) + TILE_PIXELS * max(edge.b, 0)
        least   = base + TILE_PIXELS * min(edge.a, 0) + TILE_PIXELS * min(edge.b, 0)
        intersects = intersects and largest >= 0
        covered    = covered and least > 0
    near = tri.z0 + tri.dzdx * x + tri.dzdy * y
    near += TILE_PIXELS * min(tri.dzdx, 0) + TILE_PIXELS * min(tri.dzdy, 0)
    near16 = min(max(near, 0), DEPTH_TOP) >> 16
    return intersects, covered, near16


class Walker:
    """State of one engine: configuration, coarse-Z store and epoch."""

    def __init__(self, engine=0, clear_depth=0xFFFF, cull_off=0):
        self.engine      = engine
        self.clear_depth = clear_depth
        self.cull_off    = cull_off
        self.zmin        = [0] * 4096
        self.zmax        = [0] * 4096
        self.epoch       = 0
        self.queued      = False
        self.issued      = 0
        self.reads       = []
        self.reset()

    # Configuration and sequences
    def configure(self, engine=None, clear_depth=None, cull_off=None):
        if engine is not None:
            self.engine = engine
        if clear_depth is not None:
            self.clear_depth = clear_depth
        if cull_off is not None:
            self.cull_off = cull_off

    def reset(self):
        """A gclk reset followed by the configuration reload and its clear."""
        self.epoch  = 0
        self.queued = False
        self.clear()

    def clear(self):
        # The epoch advances only if a segment has entered the output queue
        # since the last advance, whether or not it has been transferred yet
        if self.queued:
            self.epoch = (self.epoch + 1) % 16
        self.queued = False
        for tile in range(4096):
            self.zmin[tile] = self.clear_depth
            self.zmax[tile] = self.clear_depth

    def bist(self):
        """A BIST run ends with a clear like a commanded one."""
        self.clear()

    # Depth feedback
    def depth_write(self, word):
        """Apply one depth write; True when it is not dropped."""
        index, zmin, zmax, epoch = unpack_depth_write(word)
        if index >= STORE_TILES or epoch != self.epoch:
            return False
        self.zmin[index] = zmin
        self.zmax[index] = zmax
        return True

    # Triangle link
    def word(self, word):
        """Segments (96-bit words) that one triangle or command word gives."""
        tri = Triangle.unpack(word)
        if tri.command:
            if (tri.ident & 0xFF) == COMMAND_CLEAR:
                self.clear()
            return []
        return self.walk(tri)

    def walk(self, tri):
        # cull_off acts as nocull on every triangle, and the store is still read
        nocull = tri.nocull or self.cull_off
        segments = []
        for row, left, right in spans(tri, self.engine):
            for start in range(left, right + 1, TILES):
                cover, full = 0, 0
                for j in range(TILES):
                    column = start + j
                    if column > right:
                        break
                    intersects, covered, near16 = tile_test(tri, row, column)
                    tile = tile_index(row, column)
                    if intersects:
                        self.reads.append((tile, near16, nocull))
                    if intersects and (nocull or near16 <= self.zmax[tile]):
                        cover |= 1 << j
                        if covered:
                            full |= 1 << j
                self.issued += 1
                if cover:
                    self.queued = True
                    segments.append(pack_segment(tri.ident, row, start, tile_index(row, start),
                                                 cover, full, self.epoch))
        return segments


# -----------------------------------------------------------------------------
# Setup-side helper
# -----------------------------------------------------------------------------
def _floor(value):
    return math.floor(value)


def _ceil(value):
    return math.ceil(value)


def _fits(value, low, high):
    return low <= value <= high


def make_triangle(ident, vertices, depths=None, plane=None, box=None, nocull=None,
                  open_filler=0):
    """Triangle word from three integer pixel vertices (x, y) of the screen.

    depths gives the depth at each vertex in units of 2^-32 of the depth
    range, or plane gives (z at the screen origin, dz/dx, dz/dy) as numbers in
    those units. Intercepts are rounded outward and saturated, and nocull is
    set when the plane does not fit. box overrides (col_min, col_max,
    row_min, row_max). open_filler is written as x0 and dx of a = 0 edges,
    which the walker ignores. Returns None for a triangle off the screen."""
    xs = [v[0] for v in vertices]
    ys = [v[1] for v in vertices]
    if box is None:
        col_min = max(0, min(xs) // TILE_PIXELS)
        col_max = min(255, max(xs) // TILE_PIXELS)
        row_min = max(0, min(ys) // TILE_PIXELS)
        row_max = min(255, max(ys) // TILE_PIXELS)
        if col_min > col_max or row_min > row_max or max(xs) < 0 or max(ys) < 0:
            return None
    else:
        col_min, col_max, row_min, row_max = box
    origin_x = TILE_PIXELS * col_min
    origin_y = TILE_PIXELS * row_min

    # Edge equations, positive inside
    edges = []
    for k in range(3):
        px, py = vertices[k]
        qx, qy = vertices[(k + 1) % 3]
        rx, ry = vertices[(k + 2) % 3]
        a = py - qy
        b = qx - px
        c = -(a * (px - origin_x) + b * (py - origin_y))
        if a * (rx - origin_x) + b * (ry - origin_y) + c < 0:
            a, b, c = -a, -b, -c
        if not (_fits(a, -32768, 32767) and _fits(b, -32768, 32767) and _fits(c, -(1 << 29), (1 << 29) - 1)):
            raise ValueError("edge equation does not fit its fields")

        # Intercept at the top of row_min and its step, 7 fraction bits
        if a == 0:
            x0, dx = open_filler & 0xFFFF, (open_filler >> 16) & 0xFFFF
            x0, dx = signed(x0, 17), signed(dx, 17)
        else:
            x0_exact = Fraction(-8 * c + 128 * col_min * a, a)
            dx_exact = Fraction(-128 * b, a)
            if a > 0:
                x0, dx = _floor(x0_exact), _floor(dx_exact)
            else:
                x0, dx = _ceil(x0_exact), _ceil(dx_exact)
            if not (_fits(x0, X_MIN, X_MAX) and _fits(dx, X_MIN, X_MAX)):
                x0, dx = (X_MIN, 0) if a > 0 else (X_MAX, 0)
        edges.append(Edge(a, b, c, x0, dx))

    # Depth plane relative to the box origin
    if plane is None and depths is not None:
        (x1, y1), (x2, y2), (x3, y3) = vertices
        z1, z2, z3 = (Fraction(z) for z in depths)
        area = (x2 - x1) * (y3 - y1) - (x3 - x1) * (y2 - y1)
        if area == 0:
            gradient_x, gradient_y = Fraction(0), Fraction(0)
        else:
            gradient_x = ((z2 - z1) * (y3 - y1) - (z3 - z1) * (y2 - y1)) / area
            gradient_y = ((x2 - x1) * (z3 - z1) - (x3 - x1) * (z2 - z1)) / area
        at_origin = z1 - gradient_x * x1 - gradient_y * y1
        plane = (at_origin, gradient_x, gradient_y)
    if plane is None:
        plane = (0, 0, 0)
    at_origin, gradient_x, gradient_y = (Fraction(p) for p in plane)
    dzdx = _floor(gradient_x)
    dzdy = _floor(gradient_y)
    exact_z0 = at_origin + gradient_x * origin_x + gradient_y * origin_y
    width  = TILE_PIXELS * (col_max - col_min + 1)
    height = TILE_PIXELS * (row_max - row_min + 1)

    # Rounded down, the plane lies nearer than the exact one at every x, y >= 0
    z0 = _floor(exact_z0)
    corners = [exact_z0 + gradient_x * x + gradient_y * y for x in (0, width) for y in (0, height)]
    fits = (_fits(dzdx, GRADIENT_MIN, GRADIENT_MAX) and _fits(dzdy, GRADIENT_MIN, GRADIENT_MAX)
            and all(_fits(z, Z0_MIN, Z0_MAX) for z in corners) and _fits(z0, Z0_MIN, Z0_MAX))
    if nocull is None:
        nocull = 0 if fits else 1
    if not fits:
        z0   = min(max(z0, Z0_MIN), Z0_MAX)
        dzdx = min(max(dzdx, GRADIENT_MIN), GRADIENT_MAX)
        dzdy = min(max(dzdy, GRADIENT_MIN), GRADIENT_MAX)
    return Triangle(ident, col_min, col_max, row_min, row_max, edges, z0, dzdx, dzdy, nocull)
