#!/usr/bin/env python3
# Samoa-RCE reference model

import argparse
import sys
import time
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

VOXELS = 128
CELLS = 32
BRICKS = 16
SAMPLED_LIMIT = 127 << 15
ENTRY_LIMIT = 127 << 13
STEP_ONE = 1 << 15
MAX_RADIUS = 15
MAX_JUMP = 4 * MAX_RADIUS
SATURATION = 255
ENUMERATION_SPAN = 31
LANES = 4
LANE_BITS = 108
ADDRESS_SHIFT = 432
POSITION_BITS = 24
PASS_LIMIT = 0xffff
EMPTY_LANE_FIELD = 255 << 20
RING_BYTES = 24
CONFIG_BYTES = 9

# The compositor marks a lane done in V7, eight cycles after L5, and the packet
# returns to L0 every six cycles, so the loop first sees the done bit of a
# sample of pass i at L0 of pass i + 3. Only passes and samples issued depend
# on this value, never a pixel.
DONE_SEEN_AFTER = 3

REPOSITORY = Path(__file__).resolve().parent.parent
CASES = REPOSITORY / "tests" / "cases"


# Configuration

@dataclass
class Config:
    ramp_low: int = 0x20
    ramp_gain: int = 0x40
    ramp_max: int = 0x3ff
    threshold: int = 0x3f0
    volume: int = 0
    step_limit: int = 0xfff

    def ring_bytes(self):
        segment = [0] * RING_BYTES
        segment[0] = self.ramp_low & 0xff
        segment[1] = self.ramp_gain & 0xff
        segment[2] = self.ramp_max & 0xff
        segment[3] = (self.ramp_max >> 8) & 0x3
        segment[4] = self.threshold & 0xff
        segment[5] = (self.threshold >> 8) & 0x3
        segment[6] = self.volume & 0xf
        segment[7] = self.step_limit & 0xff
        segment[8] = (self.step_limit >> 8) & 0xf
        return segment

    @classmethod
    def from_ring_bytes(cls, segment):
        return cls(ramp_low=segment[0],
                   ramp_gain=segment[1],
                   ramp_max=(segment[2] | segment[3] << 8) & 0x3ff,
                   threshold=(segment[4] | segment[5] << 8) & 0x3ff,
                   volume=segment[6] & 0xf,
                   step_limit=(segment[7] | segment[8] << 8) & 0xfff)


# Rays and packets

@dataclass
class Lane:
    entry: tuple = (0, 0, 0)
    step: tuple = (0, 0, 0)

    @property
    def has_ray(self):
        return any(self.step)


@dataclass
class Packet:
    lanes: list
    address: int = 0


def entry_fixed(value):
    return int(round(value * (1 << 13)))


def step_fixed(value):
    return int(value * STEP_ONE)


def lane_from_floats(entry, step):
    return Lane(tuple(entry_fixed(v) for v in entry), tuple(step_fixed(v) for v in step))


def check_lane(lane):
    for value in lane.entry:
        assert 0 <= value < (1 << 20), "entry out of range"
    for value in lane.step:
        assert -STEP_ONE <= value < STEP_ONE, "step out of range"
    if lane.has_ray:
        assert all(value < ENTRY_LIMIT for value in lane.entry), "entry outside [0, 127)"
        assert sum(value * value for value in lane.step) <= STEP_ONE * STEP_ONE, "step longer than a voxel"


def pack_packet(packet):
    word = 0
    for index, lane in enumerate(packet.lanes):
        check_lane(lane)
        lane_word = 0
        for axis in range(3):
            lane_word |= lane.entry[axis] << (20 * axis)
            lane_word |= (lane.step[axis] & 0xffff) << (60 + 16 * axis)
        word |= lane_word << (LANE_BITS * index)
    word |= (packet.address & 0xffff) << ADDRESS_SHIFT
    return word


def unpack_packet(word):
    lanes = []
    for index in range(LANES):
        lane_word = word >> (LANE_BITS * index)
        entry = tuple((lane_word >> (20 * axis)) & 0xfffff for axis in range(3))
        step = []
        for axis in range(3):
            value = (lane_word >> (60 + 16 * axis)) & 0xffff
            step.append(value - 0x10000 if value & 0x8000 else value)
        lanes.append(Lane(entry, tuple(step)))
    return Packet(lanes, (word >> ADDRESS_SHIFT) & 0xffff)


# Ports and bank formats

def brick_index(bx, by, bz):
    return bz << 8 | by << 4 | bx


def brick_coords(index):
    return index & 0xf, (index >> 4) & 0xf, (index >> 8) & 0xf


def brick_slot(index):
    bx, by, bz = brick_coords(index)
    return (bz & 3) << 4 | (by & 3) << 2 | (bx & 3)


def brick_tag(index):
    bx, by, bz = brick_coords(index)
    return (bz >> 2) << 4 | (by >> 2) << 2 | (bx >> 2)


def request_word(volume, brick):
    return (volume & 0xf) << 12 | (brick & 0xfff)


def pixel_word(address, lane_fields):
    word = (address & 0xffff) << 112
    for index, value in enumerate(lane_fields):
        word |= (value & 0xfffffff) << (28 * index)
    return word


def occupancy_beats(occupancy):
    flat = occupancy.reshape(-1).astype(np.uint8)
    beats = []
    for beat in range(256):
        bits = flat[128 * beat:128 * (beat + 1)]
        beats.append(int.from_bytes(np.packbits(bits, bitorder="little").tobytes(), "little"))
    return beats


def occupancy_from_beats(beats):
    data = b"".join(beat.to_bytes(16, "little") for beat in beats)
    bits = np.unpackbits(np.frombuffer(data, dtype=np.uint8), bitorder="little")
    return bits.reshape(CELLS, CELLS, CELLS).astype(bool)


def brick_beats(voxels, brick):
    bx, by, bz = brick_coords(brick)
    block = voxels[8 * bz:8 * bz + 8, 8 * by:8 * by + 8, 8 * bx:8 * bx + 8]
    beats = []
    for beat in range(32):
        z = beat // 4
        rows = block[z, 2 * (beat % 4):2 * (beat % 4) + 2, :]
        beats.append(int.from_bytes(rows.tobytes(), "little"))
    return beats


def store_brick(voxels, brick, beats):
    bx, by, bz = brick_coords(brick)
    for beat, value in enumerate(beats):
        rows = np.frombuffer(value.to_bytes(16, "little"), dtype=np.uint8).reshape(2, 8)
        z = 8 * bz + beat // 4
        y = 8 * by + 2 * (beat % 4)
        voxels[z, y:y + 2, 8 * bx:8 * bx + 8] = rows


def occupancy_from_volume(voxels, ramp_low):
    cells = voxels.reshape(CELLS, 4, CELLS, 4, CELLS, 4)
    return (cells > ramp_low).any(axis=(1, 3, 5))


# Radius table

def displacement_grid():
    span = np.arange(-ENUMERATION_SPAN, ENUMERATION_SPAN + 1)
    dz, dy, dx = np.meshgrid(span, span, span, indexing="ij")
    return np.abs(dx), np.abs(dy), np.abs(dz)


def chamfer_length(a, b, c):
    return 2 * np.maximum(np.maximum(a, b), c) + a + b + c


def box_gap_squared(magnitude):
    return np.maximum(0, 4 * magnitude - 5) ** 2


def radius_table():
    ax, ay, az = displacement_grid()
    chamfer = chamfer_length(ax, ay, az)
    gap = box_gap_squared(ax) + box_gap_squared(ay) + box_gap_squared(az)

    # Take the smallest G^2 among displacements at chamfer length d or more
    longest = int(chamfer.max())
    smallest_at = np.full(longest + 2, np.iinfo(np.int64).max, dtype=np.int64)
    np.minimum.at(smallest_at, chamfer.reshape(-1), gap.reshape(-1))
    beyond = np.minimum.accumulate(smallest_at[::-1])[::-1]

    table = []
    for d in range(SATURATION + 1):
        bound = int(beyond[min(d, longest + 1)])
        radius = 0
        while radius < MAX_RADIUS and 16 * (radius + 1) ** 2 <= bound:
            radius += 1
        table.append(0 if d == 0 else radius)

    # Check every entry against a direct search of the displacements
    for d in range(SATURATION + 1):
        selected = gap[chamfer >= d]
        radius = table[d]
        if selected.size:
            assert 16 * radius * radius <= selected.min(), f"r({d}) too large"
            assert radius == MAX_RADIUS or 16 * (radius + 1) ** 2 > selected.min() or d == 0, f"r({d}) not largest"
        else:
            assert radius == MAX_RADIUS
    assert all(table[d] <= table[d + 1] for d in range(SATURATION)), "radius table not monotonic"
    return table


def radius_thresholds(table):
    return [next(d for d in range(SATURATION + 1) if table[d] >= radius) for radius in range(1, MAX_RADIUS + 1)]


# Distance build

def shifted_row(row, offset):
    padded = np.concatenate(([SATURATION], row, [SATURATION]))
    return padded[1 + offset:1 + offset + CELLS]


def sweep_row(row, plane, previous_row, forward):
    # Add the previous plane's nine neighbours and the previous row's three
    if plane is not None:
        for dy, neighbour in plane.items():
            for dx in (-1, 0, 1):
                weight = (3, 4, 5)[abs(dx) + abs(dy)]
                row = np.minimum(row, shifted_row(neighbour, dx) + weight)
    if previous_row is not None:
        for dx in (-1, 0, 1):
            weight = (3, 4)[abs(dx)]
            row = np.minimum(row, shifted_row(previous_row, dx) + weight)
    row = np.minimum(row, SATURATION)

    # Run the minimum along x in five doubling levels
    for level in range(5):
        span = 1 << level
        if forward:
            row[span:] = np.minimum(row[span:], row[:-span] + 3 * span)
        else:
            row[:-span] = np.minimum(row[:-span], row[span:] + 3 * span)
        row = np.minimum(row, SATURATION)
    return row


def chamfer_distance(occupancy):
    start = np.where(occupancy, 0, SATURATION).astype(np.int32)
    forward = np.empty_like(start)
    backward = np.empty_like(start)

    # Sweep forward in beat order
    for z in range(CELLS):
        for y in range(CELLS):
            plane = None
            if z > 0:
                plane = {dy: forward[z - 1, y + dy] for dy in (-1, 0, 1) if 0 <= y + dy < CELLS}
            previous = forward[z, y - 1] if y > 0 else None
            forward[z, y] = sweep_row(start[z, y].copy(), plane, previous, True)

    # Sweep backward with the mirrored mask
    for z in reversed(range(CELLS)):
        for y in reversed(range(CELLS)):
            plane = None
            if z < CELLS - 1:
                plane = {dy: backward[z + 1, y + dy] for dy in (-1, 0, 1) if 0 <= y + dy < CELLS}
            previous = backward[z, y + 1] if y < CELLS - 1 else None
            backward[z, y] = sweep_row(forward[z, y].copy(), plane, previous, False)
    return backward


def radius_field(occupancy, table=None):
    if table is None:
        table = radius_table()
    lookup = np.array(table, dtype=np.int32)
    return lookup[chamfer_distance(occupancy)]


def distance_location(cx, cy, cz):
    bank = ((cx ^ cz) & 1) << 1 | ((cy ^ cz) & 1)
    word = (cz >> 2) << 5 | (cy >> 2) << 2 | (cx >> 3)
    nibble = (cz & 3) << 3 | ((cy >> 1) & 1) << 2 | ((cx >> 1) & 3)
    return bank, word, nibble


def distance_bank_image(radius):
    banks = [[0] * 256 for _ in range(4)]
    for cz in range(CELLS):
        for cy in range(CELLS):
            for cx in range(CELLS):
                bank, word, nibble = distance_location(cx, cy, cz)
                banks[bank][word] |= int(radius[cz, cy, cx]) << (4 * nibble)
    return banks


# Sampling and compositing

def lane_position(lane, step_index):
    return tuple((lane.entry[axis] << 2) + step_index * lane.step[axis] for axis in range(3))


def inside(position):
    return all(0 <= value < SAMPLED_LIMIT for value in position)


def neighbourhood_voxels(position):
    x, y, z = (value >> 15 for value in position)
    return [(x + dx, y + dy, z + dz) for dz in (0, 1) for dy in (0, 1) for dx in (0, 1)]


def neighbourhood_bricks(position):
    return {brick_index(x >> 3, y >> 3, z >> 3) for x, y, z in neighbourhood_voxels(position)}


def neighbourhood_occupied(occupancy, position):
    return any(occupancy[z >> 2, y >> 2, x >> 2] for x, y, z in neighbourhood_voxels(position))


def sample_density(voxels, position):
    x, y, z = (value >> 15 for value in position)
    fx, fy, fz = ((value >> 7) & 0xff for value in position)
    v = voxels[z:z + 2, y:y + 2, x:x + 2].tolist()
    cx = [[v[dz][dy][0] * (256 - fx) + v[dz][dy][1] * fx for dy in (0, 1)] for dz in (0, 1)]
    cy = [(cx[dz][0] * (256 - fy) + cx[dz][1] * fy) >> 8 for dz in (0, 1)]
    s = (cy[0] * (256 - fz) + cy[1] * fz) >> 8
    return s >> 8


def opacity(density, config):
    if density <= config.ramp_low:
        return 0
    return min(config.ramp_max, ((density - config.ramp_low) * config.ramp_gain) >> 3)


class Accumulator:
    def __init__(self):
        self.transmittance = 4096
        self.luminance = 0
        self.hit = False
        self.depth = 255
        self.done = False

    def opacity(self):
        return min(1023, (4096 - self.transmittance) >> 2)

    def add(self, alpha, density, step_index, config):
        if self.done:
            return False
        weight = (self.transmittance * alpha) >> 10
        self.transmittance -= weight
        self.luminance += (weight * density) >> 8
        assert self.luminance < 4096
        if not self.hit and alpha:
            self.hit = True
            self.depth = min(step_index, 255)
        if self.opacity() >= config.threshold:
            self.done = True
        return True

    def field(self):
        return self.depth << 20 | self.opacity() << 10 | (self.luminance >> 2)


def lane_starts(lane, config):
    return lane.has_ray and config.step_limit != 0


def lane_leaves(lane, step_index, config):
    return step_index >= config.step_limit or not inside(lane_position(lane, step_index))


# Plain stepping

@dataclass
class Rendering:
    pixels: list = field(default_factory=list)
    samples: list = field(default_factory=list)
    passes: list = field(default_factory=list)
    bricks: set = field(default_factory=set)


def plain_positions(lane, config):
    if not lane_starts(lane, config):
        return
    assert inside(lane_position(lane, 0)), "entry outside the sampled volume"
    step_index = 0
    while True:
        yield step_index, lane_position(lane, step_index)
        step_index += 1
        if lane_leaves(lane, step_index, config):
            return


def render(voxels, occupancy, config, packets):
    assert config.threshold > 0, "a zero threshold ends lanes on empty samples"
    result = Rendering()
    for packet in packets:
        fields = []
        composited = 0
        for lane in packet.lanes:
            accumulator = Accumulator()
            for step_index, position in plain_positions(lane, config):
                result.bricks |= neighbourhood_bricks(position)
                density = sample_density(voxels, position)
                alpha = opacity(density, config)
                assert alpha == 0 or neighbourhood_occupied(occupancy, position), "occupancy is not true"
                composited += accumulator.add(alpha, density, step_index, config)
            fields.append(accumulator.field())
        result.pixels.append(pixel_word(packet.address, fields))
        result.samples.append(composited)
    return result


# Skipping loop

def pass_radius(positions, radius):
    taken = {}
    smallest = MAX_RADIUS
    for lane_index in sorted(positions):
        cx, cy, cz = (value >> 17 for value in positions[lane_index])
        bank, word, _ = distance_location(cx, cy, cz)
        if taken.setdefault(bank, word) != word:
            return 0
        smallest = min(smallest, int(radius[cz, cy, cx]))
    return smallest


def voxel_words(position):
    words = {}
    for x, y, z in neighbourhood_voxels(position):
        bank = (x & 1) << 2 | (y & 1) << 1 | (z & 1)
        words[bank] = (brick_index(x >> 3, y >> 3, z >> 3), (z >> 1) & 3)
    return words


def voxel_bank_winners(positions, step_indices):
    order = sorted(positions, key=lambda lane_index: (step_indices[lane_index], lane_index))
    needs = {lane_index: voxel_words(positions[lane_index]) for lane_index in order}
    owner = {}
    for lane_index in order:
        for bank, word in needs[lane_index].items():
            owner.setdefault(bank, word)
    return [lane_index for lane_index in sorted(positions)
            if all(owner[bank] == word for bank, word in needs[lane_index].items())]


def run_packet(voxels, radius, config, packet, result):
    lanes = packet.lanes
    step_indices = [0] * LANES
    active = [lane_starts(lane, config) for lane in lanes]
    accumulators = [Accumulator() for _ in lanes]
    done_pass = [None] * LANES
    passes = 0
    issued = 0
    for lane_index in range(LANES):
        if active[lane_index]:
            assert inside(lane_position(lanes[lane_index], 0)), "entry outside the sampled volume"

    while True:
        passes += 1
        assert passes <= PASS_LIMIT, "pass count overflow"

        # Drop lanes whose termination reaches L0
        for lane_index in range(LANES):
            seen = done_pass[lane_index] is not None and passes >= done_pass[lane_index] + DONE_SEEN_AFTER
            if active[lane_index] and seen:
                active[lane_index] = False
        positions = {i: lane_position(lanes[i], step_indices[i]) for i in range(LANES) if active[i]}
        if not positions:
            break

        # Jump when every lane reads a radius
        jump = pass_radius(positions, radius)
        if jump:
            for lane_index in positions:
                step_indices[lane_index] += 4 * jump
                if lane_leaves(lanes[lane_index], step_indices[lane_index], config):
                    active[lane_index] = False
        else:
            for lane_index in voxel_bank_winners(positions, step_indices):
                position = positions[lane_index]
                result.bricks |= neighbourhood_bricks(position)
                density = sample_density(voxels, position)
                alpha = opacity(density, config)
                accumulator = accumulators[lane_index]
                accumulator.add(alpha, density, step_indices[lane_index], config)
                if accumulator.done and done_pass[lane_index] is None:
                    done_pass[lane_index] = passes
                issued += 1
                step_indices[lane_index] += 1
                if lane_leaves(lanes[lane_index], step_indices[lane_index], config):
                    active[lane_index] = False
        if not any(active):
            break

    fields = [accumulator.field() for accumulator in accumulators]
    result.pixels.append(pixel_word(packet.address, fields))
    result.samples.append(issued)
    result.passes.append(passes)


def render_skipping(voxels, occupancy, config, packets, radius=None):
    assert config.threshold > 0, "a zero threshold ends lanes on empty samples"
    if radius is None:
        radius = radius_field(occupancy)
    result = Rendering()
    for packet in packets:
        run_packet(voxels, radius, config, packet, result)
    return result


def random_packet(rng, address, step_range=(0.3, 1.0), pitch_range=(0.25, 2.0), lane_mask=0xf, through=None,
                  steps_before=0):
    # Aim the packet so that it passes a point after some steps
    while True:
        direction = rng.normal(size=3)
        direction /= np.linalg.norm(direction)
        length = rng.uniform(*step_range)
        pitch = rng.uniform(*pitch_range)
        right = np.cross(direction, [0.0, 0.0, 1.0] if abs(direction[2]) < 0.9 else [1.0, 0.0, 0.0])
        right /= np.linalg.norm(right)
        down = np.cross(direction, right)
        if through is None:
            origin = rng.uniform(2.0, 125.0, size=3)
        else:
            origin = np.array(through, dtype=float) - direction * length * rng.uniform(0, steps_before)
        offsets = [np.zeros(3), right * pitch, down * pitch, (right + down) * pitch]
        entries = [origin + offset for offset in offsets]
        if all(np.all(entry >= 0.0) and np.all(entry < 126.999) for entry in entries):
            break
    lanes = []
    for index, entry in enumerate(entries):
        if lane_mask >> index & 1:
            lanes.append(lane_from_floats(entry, direction * length))
        else:
            lanes.append(Lane(tuple(entry_fixed(v) for v in entry), (0, 0, 0)))
    return Packet(lanes, address)


# Case files

def read_hex(path):
    values = []
    for line in path.read_text().splitlines():
        text = line.strip()
        if text and not text.startswith("//"):
            values.append(int(text, 16))
    return values


@dataclass
class CaseVolume:
    config: Config
    occupancy: np.ndarray
    voxels: np.ndarray
    bricks: set
    packets: list
    pixels: list


def load_case_volume(folder, suffix):
    config = Config.from_ring_bytes(read_hex(folder / f"config{suffix}.hex"))
    occupancy = occupancy_from_beats(read_hex(folder / f"occ{suffix}.hex"))
    voxels = np.zeros((VOXELS, VOXELS, VOXELS), dtype=np.uint8)
    lines = read_hex(folder / f"bricks{suffix}.hex")
    assert len(lines) % 33 == 0, "bricks file is not a whole number of bricks"
    bricks = set()
    for start in range(0, len(lines), 33):
        brick = lines[start]
        assert brick < 4096 and brick not in bricks
        bricks.add(brick)
        store_brick(voxels, brick, lines[start + 1:start + 33])
    packets = [unpack_packet(word) for word in read_hex(folder / f"rays{suffix}.hex")]
    pixels = read_hex(folder / f"pixels{suffix}.hex")
    return CaseVolume(config, occupancy, voxels, bricks, packets, pixels)


def check_case(folder, table, report):
    meta = read_hex(folder / "meta.hex")
    figures = read_hex(folder / "packets.hex")
    suffixes = [""] + (["2"] if (folder / "config2.hex").exists() else [])
    offset = 0
    addresses = set()
    for number, suffix in enumerate(suffixes):
        name = f"{folder.name} volume {number + 1}"
        case = load_case_volume(folder, suffix)
        started = time.time()

        # Check the occupancy against the served voxels
        true_occupancy = occupancy_from_volume(case.voxels, case.config.ramp_low)
        report(f"{name}: occupancy covers every voxel above ramp_low",
               not np.any(true_occupancy & ~case.occupancy))

        # Render both ways and compare
        radius = np.array(table, dtype=np.int32)[chamfer_distance(case.occupancy)]
        plain = render(case.voxels, case.occupancy, case.config, case.packets)
        skipping = render_skipping(case.voxels, case.occupancy, case.config, case.packets, radius)
        count = len(case.packets)
        expected = figures[offset:offset + count]
        report(f"{name}: every touched brick is served ({len(plain.bricks)} touched, {len(case.bricks)} served)",
               plain.bricks <= case.bricks and skipping.bricks <= plain.bricks)
        report(f"{name}: skipping image equals plain image ({count} packets)", plain.pixels == skipping.pixels)
        report(f"{name}: pixels file matches the model", plain.pixels == case.pixels)
        report(f"{name}: pass and sample figures match the model",
               expected == [passes << 16 | samples for passes, samples in zip(skipping.passes, plain.samples)])
        meta_base = 3 * number
        report(f"{name}: meta counts match",
               meta[meta_base:meta_base + 3] == [count, len(case.bricks), sum(plain.samples)])
        for packet in case.packets:
            addresses.add(packet.address)
        offset += count
        print(f"      {name}: {sum(skipping.passes)} passes, {sum(skipping.samples)} samples issued, "
              f"{time.time() - started:.1f} s", flush=True)
    report(f"{folder.name}: pixel addresses unique", len(addresses) == offset)


# Radius checks

def check_chamfer_exact(occupancy, distance):
    occupied = np.argwhere(occupancy)
    grid = np.indices((CELLS, CELLS, CELLS))
    best = np.full((CELLS, CELLS, CELLS), SATURATION, dtype=np.int32)
    for cz, cy, cx in occupied:
        a = np.abs(grid[2] - cx)
        b = np.abs(grid[1] - cy)
        c = np.abs(grid[0] - cz)
        best = np.minimum(best, chamfer_length(a, b, c))
    return np.array_equal(best, distance)


def check_radius_pairs(occupancy, radius):
    occupied = np.argwhere(occupancy)
    span = np.arange(CELLS)
    needed = 16 * radius.astype(np.int64) ** 2
    reach = np.maximum(0, 4 * radius.astype(np.int64) - 1) ** 2
    pairs = 0
    for cz, cy, cx in occupied:
        axes = []
        exact = []
        for centre in (cx, cy, cz):
            offset = span - centre
            axes.append(box_gap_squared(np.abs(offset)))
            exact.append(np.where(offset > 0, np.maximum(0, 4 * offset - 4), np.maximum(0, -4 * offset - 5)) ** 2)
        gap = axes[2][:, None, None] + axes[1][None, :, None] + axes[0][None, None, :]
        euclid = exact[2][:, None, None] + exact[1][None, :, None] + exact[0][None, None, :]
        if np.any(needed > gap):
            return False, pairs
        if np.any((radius > 0) & (reach > euclid)):
            return False, pairs
        pairs += gap.size
    return True, pairs


def random_steps(rng, count, towards=None):
    if towards is None:
        direction = rng.normal(size=(count, 3))
    else:
        direction = towards + rng.normal(scale=0.05, size=(count, 3))
    direction /= np.linalg.norm(direction, axis=1, keepdims=True)
    length = rng.uniform(0.05, 1.0, size=(count, 1))
    steps = np.trunc(direction * length * STEP_ONE).astype(np.int64)
    return np.clip(steps, -STEP_ONE, STEP_ONE - 1)


def check_skipped_samples(rng, occupancy, radius, count=40000):
    # Draw positions anywhere, and positions beside tissue aimed at it
    positions = rng.integers(0, SAMPLED_LIMIT, size=(count, 3), dtype=np.int64)
    steps = random_steps(rng, count)
    occupied = np.argwhere(occupancy)
    if len(occupied):
        border = np.argwhere((radius > 0) & (radius <= 4))
        if len(border):
            start_cells = border[rng.integers(0, len(border), size=count)][:, ::-1]
            target_cells = occupied[rng.integers(0, len(occupied), size=count)][:, ::-1]
            near = start_cells * 4 * STEP_ONE + rng.integers(0, 4 * STEP_ONE, size=(count, 3))
            near = np.minimum(near, SAMPLED_LIMIT - 1)
            towards = (target_cells * 4 + 2) * STEP_ONE - near
            near_steps = random_steps(rng, count, towards / np.linalg.norm(towards, axis=1, keepdims=True))
            positions = np.concatenate((positions, near))
            steps = np.concatenate((steps, near_steps))
    cells = positions >> 17
    jump = 4 * radius[cells[:, 2], cells[:, 1], cells[:, 0]]
    checked = 0
    for j in range(MAX_JUMP):
        live = jump > j
        if not live.any():
            break
        sample = positions[live] + j * steps[live]
        sample = sample[np.all((sample >= 0) & (sample < SAMPLED_LIMIT), axis=1)]
        base = sample >> 15
        for dz in (0, 1):
            for dy in (0, 1):
                for dx in (0, 1):
                    cx = (base[:, 0] + dx) >> 2
                    cy = (base[:, 1] + dy) >> 2
                    cz = (base[:, 2] + dz) >> 2
                    if occupancy[cz, cy, cx].any():
                        return False, checked
        checked += len(sample)
    return True, checked


def random_occupancies(rng):
    volumes = [("empty", np.zeros((CELLS,) * 3, dtype=bool))]
    for index in range(3):
        single = np.zeros((CELLS,) * 3, dtype=bool)
        single[tuple(rng.integers(0, CELLS, size=3))] = True
        volumes.append((f"single cell {index + 1}", single))
    corners = np.zeros((CELLS,) * 3, dtype=bool)
    corners[0, 0, 0] = corners[31, 31, 31] = corners[0, 31, 15] = True
    volumes.append(("corners", corners))
    for density in (0.0005, 0.003, 0.02, 0.1):
        volumes.append((f"density {density}", rng.random((CELLS,) * 3) < density))
    grid = np.indices((CELLS,) * 3)
    blobs = np.zeros((CELLS,) * 3, dtype=bool)
    for _ in range(4):
        centre = rng.uniform(0, CELLS, size=3)
        size = rng.uniform(1.0, 4.0)
        blobs |= sum((grid[axis] - centre[axis]) ** 2 for axis in range(3)) < size * size
    volumes.append(("blobs", blobs))
    return volumes


def random_volume_render(rng, occupancy, config):
    # Fill occupied cells with random tissue, zero elsewhere
    voxels = rng.integers(0, 256, size=(VOXELS,) * 3, dtype=np.int64)
    mask = np.repeat(np.repeat(np.repeat(occupancy, 4, axis=0), 4, axis=1), 4, axis=2)
    voxels = np.where(mask, voxels, rng.integers(0, config.ramp_low + 1, size=voxels.shape)).astype(np.uint8)
    true_occupancy = occupancy_from_volume(voxels, config.ramp_low)
    packets = []
    occupied = np.argwhere(occupancy)
    for address in range(24):
        through = None
        if len(occupied) and address % 2:
            cz, cy, cx = occupied[rng.integers(0, len(occupied))]
            through = np.array([cx, cy, cz]) * 4.0 + rng.uniform(-6.0, 6.0, size=3)
            through = np.clip(through, 3.0, 122.0)
        packets.append(random_packet(rng, address, lane_mask=int(rng.integers(1, 16)), through=through,
                                     steps_before=config.step_limit // 2))
    plain = render(voxels, true_occupancy, config, packets)
    skipping = render_skipping(voxels, true_occupancy, config, packets)
    return plain.pixels == skipping.pixels, sum(plain.samples), sum(skipping.samples)


# Self-checks

def run_checks(case_folder):
    passed = 0
    failed = 0
    started = time.time()

    def report(name, ok):
        nonlocal passed, failed
        if ok:
            passed += 1
        else:
            failed += 1
        print(f"{'PASS' if ok else 'FAIL'}  {name}", flush=True)

    # Prove the radius table by enumeration
    print("radius table", flush=True)
    try:
        table = radius_table()
        report("radius table is a lower bound and largest over [-31,31]^3", True)
    except AssertionError as error:
        report(f"radius table: {error}", False)
        print(f"{passed} passed, {failed} failed")
        return 1
    print(f"      thresholds {radius_thresholds(table)}", flush=True)

    # Check the bank map, packing and beats
    print("formats", flush=True)
    places = {distance_location(cx, cy, cz) for cz in range(CELLS) for cy in range(CELLS) for cx in range(CELLS)}
    report("distance bank map is one to one", len(places) == CELLS ** 3)
    planes_ok = True
    for cz in range(CELLS - 1):
        for cy in range(CELLS - 1):
            for cx in range(CELLS - 1):
                for block in (((0, 0, 0), (1, 0, 0), (0, 1, 0), (1, 1, 0)),
                              ((0, 0, 0), (1, 0, 0), (0, 0, 1), (1, 0, 1)),
                              ((0, 0, 0), (0, 1, 0), (0, 0, 1), (0, 1, 1))):
                    banks = {distance_location(cx + dx, cy + dy, cz + dz)[0] for dx, dy, dz in block}
                    planes_ok &= len(banks) == 4
    report("every 2x2 block of cells in an axis plane uses four banks", planes_ok)
    rng = np.random.default_rng(7)
    round_trip = True
    for address in range(50):
        packet = random_packet(rng, address, lane_mask=int(rng.integers(0, 16)))
        round_trip &= unpack_packet(pack_packet(packet)) == packet
    report("ray packet packing round trip", round_trip)
    occupancy = rng.random((CELLS,) * 3) < 0.3
    beats = occupancy_beats(occupancy)
    cell_bit = (beats[8 * 5 + 13 // 4] >> (9 + 32 * (13 % 4))) & 1
    report("occupancy beats round trip and cell placement",
           np.array_equal(occupancy_from_beats(beats), occupancy) and cell_bit == occupancy[5, 13, 9])
    voxels = rng.integers(0, 256, size=(VOXELS,) * 3, dtype=np.uint8)
    copy = np.zeros_like(voxels)
    brick = brick_index(3, 9, 14)
    beats = brick_beats(voxels, brick)
    store_brick(copy, brick, beats)
    byte = (beats[4 * 5 + 3] >> (8 * 13)) & 0xff
    report("brick beats round trip and byte placement",
           np.array_equal(copy[112:120, 72:80, 24:32], voxels[112:120, 72:80, 24:32])
           and byte == voxels[8 * 14 + 5, 8 * 9 + 2 * 3 + 1, 8 * 3 + 5])
    report("ring bytes round trip", Config.from_ring_bytes(Config(1, 2, 0x123, 0x234, 5, 0x678).ring_bytes())
           == Config(1, 2, 0x123, 0x234, 5, 0x678))

    # Check the radius against exact distances on random volumes
    print("radius against exact distances", flush=True)
    for name, occupancy in random_occupancies(rng):
        distance = chamfer_distance(occupancy)
        radius = np.array(table, dtype=np.int32)[distance]
        report(f"{name}: sweeps equal the brute-force chamfer distance", check_chamfer_exact(occupancy, distance))
        ok, pairs = check_radius_pairs(occupancy, radius)
        report(f"{name}: G(D) >= 4r and exact distance >= 4r - 1 over {pairs} cell pairs", ok)
        ok, samples = check_skipped_samples(rng, occupancy, radius)
        report(f"{name}: no skipped sample reads an occupied cell ({samples} samples)", ok)

    # Compare plain and skipping images on random volumes
    print("random renders", flush=True)
    for index, (name, occupancy) in enumerate(random_occupancies(np.random.default_rng(11))[5:]):
        config = Config(ramp_low=int(rng.integers(10, 80)), ramp_gain=int(rng.integers(1, 200)),
                        ramp_max=int(rng.integers(64, 1024)), threshold=int(rng.integers(1, 1024)),
                        step_limit=int(rng.integers(16, 200)))
        ok, plain_samples, issued = random_volume_render(rng, occupancy, config)
        report(f"{name}: skipping image equals plain image "
               f"({plain_samples} samples plain, {issued} issued skipping)", ok)

    # Check every case folder
    folders = sorted(path for path in case_folder.iterdir() if path.is_dir()) if case_folder.exists() else []
    report(f"case folders found ({len(folders)})", len(folders) > 0)
    for folder in folders:
        print(f"case {folder.name}", flush=True)
        try:
            check_case(folder, table, report)
        except (AssertionError, OSError, ValueError) as error:
            report(f"{folder.name}: {error}", False)

    print(f"{passed} passed, {failed} failed in {time.time() - started:.0f} s")
    return 0 if failed == 0 else 1


def main():
    parser = argparse.ArgumentParser(description="Samoa-RCE reference model")
    parser.add_argument("--radius", action="store_true", help="print the radius thresholds")
    parser.add_argument("--check", action="store_true", help="run the self-checks")
    parser.add_argument("--cases", type=Path, default=CASES, help="case folder to check")
    arguments = parser.parse_args()
    if arguments.radius:
        table = radius_table()
        for radius, threshold in enumerate(radius_thresholds(table), start=1):
            print(f"r >= {radius:2d} from d = {threshold}")
    if arguments.check:
        return run_checks(arguments.cases)
    if not arguments.radius:
        parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
