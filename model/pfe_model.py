# Tarboro-PFE reference model

import math
from dataclasses import dataclass, field

MASK16 = 0xFFFF
MASK32 = 0xFFFFFFFF
XY_MAX = 0xFFFFF
CLUSTERS = 4
SLOTS = 256
BEAMS = 64
PACKET_WORDS = 66
MAP_BEATS = 512
MAX_ENTERED = 120

SEED_CONSTANTS = (0x00000000, 0x9E3779B9, 0x3C6EF372, 0xDAA66D2B, 0x78DDE6E4)
ZERO_SEED = 0x6C078965

# register offsets
ID = 0x000
CAPS = 0x004
CONTROL = 0x008
COMMAND = 0x00C
STATUS = 0x010
IRQ_STATUS = 0x014
IRQ_ENABLE = 0x018
MAP_BASE = 0x01C
LOG2_N = 0x020
SEED = 0x024
SIGMA_XY = 0x028
SIGMA_H = 0x02C
INIT_X = 0x030
INIT_Y = 0x034
INIT_H = 0x038
INIT_SIGMA_XY = 0x03C
INIT_SIGMA_H = 0x040
SHIFT_X = 0x044
SHIFT_Y = 0x048
INV_VAR = 0x04C
COST_CLAMP = 0x050
DIR_INDEX = 0x054
DIR_LO = 0x058
DIR_HI = 0x05C
UPDATE_COUNT = 0x060
SCORE_CYCLES = 0x064
STAT_SELECT = 0x068
STAT_DATA = 0x06C

# range-noise revision
FACTORS = tuple(0x080 + 4 * k for k in range(16))
RANGE_CONTROL = 0x0C0
SHORT_MARGIN = 0x0C4
SHORT_SUM = 0x0C8
SHORT_MAX = 0x0CC

ID_VALUE = 0x50460001

# writable registers and their field masks
WRITE_MASKS = {
    CONTROL: 0x1,
    IRQ_ENABLE: 0x1F,
    MAP_BASE: 0xFFFFFF00,
    LOG2_N: 0xF,
    SEED: MASK32,
    SIGMA_XY: MASK16,
    SIGMA_H: MASK16,
    INIT_X: XY_MAX,
    INIT_Y: XY_MAX,
    INIT_H: MASK16,
    INIT_SIGMA_XY: MASK16,
    INIT_SIGMA_H: MASK16,
    SHIFT_X: MASK16,
    SHIFT_Y: MASK16,
    INV_VAR: MASK16,
    COST_CLAMP: MASK16,
    DIR_INDEX: 0xFF,
    DIR_LO: MASK32,
    DIR_HI: MASK32,
    STAT_SELECT: 0x3F,
}

RESET_VALUES = {
    CONTROL: 0,
    IRQ_ENABLE: 0,
    MAP_BASE: 0,
    LOG2_N: 8,
    SEED: 1,
    SIGMA_XY: 0,
    SIGMA_H: 0,
    INIT_X: 0,
    INIT_Y: 0,
    INIT_H: 0,
    INIT_SIGMA_XY: 0,
    INIT_SIGMA_H: 0,
    SHIFT_X: 0,
    SHIFT_Y: 0,
    INV_VAR: 0x0100,
    COST_CLAMP: 0x00FF,
    DIR_INDEX: 0,
    DIR_LO: 0,
    DIR_HI: 0,
    STAT_SELECT: 0,
}

RANGE_WRITE_MASKS = {RANGE_CONTROL: 0x1, SHORT_MARGIN: MASK16}
RANGE_WRITE_MASKS.update({address: MASK16 for address in FACTORS})

RANGE_RESET_VALUES = {RANGE_CONTROL: 0, SHORT_MARGIN: 0xFFFF}
RANGE_RESET_VALUES.update({address: 0x0100 for address in FACTORS})

IRQ_UPDATE = 1 << 0
IRQ_MAP = 1 << 1
IRQ_MAP_ERROR = 1 << 2
IRQ_PACKET_ERROR = 1 << 3
IRQ_COMMAND = 1 << 4

CMD_LOAD_MAP = 1
CMD_INIT = 2
CMD_SHIFT = 3


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def clamp(value, low, high):
    return max(low, min(high, value))


# Noise generator

def xorshift(state):
    state ^= (state << 13) & MASK32
    state ^= state >> 17
    state ^= (state << 5) & MASK32
    return state


class Generator:
    def __init__(self, state=ZERO_SEED):
        self.state = state

    def seed(self, seed, index):
        value = (seed ^ SEED_CONSTANTS[index]) & MASK32
        self.state = value if value else ZERO_SEED

    def draw(self):
        self.state = xorshift(self.state)
        return self.state

    def sample(self, sigma):
        d = self.draw()
        g = (d & 0xFF) + ((d >> 8) & 0xFF) + ((d >> 16) & 0xFF) + (d >> 24) - 510
        return (g * sigma) >> 8


# Direction table

def direction_entry(index):
    angle = (index + 0.5) * 2.0 * math.pi / 256.0
    cosine = round(16384.0 * math.cos(angle))
    sine = round(16384.0 * math.sin(angle))
    step_x = min(round(256.0 / abs(math.cos(angle))), MASK16)
    step_y = min(round(256.0 / abs(math.sin(angle))), MASK16)
    return cosine, sine, step_x, step_y


DIRECTION_TABLE = [direction_entry(index) for index in range(256)]


def pack_direction(entry):
    cosine, sine, step_x, step_y = entry
    return (cosine & MASK16) | (sine & MASK16) << 16 | step_x << 32 | step_y << 48


def unpack_direction(word):
    return (signed(word, 16), signed(word >> 16, 16),
            (word >> 32) & MASK16, (word >> 48) & MASK16)


DIRECTION_WORDS = [pack_direction(entry) for entry in DIRECTION_TABLE]

EXP_TABLE = [round(65535 * 2.0 ** (-k / 16)) for k in range(16)]
ATAN_TABLE = [round(65536 * math.atan(2.0 ** -i) / (2 * math.pi)) for i in range(16)]


# Particle word

def pack_particle(x, y, heading):
    return (x & XY_MAX) | (y & XY_MAX) << 20 | (heading & MASK16) << 40


def unpack_particle(word):
    return word & XY_MAX, (word >> 20) & XY_MAX, (word >> 40) & MASK16


def with_count(word, count):
    return (word & ((1 << 56) - 1)) | (count & 0xFF) << 56


def pack_pose(x, y, heading, count):
    return pack_particle(x, y, heading) | (count & 0xFF) << 56


# Occupancy window

class OccupancyMap:
    def __init__(self):
        self.tiles = [0] * 1024

    def occupied(self, x, y):
        return (self.tiles[32 * (y >> 3) + (x >> 3)] >> (8 * (y & 7) + (x & 7))) & 1

    def set(self, x, y, value=1):
        if not (0 <= x < 256 and 0 <= y < 256):
            return
        tile = 32 * (y >> 3) + (x >> 3)
        bit = 1 << (8 * (y & 7) + (x & 7))
        if value:
            self.tiles[tile] |= bit
        else:
            self.tiles[tile] &= ~bit

    def fill(self, x0, y0, x1, y1, value=1):
        for y in range(max(y0, 0), min(y1, 255) + 1):
            for x in range(max(x0, 0), min(x1, 255) + 1):
                self.set(x, y, value)

    def beats(self):
        return [self.tiles[2 * b] | self.tiles[2 * b + 1] << 64 for b in range(MAP_BEATS)]

    def load_beat(self, index, data):
        self.tiles[2 * index] = data & ((1 << 64) - 1)
        self.tiles[2 * index + 1] = data >> 64


# Ray march

@dataclass
class Ray:
    hit: bool
    distance: int
    entered: int
    cell: tuple


def march(grid, x, y, entry):
    cosine, sine, step_x, step_y = entry
    cx, cy = x >> 12, y >> 12
    fx, fy = (x & 0xFFF) >> 4, (y & 0xFFF) >> 4
    t_x = ((fx if cosine < 0 else 256 - fx) * step_x) >> 8
    t_y = ((fy if sine < 0 else 256 - fy) * step_y) >> 8
    move_x = -1 if cosine < 0 else 1
    move_y = -1 if sine < 0 else 1
    distance = 0
    entered = 0

    while True:
        # stop on a hit or after 120 cells
        if grid.occupied(cx, cy):
            return Ray(True, min(distance, MASK16), entered, (cx, cy))
        if entered == MAX_ENTERED:
            return Ray(False, min(t_x, t_y, MASK16), entered, (cx, cy))

        # cross the nearer boundary
        if t_x <= t_y:
            distance = t_x
            cx += move_x
            t_x += step_x
        else:
            distance = t_y
            cy += move_y
            t_y += step_y
        entered += 1

        # stop outside the window
        if not (0 <= cx <= 255 and 0 <= cy <= 255):
            return Ray(False, min(distance, MASK16), entered, (cx, cy))


def beam_error(ray, beam_range):
    if ray.hit or beam_range < ray.distance:
        return beam_range - ray.distance
    return 0


def beam_cost(ray, beam_range, inv_var, cost_clamp):
    q = min(abs(beam_error(ray, beam_range)), MASK16) >> 4
    return min((q * q * inv_var) >> 16, cost_clamp)


# A reading short of the ray by more than the margin costs as if it were
# exactly the margin short, and is counted.
def short_beyond(ray, beam_range, margin):
    return ray.distance - beam_range > margin


def range_noise_cost(ray, beam_range, factor, margin, cost_clamp):
    if short_beyond(ray, beam_range, margin):
        magnitude = margin
    else:
        magnitude = min(abs(beam_error(ray, beam_range)), MASK16)
    q = magnitude >> 4
    return min((q * q * factor) >> 16, cost_clamp)


def ray_entry(heading, bearing):
    return ((heading + 16 * bearing) & MASK16) >> 8


# Pose heading

def cordic_atan2(sum_sin, sum_cos):
    # scale both sums into 23 bits
    shift = 0
    while not all(-(1 << 22) <= value >> shift < (1 << 22) for value in (sum_cos, sum_sin)):
        shift += 1
    x = sum_cos >> shift
    y = sum_sin >> shift

    # fold the left half plane onto the right
    if x < 0:
        x, y, z = -x, -y, 32768
    else:
        z = 0

    # rotate towards the x axis
    for i in range(16):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + ATAN_TABLE[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - ATAN_TABLE[i]
    return z & MASK16


# Normalization and resampling

def linear_weight(difference):
    shift = difference >> 4
    return EXP_TABLE[difference & 15] >> shift if shift < 16 else 0


def resample_sources(prefix, total, r, log2_total):
    step = total >> log2_total
    offset = (r * step) >> 16
    sources = []
    g = 0
    for k in range(1 << log2_total):
        point = offset + k * step
        while prefix[g] <= point:
            g += 1
        sources.append(g)
    return sources


# Engine

@dataclass
class UpdateRecord:
    count: int
    odometry: tuple
    particles: list = field(default_factory=list)
    cost_sums: list = field(default_factory=list)
    short_counts: list = field(default_factory=list)
    log_weights: list = field(default_factory=list)
    rays: list = field(default_factory=list)
    weights: list = field(default_factory=list)
    maximum: int = 0
    total: int = 0
    sums: tuple = (0, 0, 0, 0)
    pose: tuple = (0, 0, 0)
    random: int = 0
    sources: list = field(default_factory=list)
    beat: int = 0


class Engine:
    def __init__(self, memory=None, marchers=4, revision=0):
        self.memory = memory
        self.revision = revision
        self.caps = marchers | revision << 4 | CLUSTERS << 8
        self.write_masks = dict(WRITE_MASKS)
        self.registers = dict(RESET_VALUES)
        if revision:
            self.write_masks.update(RANGE_WRITE_MASKS)
            self.registers.update(RANGE_RESET_VALUES)
        self.short_sum = 0
        self.short_max = 0
        self.direction = [0] * 256
        self.grid = OccupancyMap()
        self.banks = [[[0] * SLOTS for _ in range(2)] for _ in range(CLUSTERS)]
        self.current = [0] * CLUSTERS
        self.generators = [Generator() for _ in range(CLUSTERS + 1)]
        self.irq_status = 0
        self.update_count = 0
        self.initialized = False
        self.map_valid = False
        self.keep_rays = False

    @property
    def active(self):
        return 1 << self.registers[LOG2_N]

    @property
    def range_noise(self):
        return self.revision == 1 and self.registers[RANGE_CONTROL] == 1

    # APB access
    def write(self, address, data):
        data &= MASK32
        if address == COMMAND:
            if data not in (CMD_LOAD_MAP, CMD_INIT, CMD_SHIFT):
                return False
            self.command(data)
            return True
        if address == IRQ_STATUS:
            self.irq_status &= ~data & 0x1F
            return True
        if address not in self.write_masks:
            return False

        value = data & self.write_masks[address]
        if address == LOG2_N and value > 8:
            return False
        self.registers[address] = value

        if address == DIR_HI:
            index = self.registers[DIR_INDEX]
            self.direction[index] = self.registers[DIR_LO] | value << 32
            self.registers[DIR_INDEX] = (index + 1) & 0xFF
        return True

    def read(self, address):
        if address == ID:
            return ID_VALUE
        if address == CAPS:
            return self.caps
        if address == STATUS:
            return int(self.initialized) << 1 | int(self.map_valid) << 2
        if address == IRQ_STATUS:
            return self.irq_status
        if address == UPDATE_COUNT:
            return self.update_count
        if self.revision and address == SHORT_SUM:
            return self.short_sum
        if self.revision and address == SHORT_MAX:
            return self.short_max
        if address in self.write_masks:
            return self.registers[address]
        return None

    # Commands
    def command(self, code):
        if code == CMD_LOAD_MAP:
            self.load_map()
        elif code == CMD_INIT:
            self.init()
            self.irq_status |= IRQ_COMMAND
        elif code == CMD_SHIFT:
            self.shift()
            self.irq_status |= IRQ_COMMAND

    def load_map(self):
        base = self.registers[MAP_BASE]
        for beat in range(MAP_BEATS):
            self.grid.load_beat(beat, self.memory(base + 16 * beat))
        self.map_valid = True
        self.irq_status |= IRQ_MAP

    def particles(self, cluster):
        return self.banks[cluster][self.current[cluster]]

    def write_other(self, cluster, slot, word):
        self.banks[cluster][1 - self.current[cluster]][slot] = word

    def swap(self):
        self.current = [1 - bank for bank in self.current]

    def init(self):
        seed = self.registers[SEED]
        for index, generator in enumerate(self.generators):
            generator.seed(seed, index)

        sigma_xy = self.registers[INIT_SIGMA_XY]
        sigma_h = self.registers[INIT_SIGMA_H]
        for cluster in range(CLUSTERS):
            generator = self.generators[cluster]
            for slot in range(self.active):
                x = clamp(self.registers[INIT_X] + generator.sample(sigma_xy), 0, XY_MAX)
                y = clamp(self.registers[INIT_Y] + generator.sample(sigma_xy), 0, XY_MAX)
                h = (self.registers[INIT_H] + generator.sample(sigma_h)) & MASK16
                self.write_other(cluster, slot, pack_particle(x, y, h))
        self.swap()
        self.initialized = True

    def shift(self):
        offset_x = 4096 * signed(self.registers[SHIFT_X], 16)
        offset_y = 4096 * signed(self.registers[SHIFT_Y], 16)
        for cluster in range(CLUSTERS):
            for slot in range(self.active):
                x, y, h = unpack_particle(self.particles(cluster)[slot])
                x = clamp(x + offset_x, 0, XY_MAX)
                y = clamp(y + offset_y, 0, XY_MAX)
                self.write_other(cluster, slot, pack_particle(x, y, h))
        self.swap()

    def motion(self, dx, dy, dh):
        sigma_xy = self.registers[SIGMA_XY]
        sigma_h = self.registers[SIGMA_H]
        for cluster in range(CLUSTERS):
            generator = self.generators[cluster]
            for slot in range(self.active):
                x, y, h = unpack_particle(self.particles(cluster)[slot])
                c, s, _, _ = unpack_direction(self.direction[h >> 8])
                gx = (dx * c - dy * s) >> 10
                gy = (dx * s + dy * c) >> 10
                x = clamp(x + gx + generator.sample(sigma_xy), 0, XY_MAX)
                y = clamp(y + gy + generator.sample(sigma_xy), 0, XY_MAX)
                h = (h + dh + generator.sample(sigma_h)) & MASK16
                self.write_other(cluster, slot, pack_particle(x, y, h))
        self.swap()

    # Each beam is (range, bearing) or (range, bearing, factor select)
    def score(self, word, beams):
        x, y, h = unpack_particle(word)
        inv_var = self.registers[INV_VAR]
        cost_clamp = self.registers[COST_CLAMP]
        margin = self.registers.get(SHORT_MARGIN)
        total = 0
        shorts = 0
        rays = []
        for beam in beams:
            beam_range, bearing = beam[0], beam[1]
            entry = unpack_direction(self.direction[ray_entry(h, bearing)])
            ray = march(self.grid, x, y, entry)
            if self.range_noise:
                select = beam[2] if len(beam) > 2 else 0
                factor = self.registers[FACTORS[select]]
                total += range_noise_cost(ray, beam_range, factor, margin, cost_clamp)
                shorts += short_beyond(ray, beam_range, margin)
            else:
                total += beam_cost(ray, beam_range, inv_var, cost_clamp)
            rays.append(ray)
        return total, MASK16 - min(total, MASK16), rays, shorts

    def update(self, words):
        if len(words) != PACKET_WORDS or not self.initialized:
            self.irq_status |= IRQ_PACKET_ERROR
            return None

        dx = signed(words[0], 16)
        dy = signed(words[0] >> 16, 16)
        dh = signed(words[1], 16)
        beams = [(word & MASK16, (word >> 16) & 0xFFF, word >> 28 & 0xF) for word in words[2:]]
        record = UpdateRecord(self.update_count + 1, (dx, dy, dh))

        # move
        self.motion(dx, dy, dh)
        n = self.active
        for cluster in range(CLUSTERS):
            record.particles.extend(self.particles(cluster)[:n])

        # score
        for word in record.particles:
            total, log_weight, rays, shorts = self.score(word, beams)
            record.cost_sums.append(total)
            record.log_weights.append(log_weight)
            record.short_counts.append(shorts)
            if self.keep_rays:
                record.rays.append(rays)

        # write each count into its particle word in the current bank
        if self.range_noise:
            for g, shorts in enumerate(record.short_counts):
                record.particles[g] = with_count(record.particles[g], shorts)
                self.particles(g // n)[g % n] = record.particles[g]

        # normalize
        record.maximum = max(record.log_weights)
        record.weights = [linear_weight(record.maximum - lw) for lw in record.log_weights]
        prefix = []
        running = 0
        for weight in record.weights:
            running += weight
            prefix.append(running)
        record.total = running

        # weighted sums and pose
        sum_x = sum_y = sum_cos = sum_sin = 0
        for word, weight in zip(record.particles, record.weights):
            x, y, h = unpack_particle(word)
            cosine, sine, _, _ = DIRECTION_TABLE[h >> 8]
            sum_x += weight * x
            sum_y += weight * y
            sum_cos += weight * cosine
            sum_sin += weight * sine
        record.sums = (sum_x, sum_y, sum_cos, sum_sin)
        record.pose = (sum_x // record.total, sum_y // record.total,
                       cordic_atan2(sum_sin, sum_cos))

        # resample
        record.random = self.generators[CLUSTERS].draw() & MASK16
        log2_total = self.registers[LOG2_N] + 2
        record.sources = resample_sources(prefix, record.total, record.random, log2_total)
        for k, g in enumerate(record.sources):
            self.write_other(k // n, k % n, record.particles[g])
        self.swap()

        self.update_count = (self.update_count + 1) & MASK32
        record.beat = pack_pose(*record.pose, self.update_count)
        counts = [word >> 56 for word in record.particles]
        self.short_sum = sum(counts)
        self.short_max = max(counts)
        self.irq_status |= IRQ_UPDATE
        return record
