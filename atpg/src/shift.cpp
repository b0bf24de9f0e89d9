#include "shift.hpp"

#include <algorithm>

namespace {

inline V merge(V a, V b) { return {a.one & b.one, a.zero & b.zero}; }

}  // namespace

ShiftSimulator::ShiftSimulator(const Design &design) : d(design) {
  const Netlist &n = d.netlist;
  net.assign(n.nets.size(), vx());
  state.assign(d.flops.size(), vx());
  latch.assign(d.gates.size(), vx());
  flop_index.assign(n.instances.size(), -1);
  gate_index.assign(n.instances.size(), -1);
  for (size_t k = 0; k < d.flops.size(); k++) flop_index[d.flops[k]] = (int)k;
  for (size_t k = 0; k < d.gates.size(); k++) gate_index[d.gates[k]] = (int)k;
  for (size_t id = 0; id < n.nets.size(); id++)
    if (n.nets[id].constant >= 0) net[id] = vconst(n.nets[id].constant);
  step_of.assign(n.instances.size(), -1);
  for (int pass = 0; pass < 2; pass++) {
    for (int i : pass ? d.clock_order : d.order) {
      const CellType &type = n.type_of(i);
      Step step{i, (int)step_nets.size(), (int)type.inputs.size(), n.instances[i].net[type.out], &type.program};
      step_of[i] = (int)steps.size();
      if (type.kind == ICG) step.count = -1;
      for (int pin : type.inputs) step_nets.push_back(n.instances[i].net[pin]);
      steps.push_back(step);
    }
  }
  forced.assign(n.instances.size(), {});
  has_fault.assign(n.instances.size(), 0);
  for (size_t p = 0; p < n.ports.size(); p++) {
    const Port &port = n.ports[p];
    if (!port.input) continue;
    int level = 0;
    for (auto &[name, value] : d.config.constants)
      if (name == port.name) level = value;
    for (auto &[name, value] : d.config.shift_values)
      if (name == port.name) level = value;
    if (port.name == d.config.scan_enable) level = d.config.scan_enable_shift;
    port_nets.push_back(port.net);
    port_values.push_back(level);
    input_ports.push_back((int)p);
  }
  shift_values = port_values;
}

void ShiftSimulator::set_faults(const std::vector<int> &fault_ids) {
  for (size_t i = 0; i < forced.size(); i++) {
    forced[i].clear();
    has_fault[i] = 0;
  }
  for (size_t bit = 0; bit < fault_ids.size(); bit++) {
    int id = fault_ids[bit];
    int pin_id = id / 2;
    int instance = (int)(std::upper_bound(d.pin_offset.begin(), d.pin_offset.end(), pin_id) - d.pin_offset.begin()) - 1;
    forced[instance].push_back({pin_id - d.pin_offset[instance], {1ULL << bit, id % 2}});
    has_fault[instance] = 1;
  }
}

V ShiftSimulator::pin(int instance, int p) const {
  int id = d.netlist.instances[instance].net[p];
  V v = id >= 0 ? net[id] : vx();
  if (has_fault[instance])
    for (auto &[fp, f] : forced[instance])
      if (fp == p) v = vforce(v, f.first, f.second);
  return v;
}

void ShiftSimulator::evaluate(int clock_level) {
  evaluate(std::vector<int>(d.config.clocks.size(), clock_level));
}

void ShiftSimulator::evaluate(const std::vector<int> &clock_levels) {
  const Netlist &n = d.netlist;
  for (int round = 0; round < 8; round++) {
    for (size_t p = 0; p < port_nets.size(); p++) net[port_nets[p]] = port_values[p] < 0 ? vx() : vconst(port_values[p]);
    for (size_t c = 0; c < d.config.clocks.size(); c++) net[d.port_net(d.config.clocks[c])] = vconst(clock_levels[c]);
    for (int m : d.macros) {
      const CellType &type = n.type_of(m);
      for (size_t p = 0; p < type.pins.size(); p++) {
        int id = n.instances[m].net[p];
        if (!type.output[p] || id < 0) continue;
        V v = vx();
        if (has_fault[m])
          for (auto &[fp, f] : forced[m])
            if (fp == (int)p) v = vforce(v, f.first, f.second);
        net[id] = v;
      }
    }
    auto drive = [&](int instance, int p, V v) {
      int id = n.instances[instance].net[p];
      if (has_fault[instance])
        for (auto &[fp, f] : forced[instance])
          if (fp == p) v = vforce(v, f.first, f.second);
      if (id >= 0) net[id] = v;
    };
    for (size_t k = 0; k < d.flops.size(); k++) {
      int f = d.flops[k];
      const CellType &type = n.type_of(f);
      drive(f, type.q, state[k]);
      if (type.qn >= 0) drive(f, type.qn, vnot(state[k]));
    }
    V in[8];
    const std::vector<char> &use = edging ? active_clocked : active;
    for (size_t s = 0; s < steps.size(); s++) {
      if (partial && !use[s]) continue;
      const Step &step = steps[s];
      int i = step.instance;
      if (step.count < 0) {
        const CellType &type = n.type_of(i);
        int k = gate_index[i];
        V clock = pin(i, type.clk);
        V enable = vor(pin(i, type.gate), pin(i, type.sce));
        V open = {clock.zero, clock.zero};  // transparent where the clock is low
        V unknown_clock = {~(clock.one | clock.zero), ~(clock.one | clock.zero)};
        V kept = latch[k];
        V next = {(enable.one & open.one) | (kept.one & clock.one), (enable.zero & open.zero) | (kept.zero & clock.one)};
        V blended = merge(kept, enable);
        next.one |= blended.one & unknown_clock.one;
        next.zero |= blended.zero & unknown_clock.zero;
        latch[k] = next;
        drive(i, type.gclk, vand(clock, next));
        continue;
      }
      const int *source = &step_nets[step.first];
      if (has_fault[i]) {
        const CellType &type = n.type_of(i);
        for (int k = 0; k < step.count; k++) in[k] = pin(i, type.inputs[k]);
        drive(i, type.out, eval_program(*step.program, in));
        continue;
      }
      for (int k = 0; k < step.count; k++) in[k] = net[source[k]];
      V out = eval_program(*step.program, in);
      if (step.out >= 0) net[step.out] = out;
    }

    // asynchronous resets
    bool changed = false;
    for (size_t k = 0; k < d.flops.size(); k++) {
      V reset = pin(d.flops[k], n.type_of(d.flops[k]).reset);
      V before = state[k];
      V after = {before.one & reset.one, before.zero | reset.zero};
      if (after != before) {
        state[k] = after;
        changed = true;
      }
    }
    if (!changed) return;
  }
  fail("asynchronous resets in shift mode did not settle");
}

void ShiftSimulator::edge(const std::vector<int> &clock_levels) {
  // The design was just evaluated with every clock low.
  const Netlist &n = d.netlist;
  std::vector<V> low(d.flops.size());
  for (size_t k = 0; k < d.flops.size(); k++) low[k] = pin(d.flops[k], n.type_of(d.flops[k]).clk);
  // No flop and no input changed since that evaluation, so in a shift cycle only the cells that a clock net
  // reaches can change.
  edging = partial;
  evaluate(clock_levels);
  edging = false;
  std::vector<V> next(d.flops.size());
  for (size_t k = 0; k < d.flops.size(); k++) {
    int f = d.flops[k];
    const CellType &type = n.type_of(f);
    V high = pin(f, type.clk);
    u64 rise = low[k].zero & high.one;
    u64 still = low[k].one | high.zero;
    V captured = vmux(pin(f, type.sce), pin(f, type.d), pin(f, type.scd));
    V reset = pin(f, type.reset);
    V held = state[k];
    V blended = merge(held, captured);
    V result = {(captured.one & rise) | (held.one & still) | (blended.one & ~rise & ~still),
                (captured.zero & rise) | (held.zero & still) | (blended.zero & ~rise & ~still)};
    result.one &= reset.one;
    result.zero |= reset.zero;
    next[k] = result;
  }
  state = next;
}

void ShiftSimulator::set_scan_in(const std::vector<std::string> &stream, size_t cycle) {
  for (size_t c = 0; c < d.chains.size(); c++) {
    int id = d.port_net(d.chains[c].scan_in);
    for (size_t p = 0; p < port_nets.size(); p++)
      if (port_nets[p] == id) {
        char ch = cycle < stream[c].size() ? stream[c][cycle] : 'X';
        port_values[p] = ch == 'X' ? -1 : ch == '1';
      }
  }
}

std::vector<std::vector<V>> ShiftSimulator::run(const std::vector<std::string> &stream, int initial) {
  V start = initial < 0 ? vx() : vconst(initial);
  std::fill(state.begin(), state.end(), start);
  std::fill(latch.begin(), latch.end(), start);
  size_t cycles = stream[0].size();
  std::vector<std::vector<V>> seen(d.chains.size(), std::vector<V>(cycles));
  std::vector<int> high(d.config.clocks.size(), 1);
  std::vector<int> saved = port_values;
  for (size_t cycle = 0; cycle < cycles; cycle++) {
    set_scan_in(stream, cycle);
    evaluate(0);
    for (size_t c = 0; c < d.chains.size(); c++) seen[c][cycle] = net[d.port_net(d.chains[c].scan_out)];
    edge(high);
  }
  port_values = saved;
  return seen;
}

std::vector<std::vector<V>> ShiftSimulator::run_pattern(const std::vector<std::string> &load,
                                                        const std::vector<int> &inputs, int domain) {
  std::fill(state.begin(), state.end(), vx());
  std::fill(latch.begin(), latch.end(), vx());
  std::vector<int> saved = port_values;
  std::vector<int> all(d.config.clocks.size(), 1);
  for (size_t cycle = 0; cycle < load[0].size(); cycle++) {
    set_scan_in(load, cycle);
    evaluate(0);
    edge(all);
  }

  // capture
  int scan_enable = d.port_net(d.config.scan_enable);
  for (size_t p = 0; p < port_nets.size(); p++) {
    if (port_nets[p] == scan_enable) port_values[p] = 1 - d.config.scan_enable_shift;
    if (inputs[p] >= 0) port_values[p] = inputs[p];
  }
  std::vector<std::string> zero(d.chains.size(), std::string(1, '0'));
  set_scan_in(zero, 0);
  evaluate(0);
  std::vector<int> one(d.config.clocks.size(), 0);
  one[domain] = 1;
  edge(one);
  evaluate(0);

  // unload
  port_values = saved;
  size_t longest = load[0].size();
  std::vector<std::vector<V>> seen(d.chains.size(), std::vector<V>(longest));
  std::vector<std::string> unknown(d.chains.size(), std::string(longest, 'X'));
  for (size_t cycle = 0; cycle < longest; cycle++) {
    set_scan_in(unknown, cycle);
    evaluate(0);
    for (size_t c = 0; c < d.chains.size(); c++) seen[c][cycle] = net[d.port_net(d.chains[c].scan_out)];
    edge(all);
  }
  port_values = saved;
  return seen;
}

void ShiftSimulator::power_up() {
  std::fill(state.begin(), state.end(), vx());
  std::fill(latch.begin(), latch.end(), vx());
  port_values = shift_values;
}

std::vector<std::vector<V>> ShiftSimulator::shift(const std::vector<std::string> &stream) {
  port_values = shift_values;
  partial = active.size() == steps.size();
  size_t cycles = stream[0].size();
  std::vector<std::vector<V>> seen(d.chains.size(), std::vector<V>(cycles));
  std::vector<int> all(d.config.clocks.size(), 1);
  for (size_t cycle = 0; cycle < cycles; cycle++) {
    set_scan_in(stream, cycle);
    evaluate(0);
    for (size_t c = 0; c < d.chains.size(); c++) seen[c][cycle] = net[d.port_net(d.chains[c].scan_out)];
    edge(all);
  }
  partial = false;
  return seen;
}

std::vector<V> ShiftSimulator::capture(const std::vector<int> &inputs, int domain) {
  const Netlist &n = d.netlist;
  partial = false;
  port_values = shift_values;
  int scan_enable = d.port_net(d.config.scan_enable);
  for (size_t p = 0; p < port_nets.size(); p++) {
    if (port_nets[p] == scan_enable) port_values[p] = 1 - d.config.scan_enable_shift;
    if (inputs[p] >= 0) port_values[p] = inputs[p];
  }
  std::vector<std::string> zero(d.chains.size(), std::string(1, '0'));
  set_scan_in(zero, 0);
  evaluate(0);
  std::vector<V> outputs;
  for (const Port &port : n.ports)
    if (!port.input) outputs.push_back(port.net >= 0 ? net[port.net] : vx());
  std::vector<int> one(d.config.clocks.size(), 0);
  one[domain] = 1;
  edge(one);
  evaluate(0);
  port_values = shift_values;
  return outputs;
}

void ShiftSimulator::close_cone(int start, std::vector<char> &mark, bool gate_enables) const {
  const Netlist &n = d.netlist;
  std::vector<int> front = {start};
  while (!front.empty()) {
    int id = front.back();
    front.pop_back();
    if (id < 0) continue;
    int driver = n.nets[id].driver;
    if (driver < 0 || step_of[driver] < 0 || mark[step_of[driver]]) continue;
    mark[step_of[driver]] = 1;
    const CellType &type = n.type_of(driver);
    const Instance &instance = n.instances[driver];
    if (type.kind == ICG) {
      front.push_back(instance.net[type.clk]);
      front.push_back(instance.net[type.sce]);
      if (gate_enables) front.push_back(instance.net[type.gate]);
      continue;
    }
    for (int pin : type.inputs) front.push_back(instance.net[pin]);
  }
}

std::vector<char> ShiftSimulator::shift_mask(const std::vector<int> &fault_ids) {
  const Netlist &n = d.netlist;
  if (base.empty()) {
    // The good machine in shift mode shows which scan enables and clock-gate enables hold 1.
    std::vector<V> saved_state = state, saved_latch = latch;
    std::vector<int> saved_ports = port_values;
    std::vector<std::vector<std::pair<int, std::pair<u64, int>>>> saved_forced = forced;
    std::vector<char> saved_has = has_fault;
    for (auto &f : forced) f.clear();
    std::fill(has_fault.begin(), has_fault.end(), 0);
    power_up();
    partial = false;
    evaluate(0);
    auto holds_one = [&](int instance, int p) { return (pin(instance, p).one >> 63 & 1) != 0; };
    base.assign(steps.size(), 0);
    for (size_t s = 0; s < steps.size(); s++) {
      int i = steps[s].instance;
      const CellType &type = n.type_of(i);
      if (!d.clock_cell[i]) continue;
      base[s] = 1;
      const Instance &instance = n.instances[i];
      if (type.kind == ICG) {
        close_cone(instance.net[type.clk], base, false);
        close_cone(instance.net[type.sce], base, false);
        if (!holds_one(i, type.sce)) close_cone(instance.net[type.gate], base, true);
      } else {
        for (int p : type.inputs) close_cone(instance.net[p], base, false);
      }
    }
    for (int f : d.flops) {
      const CellType &type = n.type_of(f);
      const Instance &instance = n.instances[f];
      for (int p : {type.clk, type.reset, type.sce, type.scd}) close_cone(instance.net[p], base, false);
      if (!holds_one(f, type.sce)) close_cone(instance.net[type.d], base, true);
    }
    for (auto &chain : d.chains) close_cone(d.port_net(chain.scan_out), base, false);
    state = saved_state;
    latch = saved_latch;
    port_values = saved_ports;
    forced = saved_forced;
    has_fault = saved_has;
  }
  std::vector<char> mask = base;
  for (int id : fault_ids) {
    int pin_id = id / 2;
    int instance = (int)(std::upper_bound(d.pin_offset.begin(), d.pin_offset.end(), pin_id) - d.pin_offset.begin()) - 1;
    int p = pin_id - d.pin_offset[instance];
    // Every pin that the fault reaches through combinational cells, starting at its own pin.
    std::vector<std::pair<int, int>> reached = {{instance, p}};
    std::vector<int> front;
    std::vector<char> visited(n.nets.size(), 0);
    for (size_t k = 0; k < reached.size() || !front.empty();) {
      if (k < reached.size()) {
        auto [i, q] = reached[k++];
        const CellType &type = n.type_of(i);
        const Instance &inst = n.instances[i];
        if (type.kind == FLOP) {
          if (q == type.sce) close_cone(inst.net[type.d], mask, true);
          continue;
        }
        if (type.kind == ICG) {
          if (q == type.sce || q == type.gate) close_cone(inst.net[type.gate], mask, true);
          continue;
        }
        if (type.kind != COMB) continue;
        front.push_back(type.output[q] ? inst.net[q] : inst.net[type.out]);
        continue;
      }
      int id_net = front.back();
      front.pop_back();
      if (id_net < 0 || visited[id_net]) continue;
      visited[id_net] = 1;
      for (auto [load, load_pin] : n.nets[id_net].loads) reached.push_back({load, load_pin});
    }
  }
  return mask;
}

void ShiftSimulator::set_mask(const std::vector<char> &mask) {
  const Netlist &n = d.netlist;
  if (clocked.empty()) {
    clocked.assign(steps.size(), 0);
    std::vector<char> seen(n.nets.size(), 0);
    std::vector<int> front;
    for (auto &clock : d.config.clocks) front.push_back(d.port_net(clock));
    for (size_t s = 0; s < steps.size(); s++)
      if (d.clock_cell[steps[s].instance]) {
        clocked[s] = 1;
        const CellType &type = n.type_of(steps[s].instance);
        for (size_t p = 0; p < type.pins.size(); p++)
          if (type.output[p]) front.push_back(n.instances[steps[s].instance].net[p]);
      }
    while (!front.empty()) {
      int id = front.back();
      front.pop_back();
      if (id < 0 || seen[id]) continue;
      seen[id] = 1;
      for (auto [load, load_pin] : n.nets[id].loads) {
        (void)load_pin;
        int s = step_of[load];
        if (s < 0) continue;
        clocked[s] = 1;
        const CellType &type = n.type_of(load);
        for (size_t p = 0; p < type.pins.size(); p++)
          if (type.output[p]) front.push_back(n.instances[load].net[p]);
      }
    }
  }
  active = mask;
  active_clocked.assign(steps.size(), 0);
  for (size_t s = 0; s < steps.size(); s++) active_clocked[s] = active[s] && clocked[s];
}
