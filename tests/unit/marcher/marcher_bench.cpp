// Marcher and map store unit bench

#include "Vmarcher_bench.h"
#include "verilated.h"

#include <algorithm>
#include <cmath>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <random>
#include <string>
#include <vector>

static const int NUM_MARCHERS = 4;
static const int CELL_LIMIT = 120;

// Field access on packed bench ports
template <typename T>
static void set_field(T& signal, int lsb, int width, uint64_t value) {
  for (int i = 0; i < width; i++) {
    T bit = T(1) << (lsb + i);
    signal = ((value >> i) & 1) ? (signal | bit) : (signal & ~bit);
  }
}

template <std::size_t N>
static void set_field(VlWide<N>& signal, int lsb, int width, uint64_t value) {
  for (int i = 0; i < width; i++) {
    int bit = lsb + i;
    uint32_t mask = 1u << (bit % 32);
    signal[bit / 32] = ((value >> i) & 1) ? (signal[bit / 32] | mask) : (signal[bit / 32] & ~mask);
  }
}

template <typename T>
static uint64_t get_field(const T& signal, int lsb, int width) {
  return (uint64_t(signal) >> lsb) & ((width >= 64) ? ~0ull : ((1ull << width) - 1));
}

template <std::size_t N>
static uint64_t get_field(const VlWide<N>& signal, int lsb, int width) {
  uint64_t value = 0;
  for (int i = 0; i < width; i++) {
    int bit = lsb + i;
    value |= uint64_t((signal[bit / 32] >> (bit % 32)) & 1) << i;
  }
  return value;
}

// Direction table as the host writes it
struct Direction {
  int cosine;
  int sine;
  uint32_t step_x;
  uint32_t step_y;
};

static Direction directions[256];

static void build_directions() {
  for (int i = 0; i < 256; i++) {
    double angle = (i + 0.5) * 2.0 * M_PI / 256.0;
    double c = std::cos(angle);
    double s = std::sin(angle);
    directions[i].cosine = int(std::lround(16384.0 * c));
    directions[i].sine = int(std::lround(16384.0 * s));
    directions[i].step_x = uint32_t(std::min(std::lround(256.0 / std::fabs(c)), 65535l));
    directions[i].step_y = uint32_t(std::min(std::lround(256.0 / std::fabs(s)), 65535l));
  }
}

struct Beam {
  int cell_x;
  int cell_y;
  bool negative_x;
  bool negative_y;
  uint32_t cross_x;
  uint32_t cross_y;
  uint32_t step_x;
  uint32_t step_y;
};

// Start state from a particle position (8.12 cells) and a table entry
static Beam make_beam(uint32_t x, uint32_t y, int entry) {
  const Direction& direction = directions[entry & 255];
  Beam beam;
  beam.cell_x = int(x >> 12);
  beam.cell_y = int(y >> 12);
  uint32_t fraction_x = (x & 4095) >> 4;
  uint32_t fraction_y = (y & 4095) >> 4;
  beam.negative_x = direction.cosine < 0;
  beam.negative_y = direction.sine < 0;
  beam.step_x = direction.step_x;
  beam.step_y = direction.step_y;
  beam.cross_x = ((beam.negative_x ? fraction_x : 256 - fraction_x) * beam.step_x) >> 8;
  beam.cross_y = ((beam.negative_y ? fraction_y : 256 - fraction_y) * beam.step_y) >> 8;
  return beam;
}

struct Map {
  uint64_t tiles[32][32];
  void clear() {
    for (auto& row : tiles) {
      for (auto& tile : row) {
        tile = 0;
      }
    }
  }
  bool occupied(int x, int y) const {
    return (tiles[y >> 3][x >> 3] >> (8 * (y & 7) + (x & 7))) & 1;
  }
  void set(int x, int y) {
    tiles[y >> 3][x >> 3] |= 1ull << (8 * (y & 7) + (x & 7));
  }
};

struct Outcome {
  bool hit;
  uint32_t distance;
};

static uint32_t saturate(int64_t value) {
  return uint32_t(std::min<int64_t>(value, 65535));
}

// Cell-level reference of the scoring walk
static Outcome reference(const Map& map, const Beam& beam, std::vector<std::pair<int, int>>* path = nullptr) {
  int x = beam.cell_x;
  int y = beam.cell_y;
  int64_t cross_x = beam.cross_x;
  int64_t cross_y = beam.cross_y;
  int64_t distance = 0;
  int entered = 0;
  while (true) {
    if (path) {
      path->push_back({x, y});
    }
    if (map.occupied(x, y)) {
      return {true, saturate(distance)};
    }
    if (entered == CELL_LIMIT) {
      return {false, saturate(std::min(cross_x, cross_y))};
    }
    if (cross_x <= cross_y) {
      distance = cross_x;
      x += beam.negative_x ? -1 : 1;
      cross_x += beam.step_x;
    } else {
      distance = cross_y;
      y += beam.negative_y ? -1 : 1;
      cross_y += beam.step_y;
    }
    entered++;
    if (x < 0 || x > 255 || y < 0 || y > 255) {
      return {false, saturate(distance)};
    }
  }
}

struct Statistics {
  uint64_t beams = 0;
  uint64_t failures = 0;
  uint64_t stall_cycles = 0;
  uint64_t conflict_cycles = 0;
  uint64_t clean_fetches = 0;
  uint64_t latency_errors = 0;
  uint64_t hits = 0;
};

class Bench {
 public:
  explicit Bench(VerilatedContext* context) : context(context), top(new Vmarcher_bench(context)) {
    top->clk = 0;
    top->rst_n = 0;
    top->map_valid = 0;
    top->beam_valid = 0;
    top->eval();
    for (int i = 0; i < 8; i++) {
      tick();
    }
    top->rst_n = 1;
    tick();
  }

  ~Bench() {
    top->final();
    delete top;
  }

  void tick() {
    top->clk = 0;
    top->eval();
    context->timeInc(1);
    top->clk = 1;
    top->eval();
    context->timeInc(1);
    cycle++;
    monitor();
  }

  // Check every tile return against its grant. A request made in cycle c is
  // seen at the port in c + 1, so a grant at the first try puts the tile in
  // the queue in c + 5.
  void monitor() {
    for (int m = 0; m < NUM_MARCHERS; m++) {
      bool request = (top->tile_request >> m) & 1;
      bool grant = (top->tile_grant >> m) & 1;
      bool valid = (top->tile_valid >> m) & 1;
      bool expected = !pending_returns[m].empty() && pending_returns[m].front() == cycle;
      if (expected) {
        pending_returns[m].pop_front();
      }
      if (valid != expected) {
        latency_error(m, "tile return out of step with its grant");
      }
      if (grant) {
        pending_returns[m].push_back(cycle + 2);
        if (presented_at[m] + 1 == cycle) {
          statistics.clean_fetches++;
        }
      }
      if (request && (!last_request[m] || last_grant[m])) {
        presented_at[m] = cycle;
      }
      last_request[m] = request;
      last_grant[m] = grant;
      statistics.stall_cycles += (top->stall >> m) & 1;
      statistics.conflict_cycles += (top->conflict >> m) & 1;
    }
  }

  void latency_error(int m, const char* text) {
    if (statistics.latency_errors < 10) {
      std::printf("  marcher %d cycle %llu: %s\n", m, (unsigned long long)cycle, text);
    }
    statistics.latency_errors++;
  }

  void load_map(const Map& map) {
    wait_idle();
    for (int beat = 0; beat < 512; beat++) {
      int tile_y = beat / 16;
      int tile_x = 2 * (beat % 16);
      top->map_valid = 1;
      top->map_addr = beat;
      set_field(top->map_data, 0, 64, map.tiles[tile_y][tile_x]);
      set_field(top->map_data, 64, 64, map.tiles[tile_y][tile_x + 1]);
      tick();
    }
    top->map_valid = 0;
    tick();
  }

  void wait_idle() {
    int guard = 0;
    while (top->busy != 0) {
      tick();
      if (++guard > 100000) {
        std::printf("  marchers never went idle\n");
        std::exit(1);
      }
    }
  }

  void drive_beam(int m, const Beam& beam, uint32_t info) {
    set_field(top->beam_cell_x, 8 * m, 8, beam.cell_x);
    set_field(top->beam_cell_y, 8 * m, 8, beam.cell_y);
    set_field(top->beam_negative_x, m, 1, beam.negative_x);
    set_field(top->beam_negative_y, m, 1, beam.negative_y);
    set_field(top->beam_cross_x, 18 * m, 18, beam.cross_x);
    set_field(top->beam_cross_y, 18 * m, 18, beam.cross_y);
    set_field(top->beam_step_x, 16 * m, 16, beam.step_x);
    set_field(top->beam_step_y, 16 * m, 16, beam.step_y);
    set_field(top->beam_info, 24 * m, 24, info);
  }

  // Hand out beams one a cycle to the next ready marcher, or to every
  // marcher in the same cycle in lockstep mode, and check each result.
  uint64_t run(const Map& map, const std::vector<Beam>& beams, bool lockstep = false) {
    std::vector<Outcome> expected(beams.size());
    std::vector<bool> seen(beams.size(), false);
    for (size_t i = 0; i < beams.size(); i++) {
      expected[i] = reference(map, beams[i]);
    }
    size_t next = 0;
    size_t done = 0;
    int rotate = 0;
    uint64_t start = cycle;
    uint64_t guard = cycle + 400 * beams.size() + 10000;
    while (done < beams.size()) {
      top->beam_valid = 0;
      if (lockstep) {
        if (next < beams.size() && top->beam_ready == (1u << NUM_MARCHERS) - 1 && top->busy == 0) {
          for (int m = 0; m < NUM_MARCHERS && next < beams.size(); m++) {
            drive_beam(m, beams[next], uint32_t(next));
            top->beam_valid |= 1u << m;
            next++;
          }
        }
      } else if (next < beams.size()) {
        for (int k = 0; k < NUM_MARCHERS; k++) {
          int m = (rotate + k) % NUM_MARCHERS;
          if ((top->beam_ready >> m) & 1) {
            drive_beam(m, beams[next], uint32_t(next));
            top->beam_valid = 1u << m;
            next++;
            rotate = m + 1;
            break;
          }
        }
      }
      tick();
      for (int m = 0; m < NUM_MARCHERS; m++) {
        if (!((top->result_valid >> m) & 1)) {
          continue;
        }
        uint32_t index = uint32_t(get_field(top->result_info, 24 * m, 24));
        bool hit = (top->result_hit >> m) & 1;
        uint32_t distance = uint32_t(get_field(top->result_distance, 16 * m, 16));
        if (index >= beams.size() || seen[index]) {
          std::printf("  unexpected result info %u from marcher %d\n", index, m);
          statistics.failures++;
          continue;
        }
        seen[index] = true;
        done++;
        statistics.beams++;
        statistics.hits += hit;
        if (hit != expected[index].hit || distance != expected[index].distance) {
          if (statistics.failures < 10) {
            const Beam& b = beams[index];
            std::printf("  beam %u cell (%d,%d) neg (%d,%d) cross (%u,%u) step (%u,%u): "
                        "got %d %u, expected %d %u\n",
                        index, b.cell_x, b.cell_y, b.negative_x, b.negative_y, b.cross_x, b.cross_y,
                        b.step_x, b.step_y, hit, distance, expected[index].hit, expected[index].distance);
          }
          statistics.failures++;
        }
      }
      if (cycle > guard) {
        std::printf("  timeout with %zu of %zu results\n", done, beams.size());
        statistics.failures++;
        break;
      }
    }
    top->beam_valid = 0;
    uint64_t elapsed = cycle - start;
    wait_idle();
    return elapsed;
  }

  VerilatedContext* context;
  Vmarcher_bench* top;
  uint64_t cycle = 0;
  Statistics statistics;
  std::deque<uint64_t> pending_returns[NUM_MARCHERS];
  uint64_t presented_at[NUM_MARCHERS] = {};
  bool last_request[NUM_MARCHERS] = {};
  bool last_grant[NUM_MARCHERS] = {};
};

static std::mt19937_64 generator(20240601);

static uint32_t random_below(uint32_t limit) {
  return uint32_t(generator() % limit);
}

static void random_map(Map& map, double density) {
  map.clear();
  std::bernoulli_distribution occupied(density);
  for (int y = 0; y < 256; y++) {
    for (int x = 0; x < 256; x++) {
      if (occupied(generator)) {
        map.set(x, y);
      }
    }
  }
}

static bool report(Bench& bench, const char* name, uint64_t failures_before, uint64_t beams_before) {
  uint64_t failures = bench.statistics.failures - failures_before;
  std::printf("%-44s %6llu beams  %s\n", name,
              (unsigned long long)(bench.statistics.beams - beams_before),
              failures ? "FAIL" : "ok");
  std::fflush(stdout);
  return failures == 0;
}

int main(int argc, char** argv) {
  auto context = std::make_unique<VerilatedContext>();
  context->commandArgs(argc, argv);
  context->randReset(2);
  build_directions();
  Bench bench(context.get());
  Map map;
  bool pass = true;

  // Check entries next to both axes from every cell of a tile
  {
    uint64_t failures = bench.statistics.failures;
    uint64_t beams_before = bench.statistics.beams;
    const int entries[] = {0, 63, 64, 127, 128, 191, 192, 255};
    const uint32_t fractions[] = {0, 16, 2048, 4080, 4095};
    for (double density : {0.0, 0.01}) {
      random_map(map, density);
      bench.load_map(map);
      std::vector<Beam> beams;
      for (int entry : entries) {
        for (int cell = 0; cell < 64; cell++) {
          for (uint32_t fraction_x : fractions) {
            uint32_t fraction_y = fractions[random_below(5)];
            uint32_t x = ((120u + cell % 8) << 12) | fraction_x;
            uint32_t y = ((120u + cell / 8) << 12) | fraction_y;
            beams.push_back(make_beam(x, y, entry));
          }
        }
      }
      bench.run(map, beams);
    }
    pass &= report(bench, "axis entries from every cell of a tile", failures, beams_before);
  }

  // Check random maps and random start states
  {
    uint64_t failures = bench.statistics.failures;
    uint64_t beams_before = bench.statistics.beams;
    const double densities[] = {0.0, 0.002, 0.005, 0.01, 0.03, 0.1, 0.3, 0.7};
    for (double density : densities) {
      for (int round = 0; round < 2; round++) {
        random_map(map, density);
        bench.load_map(map);
        std::vector<Beam> beams;
        for (int i = 0; i < 1500; i++) {
          beams.push_back(make_beam(random_below(1u << 20), random_below(1u << 20), int(random_below(256))));
        }
        bench.run(map, beams);
      }
    }
    pass &= report(bench, "random maps and start states", failures, beams_before);
  }

  // Check angles closer to an axis than any entry, up to saturated steps
  {
    uint64_t failures = bench.statistics.failures;
    uint64_t beams_before = bench.statistics.beams;
    random_map(map, 0.001);
    bench.load_map(map);
    std::vector<Beam> beams;
    std::uniform_real_distribution<double> offset(0.0, 0.8);
    for (int i = 0; i < 3000; i++) {
      double angle = (random_below(4) * 90.0 + (random_below(2) ? 1 : -1) * offset(generator)) * M_PI / 180.0;
      double c = std::cos(angle);
      double s = std::sin(angle);
      Beam beam = make_beam(random_below(1u << 20), random_below(1u << 20), 0);
      uint32_t fraction_x = (random_below(1u << 20) & 4095) >> 4;
      uint32_t fraction_y = (random_below(1u << 20) & 4095) >> 4;
      beam.negative_x = c < 0;
      beam.negative_y = s < 0;
      beam.step_x = uint32_t(std::min(std::lround(256.0 / std::fabs(c)), 65535l));
      beam.step_y = uint32_t(std::min(std::lround(256.0 / std::fabs(s)), 65535l));
      beam.cross_x = ((beam.negative_x ? fraction_x : 256 - fraction_x) * beam.step_x) >> 8;
      beam.cross_y = ((beam.negative_y ? fraction_y : 256 - fraction_y) * beam.step_y) >> 8;
      beams.push_back(beam);
    }
    bench.run(map, beams);
    pass &= report(bench, "angles nearer an axis, steps up to 65535", failures, beams_before);
  }

  // Check rays that leave the window
  {
    uint64_t failures = bench.statistics.failures;
    uint64_t beams_before = bench.statistics.beams;
    random_map(map, 0.002);
    bench.load_map(map);
    std::vector<Beam> beams;
    for (int i = 0; i < 3000; i++) {
      uint32_t near_x = random_below(20u << 12);
      uint32_t near_y = random_below(1u << 20);
      if (random_below(2)) {
        near_x = (1u << 20) - 1 - near_x;
      }
      if (random_below(2)) {
        std::swap(near_x, near_y);
      }
      beams.push_back(make_beam(near_x, near_y, int(random_below(256))));
    }
    for (int entry = 0; entry < 256; entry++) {
      beams.push_back(make_beam(0, 0, entry));
      beams.push_back(make_beam((1u << 20) - 1, (1u << 20) - 1, entry));
      beams.push_back(make_beam(0, (1u << 20) - 1, entry));
      beams.push_back(make_beam((1u << 20) - 1, 0, entry));
    }
    bench.run(map, beams);
    pass &= report(bench, "rays leaving the window", failures, beams_before);
  }

  // Check hits in the start cell
  {
    uint64_t failures = bench.statistics.failures;
    uint64_t beams_before = bench.statistics.beams;
    uint64_t hits_before = bench.statistics.hits;
    random_map(map, 0.5);
    bench.load_map(map);
    std::vector<Beam> beams;
    while (beams.size() < 2000) {
      Beam beam = make_beam(random_below(1u << 20), random_below(1u << 20), int(random_below(256)));
      if (map.occupied(beam.cell_x, beam.cell_y)) {
        beams.push_back(beam);
      }
    }
    bench.run(map, beams);
    if (bench.statistics.hits - hits_before != beams.size()) {
      bench.statistics.failures++;
    }
    pass &= report(bench, "hits in the start cell", failures, beams_before);
  }

  // Check hits in the first cell after a tile change
  {
    uint64_t failures = bench.statistics.failures;
    uint64_t beams_before = bench.statistics.beams;
    for (int round = 0; round < 20; round++) {
      Map empty;
      empty.clear();
      map.clear();
      std::vector<Beam> beams;
      for (int i = 0; i < 60; i++) {
        Beam beam = make_beam(random_below(1u << 20), random_below(1u << 20), int(random_below(256)));
        std::vector<std::pair<int, int>> path;
        reference(empty, beam, &path);
        std::vector<size_t> changes;
        for (size_t k = 1; k < path.size(); k++) {
          bool new_tile = (path[k].first >> 3) != (path[k - 1].first >> 3)
                       || (path[k].second >> 3) != (path[k - 1].second >> 3);
          if (new_tile && path[k].first >= 0 && path[k].first < 256 && path[k].second >= 0 && path[k].second < 256) {
            changes.push_back(k);
          }
        }
        if (!changes.empty()) {
          size_t k = changes[random_below(uint32_t(changes.size()))];
          map.set(path[k].first, path[k].second);
        }
        beams.push_back(beam);
      }
      bench.load_map(map);
      bench.run(map, beams);
    }
    pass &= report(bench, "hits right after a tile change", failures, beams_before);
  }

  // Contend with four marchers for one bank, at the same word and at different words
  {
    uint64_t failures = bench.statistics.failures;
    uint64_t beams_before = bench.statistics.beams;
    uint64_t conflicts[2] = {0, 0};
    random_map(map, 0.001);
    bench.load_map(map);
    for (int round = 0; round < 60; round++) {
      int spread = round % 2;
      int entry = int(random_below(256));
      uint32_t fraction_x = random_below(4096);
      uint32_t fraction_y = random_below(4096);
      uint32_t base_x = 64 + 8 * random_below(8);
      uint32_t base_y = 64 + 8 * random_below(8);
      std::vector<Beam> beams;
      for (int m = 0; m < NUM_MARCHERS; m++) {
        uint32_t offset_x = spread ? 16 * (m % 2) : 0;
        uint32_t offset_y = spread ? 16 * (m / 2) : 0;
        beams.push_back(make_beam(((base_x + offset_x) << 12) | fraction_x,
                                  ((base_y + offset_y) << 12) | fraction_y, entry));
      }
      uint64_t before = bench.statistics.conflict_cycles;
      bench.run(map, beams, true);
      conflicts[spread] += bench.statistics.conflict_cycles - before;
    }
    std::printf("  lost arbitrations: %llu at the same word (merged), %llu at different words\n",
                (unsigned long long)conflicts[0], (unsigned long long)conflicts[1]);
    if (conflicts[0] != 0 || conflicts[1] == 0) {
      bench.statistics.failures++;
    }
    pass &= report(bench, "four marchers contending for one bank", failures, beams_before);
  }

  // Measure the throughput over 16 particles of 64 full-length beams
  {
    uint64_t failures = bench.statistics.failures;
    uint64_t beams_before = bench.statistics.beams;
    uint64_t stalls_before = bench.statistics.stall_cycles;
    uint64_t conflicts_before = bench.statistics.conflict_cycles;
    map.clear();
    bench.load_map(map);
    std::vector<Beam> beams;
    for (int particle = 0; particle < 16; particle++) {
      uint32_t x = (120u << 12) + random_below(16u << 12);
      uint32_t y = (120u << 12) + random_below(16u << 12);
      uint32_t heading = random_below(65536);
      for (int b = 0; b < 64; b++) {
        uint32_t bearing = random_below(4096);
        int entry = int(((heading + 16 * bearing) & 0xFFFF) >> 8);
        beams.push_back(make_beam(x, y, entry));
      }
    }
    uint64_t cycles = bench.run(map, beams);
    double per_particle = double(cycles) / 16.0;
    std::printf("  %llu cycles for 16 particles, %.1f a particle (limit 2100), %.1f a beam a marcher\n",
                (unsigned long long)cycles, per_particle, double(cycles) * NUM_MARCHERS / beams.size());
    std::printf("  stall cycles %llu, lost arbitrations %llu\n",
                (unsigned long long)(bench.statistics.stall_cycles - stalls_before),
                (unsigned long long)(bench.statistics.conflict_cycles - conflicts_before));
    if (per_particle > 2100.0) {
      bench.statistics.failures++;
    }
    pass &= report(bench, "throughput of full-length beams", failures, beams_before);
  }

  std::printf("clean fetches checked at five cycles: %llu, latency errors: %llu\n",
              (unsigned long long)bench.statistics.clean_fetches,
              (unsigned long long)bench.statistics.latency_errors);
  pass &= bench.statistics.latency_errors == 0 && bench.statistics.clean_fetches > 0;
  std::printf("%s: %llu beams, %llu failures\n", pass ? "PASS" : "FAIL",
              (unsigned long long)bench.statistics.beams, (unsigned long long)bench.statistics.failures);
  return pass ? 0 : 1;
}
