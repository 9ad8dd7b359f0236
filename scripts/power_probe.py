#!/usr/bin/env python3
# ------------------------------------------------------------------
# power_probe.py
# Workload probe of unit idle cycles and macro clock edges
# ------------------------------------------------------------------

import argparse
import sys
from collections import defaultdict

from power_split import MACROS, PHASES, PORTS, UNITS

BANNER = """// ------------------------------------------------------------------
// power_probe.sv
// Workload probe, written by scripts/power_probe.py
// ------------------------------------------------------------------
"""

# The probe sits in the controller, whose state names only resolve there.
# Everything else is reached from the bench's top by full names, so the
# bench itself is left as it is.
MODULE = """
module power_probe (
  input logic clk,
  input logic exchange,
  input logic idle,
  input logic user_done
);

  localparam int UNITS  = {unit_count};
  localparam int PHASES = {phase_count};
  localparam int PORTS  = {port_count};
  localparam int MACROS = {macro_count};

  typedef enum int {{{phase_names}}} phase_t;

  // ==================================================================
  // Registers of each unit
  // ==================================================================

{snapshots}

  // ==================================================================
  // Cycles by phase
  // ==================================================================

  // Sampled at the falling edge, half a cycle from every register's
  // update, so no ordering between the probe and the design matters.
  // The cycle that ends at a rising edge is idle for a unit when none of
  // its registers moved at that edge. The controller counts as idle
  // until reset has given its state a value.
  longint cycles;
  longint users;
  longint windows;
  longint phase_cycles [PHASES];
  longint unit_idle    [UNITS][PHASES];
  longint run_cycles;
  longint run_idle     [UNITS];
  bit     sampled;
  bit     was_idle;
  bit     was_exchange;

  initial begin
    cycles = 0;
    users = 0;
    windows = 0;
    run_cycles = 0;
    sampled = 0;
    for (int phase = 0; phase < PHASES; phase++) begin
      phase_cycles[phase] = 0;
      for (int unit = 0; unit < UNITS; unit++) unit_idle[unit][phase] = 0;
    end
    for (int unit = 0; unit < UNITS; unit++) run_idle[unit] = 0;
  end

  always @(posedge clk) begin
    cycles++;
    if (user_done) users++;
  end

  always @(negedge clk) begin
    bit moved [UNITS];
{moves}
    if (sampled) begin
      if (was_idle) begin
        run_cycles++;
        for (int unit = 0; unit < UNITS; unit++) run_idle[unit] += !moved[unit];
      end else begin
        phase_t phase;
        phase = was_exchange ? PHASE_EXCHANGE : PHASE_BUSY;
        phase_cycles[phase]++;
        for (int unit = 0; unit < UNITS; unit++) unit_idle[unit][phase] += !moved[unit];
      end
      if (was_idle && idle === 1'b0) begin
        close_run(windows == 0 ? PHASE_BEFORE : PHASE_BETWEEN);
        windows++;
      end
    end
{keeps}
    sampled = 1;
    was_idle = idle !== 1'b0;
    was_exchange = exchange === 1'b1;
    now_idle = was_idle;
    now_phase = was_exchange ? PHASE_EXCHANGE : PHASE_BUSY;
  end

  function automatic void close_run(phase_t phase);
    phase_cycles[phase] += run_cycles;
    for (int unit = 0; unit < UNITS; unit++) begin
      unit_idle[unit][phase] += run_idle[unit];
      run_idle[unit] = 0;
    end
    for (int macro = 0; macro < MACROS; macro++) begin
      for (int port = 0; port < PORTS; port++) begin
        edges[macro][port][phase] += run_edges[macro][port];
        run_edges[macro][port] = 0;
      end
    end
    run_cycles = 0;
  endfunction

  // ==================================================================
  // Macro clock edges
  // ==================================================================

  // An edge ends the cycle whose state the last falling edge sampled.
  // Edges in a run of idle cycles wait for the run's end, which tells
  // whether the run lies before, between or after the windows.
  longint edges     [MACROS][PORTS][PHASES];
  longint run_edges [MACROS][PORTS];
  bit     now_idle;
  phase_t now_phase;

  initial begin
    now_idle = 1;
    for (int macro = 0; macro < MACROS; macro++) begin
      for (int port = 0; port < PORTS; port++) begin
        run_edges[macro][port] = 0;
        for (int phase = 0; phase < PHASES; phase++) edges[macro][port][phase] = 0;
      end
    end
  end

  task automatic count_edge(int macro, int port);
    if (now_idle) run_edges[macro][port]++;
    else edges[macro][port][now_phase]++;
  endtask

{edges}

  final begin
    if (was_idle) close_run(PHASE_AFTER);
    $display("PROBE cycles %0d", cycles);
    $display("PROBE users %0d", users);
    $display("PROBE windows %0d", windows);
{phase_lines}
{idle_lines}
{edge_lines}
  end

endmodule

bind sic_ctrl power_probe u_power_probe (
  .clk       (clk),
  .exchange  (state == EXCHANGE),
  .idle      (state == IDLE),
  .user_done (cnt_users)
);
"""


def read_registers(path):
    """Kept register bits of the synthesis record, by unit, top for the rest"""
    units = defaultdict(list)
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 2:
                sys.exit(f"power_probe: {path} line {number} cannot be read")
            if fields[1] != "kept":
                continue
            prefix = fields[0].split(".", 1)[0]
            units[prefix if prefix in UNITS else "top"].append(fields[0])
    if not units:
        sys.exit(f"power_probe: {path} holds no kept register")
    return units


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--registers", required=True, help="register record of synthesis")
    parser.add_argument("--scope", default="pampero_sic_tb.dut")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    registers = read_registers(args.registers)
    names = [unit for unit in UNITS + ["top"] if unit in registers]
    labels = list(MACROS)

    snapshots, moves, keeps = [], [], []
    for index, unit in enumerate(names):
        bits = registers[unit]
        joined = ",\n    ".join(f"{args.scope}.{bit}" for bit in bits)
        snapshots.append(f"  // {unit}\n  wire  [{len(bits) - 1}:0] held_{index} = {{\n    {joined}\n  }};\n"
                         f"  logic [{len(bits) - 1}:0] kept_{index};")
        moves.append(f"    moved[{index}] = held_{index} !== kept_{index};")
        keeps.append(f"    kept_{index} = held_{index};")

    edges = [f"  always @(posedge {args.scope}.{MACROS[label]}.{port}) count_edge({index}, {port_index});"
             for index, label in enumerate(labels) for port_index, port in enumerate(PORTS)]

    phase_names = ", ".join(f"PHASE_{phase.upper()}" for phase, _ in PHASES)
    counts = " %0d" * len(PHASES)
    phase_lines = [f'    $display("PROBE phase {phase} %0d", phase_cycles[PHASE_{phase.upper()}]);' for phase, _ in PHASES]
    idle_lines = [f'    $display("PROBE idle {unit}{counts}", '
                  + ", ".join(f"unit_idle[{index}][PHASE_{phase.upper()}]" for phase, _ in PHASES) + ");"
                  for index, unit in enumerate(names)]
    edge_lines = [f'    $display("PROBE edges {label}.{port}{counts}", '
                  + ", ".join(f"edges[{index}][{port_index}][PHASE_{phase.upper()}]" for phase, _ in PHASES) + ");"
                  for index, label in enumerate(labels) for port_index, port in enumerate(PORTS)]

    text = BANNER + MODULE.format(
        unit_count=len(names), phase_count=len(PHASES), port_count=len(PORTS), phase_names=phase_names,
        snapshots="\n\n".join(snapshots), moves="\n".join(moves), keeps="\n".join(keeps),
        macro_count=len(labels), edges="\n".join(edges), phase_lines="\n".join(phase_lines),
        idle_lines="\n".join(idle_lines), edge_lines="\n".join(edge_lines))
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"power_probe: {sum(len(bits) for bits in registers.values())} register bits of {len(names)} units, "
          f"{len(labels) * len(PORTS)} macro clock pins, written to {args.out}")


if __name__ == "__main__":
    main()
