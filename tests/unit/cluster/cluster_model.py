#!/usr/bin/env python3
"""Cluster reference model."""

import argparse
import math
import os
import random
import sys

MASK32 = 0xFFFFFFFF
COUNT_MASK = 0xFF << 56

# Margin a particle at 130 cycles a beam, by marcher count
PARTICLE_MARGINS = {3: 21.3, 4: 20.0, 5: 14.4, 6: 10.6}


def round_half_away(value):
    return int(math.floor(abs(value) + 0.5)) * (1 if value >= 0 else -1)


def direction_table():
    table = []
    for entry in range(256):
        angle = math.radians((entry + 0.5) * 360.0 / 256.0)
        cosine = round_half_away(16384 * math.cos(angle))
        sine = round_half_away(16384 * math.sin(angle))
        step_x = min(round_half_away(256 / abs(math.cos(angle))), 65535)
        step_y = min(round_half_away(256 / abs(math.sin(angle))), 65535)
        table.append((cosine, sine, step_x, step_y))
    return table


def pack_direction(cosine, sine, step_x, step_y):
    return (cosine & 0xFFFF) | (sine & 0xFFFF) << 16 | step_x << 32 | step_y << 48


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def clamp20(value):
    return max(0, min(value, 0xFFFFF))


class Cluster:
    def __init__(self, table, tiles, beams, revision=0):
        self.table = table
        self.tiles = tiles
        self.beams = beams
        self.revision = revision
        self.registers = {0x00: 8, 0x01: 0x6C078965, 0x0D: 0x0100, 0x0E: 0x00FF, 0x30: 0, 0x31: 0xFFFF}
        self.factors = [0x0100] * 16
        self.banks = [[None] * 256, [None] * 256]
        self.current = 0
        self.state = 0x6C078965

    def register(self, address):
        return self.registers.get(address, 0)

    def count(self):
        return 1 << min(self.register(0x00) & 0xF, 8)

    def draw(self):
        value = self.state
        value ^= (value << 13) & MASK32
        value ^= value >> 17
        value ^= (value << 5) & MASK32
        self.state = value
        return value

    def noise(self, sigma):
        value = self.draw()
        total = sum((value >> shift) & 0xFF for shift in (0, 8, 16, 24)) - 510
        return (total * sigma) >> 8

    def occupied(self, cell_x, cell_y):
        tile = self.tiles[32 * (cell_y >> 3) + (cell_x >> 3)]
        return (tile >> (8 * (cell_y & 7) + (cell_x & 7))) & 1

    def motion(self, mode):
        source = self.banks[self.current]
        target = self.banks[1 - self.current]
        dx = signed16(self.register(0x0B))
        dy = signed16(self.register(0x0B) >> 16)
        dh = self.register(0x0C) & 0xFFFF
        for slot in range(self.count()):
            if mode == 1:
                x = clamp20(self.register(0x04) + self.noise(self.register(0x07) & 0xFFFF))
                y = clamp20(self.register(0x05) + self.noise(self.register(0x07) & 0xFFFF))
                h = (self.register(0x06) + self.noise(self.register(0x08) & 0xFFFF)) & 0xFFFF
            else:
                word = source[slot]
                x, y, h = word & 0xFFFFF, (word >> 20) & 0xFFFFF, (word >> 40) & 0xFFFF
                if mode == 2:
                    cosine, sine = self.table[h >> 8][:2]
                    gx = (dx * cosine - dy * sine) >> 10
                    gy = (dx * sine + dy * cosine) >> 10
                    nx = self.noise(self.register(0x02) & 0xFFFF)
                    ny = self.noise(self.register(0x02) & 0xFFFF)
                    nh = self.noise(self.register(0x03) & 0xFFFF)
                    x = clamp20(x + gx + nx)
                    y = clamp20(y + gy + ny)
                    h = (h + dh + nh) & 0xFFFF
                else:
                    x = clamp20(x + 4096 * signed16(self.register(0x09)))
                    y = clamp20(y + 4096 * signed16(self.register(0x0A)))
            target[slot] = x | y << 20 | h << 40
        self.current = 1 - self.current

    def march(self, x, y, entry):
        cosine, sine, step_x, step_y = self.table[entry]
        cell_x, cell_y = x >> 12, y >> 12
        fraction_x, fraction_y = (x & 4095) >> 4, (y & 4095) >> 4
        cross_x = ((fraction_x if cosine < 0 else 256 - fraction_x) * step_x) >> 8
        cross_y = ((fraction_y if sine < 0 else 256 - fraction_y) * step_y) >> 8
        distance = 0
        entered = 0
        while True:
            if self.occupied(cell_x, cell_y):
                return True, min(distance, 65535), entered
            if entered == 120:
                return False, min(cross_x, cross_y, 65535), entered
            if cross_x <= cross_y:
                distance = cross_x
                cell_x += -1 if cosine < 0 else 1
                cross_x += step_x
            else:
                distance = cross_y
                cell_y += -1 if sine < 0 else 1
                cross_y += step_y
            if not (0 <= cell_x <= 255 and 0 <= cell_y <= 255):
                return False, min(distance, 65535), entered
            entered += 1

    def enabled(self):
        return self.revision == 1 and self.register(0x30) & 1 == 1

    def score(self):
        inverse_variance = self.register(0x0D) & 0xFFFF
        cost_clamp = self.register(0x0E) & 0xFFFF
        margin = self.register(0x31) & 0xFFFF
        weights = []
        for slot in range(self.count()):
            word = self.banks[self.current][slot]
            x, y, h = word & 0xFFFFF, (word >> 20) & 0xFFFFF, (word >> 40) & 0xFFFF
            total = 0
            short = 0
            for beam in self.beams:
                beam_range, bearing = beam & 0xFFFF, (beam >> 16) & 0xFFF
                entry = ((h + 16 * bearing) & 0xFFFF) >> 8
                hit, end, _ = self.march(x, y, entry)
                error = beam_range - end
                if not hit and beam_range >= end:
                    error = 0
                magnitude = min(abs(error), 65535)
                scale = inverse_variance
                if self.enabled():
                    scale = self.factors[beam >> 28]
                    if end - beam_range > margin:
                        magnitude = margin
                        short += 1
                quantized = magnitude >> 4
                total += min((quantized * quantized * scale) >> 16, cost_clamp)
            weights.append((slot, 65535 - min(total, 65535)))

            # Count write of the revision
            if self.enabled():
                self.banks[self.current][slot] = (word & ~COUNT_MASK) | short << 56
        return weights

    def run(self, script):
        log = []
        for operation, first, second in script:
            if operation == "cfg":
                self.registers[first] = second
            elif operation == "factor":
                self.factors[first] = second & 0xFFFF
            elif operation == "command":
                if first in (1, 2, 3):
                    if first == 1:
                        self.state = self.register(0x01)
                    self.motion(first)
                elif first == 4:
                    log += ["lw %d %04x" % pair for pair in self.score()]
                elif first == 5:
                    self.current = 1 - self.current
                log.append("done %d" % first)
            elif operation == "read":
                for slot in range(first):
                    word = self.banks[self.current][slot]
                    log.append("xrd %d %s" % (slot, "x" if word is None else "%016x" % word))
            elif operation == "write":
                self.banks[1 - self.current][first] = second
            elif operation == "stat":
                log.append("stat %d" % first)
        return log


def make_map(kind, rng):
    tiles = [0] * 1024
    if kind == "empty":
        return tiles
    for _ in range(900):
        cell_x, cell_y = rng.randrange(256), rng.randrange(256)
        tiles[32 * (cell_y >> 3) + (cell_x >> 3)] |= 1 << (8 * (cell_y & 7) + (cell_x & 7))
    for wall in range(6):
        start_x, start_y = rng.randrange(256), rng.randrange(256)
        for index in range(rng.randrange(20, 90)):
            cell_x = start_x + (index if wall % 2 else 0)
            cell_y = start_y + (0 if wall % 2 else index)
            if cell_x < 256 and cell_y < 256:
                tiles[32 * (cell_y >> 3) + (cell_x >> 3)] |= 1 << (8 * (cell_y & 7) + (cell_x & 7))
    return tiles


def make_case(name, rng, revision):
    table = direction_table()
    script = [("direction", 0, 0), ("map", 0, 0), ("beams", 0, 0)]
    beams = []
    for index in range(64):
        beam_range = rng.choice([rng.randrange(0, 150 * 256), rng.randrange(0, 65536), 0, 65535])
        beams.append((index * 64 + rng.randrange(64)) << 16 | beam_range | rng.randrange(16) << 28)

    def settings(values):
        script.extend(("cfg", address, value) for address, value in values)

    def factors():
        values = rng.sample(range(0x0020, 0x1C00), 16)
        script.extend(("factor", index, value) for index, value in enumerate(values))

    if name == "throughput":
        tiles = make_map("empty", rng)
        settings([(0x00, 4), (0x01, 0x12345678), (0x04, 128 << 12), (0x05, 128 << 12),
                  (0x06, 0x1234), (0x07, 0x0400), (0x08, 0x4000)])
        script += [("command", 1, 0), ("command", 4, 0)]
        script += [("stat", counter, 0) for counter in range(5)]
        if revision == 1:
            factors()
            settings([(0x31, 0x0800), (0x30, 1)])
            script += [("command", 4, 0)]
            script += [("stat", counter, 0) for counter in range(5)]
    elif name == "counts":
        tiles = make_map("random", rng)
        settings([(0x00, 4), (0x01, 0x5EED0042), (0x04, 70 << 12 | 0x1A0), (0x05, 150 << 12 | 0x8C0),
                  (0x06, 0x2000), (0x07, 0x4000), (0x08, 0xFFFF), (0x02, 0x0100), (0x03, 0x0400),
                  (0x0B, (0x0040 << 16) | 0x0180), (0x0C, 0x0200), (0x09, 0x0003), (0x0A, 0xFFFE)])
        factors()

        # Counts of an enabled score, then kept by a score with the revision off
        # The margin changes with the enable, so a count written by the second
        # score would differ from the first.
        settings([(0x31, 0x0300), (0x30, 1)])
        script += [("command", 1, 0), ("read", 16, 0), ("command", 4, 0), ("read", 16, 0), ("stat", 3, 0)]
        settings([(0x31, 0x0000), (0x30, 0)])
        script += [("command", 4, 0), ("read", 16, 0)]

        # Motion, Shift and Init each clear the counts with the revision off
        for command in (2, 3, 1):
            settings([(0x31, 0x0300), (0x30, 1)])
            script += [("command", 4, 0), ("read", 16, 0)]
            settings([(0x30, 0)])
            script += [("command", command, 0), ("read", 16, 0)]

        # And with the revision on
        settings([(0x30, 1)])
        for command in (2, 3, 1):
            script += [("command", 4, 0), ("read", 16, 0), ("command", command, 0), ("read", 16, 0)]

        # Whole words through the exchange keep their counts
        settings([(0x31, 0x0000)])
        script += [("command", 4, 0), ("read", 16, 0)]
        script += [("write", 0, 0x2A_8000_0A0_00_0B000), ("write", 1, 0x40_3456_789_AB_CDEF0),
                   ("write", 2, 0x01_0123_456_78_9ABCD)]
        script += [("command", 5, 0), ("read", 4, 0)]
        settings([(0x30, 0)])
        script += [("command", 4, 0), ("read", 16, 0)]
        settings([(0x31, 0xFFFF), (0x30, 1)])
        script += [("command", 4, 0), ("read", 16, 0)]
    elif name == "full":
        tiles = make_map("random", rng)
        settings([(0x00, 8), (0x01, 0xCAFEF00D), (0x04, 120 << 12), (0x05, 90 << 12),
                  (0x06, 0x8000), (0x07, 0x2000), (0x08, 0xFFFF),
                  (0x0B, (0xFE80 << 16) | 0x0300), (0x0C, 0x0155), (0x02, 0x0080), (0x03, 0x0200)])
        script += [("command", 1, 0), ("command", 2, 0), ("read", 256, 0), ("command", 4, 0),
                   ("stat", 3, 0)]
    else:
        tiles = make_map("random", rng)
        settings([(0x00, 4), (0x01, 0x0BADBEEF), (0x04, 20 << 12 | 0x321), (0x05, 230 << 12 | 0xABC),
                  (0x06, 0x4000), (0x07, 0x6000), (0x08, 0xFFFF)])
        script += [("command", 1, 0), ("read", 16, 0)]
        settings([(0x0B, (0x0123 << 16) | 0xFC40), (0x0C, 0xF000), (0x02, 0x0100), (0x03, 0x0800)])
        script += [("command", 2, 0), ("read", 16, 0), ("command", 4, 0), ("stat", 3, 0)]
        settings([(0x0D, 0x0380), (0x0E, 0x03F0)])
        script += [("command", 4, 0)]
        settings([(0x0D, 0xFFFF), (0x0E, 0xFFFF)])
        script += [("command", 4, 0)]
        settings([(0x0D, 0x0100), (0x0E, 0x00FF), (0x09, 0xFFF0), (0x0A, 0x0010)])
        script += [("command", 3, 0), ("read", 16, 0)]
        settings([(0x09, 0x0007), (0x0A, 0xFF00)])
        script += [("command", 3, 0), ("read", 16, 0), ("command", 5, 0), ("read", 16, 0)]
        script += [("write", 3, 0x00_8000_0A0_00_0B000), ("write", 0, 0x12_3456_789_AB_CDEF0)]
        script += [("command", 5, 0), ("read", 4, 0), ("command", 7, 0), ("command", 0, 0)]
        settings([(0x00, 0), (0x0B, 0x7FFF_8000), (0x0C, 0x8000), (0x02, 0xFFFF), (0x03, 0xFFFF)])
        script += [("command", 2, 0), ("read", 1, 0), ("command", 4, 0)]
        settings([(0x00, 1)])
        script += [("command", 4, 0), ("read", 2, 0)]
    return table, tiles, beams, script


def write_case(directory, name, seed, revision):
    rng = random.Random(seed)
    table, tiles, beams, script = make_case(name, rng, revision)
    os.makedirs(directory, exist_ok=True)
    with open(os.path.join(directory, "direction.hex"), "w") as handle:
        handle.writelines("%016x\n" % pack_direction(*entry) for entry in table)
    with open(os.path.join(directory, "map.hex"), "w") as handle:
        handle.writelines("%016x%016x\n" % (tiles[2 * beat + 1], tiles[2 * beat]) for beat in range(512))
    with open(os.path.join(directory, "beams.hex"), "w") as handle:
        handle.writelines("%08x\n" % beam for beam in beams)
    with open(os.path.join(directory, "script.txt"), "w") as handle:
        handle.writelines("%s %x %x\n" % step for step in script)
    cluster = Cluster(table, tiles, beams, revision)
    with open(os.path.join(directory, "expected.log"), "w") as handle:
        handle.writelines(line + "\n" for line in cluster.run(script))


def check_case(directory, name, marchers):
    with open(os.path.join(directory, "expected.log")) as handle:
        expected = [line.split() for line in handle]
    with open(os.path.join(directory, "bench.log")) as handle:
        actual = [line.split() for line in handle]
    failures = 0
    errors = [line for line in actual if line[0] == "errors"]
    if not errors or errors[0][1] != "0":
        print("  bench reported errors")
        failures += 1
    actual = [line for line in actual if line[0] != "errors"]
    stats = {}
    stat_sets = []
    if len(actual) != len(expected):
        print("  %d log lines, expected %d" % (len(actual), len(expected)))
        failures += 1
    for got, want in zip(actual, expected):
        if got[0] == "stat" and want[0] == "stat":
            stats[int(got[1])] = int(got[2])
            if int(got[1]) == 0:
                stat_sets.append({})
            if stat_sets:
                stat_sets[-1][int(got[1])] = int(got[2])
            continue
        if got != want:
            if failures < 10:
                print("  mismatch: got '%s', expected '%s'" % (" ".join(got), " ".join(want)))
            failures += 1
    lws = sum(1 for line in expected if line[0] == "lw")
    reads = sum(1 for line in expected if line[0] == "xrd")
    print("  compared %d log-weights and %d particle reads" % (lws, reads))
    if 3 in stats:
        print("  beams scored in the last score: %d" % stats[3])
    if name == "throughput":
        limit = 2100 * 4 / marchers
        base = stat_sets[0] if stat_sets else {}
        for index, counters in enumerate(stat_sets or [{}]):
            cycles = counters.get(0, 0)
            per_particle = cycles / 16
            setting = "" if index == 0 else ", ENABLE set"
            print("  scoring cycles %d, %.1f a particle with %d marchers%s (limit %.0f)"
                  % (cycles, per_particle, marchers, setting, limit))
            print("  stall sum %d, conflict sum %d, beams %d"
                  % (counters.get(1, 0), counters.get(2, 0), counters.get(3, 0)))
            if per_particle > limit or counters.get(3) != 1024:
                failures += 1

        # Increase from the count writes, reported and not judged
        if len(stat_sets) > 1:
            increase = (stat_sets[1].get(0, 0) - base.get(0, 0)) / 16
            margin = PARTICLE_MARGINS.get(marchers)
            print("  ENABLE set adds %.1f cycles a particle against a margin of %s at %d marchers"
                  % (increase, "%.1f" % margin if margin else "none given", marchers))
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["generate", "check"])
    parser.add_argument("directory")
    parser.add_argument("--case", default="functional")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--marchers", type=int, default=4)
    parser.add_argument("--revision", type=int, default=0)
    arguments = parser.parse_args()
    if arguments.action == "generate":
        write_case(arguments.directory, arguments.case, arguments.seed, arguments.revision)
        return 0
    failures = check_case(arguments.directory, arguments.case, arguments.marchers)
    print("  %s" % ("PASS" if failures == 0 else "FAIL (%d)" % failures))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
