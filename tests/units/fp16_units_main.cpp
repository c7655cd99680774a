// ============================================================================
// fp16_units_main.cpp  Vector driver for the arithmetic unit test
// ============================================================================

#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <random>
#include <vector>

#include "Vfp16_units_top.h"
#include "verilated.h"

// ============================================================================
// Vector files
// ============================================================================

static std::vector<uint16_t> read_words(const char* path) {
  std::vector<uint16_t> words;
  FILE* file = std::fopen(path, "rb");
  if (!file) {
    std::fprintf(stderr, "cannot open %s\n", path);
    std::exit(2);
  }
  uint16_t buffer[4096];
  size_t count;
  while ((count = std::fread(buffer, sizeof(uint16_t), 4096, file)) > 0)
    words.insert(words.end(), buffer, buffer + count);
  std::fclose(file);
  return words;
}

static void write_words(const char* path, const std::vector<uint16_t>& words) {
  FILE* file = std::fopen(path, "wb");
  if (!file || std::fwrite(words.data(), sizeof(uint16_t), words.size(), file) != words.size()) {
    std::fprintf(stderr, "cannot write %s\n", path);
    std::exit(2);
  }
  std::fclose(file);
}

// ============================================================================
// Two-register pipeline tracker
// ============================================================================

// Follows which vector sits in the middle and output registers, so that
// every output can be filed under the vector that produced it.
struct Tracker {
  size_t count = 0;
  size_t next = 0;
  long mid = -1;
  long out = -1;
  uint16_t last = 0;
  long hold_errors = 0;
  std::vector<uint16_t> results;

  bool done() const { return count == 0 || out == static_cast<long>(count) - 1; }

  void edge(bool mid_enable, bool out_enable) {
    if (out_enable)
      out = mid;
    if (mid_enable && next < count) {
      mid = static_cast<long>(next);
      next++;
    }
  }

  void sample(uint16_t value, bool out_enable) {
    if (out < 0)
      return;
    if (!out_enable && value != last)
      hold_errors++;
    last = value;
    results[out] = value;
  }
};

// ============================================================================
// Main
// ============================================================================

int main(int argc, char** argv) {
  if (argc < 7) {
    std::fprintf(stderr, "usage: %s ADD_IN ADD_OUT MUL_IN MUL_OUT RANDOM_COUNT SEED\n", argv[0]);
    return 2;
  }
  Verilated::commandArgs(argc, argv);

  std::vector<uint16_t> add_in = read_words(argv[1]);
  std::vector<uint16_t> mul_in = read_words(argv[3]);
  const size_t random_count = std::strtoull(argv[5], nullptr, 10);
  std::mt19937_64 rng(std::strtoull(argv[6], nullptr, 10));

  Tracker add;
  Tracker mul;
  add.count = add_in.size() / 2;
  mul.count = mul_in.size() / 2;
  add.results.assign(add.count, 0xFFFF);
  mul.results.assign(mul.count, 0xFFFF);

  Vfp16_units_top* top = new Vfp16_units_top;
  top->clk = 0;
  top->eval();

  uint64_t cycles = 0;
  while (!(add.done() && mul.done())) {
    // Random enables for the first vectors, then full rate
    bool add_mid = true;
    bool add_out = true;
    bool mul_product = true;
    bool mul_round = true;
    if (add.next < random_count) {
      add_mid = (rng() & 3) != 0;
      add_out = (rng() & 3) != 0;
    }
    if (mul.next < random_count) {
      mul_product = (rng() & 3) != 0;
      mul_round = (rng() & 3) != 0;
    }

    const size_t add_index = add.next < add.count ? add.next : add.count - 1;
    const size_t mul_index = mul.next < mul.count ? mul.next : mul.count - 1;
    if (add.count > 0) {
      top->add_a = add_in[2 * add_index];
      top->add_b = add_in[2 * add_index + 1];
    }
    if (mul.count > 0) {
      top->mul_x = mul_in[2 * mul_index];
      top->mul_scale = mul_in[2 * mul_index + 1] & 0xFF;
    }
    top->add_mid_enable = add_mid;
    top->add_out_enable = add_out;
    top->mul_product_enable = mul_product;
    top->mul_round_enable = mul_round;

    top->clk = 1;
    top->eval();
    add.edge(add_mid, add_out);
    mul.edge(mul_product, mul_round);
    add.sample(top->add_sum, add_out);
    mul.sample(top->mul_y, mul_round);
    top->clk = 0;
    top->eval();
    cycles++;
  }

  write_words(argv[2], add.results);
  write_words(argv[4], mul.results);
  std::printf("cycles %llu add_vectors %zu mul_vectors %zu hold_errors %ld\n",
              static_cast<unsigned long long>(cycles), add.count, mul.count,
              add.hold_errors + mul.hold_errors);
  top->final();
  delete top;
  return (add.hold_errors + mul.hold_errors) == 0 ? 0 : 1;
}
