from collections import namedtuple

# FORMATS

MASK32 = 0xFFFFFFFF
TEXEL_MASK = 0x3FFFFFFF

RESET_LEVEL = 0
RESET_WIDTH = 1920
RESET_HEIGHT = 1080

WINDOW_ROWS = 7                 # largest box height at a level
WINDOW_COLUMNS = 49             # largest box width at a level
TILE_WIDTH = 16
TEXELS_PER_TILE = 32            # both rows are streamed, even when one is written
CYCLES_PER_TILE = 8
STEP_RATIO = {1: 128, 2: 64, 3: 43, 4: 32}

Descriptor = namedtuple("Descriptor", "u v dudx dvdx dudy dvdy frame_start")
Frame = namedtuple("Frame", "seed level width height")
Footprint = namedtuple("Footprint", "x0 fx y0 fy")
Box = namedtuple("Box", "x_lo x_hi y_lo y_hi")


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def pack_descriptor(u, v, dudx, dvdx, dudy, dvdy, frame_start=0):
    word = u & 0xFFFFF
    word |= (v & 0xFFFFF) << 20
    word |= (dudx & 0xFFFFF) << 40
    word |= (dvdx & 0xFFFFF) << 60
    word |= (dudy & 0xFFFFF) << 80
    word |= (dvdy & 0xFFFFF) << 100
    word |= (frame_start & 1) << 120
    return word


def unpack_descriptor(word):
    return Descriptor(
        u=word & 0xFFFFF,
        v=(word >> 20) & 0xFFFFF,
        dudx=signed(word >> 40, 20),
        dvdx=signed(word >> 60, 20),
        dudy=signed(word >> 80, 20),
        dvdy=signed(word >> 100, 20),
        frame_start=(word >> 120) & 1,
    )


def pack_pixel(channels):
    y, cb, cr = channels
    return y | (cb << 10) | (cr << 20)


def unpack_pixel(value):
    return (value & 0x3FF, (value >> 10) & 0x3FF, (value >> 20) & 0x3FF)


def request_word(level, first_row, column):
    return (level & 0xF) | ((first_row & 0xFFF) << 4) | ((column & 0xFF) << 16)


# TEST WORLD

def texel(seed, level, x, y):
    h = ((x * 0x9E3779B1) & MASK32) ^ ((y * 0x85EBCA77) & MASK32)
    h ^= (level * 0xC2B2AE3D) & MASK32
    h ^= (seed * 0x27D4EB2F) & MASK32
    h ^= h >> 15
    h = (h * 0x2C1B3C6D) & MASK32
    h ^= h >> 12
    h = (h * 0x297A2D39) & MASK32
    h ^= h >> 15
    return h & TEXEL_MASK


def level_dim(dim, level):
    return max(2, dim >> level)


# PROBE SCHEDULING

def probe_count(major2, minor2):
    if major2 <= minor2:
        return 1
    if major2 <= 4 * minor2:
        return 2
    if major2 <= 9 * minor2:
        return 3
    return 4


def level_of_detail(w2):
    if w2 == 0:
        return -32768
    p = w2.bit_length() - 1
    m = ((w2 << 8) >> p) & 0xFF
    l2 = (p - 20) * 256 + m
    return l2 >> 1


def trilinear_weight(lod, level):
    rel = lod - 256 * level
    if rel <= 0:
        return 0
    if rel >= 256:
        return 256
    return rel


def axis_footprint(position, level, dim):
    limit = (level_dim(dim, level) - 1) * 1024
    s = (position >> level) - 512
    s = min(max(s, 0), limit)
    x0 = s >> 10
    fraction = (s >> 2) & 0xFF
    if x0 == level_dim(dim, level) - 1:
        x0 -= 1
        fraction = 256
    return x0, fraction


Schedule = namedtuple(
    "Schedule",
    "probe_count weight step_u step_v levels_used boxes footprints lod fit_low")


def schedule(descriptor, level, width, height):
    a, b, c, d = descriptor.dudx, descriptor.dvdx, descriptor.dudy, descriptor.dvdy

    # axes and probe count
    lx2 = a * a + b * b
    ly2 = c * c + d * d
    if lx2 >= ly2:
        major2, minor2, mu, mv = lx2, ly2, a, b
    else:
        major2, minor2, mu, mv = ly2, lx2, c, d
    count = probe_count(major2, minor2)
    w2 = max(minor2, major2 >> 4) if count == 4 else minor2

    # level of detail
    lod = level_of_detail(w2)
    weight = trilinear_weight(lod, level)

    # probe positions
    ratio = STEP_RATIO[count]
    step_u = (mu * ratio) >> 8
    step_v = (mv * ratio) >> 8
    positions = []
    for i in range(count):
        k = 2 * i - (count - 1)
        positions.append(((descriptor.u << 2) + k * step_u, (descriptor.v << 2) + k * step_v))

    # footprints and boxes per level
    footprints = [[], []]
    boxes = []
    for j in range(2):
        texture_level = level + j
        for pu, pv in positions:
            x0, fx = axis_footprint(pu, texture_level, width)
            y0, fy = axis_footprint(pv, texture_level, height)
            footprints[j].append(Footprint(x0, fx, y0, fy))
        ends = (footprints[j][0], footprints[j][-1])
        boxes.append(Box(
            x_lo=min(f.x0 for f in ends),
            x_hi=max(f.x0 for f in ends) + 1,
            y_lo=min(f.y0 for f in ends),
            y_hi=max(f.y0 for f in ends) + 1))

    # R1 fallback to the upper level alone
    box = boxes[0]
    fit_low = box.y_hi - box.y_lo + 1 <= WINDOW_ROWS and box.x_hi - box.x_lo + 1 <= WINDOW_COLUMNS
    if weight < 256 and not fit_low:
        weight = 256
    used = (weight < 256, weight > 0)

    # compression into the window
    for j in range(2):
        if not used[j]:
            continue
        box = boxes[j]
        x_hi = min(box.x_hi, box.x_lo + WINDOW_COLUMNS - 1)
        y_hi = min(box.y_hi, box.y_lo + WINDOW_ROWS - 1)
        boxes[j] = Box(box.x_lo, x_hi, box.y_lo, y_hi)
        footprints[j] = [
            Footprint(min(f.x0, x_hi - 1), f.fx, min(f.y0, y_hi - 1), f.fy) for f in footprints[j]]

    return Schedule(count, weight, step_u, step_v, used, boxes, footprints, lod, fit_low)


# FILTER

def bilinear(seed, texture_level, footprint):
    x0, fx, y0, fy = footprint
    t00 = unpack_pixel(texel(seed, texture_level, x0, y0))
    t10 = unpack_pixel(texel(seed, texture_level, x0 + 1, y0))
    t01 = unpack_pixel(texel(seed, texture_level, x0, y0 + 1))
    t11 = unpack_pixel(texel(seed, texture_level, x0 + 1, y0 + 1))
    result = []
    for channel in range(3):
        top = t00[channel] * (256 - fx) + t10[channel] * fx
        bottom = t01[channel] * (256 - fx) + t11[channel] * fx
        value = top * (256 - fy) + bottom * fy
        result.append((value + 128) >> 8)
    return result


def filter_pixel(plan, seed, level):
    count = plan.probe_count
    weight = plan.weight
    sums = [0, 0, 0]
    for i in range(count):
        per_level = []
        for j in range(2):
            if plan.levels_used[j]:
                per_level.append(bilinear(seed, level + j, plan.footprints[j][i]))
            else:
                per_level.append([0, 0, 0])
        for channel in range(3):
            tri = per_level[0][channel] * (256 - weight) + per_level[1][channel] * weight
            sums[channel] += (tri + 128) >> 8
    return pack_pixel([(total + 128 * count) // (256 * count) for total in sums])


# PREFETCH

def prefetch_moves(descriptor, level):
    # A band that slopes by D = 16 * dvdx / dudx rows over a tile column meets the next tile
    # column D rows further on. The move of the prefetched rows is floor(f + D) for f the row
    # fraction of v - 0.5 at the level, or -floor(1 - f + |D|) for a band that rises, with f taken
    # to 1/64 at the middle of its step and the steps' magnitudes as one's complements. None turns
    # prefetch off at that level: a move past three rows, or a sloping band within 1/16 row of a
    # row edge, where its probes can straddle the edge. A band that slopes by a row or more over
    # a tile column has a second move, by 2D, where it leaves the next tile column; for any other
    # band the second move is the first.
    m = descriptor.dudx if descriptor.dudx >= 0 else -descriptor.dudx - 1
    w = descriptor.dvdx if descriptor.dvdx >= 0 else -descriptor.dvdx - 1
    down = (descriptor.dudx < 0) == (descriptor.dvdx < 0)
    flat = descriptor.dvdx == 0
    steep = 16 * w >= m
    moves = []
    far_moves = []
    for j in range(2):
        fraction = (((descriptor.v >> (level + j)) - 128) & 0xFF) >> 2
        step = fraction if down else ~fraction & 0x3F
        edge = (step >> 2) in (0, 15)
        for distance, result in ((1, moves), (2, far_moves)):
            reach = (2 * step + 1) * m + 2048 * distance * w
            count = sum(1 for k in range(1, 5) if reach >= 128 * k * m)
            if count == 4 or (not flat and edge):
                result.append(None)
            else:
                result.append(count if down else -count)
    if not steep:
        far_moves = list(moves)
    return flat, moves, far_moves


def prefetch_tiles(plan, level, width, height, flat, moves, far_moves, spread_columns):
    # A flat band prefetches the two tile columns past the box with the box's rows, and a
    # sloping one the next tile column alone with moved rows, inside the picture and the four
    # slot columns. The box's and the prefetched rows fit into seven rows together. The first
    # descriptor of a sloping band whose box reaches a new tile column, with both moves inside
    # those limits, takes the rows of every move from the first to the second; spread_columns
    # holds that box column for each level and is updated here.
    for j in range(2):
        if not plan.levels_used[j] or moves[j] is None:
            continue
        box = plan.boxes[j]
        move = moves[j]
        row_span = box.y_hi - box.y_lo
        last_row = level_dim(height, level + j) - 1
        if row_span + abs(move) > WINDOW_ROWS - 1:
            continue
        if box.y_lo + move < 0 or box.y_hi + move > last_row:
            continue
        far = far_moves[j]
        far_fits = (far is not None and row_span + abs(far) <= WINDOW_ROWS - 1 and
                    box.y_lo + far >= 0 and box.y_hi + far <= last_row)
        column_high = box.x_hi >> 4
        first_row, last_prefetched = box.y_lo + move, box.y_hi + move
        if far_fits and spread_columns[j] != column_high:
            first_row, last_prefetched = box.y_lo + min(move, far), box.y_hi + max(move, far)
        if far_fits and not flat:
            spread_columns[j] = column_high
        first_column = box.x_lo >> 4
        span = (box.x_hi >> 4) - first_column
        reach = min(span + 2, 3) if flat else span + 1
        room = ((level_dim(width, level + j) - 1) >> 4) - first_column
        for distance in range(span + 1, min(reach, room, 3) + 1):
            for row in range(first_row, last_prefetched + 1):
                yield level + j, row, first_column + distance


# WINDOW DIRECTORY

class Slot:
    __slots__ = ("current", "current_count", "pending", "pending_count")

    def __init__(self):
        self.current = None
        self.current_count = 0
        self.pending = None
        self.pending_count = 0


def slot_index(texture_level, row, column):
    return ((texture_level & 1) << 5) | ((row & 7) << 2) | (column & 3)


class WindowDirectory:
    # Works per descriptor, not per cycle. A descriptor that has to wait is dealt only
    # once its blocking pending tiles are current, and the demand requests depend on tags
    # alone. Prefetch takes only slots without a pending tile, which depends on when tiles
    # are broadcast. Here a descriptor is released, its pending tiles broadcast first, once
    # IN_FLIGHT_LIMIT later descriptors have been dealt. The block releases each one at its
    # fetch_done, which depends on the reader.

    IN_FLIGHT_LIMIT = 16

    def __init__(self):
        self.slots = [Slot() for _ in range(64)]
        self.in_flight = []     # slots and tags of dealt descriptors not yet fetch_done
        self.requests = []

    def flush(self):
        self.settle()
        self.slots = [Slot() for _ in range(64)]

    def settle(self):
        # Every dealt descriptor completes: pending tiles are broadcast in order,
        # then each descriptor reports fetch_done.
        for slot in self.slots:
            if slot.pending is not None:
                slot.current = slot.pending
                slot.current_count += slot.pending_count
                slot.pending = None
                slot.pending_count = 0
        for used_slots in self.in_flight:
            for index, _ in used_slots:
                self.slots[index].current_count -= 1
        self.in_flight = []
        for slot in self.slots:
            if slot.current_count != 0:
                raise AssertionError("slot count not zero after drain")

    def release(self, used_slots):
        # Holders of a slot's current tile are dealt before its pending tile is reserved,
        # so the current count is 0 when the oldest holder's pending tile is broadcast.
        for index, tag in used_slots:
            slot = self.slots[index]
            if slot.pending == tag:
                slot.current = slot.pending
                slot.current_count += slot.pending_count
                slot.pending = None
                slot.pending_count = 0
            slot.current_count -= 1

    def needed_rows(self, plan, level):
        for j in range(2):
            if not plan.levels_used[j]:
                continue
            box = plan.boxes[j]
            for column in range(box.x_lo >> 4, (box.x_hi >> 4) + 1):
                for row in range(box.y_lo, box.y_hi + 1):
                    yield level + j, row, column

    def must_wait(self, plan, level):
        for texture_level, row, column in self.needed_rows(plan, level):
            slot = self.slots[slot_index(texture_level, row, column)]
            if slot.pending is not None and slot.pending != (texture_level, row, column):
                return True
        return False

    def deal(self, plan, level, height, prefetch=()):
        if self.must_wait(plan, level):
            self.settle()

        # slot decisions
        missing = {}
        used_slots = []
        for texture_level, row, column in self.needed_rows(plan, level):
            tag = (texture_level, row, column)
            index = slot_index(*tag)
            slot = self.slots[index]
            used_slots.append((index, tag))
            if slot.pending is not None:
                if slot.pending != tag:
                    raise AssertionError("dealt against another pending tile")
                slot.pending_count += 1
            elif slot.current == tag:
                slot.current_count += 1
            else:
                slot.pending = tag
                slot.pending_count = 1
                missing.setdefault((texture_level, column), []).append(row)
        self.in_flight.append(used_slots)
        if len(self.in_flight) > self.IN_FLIGHT_LIMIT:
            self.release(self.in_flight.pop(0))

        # prefetch: a slot with no pending tile that does not hold the tile takes it pending with
        # count 0, and its broadcast waits for the current holders' releases. The prefetched rows
        # of a tile column are taken together or not at all: none while any of them waits on
        # another pending tile.
        blocked_columns = set()
        for tag in prefetch:
            slot = self.slots[slot_index(*tag)]
            if slot.pending is not None and slot.pending != tag:
                blocked_columns.add((tag[0], tag[2]))
        for tag in prefetch:
            slot = self.slots[slot_index(*tag)]
            if (tag[0], tag[2]) in blocked_columns:
                continue
            if slot.pending is None and slot.current != tag:
                slot.pending = tag
                slot.pending_count = 0
                missing.setdefault((tag[0], tag[2]), []).append(tag[1])

        # row pairing into tile requests
        tiles = [0, 0]
        for (texture_level, column) in sorted(missing):
            rows = sorted(missing[(texture_level, column)])
            dim = level_dim(height, texture_level)
            i = 0
            while i < len(rows):
                row = rows[i]
                if i + 1 < len(rows) and rows[i + 1] == row + 1:
                    first = row
                    i += 2
                else:
                    first = row if row + 1 <= dim - 1 else row - 1
                    i += 1
                self.requests.append(request_word(texture_level, first, column))
                tiles[texture_level - level] += 1
        return tiles


# CASE RUN

PixelRecord = namedtuple("PixelRecord", "pixel probe_count weight levels_used tiles frame")


def check_coverage(plan, level):
    for j in range(2):
        if not plan.levels_used[j]:
            continue
        box = plan.boxes[j]
        if box.y_hi - box.y_lo + 1 > WINDOW_ROWS or box.x_hi - box.x_lo + 1 > WINDOW_COLUMNS:
            raise AssertionError("box larger than the window at level %d" % (level + j))
        for f in plan.footprints[j]:
            if not (box.x_lo <= f.x0 and f.x0 + 1 <= box.x_hi and box.y_lo <= f.y0 and f.y0 + 1 <= box.y_hi):
                raise AssertionError("footprint outside its box at level %d" % (level + j))


def run_case(descriptors, frames):
    directory = WindowDirectory()
    records = []
    frame_index = -1
    shadow = None
    spread_columns = [None, None]
    for word in descriptors:
        descriptor = unpack_descriptor(word) if isinstance(word, int) else word
        if descriptor.frame_start:
            frame_index += 1
            if frame_index >= len(frames):
                raise ValueError("more frame starts than frames")
            shadow = frames[frame_index]
            directory.flush()
            spread_columns = [None, None]
        if shadow is None:
            raise ValueError("the first descriptor must carry frame_start")
        plan = schedule(descriptor, shadow.level, shadow.width, shadow.height)
        check_coverage(plan, shadow.level)
        # The block takes the row fraction for the prefetch rows before the level changes,
        # so a frame start prefetches only for a flat band, whose rows do not move.
        flat, moves, far_moves = prefetch_moves(descriptor, shadow.level)
        prefetch = []
        if flat or not descriptor.frame_start:
            prefetch = list(prefetch_tiles(plan, shadow.level, shadow.width, shadow.height, flat, moves,
                                           far_moves, spread_columns))
        tiles = directory.deal(plan, shadow.level, shadow.height, prefetch)
        pixel = filter_pixel(plan, shadow.seed, shadow.level)
        records.append(PixelRecord(pixel, plan.probe_count, plan.weight, plan.levels_used,
                                   tiles, frame_index))
    if frame_index + 1 != len(frames):
        raise ValueError("frame count does not match the frame starts")
    directory.settle()
    return records, directory


def fill_statistics(records):
    pixels = len(records)
    tiles_low = sum(r.tiles[0] for r in records)
    tiles_high = sum(r.tiles[1] for r in records)
    mean_probes = sum(r.probe_count for r in records) / pixels
    texels_low = TEXELS_PER_TILE * tiles_low / pixels
    texels_high = TEXELS_PER_TILE * tiles_high / pixels
    fill_cycles = CYCLES_PER_TILE * (tiles_low + tiles_high)
    fill_rate = 1000.0 * pixels / fill_cycles if fill_cycles else float("inf")
    # four partitions at 2N cycles a pixel, and one descriptor dealt per cycle
    compute_rate = min(1000.0, 2000.0 / mean_probes)
    return {
        "pixels": pixels,
        "tiles": tiles_low + tiles_high,
        "texels_low": texels_low,
        "texels_high": texels_high,
        "mean_probes": mean_probes,
        "fill_rate": fill_rate,
        "rate": min(fill_rate, compute_rate),
    }
