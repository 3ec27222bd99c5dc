# Tarboro-PFE model self-checks

import math
import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import pfe_model as model
from pfe_model import (
    ATAN_TABLE, DIRECTION_TABLE, DIRECTION_WORDS, EXP_TABLE, Engine, Generator,
    OccupancyMap, Ray, cordic_atan2, march, range_noise_cost,
    ray_entry, resample_sources, short_beyond, unpack_particle,
)


def ready_engine(grid, log2_n, revision=0, init=(128 << 12, 128 << 12, 0), spread=0x4000):
    beats = grid.beats()
    engine = Engine(memory=lambda address: beats[address >> 4], revision=revision)
    engine.write(model.LOG2_N, log2_n)
    engine.write(model.INIT_X, init[0])
    engine.write(model.INIT_Y, init[1])
    engine.write(model.INIT_H, init[2])
    engine.write(model.INIT_SIGMA_XY, spread)
    engine.write(model.INIT_SIGMA_H, spread)
    engine.write(model.SIGMA_XY, 0x0400)
    engine.write(model.DIR_INDEX, 0)
    for word in DIRECTION_WORDS:
        engine.write(model.DIR_LO, word & 0xFFFFFFFF)
        engine.write(model.DIR_HI, word >> 32)
    engine.command(model.CMD_LOAD_MAP)
    engine.command(model.CMD_INIT)
    return engine


def room(x0, y0, x1, y1, clutter_seed=None):
    grid = OccupancyMap()
    grid.fill(x0, y0, x1, y0)
    grid.fill(x0, y1, x1, y1)
    grid.fill(x0, y0, x0, y1)
    grid.fill(x1, y0, x1, y1)
    if clutter_seed is not None:
        stream = Generator(clutter_seed)
        for _ in range(12):
            grid.set(x0 + 2 + stream.draw() % (x1 - x0 - 3), y0 + 2 + stream.draw() % (y1 - y0 - 3))
    return grid


def random_map(stream, density_percent):
    grid = OccupancyMap()
    for y in range(256):
        for x in range(256):
            if stream.draw() % 1000 < 10 * density_percent:
                grid.set(x, y)
    return grid


# The reference uses the table's own steps, so its crossings differ from the
# integer walk only by the truncation of the first ones (under one unit). A
# decision closer than that is flagged and the ray is not compared.
def reference_march(grid, x, y, index):
    angle = (index + 0.5) * 2.0 * math.pi / 256.0
    cosine, sine = math.cos(angle), math.sin(angle)
    _, _, step_x, step_y = DIRECTION_TABLE[index]

    cx, cy = x >> 12, y >> 12
    fx, fy = (x & 0xFFF) >> 4, (y & 0xFFF) >> 4
    t_x = (fx if cosine < 0 else 256 - fx) * step_x / 256.0
    t_y = (fy if sine < 0 else 256 - fy) * step_y / 256.0
    distance = 0.0
    entered = 0
    close = False

    while True:
        if grid.occupied(cx, cy):
            return True, distance, entered, (cx, cy), close
        if entered == model.MAX_ENTERED:
            return False, min(t_x, t_y), entered, (cx, cy), close

        if abs(t_x - t_y) < 1.0:
            close = True
        if t_x <= t_y:
            distance = t_x
            cx += -1 if cosine < 0 else 1
            t_x += step_x
        else:
            distance = t_y
            cy += -1 if sine < 0 else 1
            t_y += step_y
        entered += 1

        if not (0 <= cx <= 255 and 0 <= cy <= 255):
            return False, distance, entered, (cx, cy), close


class NoiseTests(unittest.TestCase):
    def test_xorshift_from_one(self):
        generator = Generator(1)
        self.assertEqual(generator.draw(), 270369)

    def test_zero_seed_is_replaced(self):
        generator = Generator()
        generator.seed(0x9E3779B9, 1)
        self.assertEqual(generator.state, 0x6C078965)

    def test_sample_spread(self):
        generator = Generator(0x12345678)
        samples = [generator.sample(4096) for _ in range(20000)]
        mean = sum(samples) / len(samples)
        deviation = math.sqrt(sum((s - mean) ** 2 for s in samples) / len(samples))
        self.assertLess(abs(mean), 40)
        self.assertAlmostEqual(deviation / 4096, 0.577, delta=0.02)


class TableTests(unittest.TestCase):
    def test_no_entry_on_an_axis(self):
        for index, (cosine, sine, step_x, step_y) in enumerate(DIRECTION_TABLE):
            self.assertNotEqual(cosine, 0, index)
            self.assertNotEqual(sine, 0, index)
            self.assertLess(max(step_x, step_y), 65535, index)

    def test_largest_step(self):
        largest = max(max(entry[2], entry[3]) for entry in DIRECTION_TABLE)
        self.assertAlmostEqual(largest / 256, 81.5, delta=0.05)

    def test_axis_neighbours(self):
        self.assertEqual(DIRECTION_TABLE[0], (16383, 201, 256, 20861))
        self.assertEqual(DIRECTION_TABLE[64], (-201, 16383, 20861, 256))

    def test_exponent_and_arctangent(self):
        self.assertEqual(EXP_TABLE[0], 65535)
        self.assertEqual(EXP_TABLE[8], 46340)
        self.assertEqual(ATAN_TABLE[:3], [8192, 4836, 2555])


class MapTests(unittest.TestCase):
    def test_beat_layout(self):
        grid = OccupancyMap()
        grid.set(8 * 3 + 5, 8 * 7 + 2)
        beats = grid.beats()
        # tile (3, 7) is the upper half of beat 7 * 16 + 1
        self.assertEqual(beats[7 * 16 + 1], 1 << (64 + 8 * 2 + 5))
        self.assertEqual(sum(1 for beat in beats if beat), 1)


class MarchTests(unittest.TestCase):
    def test_against_float_reference(self):
        stream = Generator(0xACE1)
        grid = random_map(stream, 1)
        checked = close = 0
        for _ in range(4000):
            x = stream.draw() & 0xFFFFF
            y = stream.draw() & 0xFFFFF
            index = stream.draw() & 0xFF
            ray = march(grid, x, y, DIRECTION_TABLE[index])
            hit, distance, entered, cell, ambiguous = reference_march(grid, x, y, index)
            if ambiguous:
                close += 1
                continue
            checked += 1
            self.assertEqual((ray.hit, ray.entered, ray.cell), (hit, entered, cell))
            self.assertLess(abs(ray.distance - distance), 1.0)
        print(f"\n  {checked} rays matched, {close} skipped as near ties", end=" ")
        self.assertGreater(checked, 3400)

    def test_end_lies_on_the_exact_line(self):
        grid = OccupancyMap()
        stream = Generator(0xBEEF)
        for _ in range(2000):
            x = (64 << 12) + (stream.draw() & 0x7FFFF)
            y = (64 << 12) + (stream.draw() & 0x7FFFF)
            index = stream.draw() & 0xFF
            ray = march(grid, x, y, DIRECTION_TABLE[index])
            angle = (index + 0.5) * 2.0 * math.pi / 256.0
            reach = ray.distance / 256.0
            end_x = x / 4096 + reach * math.cos(angle)
            end_y = y / 4096 + reach * math.sin(angle)
            self.assertLess(abs(end_x - (ray.cell[0] + 0.5)), 1.0)
            self.assertLess(abs(end_y - (ray.cell[1] + 0.5)), 1.0)

    def test_axis_rays_run_full_length(self):
        grid = OccupancyMap()
        x, y = 128 << 12, 128 << 12
        for index in (0, 63, 64, 127, 128, 191, 192, 255):
            ray = march(grid, x, y, DIRECTION_TABLE[index])
            self.assertFalse(ray.hit)
            self.assertEqual(ray.entered, 120)

    def test_occupied_start_hits_at_zero(self):
        grid = OccupancyMap()
        grid.set(10, 20)
        ray = march(grid, (10 << 12) + 100, (20 << 12) + 3000, DIRECTION_TABLE[77])
        self.assertEqual((ray.hit, ray.distance, ray.entered), (True, 0, 0))

    def test_leaving_the_window(self):
        grid = OccupancyMap()
        ray = march(grid, (2 << 12) + 0x800, 100 << 12, DIRECTION_TABLE[128])
        self.assertFalse(ray.hit)
        self.assertEqual(ray.cell, (-1, 99))


class CordicTests(unittest.TestCase):
    # Sixteen steps with arctangents rounded to whole units leave up to about
    # 3.7 units of error, so the check allows 4.
    def test_against_atan2(self):
        stream = Generator(0xC0DE)
        worst = 0.0
        for number in range(20000):
            scale = 1 << (21 + number % 24)
            angle = (stream.draw() / 2 ** 32) * 2 * math.pi
            sum_cos = int(scale * math.cos(angle))
            sum_sin = int(scale * math.sin(angle))
            heading = cordic_atan2(sum_sin, sum_cos)
            expected = math.atan2(sum_sin, sum_cos) * 65536 / (2 * math.pi)
            error = (heading - expected + 32768) % 65536 - 32768
            worst = max(worst, abs(error))
        print(f"\n  largest error {worst:.2f} units", end=" ")
        self.assertLessEqual(worst, 4.0)

    def test_axes(self):
        for sum_cos, sum_sin, expected in ((1 << 30, 0, 0), (0, 1 << 30, 16384),
                                           (-(1 << 30), 0, 32768), (0, -(1 << 30), 49152)):
            error = (cordic_atan2(sum_sin, sum_cos) - expected + 32768) % 65536 - 32768
            self.assertLessEqual(abs(error), 4)


class UpdateTests(unittest.TestCase):
    def engine(self, log2_n):
        return ready_engine(OccupancyMap(), log2_n)

    def test_equal_weights_keep_every_particle(self):
        for log2_n in (0, 4, 8):
            engine = self.engine(log2_n)
            words = [256, 0] + [0xFFFF | (k * 64) << 16 for k in range(64)]
            record = engine.update(words)
            n = engine.active
            self.assertEqual(len(set(record.log_weights)), 1)
            self.assertEqual(record.sources, list(range(4 * n)))
            after = [engine.particles(c)[s] for c in range(4) for s in range(n)]
            self.assertEqual(after, record.particles)

    def test_equal_weight_walk(self):
        for log2_total in range(2, 11):
            total = 1 << log2_total
            prefix = [65535 * (g + 1) for g in range(total)]
            for r in (0, 1, 0x8000, 0xFFFF):
                sources = resample_sources(prefix, prefix[-1], r, log2_total)
                self.assertEqual(sources, list(range(total)))

    def test_all_weight_on_last(self):
        prefix = [0] * 1023 + [65535]
        sources = resample_sources(prefix, 65535, 0x1234, 10)
        self.assertEqual(sources, [1023] * 1024)

    def test_pose_count_byte(self):
        engine = self.engine(0)
        words = [0, 0] + [0xFFFF] * 64
        for count in range(1, 4):
            record = engine.update(words)
            self.assertEqual(record.beat >> 56, count)

    def test_shift_saturates(self):
        engine = self.engine(0)
        engine.write(model.SHIFT_X, 200)
        engine.write(model.SHIFT_Y, -200 & 0xFFFF)
        engine.command(model.CMD_SHIFT)
        for cluster in range(4):
            word = engine.particles(cluster)[0]
            self.assertEqual(word & 0xFFFFF, 0xFFFFF)
            self.assertEqual((word >> 20) & 0xFFFFF, 0)


class RangeNoiseTests(unittest.TestCase):
    # Packet whose ranges are those of the rays from (128, 128), with every
    # third beam cut short and the spare bits counting through 0 to 15
    @staticmethod
    def packet(grid, short=0x0100):
        words = [128 | 32 << 16, 0x0040]
        for k in range(64):
            bearing = k * 64
            ray = march(grid, 128 << 12, 128 << 12, DIRECTION_TABLE[ray_entry(0, bearing)])
            beam_range = short if k % 3 == 0 else ray.distance
            words.append(beam_range | bearing << 16 | (k % 16) << 28)
        return words

    def test_base_keeps_the_revision_offsets_free(self):
        engine = Engine()
        self.assertEqual(engine.read(model.CAPS) >> 4 & 0xF, 0)
        for address in range(0x080, 0x100, 4):
            self.assertIsNone(engine.read(address))
            self.assertFalse(engine.write(address, 1))

    def test_revision_registers(self):
        engine = Engine(revision=1)
        self.assertEqual(engine.read(model.CAPS) >> 4 & 0xF, 1)
        for address in model.FACTORS:
            self.assertEqual(engine.read(address), 0x0100)
        self.assertEqual(engine.read(model.RANGE_CONTROL), 0)
        self.assertEqual(engine.read(model.SHORT_MARGIN), 0xFFFF)
        self.assertEqual(engine.read(model.SHORT_SUM), 0)
        self.assertEqual(engine.read(model.SHORT_MAX), 0)

        self.assertTrue(engine.write(model.FACTORS[15], 0xFFFFFFFF))
        self.assertEqual(engine.read(model.FACTORS[15]), 0xFFFF)
        self.assertTrue(engine.write(model.RANGE_CONTROL, 0xFFFFFFFF))
        self.assertEqual(engine.read(model.RANGE_CONTROL), 1)
        self.assertFalse(engine.write(model.SHORT_SUM, 1))
        self.assertFalse(engine.write(model.SHORT_MAX, 1))
        for address in range(0x0D0, 0x100, 4):
            self.assertIsNone(engine.read(address))
            self.assertFalse(engine.write(address, 1))

    def test_cost_and_clamp(self):
        hit = Ray(True, 0x1000, 16, None)
        free = Ray(False, 0x2000, 120, None)
        # (ray, range, margin, short, cost with factor 0x0200 and no clamp)
        examples = (
            (hit, 0x0800, 0x0400, True, 32),       # 8 cells short, costed as 4
            (hit, 0x0C00, 0x0400, False, 32),      # exactly the margin short
            (hit, 0x0BFF, 0x0400, True, 32),       # one unit more
            (hit, 0x0C01, 0x0400, False, 31),
            (hit, 0x1800, 0x0400, False, 128),     # long readings are never clamped
            (free, 0x1000, 0x0800, True, 128),     # short of a free ray
            (free, 0x3000, 0x0000, False, 0),      # beyond a free ray costs nothing
            (hit, 0x0000, 0xFFFF, False, 512),     # the reset margin clamps nothing
        )
        for ray, beam_range, margin, short, cost in examples:
            with self.subTest(distance=ray.distance, beam_range=beam_range, margin=margin):
                self.assertEqual(short_beyond(ray, beam_range, margin), short)
                self.assertEqual(range_noise_cost(ray, beam_range, 0x0200, margin, 0xFFFF), cost)
        self.assertEqual(range_noise_cost(hit, 0x0000, 0x0200, 0xFFFF, 100), 100)

    def test_disabled_revision_is_the_base(self):
        grid = room(112, 110, 150, 141, clutter_seed=5)
        words = self.packet(grid)
        base = ready_engine(grid, 3)
        final = ready_engine(grid, 3, revision=1)
        final.write(model.FACTORS[3], 0x4000)
        final.write(model.SHORT_MARGIN, 0)
        for _ in range(2):
            expected = base.update(words)
            record = final.update(words)
            self.assertEqual(record.beat, expected.beat)
            self.assertEqual(record.log_weights, expected.log_weights)
            self.assertEqual(record.particles, expected.particles)
            self.assertEqual(record.sources, expected.sources)
        self.assertEqual(final.banks, base.banks)
        self.assertEqual((final.read(model.SHORT_SUM), final.read(model.SHORT_MAX)), (0, 0))

    def test_flat_table_without_margin_is_the_base(self):
        grid = room(112, 110, 150, 141, clutter_seed=6)
        words = self.packet(grid)
        base = ready_engine(grid, 2)
        base.write(model.INV_VAR, 0x0300)
        final = ready_engine(grid, 2, revision=1)
        final.write(model.RANGE_CONTROL, 1)
        for address in model.FACTORS:
            final.write(address, 0x0300)
        expected = base.update(words)
        record = final.update(words)
        self.assertEqual(record.log_weights, expected.log_weights)
        self.assertEqual(record.beat, expected.beat)
        self.assertEqual(final.read(model.SHORT_SUM), 0)

    def test_spare_bits_select_the_factor(self):
        grid = room(112, 110, 150, 141, clutter_seed=7)
        words = self.packet(grid)
        engine = ready_engine(grid, 2, revision=1)
        engine.write(model.RANGE_CONTROL, 1)
        engine.write(model.SHORT_MARGIN, 0x0300)
        engine.write(model.COST_CLAMP, 0xFFFF)
        factors = [0x0040 * (k + 1) for k in range(16)]
        for address, factor in zip(model.FACTORS, factors):
            engine.write(address, factor)
        record = engine.update(words)
        for word, cost_sum, count in zip(record.particles, record.cost_sums, record.short_counts):
            x, y, h = unpack_particle(word)
            expected_sum = expected_count = 0
            for beam in words[2:]:
                beam_range, bearing, select = beam & 0xFFFF, beam >> 16 & 0xFFF, beam >> 28
                ray = march(engine.grid, x, y, DIRECTION_TABLE[ray_entry(h, bearing)])
                expected_sum += range_noise_cost(ray, beam_range, factors[select], 0x0300, 0xFFFF)
                expected_count += short_beyond(ray, beam_range, 0x0300)
            self.assertEqual((cost_sum, count), (expected_sum, expected_count))
        self.assertNotEqual(sum(record.short_counts), 0)

    def test_counts_travel_in_the_particle_word(self):
        grid = room(112, 110, 150, 141, clutter_seed=8)
        words = self.packet(grid)
        engine = ready_engine(grid, 4, revision=1)
        engine.write(model.RANGE_CONTROL, 1)
        engine.write(model.SHORT_MARGIN, 0x0200)
        record = engine.update(words)
        n = engine.active
        counts = [word >> 56 for word in record.particles]
        print(f"\n  counts {min(counts)} to {max(counts)}, sum {sum(counts)}", end=" ")
        self.assertEqual(counts, record.short_counts)
        self.assertEqual(engine.read(model.SHORT_SUM), sum(counts))
        self.assertEqual(engine.read(model.SHORT_MAX), max(counts))
        self.assertGreater(max(counts), min(counts))

        # resampling copies the count with the word
        for k, g in enumerate(record.sources):
            self.assertEqual(engine.particles(k // n)[k % n], record.particles[g])

        # a refused packet leaves the figures, and Shift clears the byte
        engine.update(words[:-1])
        self.assertEqual(engine.read(model.SHORT_SUM), sum(counts))
        engine.command(model.CMD_SHIFT)
        for cluster in range(4):
            self.assertTrue(all(word >> 56 == 0 for word in engine.particles(cluster)[:n]))

    def test_every_beam_short(self):
        grid = room(120, 120, 136, 136)
        engine = ready_engine(grid, 8, revision=1, init=((128 << 12) + 0x800, (128 << 12) + 0x800, 0), spread=0)
        engine.write(model.RANGE_CONTROL, 1)
        engine.write(model.SHORT_MARGIN, 0)
        words = [0, 0] + [(k * 64) << 16 | 0xF << 28 for k in range(64)]
        record = engine.update(words)
        self.assertEqual(set(record.short_counts), {64})
        self.assertEqual(engine.read(model.SHORT_SUM), 65536)
        self.assertEqual(engine.read(model.SHORT_MAX), 64)


if __name__ == "__main__":
    unittest.main(verbosity=2)
