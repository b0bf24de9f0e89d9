#pragma once
#include <string>
#include <vector>

#include "design.hpp"

// Cycle-based simulation of the netlist in shift mode, with up to 63 faults beside the good machine
// (bit 63). Flops and clock-gate latches start unknown.
struct ShiftSimulator {
  const Design &d;
  std::vector<V> net, state, latch;
  std::vector<int> flop_index, gate_index;
  std::vector<std::vector<std::pair<int, std::pair<u64, int>>>> forced;  // per instance: (pin, (mask, value))
  std::vector<char> has_fault;
  std::vector<int> port_nets;  // input ports
  std::vector<int> port_values;
  struct Step {
    int instance, first, count, out;
    const std::vector<uint8_t> *program;
  };
  std::vector<Step> steps;  // data cells, then clock cells
  std::vector<int> step_nets;
  std::vector<int> step_of;        // per instance: step index or -1
  std::vector<int> shift_values;   // port values in shift mode
  std::vector<char> active, base;  // per step: evaluated in shift cycles
  std::vector<char> clocked;       // per step: in the clock network or fed by a clock net
  std::vector<char> active_clocked;
  bool partial = false, edging = false;

  explicit ShiftSimulator(const Design &design);
  void set_faults(const std::vector<int> &fault_ids);  // at most 63
  // Runs the shift cycles; stream[c][k] is scan_in of chain c at cycle k. Returns scan_out per chain and cycle.
  std::vector<std::vector<V>> run(const std::vector<std::string> &stream, int initial = -1);
  // One pattern from an unknown state: load, capture with the given input values and one clock, and the
  // unload with unknown scan-in bits. Returns scan_out per chain over the unload.
  std::vector<std::vector<V>> run_pattern(const std::vector<std::string> &load, const std::vector<int> &inputs,
                                          int domain);
  std::vector<int> input_ports;  // design port index of each entry of port_values

  // The test in order. The caller keeps state and latch between the calls.
  void power_up();  // flops and clock-gate latches unknown
  // Shift cycles from the present state with shift-mode inputs; scan_out per chain and cycle.
  std::vector<std::vector<V>> shift(const std::vector<std::string> &stream);
  // Capture: the given inputs with scan enable low, the output strobe, one clock pulse. Returns the output
  // ports' values at the strobe, in design port order.
  std::vector<V> capture(const std::vector<int> &inputs, int domain);
  // Steps that a shift cycle evaluates for these faults: the clock network, the cones of every flop's clock,
  // reset, scan enable and scan data pins and of the scan outputs, and the data cones of the flops (and the
  // enable cones of the clock gates) whose scan enable a fault can reach. No other cell changes what a
  // shift loads or unloads, since every other flop's scan enable holds 1 in shift.
  std::vector<char> shift_mask(const std::vector<int> &fault_ids);
  void set_mask(const std::vector<char> &mask);

 private:
  V pin(int instance, int pin) const;
  void evaluate(int clock_level);
  void evaluate(const std::vector<int> &clock_levels);
  void edge(const std::vector<int> &clock_levels);
  void set_scan_in(const std::vector<std::string> &stream, size_t cycle);
  void close_cone(int net, std::vector<char> &mark, bool gate_enables) const;
};
