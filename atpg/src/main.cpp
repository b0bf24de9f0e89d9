#include <algorithm>
#include <array>
#include <atomic>
#include <memory>
#include <filesystem>
#include <chrono>
#include <cstdio>
#include <cstring>
#include <fstream>
#include <functional>
#include <map>
#include <sstream>
#include <thread>

#include "design.hpp"
#include "graph.hpp"
#include "podem.hpp"
#include "shift.hpp"

namespace {

enum Class : uint8_t { NONE, DC, DT, TI, RE, MB, AB, ND };
const char *CLASS_NAME[] = {"--", "DC", "DT", "TI", "RE", "MB", "AB", "ND"};

struct Options {
  std::string model, config, out;
  uint64_t seed = 1;
  int threads = 1;
  double time_limit = 3600;
  long backtracks = 400, open_backtracks = 400, compaction_backtracks = 16;
  int compaction_tries = 200, compaction_hits = 64;
  int random_blocks = 200;
};

std::chrono::steady_clock::time_point started;

double elapsed() {
  return std::chrono::duration<double>(std::chrono::steady_clock::now() - started).count();
}

Options options;

void check_time(const char *phase) {
  if (elapsed() > options.time_limit) {
    char text[200];
    std::snprintf(text, sizeof text, "time limit of %.0f s passed during %s", options.time_limit, phase);
    fail(text);
  }
}

struct Random {
  uint64_t state;
  uint64_t next() {
    uint64_t z = (state += 0x9E3779B97F4A7C15ULL);
    z = (z ^ (z >> 30)) * 0xBF58476D1CE4E5B9ULL;
    z = (z ^ (z >> 27)) * 0x94D049BB133111EBULL;
    return z ^ (z >> 31);
  }
  u64 weighted(double p) {
    if (p == 0.5) return next();
    u64 bits = 0;
    uint64_t threshold = (uint64_t)(p * 65536.0);
    for (int b = 0; b < 64; b++)
      if ((next() & 0xFFFF) < threshold) bits |= 1ULL << b;
    return bits;
  }
};

using Pattern = std::vector<uint8_t>;  // one value per decision input of mode 0

int instance_of(const Design &d, int pin_id) {
  return (int)(std::upper_bound(d.pin_offset.begin(), d.pin_offset.end(), pin_id) - d.pin_offset.begin()) - 1;
}

// FAULT SIMULATION OF A BLOCK
// Detection masks of every listed fault for up to 64 patterns, split over threads by fault index.
void simulate_block(const Graph &g, const std::vector<Pattern> &block, const std::vector<int> &faults,
                    std::vector<u64> &detected, std::vector<u64> &possible, int mode = 0) {
  size_t decisions = g.input_nodes.size();
  std::vector<V> words(decisions, vx());
  for (size_t k = 0; k < decisions; k++) {
    u64 bits = 0, valid = 0;
    for (size_t b = 0; b < block.size(); b++) {
      valid |= 1ULL << b;
      if (block[b][k]) bits |= 1ULL << b;
    }
    words[k] = {bits, ~bits & valid};
  }
  detected.assign(faults.size(), 0);
  possible.assign(faults.size(), 0);
  int threads = std::max(1, options.threads);
  std::vector<std::thread> pool;
  for (int t = 0; t < threads; t++) {
    pool.emplace_back([&, t]() {
      Simulator sim(g, mode);
      sim.simulate(words);
      for (size_t i = t; i < faults.size(); i += threads)
        sim.fault(faults[i] / 2, faults[i] % 2, detected[i], possible[i]);
    });
  }
  for (auto &thread : pool) thread.join();
}

}  // namespace

int main(int argc, char **argv) {
  started = std::chrono::steady_clock::now();
  std::setvbuf(stdout, nullptr, _IOLBF, 0);
  for (int i = 1; i < argc; i++) {
    std::string a = argv[i];
    auto value = [&]() {
      if (i + 1 >= argc) fail("missing value of " + a);
      return std::string(argv[++i]);
    };
    if (a == "--model") options.model = value();
    else if (a == "--config") options.config = value();
    else if (a == "--out") options.out = value();
    else if (a == "--seed") options.seed = std::stoull(value());
    else if (a == "--threads") options.threads = std::stoi(value());
    else if (a == "--time-limit") options.time_limit = std::stod(value());
    else if (a == "--backtracks") options.backtracks = std::stol(value());
    else if (a == "--open-backtracks") options.open_backtracks = std::stol(value());
    else if (a == "--random-blocks") options.random_blocks = std::stoi(value());
    else if (a == "--compaction-tries") options.compaction_tries = std::stoi(value());
    else fail("unknown option " + a);
  }
  if (options.model.empty() || options.config.empty() || options.out.empty())
    fail("usage: evr_atpg --model FILE --config FILE --out DIR [--seed N] [--threads N] [--time-limit S]");

  // DESIGN
  Design d;
  d.config.read(options.config);
  d.netlist.read(options.model);
  d.analyse();
  d.build_faults();
  const Netlist &n = d.netlist;
  std::printf("design %s: %zu instances, %zu flops, %zu clock gates, %zu macros\n", n.design.c_str(),
              n.instances.size(), d.flops.size(), d.gates.size(), d.macros.size());
  size_t longest = 0;
  for (size_t c = 0; c < d.chains.size(); c++) {
    const Chain &chain = d.chains[c];
    int inversions = chain.out_inverted;
    for (int p : chain.inverted) inversions += p;
    std::printf("chain %zu: %s to %s, %zu cells, domain %s, %d inversions\n", c, chain.scan_in.c_str(),
                chain.scan_out.c_str(), chain.cells.size(), d.config.clocks[chain.domain].c_str(), inversions);
    longest = std::max(longest, chain.cells.size());
  }
  std::printf("faults: %zu uncollapsed, %zu collapsed\n", d.faults.size(), d.collapsed.size());

  Graph g;
  g.build(d);
  std::printf("capture model: %d nodes, %zu decision inputs, %zu macro outputs\n", g.size(), g.input_nodes.size(),
              g.macro_outputs.size());
  std::vector<int> flop_slot(n.instances.size(), -1);
  for (size_t k = 0; k < d.flops.size(); k++) flop_slot[d.flops[k]] = (int)k;

  std::vector<uint8_t> cls(2 * d.pin_count, NONE);
  std::vector<int> first_pattern(2 * d.pin_count, -1);
  std::vector<char> shift_candidate(2 * d.pin_count, 0), clock_fault(2 * d.pin_count, 0), excited_in_shift(2 * d.pin_count, 0);
  std::vector<char> uniform(2 * d.pin_count, 0);  // detected only from uniform power-up states

  // SHIFT-MODE CONSTANTS
  std::vector<int> shift_constant(n.nets.size(), -1);
  {
    std::vector<V> value(n.nets.size(), vx());
    for (size_t id = 0; id < n.nets.size(); id++)
      if (n.nets[id].constant >= 0) value[id] = vconst(n.nets[id].constant);
    // Inputs hold their shift values, 0 unless configured, and the clocks and scan inputs toggle.
    for (auto &port : n.ports)
      if (port.input) value[port.net] = v0();
    for (auto &[name, level] : d.config.constants) value[d.port_net(name)] = vconst(level);
    for (auto &[name, level] : d.config.shift_values) value[d.port_net(name)] = vconst(level);
    value[d.port_net(d.config.scan_enable)] = vconst(d.config.scan_enable_shift);
    for (auto &clock : d.config.clocks) value[d.port_net(clock)] = vx();
    for (auto &chain : d.config.chains) value[d.port_net(chain.first)] = vx();
    for (int i : d.order) {
      const CellType &type = n.type_of(i);
      V in[8];
      for (size_t k = 0; k < type.inputs.size(); k++) in[k] = value[n.instances[i].net[type.inputs[k]]];
      if (n.instances[i].net[type.out] >= 0) value[n.instances[i].net[type.out]] = eval_program(type.program, in);
    }
    for (size_t id = 0; id < n.nets.size(); id++)
      shift_constant[id] = value[id].one & 1 ? 1 : (value[id].zero & 1 ? 0 : -1);
  }

  // FAULTS THAT CANNOT DISTURB THE SHIFT
  // The fault's effect is traced through the shift-mode values to the pins that shifting depends on.
  auto affects_shift = [&](int id) {
    int pin_id = id / 2, instance = instance_of(d, pin_id), pin = pin_id - d.pin_offset[instance];
    const CellType &type = n.type_of(instance);
    auto shift_pin = [&](int at, int at_pin) {
      const CellType &t = n.type_of(at);
      if (t.kind == FLOP) return at_pin == t.scd || at_pin == t.sce || at_pin == t.reset || at_pin == t.clk;
      if (t.kind == ICG) return at_pin == t.sce || at_pin == t.clk;
      return (bool)d.clock_cell[at];
    };
    std::map<int, V> changed;
    std::vector<int> front;
    auto value_of = [&](int net) {
      auto found = changed.find(net);
      if (found != changed.end()) return found->second;
      return shift_constant[net] < 0 ? vx() : vconst(shift_constant[net]);
    };
    auto recompute = [&](int at, int forced_pin, V forced) {
      const CellType &t = n.type_of(at);
      V in[8];
      for (size_t k = 0; k < t.inputs.size(); k++)
        in[k] = t.inputs[k] == forced_pin ? forced : value_of(n.instances[at].net[t.inputs[k]]);
      int out = n.instances[at].net[t.out];
      if (out < 0) return;
      V result = eval_program(t.program, in);
      // An unknown shift value may differ between the good and the faulty machine.
      auto found = changed.find(out);
      if (found != changed.end() && found->second == result) return;
      if (found == changed.end() && shift_constant[out] >= 0 && result == vconst(shift_constant[out])) return;
      changed[out] = result;
      front.push_back(out);
    };
    V stuck = vconst(id % 2);
    if (type.output[pin]) {
      int net = n.instances[instance].net[pin];
      if (net < 0) return false;
      if (type.kind != COMB || d.clock_cell[instance]) return true;
      changed[net] = stuck;
      front.push_back(net);
    } else {
      if (shift_pin(instance, pin)) return true;
      if (type.kind != COMB) return false;
      recompute(instance, pin, stuck);
    }
    size_t visited = 0;
    while (!front.empty()) {
      int net = front.back();
      front.pop_back();
      if (++visited > 20000) return true;
      for (auto &chain : d.config.chains)
        if (net == d.port_net(chain.second)) return true;
      for (auto [load, load_pin] : n.nets[net].loads) {
        if (shift_pin(load, load_pin)) return true;
        if (n.type_of(load).kind == COMB) recompute(load, -1, vx());
      }
    }
    return false;
  };

  // TIED FAULTS
  for (int id : d.collapsed) {
    int pin_id = id / 2, instance = instance_of(d, pin_id), pin = pin_id - d.pin_offset[instance];
    int net = n.instances[instance].net[pin];
    if (net >= 0 && d.constant[net] == id % 2) cls[id] = TI;
    const CellType &type = n.type_of(instance);
    bool clock = (d.clock_cell[instance] && type.kind != ICG) || (type.kind == FLOP && pin == type.clk) ||
                 (type.kind == ICG && (pin == type.clk || pin == type.gclk)) ||
                 (type.kind == MACRO && net >= 0 && d.clock_pin_net[net]);
    // With the gate input held low in shift, a scan enable stuck at 0 stops the gated clock.
    if (type.kind == ICG && pin == type.sce && id % 2 == 0 && shift_constant[n.instances[instance].net[type.gate]] == 0)
      clock = true;
    clock_fault[id] = clock;
    bool shift = clock || d.shift_cone[instance] || type.kind == ICG ||
                 (type.kind == FLOP && (pin == type.scd || pin == type.sce || pin == type.reset || pin == d.chain_pin[instance]));
    shift_candidate[id] = shift && type.kind != MACRO;
    // A fault whose pin holds the stuck value all through the shift cannot disturb it.
    excited_in_shift[id] = !(net >= 0 && shift_constant[net] == id % 2);
  }

  // CHAIN TEST
  // The flush ends 0, 1, 1, 0 counted from its last bit, so the unload window of every chain of two or more
  // cells holds both values.
  std::string flush(longest, '0');
  for (size_t k = 0; k < longest; k++) flush[longest - 1 - k] = "0110"[k % 4];
  std::vector<std::array<int, 2>> window(d.chains.size(), {0, 0});
  for (size_t c = 0; c < d.chains.size(); c++) {
    const Chain &chain = d.chains[c];
    int parity = chain.out_inverted;
    for (int p : chain.inverted) parity ^= p;
    for (size_t k = 0; k < chain.cells.size(); k++) window[c][(flush[longest - chain.cells.size() + k] == '1') ^ parity] = 1;
  }

  // A stuck scan data pin, a reset held at its pin, a stuck chain output or a stopped flop clock leaves
  // a constant in the chain from that cell to scan out for the whole unload, which the window shows
  // wherever it holds the other value.
  for (int flop : d.flops) {
    const CellType &type = n.type_of(flop);
    const std::array<int, 2> &seen_values = window[d.chain_of[flop]];
    bool both = seen_values[0] && seen_values[1];
    std::vector<std::pair<int, int>> certain = {{type.scd, 0}, {type.scd, 1}, {type.reset, 0}, {d.chain_pin[flop], 0},
                                                {d.chain_pin[flop], 1}};
    if (both) certain.insert(certain.end(), {{type.clk, 0}, {type.clk, 1}});
    for (auto [pin, value] : certain) {
      if (pin < 0) continue;
      if (!seen_values[1 - value]) continue;
      int id = d.representative[d.fault_id(flop, pin, value)];
      if (cls[id] == NONE) {
        cls[id] = DC;
        first_pattern[id] = 0;
        uniform[id] = pin == type.clk;
      }
    }
  }
  size_t certain_count = std::count(cls.begin(), cls.end(), (uint8_t)DC);
  // The unload of the chain test loads the first capture pattern, so its scan-in bits are taken as unknown.
  std::vector<std::string> stream(d.chains.size(), flush + std::string(longest, 'X'));
  std::vector<int> chain_test;
  for (int id : d.collapsed)
    if (cls[id] == NONE && shift_candidate[id] && excited_in_shift[id]) chain_test.push_back(id);
  std::stable_partition(chain_test.begin(), chain_test.end(), [&](int id) { return !clock_fault[id]; });
  {
    std::vector<std::vector<int>> groups;
    for (size_t i = 0; i < chain_test.size(); i += 63) {
      groups.push_back({});
      for (size_t j = i; j < std::min(chain_test.size(), i + 63); j++) {
        if (!groups.back().empty() && clock_fault[chain_test[j]] != clock_fault[groups.back()[0]]) break;
        groups.back().push_back(chain_test[j]);
        if (j + 1 == std::min(chain_test.size(), i + 63)) {}
      }
      i -= 63 - groups.back().size();
    }
    size_t clock_groups = 0;
    for (auto &group : groups) clock_groups += clock_fault[group[0]];
    std::printf("chain test: %zu faults to simulate in %zu groups, %zu of them on the clock network\n", chain_test.size(),
                groups.size(), clock_groups);
    std::vector<u64> found(groups.size(), 0), from_unknown(groups.size(), 0);
    std::vector<std::string> problem(groups.size());
    int threads = std::max(1, options.threads);
    std::vector<std::thread> pool;
    for (int t = 0; t < threads; t++) {
      pool.emplace_back([&, t]() {
        ShiftSimulator shift(d);
        for (size_t k = t; k < groups.size(); k += threads) {
          shift.set_faults(groups[k]);
          // A stopped clock holds unknown but constant values, so its faults also count as detected
          // when they are detected from both uniform power-up states.
          std::vector<int> starts = {-1};
          if (clock_fault[groups[k][0]]) starts = {-1, 0, 1};
          std::vector<u64> detected_from;
          for (int initial : starts) {
            auto seen = shift.run(stream, initial);
            u64 detected = 0;
            for (size_t c = 0; c < d.chains.size(); c++) {
              const Chain &chain = d.chains[c];
              int parity = chain.out_inverted;
              for (int p : chain.inverted) parity ^= p;
              size_t length = chain.cells.size();
              for (size_t cycle = 0; cycle < length; cycle++) {
                V v = seen[c][longest + cycle];
                int expected = (flush[longest - length + cycle] == '1') ^ parity;
                int good = v.one >> 63 & 1 ? 1 : (v.zero >> 63 & 1 ? 0 : -1);
                if (good != expected && problem[k].empty())
                  problem[k] = "chain " + std::to_string(c) + " does not shift in the good machine";
                detected |= expected ? v.zero : v.one;
              }
            }
            detected_from.push_back(detected);
          }
          if (k == 0) std::printf("chain test: first group %.1f s\n", elapsed());
          found[k] = detected_from[0];
          from_unknown[k] = detected_from[0];
          if (detected_from.size() == 3) found[k] |= detected_from[1] & detected_from[2];
        }
      });
    }
    for (auto &thread : pool) thread.join();
    for (auto &text : problem)
      if (!text.empty()) fail(text);
    for (size_t k = 0; k < groups.size(); k++)
      for (size_t b = 0; b < groups[k].size(); b++)
        if (found[k] >> b & 1) {
          cls[groups[k][b]] = DC;
          first_pattern[groups[k][b]] = 0;
          uniform[groups[k][b]] = !(from_unknown[k] >> b & 1);
        }
  }
  size_t chain_detected = std::count(cls.begin(), cls.end(), (uint8_t)DC);
  std::printf("chain test: %zu detected on structure, %zu simulated, %zu detected in all (%.1f s)\n", certain_count,
              chain_test.size(), chain_detected, elapsed());
  check_time("the chain test");

  // CLOCK NETWORK FAULTS
  // A clock fault that the chain test missed is undetected if its net reaches a flop, blocked by a macro if
  // it reaches macro clock pins only, and redundant if it reaches no clock pin at all.
  std::vector<int> reach(n.nets.size(), -1);
  std::function<int(int)> reaches = [&](int id) {
    if (id < 0) return 0;
    if (reach[id] >= 0) return reach[id];
    int level = 0;
    for (auto [load, pin] : n.nets[id].loads) {
      const CellType &type = n.type_of(load);
      if (type.kind == FLOP && pin == type.clk) level = 2;
      else if (type.kind == MACRO) level = std::max(level, 1);
      else if (type.kind == ICG && pin == type.clk) level = std::max(level, reaches(n.instances[load].net[type.gclk]));
      else if (d.clock_cell[load] && type.kind == COMB) level = std::max(level, reaches(n.instances[load].net[type.out]));
      if (level == 2) break;
    }
    return reach[id] = level;
  };
  for (int id : d.collapsed) {
    if (cls[id] != NONE || !clock_fault[id]) continue;
    int instance = instance_of(d, id / 2), pin = id / 2 - d.pin_offset[instance];
    const CellType &type = n.type_of(instance);
    int level;
    if (type.kind == MACRO) level = 1;
    else if (type.kind == FLOP) level = 2;
    else if (type.kind == ICG) level = reaches(n.instances[instance].net[type.gclk]);
    else level = reaches(n.instances[instance].net[type.out]);
    (void)pin;
    cls[id] = level == 2 ? ND : (level == 1 ? MB : RE);
  }

  // RANDOM PATTERNS
  std::vector<int> targets;
  for (int id : d.collapsed)
    if (cls[id] == NONE) targets.push_back(id);
  std::printf("capture targets: %zu\n", targets.size());
  Random random{options.seed};
  std::vector<double> weight(g.input_nodes.size(), 0.5);
  for (size_t k = 0; k < g.input_nodes.size(); k++) {
    int node = g.input_nodes[k];
    for (size_t p = 0; p < n.ports.size(); p++)
      if (g.primary_inputs[p] == node)
        for (auto &[name, w] : d.config.weights)
          if (name == n.ports[p].name) weight[k] = w;
    if (node == g.domain_node)
      for (auto &[name, w] : d.config.weights)
        if (name == d.config.clocks.back()) weight[k] = w;
  }
  std::vector<Pattern> patterns;
  std::vector<int> remaining = targets;
  int quiet = 0;
  for (int block = 0; block < options.random_blocks && !remaining.empty(); block++) {
    std::vector<Pattern> candidates(64, Pattern(g.input_nodes.size()));
    for (size_t k = 0; k < g.input_nodes.size(); k++) {
      u64 bits = random.weighted(weight[k]);
      for (int b = 0; b < 64; b++) candidates[b][k] = bits >> b & 1;
    }
    std::vector<u64> detected, possible;
    simulate_block(g, candidates, remaining, detected, possible);
    std::vector<int> first(remaining.size(), -1);
    std::vector<char> useful(64, 0);
    for (size_t i = 0; i < remaining.size(); i++)
      if (detected[i]) {
        first[i] = __builtin_ctzll(detected[i]);
        useful[first[i]] = 1;
      }
    std::vector<int> index(64, -1);
    for (int b = 0; b < 64; b++)
      if (useful[b]) {
        index[b] = (int)patterns.size();
        patterns.push_back(candidates[b]);
      }
    std::vector<int> left;
    size_t fresh = 0;
    for (size_t i = 0; i < remaining.size(); i++) {
      if (first[i] >= 0) {
        cls[remaining[i]] = DT;
        first_pattern[remaining[i]] = index[first[i]];
        fresh++;
      } else {
        left.push_back(remaining[i]);
      }
    }
    remaining.swap(left);
    // Random patterns stop once a block finds fewer than one new fault in 500 of those left.
    quiet = fresh < std::max<size_t>(16, remaining.size() / 500) ? quiet + 1 : 0;
    if (block % 10 == 0 || quiet >= 2)
      std::printf("random block %d: %zu new, %zu left, %zu patterns (%.1f s)\n", block, fresh, remaining.size(),
                  patterns.size(), elapsed());
    check_time("random patterns");
    if (quiet >= 2) break;
  }
  size_t random_patterns = patterns.size();

  // DETERMINISTIC PATTERNS
  Podem real(g, 0), open(g, 1);
  std::vector<int> decision_slot(g.size(), -1);
  for (size_t k = 0; k < g.input_nodes.size(); k++) decision_slot[g.input_nodes[k]] = (int)k;
  std::vector<char> claimed(2 * d.pin_count, 0);
  std::vector<Pattern> pending;
  std::vector<int> pending_claims;
  long disagreements = 0;
  auto flush_pending = [&]() {
    if (pending.empty()) return;
    std::vector<u64> detected, possible;
    simulate_block(g, pending, remaining, detected, possible);
    std::vector<int> first(remaining.size(), -1);
    std::vector<char> useful(64, 0);
    for (size_t i = 0; i < remaining.size(); i++)
      if (detected[i]) {
        first[i] = __builtin_ctzll(detected[i]);
        useful[first[i]] = 1;
      }
    std::vector<int> index(64, -1);
    for (size_t b = 0; b < pending.size(); b++)
      if (useful[b]) {
        index[b] = (int)patterns.size();
        patterns.push_back(pending[b]);
      }
    std::vector<int> left;
    for (size_t i = 0; i < remaining.size(); i++) {
      int id = remaining[i];
      if (first[i] >= 0) {
        cls[id] = DT;
        first_pattern[id] = index[first[i]];
      } else if (claimed[id]) {
        disagreements++;
        cls[id] = ND;
      } else if (cls[id] == NONE) {
        left.push_back(id);
      }
    }
    remaining.swap(left);
    pending.clear();
  };
  size_t generated = 0, attempted = 0;
  long outcome[2][3] = {{0, 0, 0}, {0, 0, 0}};
  const std::vector<int> queue = remaining;
  for (size_t t = 0; t < queue.size(); t++) {
    int id = queue[t];
    if (cls[id] != NONE || claimed[id]) continue;
    attempted++;
    std::vector<std::pair<int, int>> made;
    real.inject(id / 2, id % 2);
    Podem::Result result = real.search(options.backtracks, made);
    real.clear_fault(0);
    outcome[0][result]++;
    if (result == Podem::DETECTED) {
      claimed[id] = 1;
      std::vector<std::pair<int, int>> cube = made;
      for (auto [node, level] : made) real.assign(node, level);
      int hits = 0;
      for (size_t u = t + 1, tries = 0; u < queue.size() && tries < (size_t)options.compaction_tries &&
                                        hits < options.compaction_hits;
           u++) {
        int other = queue[u];
        if (cls[other] != NONE || claimed[other]) continue;
        tries++;
        size_t mark = real.trail.size();
        real.inject(other / 2, other % 2);
        std::vector<std::pair<int, int>> more;
        Podem::Result r = real.search(options.compaction_backtracks, more);
        real.clear_fault(mark);
        if (r == Podem::DETECTED) {
          claimed[other] = 1;
          hits++;
          for (auto [node, level] : more) {
            real.assign(node, level);
            cube.push_back({node, level});
          }
        }
      }
      real.undo(0);
      Pattern pattern(g.input_nodes.size());
      for (size_t k = 0; k < pattern.size(); k++) pattern[k] = random.next() & 1;
      for (auto [node, level] : cube) {
        if (decision_slot[node] < 0) fail("a cube assigns a node that is no input");
        pattern[decision_slot[node]] = (uint8_t)level;
      }
      pending.push_back(pattern);
      generated++;
      if (pending.size() == 64) flush_pending();
      if (generated % 64 == 0) {
        std::printf("deterministic: %zu attempted, %zu patterns generated, %zu kept, %zu faults left (%.1f s)\n", attempted,
                    generated, patterns.size(), remaining.size(), elapsed());
      }
    } else if (result == Podem::ABORTED) {
      cls[id] = AB;
    } else {
      open.inject(id / 2, id % 2);
      Podem::Result second = open.search(options.open_backtracks, made);
      open.clear_fault(0);
      outcome[1][second]++;
      if (second == Podem::DETECTED)
        cls[id] = MB;
      else if (second == Podem::ABORTED)
        cls[id] = AB;
      else
        cls[id] = shift_candidate[id] && affects_shift(id) ? ND : RE;
    }
    check_time("deterministic patterns");
  }
  flush_pending();
  if (disagreements) fail(std::to_string(disagreements) + " faults that PODEM detected were missed by fault simulation");
  std::printf("deterministic: %zu attempted, %zu generated, %zu patterns before compaction (%.1f s)\n", attempted,
              generated, patterns.size(), elapsed());
  std::printf("PODEM with the macros opaque: %ld detected, %ld untestable, %ld aborted; open: %ld, %ld, %ld\n",
              outcome[0][0], outcome[0][1], outcome[0][2], outcome[1][0], outcome[1][1], outcome[1][2]);

  // REVERSE-ORDER COMPACTION
  std::vector<int> detectable;
  for (int id : targets)
    if (cls[id] == DT) detectable.push_back(id);
  {
    std::vector<char> keep(patterns.size(), 0);
    std::vector<int> left = detectable;
    for (long end = (long)patterns.size(); end > 0 && !left.empty(); end -= 64) {
      long begin = std::max(0L, end - 64);
      std::vector<Pattern> block(patterns.begin() + begin, patterns.begin() + end);
      std::vector<u64> detected, possible;
      simulate_block(g, block, left, detected, possible);
      std::vector<int> next;
      for (size_t i = 0; i < left.size(); i++) {
        if (detected[i]) {
          int last = 63 - __builtin_clzll(detected[i]);
          keep[begin + last] = 1;
        } else {
          next.push_back(left[i]);
        }
      }
      left.swap(next);
      check_time("compaction");
    }
    if (!left.empty()) fail("compaction lost " + std::to_string(left.size()) + " detected faults");
    std::vector<Pattern> kept;
    for (size_t p = 0; p < patterns.size(); p++)
      if (keep[p]) kept.push_back(patterns[p]);
    std::printf("compaction: %zu of %zu patterns kept\n", kept.size(), patterns.size());
    patterns.swap(kept);
  }

  // FINAL FAULT SIMULATION
  // Every capture target is simulated again on the final set, which numbers the patterns from 1 and
  // checks that no fault proven untestable is detected.
  std::vector<int> check;
  for (int id : targets) check.push_back(id);
  std::vector<char> maybe(2 * d.pin_count, 0);
  std::vector<int> open_ids = check;
  for (int id : check)
    if (cls[id] == DT) cls[id] = NONE;
  for (size_t begin = 0; begin < patterns.size(); begin += 64) {
    size_t end = std::min(patterns.size(), begin + 64);
    std::vector<Pattern> block(patterns.begin() + begin, patterns.begin() + end);
    std::vector<u64> detected, possible;
    simulate_block(g, block, open_ids, detected, possible);
    std::vector<int> next;
    for (size_t i = 0; i < open_ids.size(); i++) {
      int id = open_ids[i];
      if (possible[i]) maybe[id] = 1;
      if (detected[i]) {
        if (cls[id] == RE || cls[id] == TI) fail("fault " + d.pin_name(instance_of(d, id / 2), id / 2 - d.pin_offset[instance_of(d, id / 2)]) + " proven untestable is detected");
        cls[id] = DT;
        first_pattern[id] = (int)(begin + __builtin_ctzll(detected[i])) + 1;
      } else {
        next.push_back(id);
      }
    }
    open_ids.swap(next);
    check_time("final fault simulation");
  }
  for (int id : check)
    if (cls[id] == NONE) fail("detected fault lost in the final simulation");

  // EXPECTED RESPONSES
  std::vector<std::vector<V>> outputs(patterns.size()), unloads(patterns.size());
  long masked = 0, masked_outputs = 0;
  {
    Simulator sim(g, 0);
    for (size_t begin = 0; begin < patterns.size(); begin += 64) {
      size_t end = std::min(patterns.size(), begin + 64);
      std::vector<V> words(g.input_nodes.size());
      for (size_t k = 0; k < words.size(); k++) {
        u64 bits = 0;
        for (size_t p = begin; p < end; p++)
          if (patterns[p][k]) bits |= 1ULL << (p - begin);
        words[k] = {bits, ~bits};
      }
      sim.simulate(words);
      for (size_t p = begin; p < end; p++) {
        int b = (int)(p - begin);
        auto pick = [&](int node) {
          V v = sim.good[node];
          return V{v.one >> b & 1, v.zero >> b & 1};
        };
        for (size_t q = 0; q < n.ports.size(); q++) {
          if (n.ports[q].input) continue;
          V v = pick(g.primary_outputs[q]);
          if (!v.one && !v.zero) masked_outputs++;
          outputs[p].push_back(v);
        }
        for (int node : g.unload) {
          V v = pick(node);
          if (!v.one && !v.zero) masked++;
          unloads[p].push_back(v);
        }
      }
    }
  }

  // STIL
  std::filesystem::create_directories(options.out);
  std::string stil_path = options.out + "/evr.stil";
  std::ofstream stil(stil_path);
  if (!stil) fail("cannot write " + stil_path);
  std::vector<std::string> inputs_all, outputs_all;
  for (auto &port : n.ports) (port.input ? inputs_all : outputs_all).push_back(port.name);
  auto quote = [](const std::string &s) { return "\"" + s + "\""; };
  auto group = [&](const std::vector<std::string> &names) {
    std::string text;
    for (size_t i = 0; i < names.size(); i++) text += (i ? " + " : "") + quote(names[i]);
    return text;
  };
  std::vector<std::string> scan_ins, scan_outs;
  for (auto &chain : d.chains) scan_ins.push_back(chain.scan_in), scan_outs.push_back(chain.scan_out);
  stil << "STIL 1.0;\n\nHeader {\n  Title \"" << n.design << " stuck-at scan patterns\";\n"
       << "  Source \"make atpg (atpg/src, seed " << options.seed << ")\";\n}\n\nSignals {\n";
  for (auto &port : n.ports) stil << "  " << quote(port.name) << (port.input ? " In;\n" : " Out;\n");
  stil << "}\n\nSignalGroups {\n";
  stil << "  \"func_in\" = '" << group(g.capture_inputs) << "';\n";
  stil << "  \"all_out\" = '" << group(outputs_all) << "';\n";
  stil << "  \"si\" = '" << group(scan_ins) << "';\n";
  stil << "  \"so\" = '" << group(scan_outs) << "';\n}\n\nScanStructures {\n";
  for (size_t c = 0; c < d.chains.size(); c++) {
    const Chain &chain = d.chains[c];
    int parity = chain.out_inverted;
    for (int p : chain.inverted) parity ^= p;
    stil << "  ScanChain \"chain" << c << "\" {\n    ScanLength " << chain.cells.size() << ";\n    ScanIn "
         << quote(chain.scan_in) << ";\n    ScanOut " << quote(chain.scan_out) << ";\n    ScanMasterClock "
         << quote(d.config.clocks[chain.domain]) << ";\n    ScanInversion " << parity << ";\n    ScanCells";
    for (size_t j = 0; j < chain.cells.size(); j++) {
      if (chain.inverted[j]) stil << " !";
      stil << "\n      " << quote(n.instances[chain.cells[j]].name);
    }
    if (chain.out_inverted) stil << " !";
    stil << ";\n  }\n";
  }
  stil << "}\n\nTiming {\n  WaveformTable \"wft\" {\n    Period '50ns';\n    Waveforms {\n";
  for (auto &clock : d.config.clocks)
    stil << "      " << quote(clock) << " { 0P { '0ns' D; '25ns' D/U; '40ns' D; } }\n";
  for (auto &name : inputs_all)
    if (std::find(d.config.clocks.begin(), d.config.clocks.end(), name) == d.config.clocks.end())
      stil << "      " << quote(name) << " { 01 { '0ns' D/U; } }\n";
  stil << "      \"all_out\" { XLH { '0ns' X; '20ns' X/L/H; '21ns' X; } }\n    }\n  }\n}\n\n";
  stil << "PatternBurst \"burst\" { PatList { \"" << n.design << "_stuck_at\"; } }\nPatternExec { PatternBurst \"burst\"; }\n\n";

  std::string shift_inputs;
  for (auto &name : g.capture_inputs) {
    int level = 0;
    for (auto &[port, value] : d.config.shift_values)
      if (port == name) level = value;
    shift_inputs += (char)('0' + level);
  }
  std::string all_x(outputs_all.size(), 'X');
  std::string zeros(d.chains.size(), '0'), hashes(d.chains.size(), '#');
  stil << "Procedures {\n  \"load_unload\" {\n    W \"wft\";\n    V { ";
  for (auto &[name, level] : d.config.constants) stil << quote(name) << " = " << level << "; ";
  stil << quote(d.config.scan_enable) << " = " << d.config.scan_enable_shift << "; ";
  for (auto &clock : d.config.clocks) stil << quote(clock) << " = 0; ";
  stil << "\"func_in\" = " << shift_inputs << "; \"si\" = " << zeros << "; \"all_out\" = " << all_x << "; }\n";
  stil << "    Shift { V { \"si\" = " << hashes << "; \"so\" = " << hashes << "; ";
  for (auto &clock : d.config.clocks) stil << quote(clock) << " = P; ";
  stil << "} }\n    V { ";
  for (auto &clock : d.config.clocks) stil << quote(clock) << " = 0; ";
  stil << "\"all_out\" = " << all_x << "; }\n  }\n";
  std::string func_hashes(g.capture_inputs.size(), '#'), out_hashes(outputs_all.size(), '#');
  for (auto &clock : d.config.clocks) {
    stil << "  \"capture_" << clock << "\" {\n    W \"wft\";\n    V { " << quote(d.config.scan_enable) << " = "
         << 1 - d.config.scan_enable_shift << "; \"si\" = " << zeros << "; }\n";
    stil << "    V { \"func_in\" = " << func_hashes << "; }\n";
    stil << "    V { \"all_out\" = " << out_hashes << "; }\n";
    stil << "    V { " << quote(clock) << " = P; \"all_out\" = " << all_x << "; }\n    V { " << quote(clock)
         << " = 0; }\n  }\n";
  }
  stil << "}\n\n";

  auto load_string = [&](size_t c, const Pattern *pattern, const std::string *fixed) {
    const Chain &chain = d.chains[c];
    size_t length = chain.cells.size();
    std::string text(longest, '0');
    if (fixed) return *fixed;
    int parity = 0;
    for (size_t j = 0; j < length; j++) {
      parity ^= chain.inverted[j];
      int level = (*pattern)[decision_slot[g.load[flop_slot[chain.cells[j]]]]];
      text[longest - 1 - j] = (char)('0' + (level ^ parity));
    }
    return text;
  };
  auto unload_string = [&](size_t c, const std::vector<V> *values) {
    const Chain &chain = d.chains[c];
    size_t length = chain.cells.size();
    std::string text(longest, 'X');
    std::vector<int> suffix(length + 1, chain.out_inverted);
    for (long j = (long)length - 1; j >= 0; j--) suffix[j] = suffix[j + 1] ^ (j + 1 < (long)length ? chain.inverted[j + 1] : 0);
    for (size_t j = 0; j < length; j++) {
      V v = (*values)[flop_slot[chain.cells[j]]];
      char ch = 'X';
      if (v.one) ch = suffix[j] ? 'L' : 'H';
      if (v.zero) ch = suffix[j] ? 'H' : 'L';
      text[length - 1 - j] = ch;
    }
    return text;
  };
  auto wrap = [](const std::string &s) {
    std::string out;
    for (size_t i = 0; i < s.size(); i += 100) out += (i ? "\n      " : "") + s.substr(i, 100);
    return out;
  };
  auto call_load = [&](const char *label, const std::vector<std::string> &loads, const std::vector<std::string> *expect) {
    if (label) stil << "  \"" << label << "\": ";
    else stil << "  ";
    stil << "Call \"load_unload\" {\n";
    for (size_t c = 0; c < d.chains.size(); c++) {
      stil << "    " << quote(d.chains[c].scan_out) << " = " << wrap(expect ? (*expect)[c] : std::string(longest, 'X')) << ";\n";
      stil << "    " << quote(d.chains[c].scan_in) << " = " << wrap(loads[c]) << ";\n";
    }
    stil << "  }\n";
  };
  stil << "Pattern \"" << n.design << "_stuck_at\" {\n  W \"wft\";\n";
  std::vector<std::string> flush_loads(d.chains.size(), flush), flush_expect(d.chains.size());
  for (size_t c = 0; c < d.chains.size(); c++) {
    const Chain &chain = d.chains[c];
    int parity = chain.out_inverted;
    for (int p : chain.inverted) parity ^= p;
    size_t length = chain.cells.size();
    std::string text(longest, 'X');
    for (size_t k = 0; k < length; k++) text[k] = ((flush[longest - length + k] == '1') ^ parity) ? 'H' : 'L';
    flush_expect[c] = text;
  }
  call_load("pattern 0", flush_loads, nullptr);
  std::vector<std::string> previous = flush_expect;
  bool have_previous = true;
  long cycles = (long)(longest + 2);
  for (size_t p = 0; p < patterns.size(); p++) {
    std::vector<std::string> loads;
    for (size_t c = 0; c < d.chains.size(); c++) loads.push_back(load_string(c, &patterns[p], nullptr));
    std::string label = "pattern " + std::to_string(p + 1);
    call_load(label.c_str(), loads, have_previous ? &previous : nullptr);
    int capture_domain = g.domain_node >= 0 ? patterns[p][decision_slot[g.domain_node]] : 0;
    std::string func, expect;
    for (size_t q = 0; q < n.ports.size(); q++)
      if (g.primary_inputs[q] >= 0) func += (char)('0' + patterns[p][decision_slot[g.primary_inputs[q]]]);
    for (auto &v : outputs[p]) expect += v.one ? 'H' : (v.zero ? 'L' : 'X');
    stil << "  Call \"capture_" << d.config.clocks[capture_domain] << "\" {\n    \"func_in\" = " << wrap(func)
         << ";\n    \"all_out\" = " << wrap(expect) << ";\n  }\n";
    previous.clear();
    for (size_t c = 0; c < d.chains.size(); c++) previous.push_back(unload_string(c, &unloads[p]));
    have_previous = true;
    cycles += (long)(longest + 2) + 5;
  }
  std::vector<std::string> zero_loads(d.chains.size(), std::string(longest, '0'));
  call_load("end", zero_loads, have_previous ? &previous : nullptr);
  cycles += (long)(longest + 2);
  stil << "}\n";
  stil.close();

  // SCAN ENABLE TREE
  std::vector<char> on_scan_enable(n.nets.size(), 0);
  {
    std::vector<int> front = {d.port_net(d.config.scan_enable)};
    while (!front.empty()) {
      int id = front.back();
      front.pop_back();
      if (on_scan_enable[id]) continue;
      on_scan_enable[id] = 1;
      for (auto [load, pin] : n.nets[id].loads) {
        const CellType &type = n.type_of(load);
        (void)pin;
        if (type.kind == COMB && type.program.size() == 1 && type.program[0] == 0 && n.instances[load].net[type.out] >= 0)
          front.push_back(n.instances[load].net[type.out]);
      }
    }
  }

  // SCAN ENABLE FAULTS THROUGH THE WHOLE TEST
  // A scan enable stuck at 0 breaks the shift, which only a cycle simulation of the test shows. The test
  // runs in its order from an unknown power-up state, as on the tester and in the netlist check: the chain
  // test, then for each pattern its load (which unloads the one before), capture and output strobe, and
  // the last unload. The good machine is held to the capture model at every bit that the patterns expect.
  // Every fault simulated here is listed in sequential.txt with the last pattern that its check must run
  // in order: the first pattern that detects it, or the last pattern.
  std::vector<int> sequential_through(2 * d.pin_count, -1);
  {
    std::vector<int> serial;
    for (int id : d.collapsed) {
      if (cls[id] != ND) continue;
      int pin_id = id / 2, instance = instance_of(d, pin_id), pin = pin_id - d.pin_offset[instance];
      int net = n.instances[instance].net[pin];
      const CellType &type = n.type_of(instance);
      if ((type.kind == FLOP && pin == type.sce) || (net >= 0 && on_scan_enable[net])) serial.push_back(id);
    }
    size_t before = serial.size();
    struct Group {
      std::vector<int> faults;
      std::vector<V> state, latch;
      std::vector<char> mask;
    };
    int threads = std::max(1, options.threads);
    std::vector<std::unique_ptr<ShiftSimulator>> sims;
    for (int t = 0; t < threads; t++) sims.emplace_back(new ShiftSimulator(d));
    auto pack = [&](const std::vector<int> &alive, const std::vector<Group> *old,
                    const std::map<int, std::pair<int, int>> *where) {
      std::vector<Group> groups;
      for (size_t i = 0; i < alive.size(); i += 63) {
        Group group;
        group.faults.assign(alive.begin() + i, alive.begin() + std::min(alive.size(), i + 63));
        group.state.assign(d.flops.size(), vx());
        group.latch.assign(d.gates.size(), vx());
        if (old) {
          // Lane b takes the state of its fault's old lane, bit 63 the good machine's.
          auto copy = [](std::vector<V> &to, const std::vector<V> &from, int to_bit, int from_bit) {
            for (size_t k = 0; k < to.size(); k++) {
              u64 mask = 1ULL << to_bit;
              to[k].one = (to[k].one & ~mask) | ((from[k].one >> from_bit & 1) << to_bit);
              to[k].zero = (to[k].zero & ~mask) | ((from[k].zero >> from_bit & 1) << to_bit);
            }
          };
          const Group &first = (*old)[0];
          copy(group.state, first.state, 63, 63);
          copy(group.latch, first.latch, 63, 63);
          for (size_t b = 0; b < group.faults.size(); b++) {
            auto [g_old, b_old] = where->at(group.faults[b]);
            copy(group.state, (*old)[g_old].state, (int)b, b_old);
            copy(group.latch, (*old)[g_old].latch, (int)b, b_old);
          }
        }
        group.mask = sims[0]->shift_mask(group.faults);
        groups.push_back(std::move(group));
      }
      return groups;
    };
    std::vector<Group> groups = pack(serial, nullptr, nullptr);
    long active_steps = 0;
    for (auto &group : groups)
      for (char m : group.mask) active_steps += m;
    if (!groups.empty())
      std::printf("scan enable faults: %zu in %zu groups, %.0f of %zu cells evaluated per shift cycle on average\n",
                  serial.size(), groups.size(), (double)active_steps / groups.size(), sims[0]->steps.size());
    size_t segments = patterns.size() + 2;
    for (size_t s = 0; s < segments && !groups.empty(); s++) {
      // Segment s shifts in the load of pattern s (the chain test's flush for 0, zeros after the last) while
      // it unloads pattern s - 1, then captures pattern s.
      std::vector<std::string> stream, expect;
      const Pattern *pattern = s >= 1 && s <= patterns.size() ? &patterns[s - 1] : nullptr;
      for (size_t c = 0; c < d.chains.size(); c++) {
        if (s == 0) stream.push_back(flush_loads[c]);
        else if (pattern) stream.push_back(load_string(c, pattern, nullptr));
        else stream.push_back(zero_loads[c]);
        if (s == 1) expect.push_back(flush_expect[c]);
        else if (s >= 2) expect.push_back(unload_string(c, &unloads[s - 2]));
      }
      int capture_domain = pattern && g.domain_node >= 0 ? (*pattern)[decision_slot[g.domain_node]] : 0;
      std::vector<u64> found(groups.size(), 0), found_out(groups.size(), 0);
      std::vector<std::string> trouble(groups.size());
      std::atomic<size_t> next{0};
      std::vector<std::thread> pool;
      for (int t = 0; t < threads; t++) {
        pool.emplace_back([&, t]() {
          ShiftSimulator &sim = *sims[t];
          std::vector<int> inputs(sim.input_ports.size(), -1);
          if (pattern)
            for (size_t q = 0; q < inputs.size(); q++) {
              int node = g.primary_inputs[sim.input_ports[q]];
              if (node >= 0) inputs[q] = (*pattern)[decision_slot[node]];
            }
          for (size_t k = next++; k < groups.size(); k = next++) {
            Group &group = groups[k];
            sim.set_faults(group.faults);
            sim.set_mask(group.mask);
            sim.state = group.state;
            sim.latch = group.latch;
            auto seen = sim.shift(stream);
            u64 detected = 0;
            for (size_t c = 0; c < expect.size(); c++) {
              for (size_t cycle = 0; cycle < expect[c].size(); cycle++) {
                char want = expect[c][cycle];
                if (want == 'X') continue;
                V v = seen[c][cycle];
                int good = v.one >> 63 & 1 ? 1 : (v.zero >> 63 & 1 ? 0 : -1);
                if (good != (want == 'H') && trouble[k].empty())
                  trouble[k] = "segment " + std::to_string(s) + " chain " + std::to_string(c) + " cycle " +
                               std::to_string(cycle) + ": the test in order unloads another value than the capture model";
                detected |= want == 'H' ? v.zero : v.one;
              }
            }
            found[k] = detected;
            if (pattern) {
              auto strobe = sim.capture(inputs, capture_domain);
              const std::vector<V> &want = outputs[s - 1];
              u64 out_detected = 0;
              for (size_t q = 0; q < want.size(); q++) {
                if (!want[q].one && !want[q].zero) continue;
                V v = strobe[q];
                bool high = want[q].one & 1;
                int good = v.one >> 63 & 1 ? 1 : (v.zero >> 63 & 1 ? 0 : -1);
                if (good != (int)high && trouble[k].empty())
                  trouble[k] = "pattern " + std::to_string(s) + " output " + std::to_string(q) +
                               ": the test in order strobes another value than the capture model";
                out_detected |= high ? v.zero : v.one;
              }
              found_out[k] = out_detected & ~detected;
            }
            group.state = sim.state;
            group.latch = sim.latch;
          }
        });
      }
      for (auto &thread : pool) thread.join();
      for (auto &text : trouble)
        if (!text.empty()) fail(text);
      std::vector<int> alive;
      std::map<int, std::pair<int, int>> where;
      for (size_t k = 0; k < groups.size(); k++)
        for (size_t b = 0; b < groups[k].faults.size(); b++) {
          int id = groups[k].faults[b];
          if (found[k] >> b & 1) {
            // detected at the unload of pattern s - 1
            cls[id] = s == 1 ? DC : DT;
            first_pattern[id] = (int)s - 1;
            sequential_through[id] = (int)s - 1;
          } else if (found_out[k] >> b & 1) {
            cls[id] = DT;
            first_pattern[id] = (int)s;
            sequential_through[id] = (int)s;
          } else {
            alive.push_back(id);
            where[id] = {(int)k, (int)b};
          }
        }
      if (alive.size() != serial.size()) {
        groups = pack(alive, &groups, &where);
        serial.swap(alive);
      }
      if (s % 100 == 0 || s + 1 == segments) {
        std::printf("scan enable faults: pattern %zu, %zu left in %zu groups (%.1f s)\n", s, serial.size(),
                    groups.size(), elapsed());
        std::fflush(stdout);
      }
      check_time("scan enable faults");
    }
    for (int id : serial) sequential_through[id] = (int)patterns.size();
    std::printf("scan enable faults: %zu simulated through the whole test in order, %zu detected (%.1f s)\n", before,
                before - serial.size(), elapsed());
  }

  // FAULT LIST
  std::ofstream list(options.out + "/faults.txt");
  list << "# collapsed stuck-at faults of " << n.design << ": instance pin value class pattern\n";
  for (int id : d.collapsed) {
    int pin_id = id / 2, instance = instance_of(d, pin_id), pin = pin_id - d.pin_offset[instance];
    list << n.instances[instance].name << " " << n.type_of(instance).pins[pin] << " " << id % 2 << " "
         << CLASS_NAME[cls[id]] << " ";
    if (first_pattern[id] >= 0)
      list << first_pattern[id];
    else
      list << "-";
    list << "\n";
  }
  list.close();

  // Chain-test detections that rest on a uniform power-up state, for the netlist check to run from a cleared state.
  std::ofstream cleared(options.out + "/uniform.txt");
  cleared << "# faults of the chain test detected only from uniform power-up states: instance pin value\n";
  for (int id : d.collapsed) {
    if (cls[id] != DC || !uniform[id]) continue;
    int pin_id = id / 2, instance = instance_of(d, pin_id), pin = pin_id - d.pin_offset[instance];
    cleared << n.instances[instance].name << " " << n.type_of(instance).pins[pin] << " " << id % 2 << "\n";
  }
  cleared.close();

  // Faults whose class rests on the test run in order, for the netlist check to run the same way.
  std::ofstream sequential(options.out + "/sequential.txt");
  sequential << "# faults classed by the test run in order from power-up: instance pin value last_pattern\n";
  for (int id : d.collapsed) {
    if (sequential_through[id] < 0) continue;
    int pin_id = id / 2, instance = instance_of(d, pin_id), pin = pin_id - d.pin_offset[instance];
    sequential << n.instances[instance].name << " " << n.type_of(instance).pins[pin] << " " << id % 2 << " "
               << sequential_through[id] << "\n";
  }
  sequential.close();

  // UNDETECTED FAULTS BY CAUSE
  std::map<std::string, long> causes, causes_full;
  std::vector<long> members(2 * d.pin_count, 0);
  for (size_t id = 0; id < d.representative.size(); id++)
    if (d.representative[id] >= 0) members[d.representative[id]]++;
  std::ofstream undetected(options.out + "/undetected.txt");
  undetected << "# collapsed faults not detected: instance pin value class cause\n";
  for (int id : d.collapsed) {
    if (cls[id] == DC || cls[id] == DT) continue;
    int pin_id = id / 2, instance = instance_of(d, pin_id), pin = pin_id - d.pin_offset[instance];
    int net = n.instances[instance].net[pin];
    const CellType &type = n.type_of(instance);
    std::string cause;
    switch (cls[id]) {
      case TI: cause = "tied"; break;
      case MB: cause = type.kind == MACRO ? "macro_pin" : "macro_shadow"; break;
      case AB: cause = "aborted"; break;
      case RE:
        if (net < 0 || (n.nets[net].loads.empty() && type.output[pin])) cause = "unconnected_output";
        else if (clock_fault[id]) cause = "clock_branch_unused";
        else cause = "redundant";
        break;
      default:
        if (clock_fault[id]) cause = "clock_network";
        else if ((type.kind == FLOP && pin == type.sce) || (net >= 0 && on_scan_enable[net])) cause = "scan_enable";
        else if (shift_candidate[id]) cause = "shift_path";
        else cause = "other";
    }
    causes[std::string(CLASS_NAME[cls[id]]) + " " + cause]++;
    causes_full[std::string(CLASS_NAME[cls[id]]) + " " + cause] += members[id];
    undetected << n.instances[instance].name << " " << type.pins[pin] << " " << id % 2 << " " << CLASS_NAME[cls[id]]
               << " " << cause << "\n";
  }
  undetected.close();

  // REPORT
  std::map<int, long> collapsed_count, full_count;
  long possible_count = 0;
  for (int id : d.collapsed) {
    collapsed_count[cls[id]]++;
    if (cls[id] == ND && maybe[id]) possible_count++;
  }
  for (size_t id = 0; id < d.representative.size(); id++)
    if (d.representative[id] >= 0) full_count[cls[d.representative[id]]]++;
  if (collapsed_count[NONE]) fail("faults left without a class");
  std::ofstream report(options.out + "/report.txt");
  char line[400];
  auto both = [&](const char *text) {
    std::fputs(text, stdout);
    report << text;
  };
  both("class                          uncollapsed   collapsed\n");
  const char *names[] = {"", "detected by the chain test", "detected by capture patterns", "tied by a test-mode constant",
                         "proven redundant", "blocked by a macro", "aborted", "not detected"};
  for (int c : {DC, DT, TI, RE, MB, AB, ND}) {
    std::snprintf(line, sizeof line, "%-2s %-28s %10ld  %10ld\n", CLASS_NAME[c], names[c], full_count[c], collapsed_count[c]);
    both(line);
  }
  auto coverage = [&](std::map<int, long> &count, long total) {
    double detected = count[DC] + count[DT];
    double fault = 100.0 * detected / total;
    double test = 100.0 * detected / (total - count[TI] - count[RE]);
    return std::make_pair(fault, test);
  };
  auto full = coverage(full_count, (long)d.faults.size());
  auto small = coverage(collapsed_count, (long)d.collapsed.size());
  std::snprintf(line, sizeof line, "faults %zu uncollapsed, %zu collapsed\n", d.faults.size(), d.collapsed.size());
  both(line);
  std::snprintf(line, sizeof line, "fault coverage %.2f%% uncollapsed, %.2f%% collapsed\n", full.first, small.first);
  both(line);
  std::snprintf(line, sizeof line, "test coverage %.2f%% uncollapsed, %.2f%% collapsed\n", full.second, small.second);
  both(line);
  std::snprintf(line, sizeof line, "not detected with an unknown difference at an observed bit: %ld collapsed\n", possible_count);
  both(line);
  for (auto &[cause, count] : causes) {
    std::snprintf(line, sizeof line, "undetected %-28s %8ld uncollapsed %8ld collapsed\n", cause.c_str(),
                  causes_full[cause], count);
    both(line);
  }
  std::snprintf(line, sizeof line, "patterns: chain test and %zu capture patterns (%zu random kept before compaction)\n",
                patterns.size(), random_patterns);
  both(line);
  long core = 0;
  for (auto &p : patterns) core += g.domain_node < 0 || p[decision_slot[g.domain_node]] == 0;
  std::snprintf(line, sizeof line, "capture clocks: %ld %s, %ld %s\n", core, d.config.clocks[0].c_str(),
                (long)patterns.size() - core, d.config.clocks.back().c_str());
  both(line);
  std::snprintf(line, sizeof line, "masked bits: %ld of %ld unload bits, %ld of %ld output strobes\n", masked,
                (long)(patterns.size() * d.flops.size()), masked_outputs, (long)(patterns.size() * outputs_all.size()));
  both(line);
  std::snprintf(line, sizeof line, "tester cycles %ld, time %.3f ms at 20 MHz\n", cycles, cycles * 50e-9 * 1e3);
  both(line);
  std::snprintf(line, sizeof line, "seed %llu, threads %d, run time %.1f s of a %.0f s limit\n",
                (unsigned long long)options.seed, options.threads, elapsed(), options.time_limit);
  both(line);
  report.close();
  std::printf("PASS atpg %zu patterns, test coverage %.2f%%\n", patterns.size(), full.second);
  return 0;
}
