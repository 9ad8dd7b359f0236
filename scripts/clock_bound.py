#!/usr/bin/env python3
# ------------------------------------------------------------------
# clock_bound.py
# Repeated clock stage delays at ss for the tree bound
# ------------------------------------------------------------------

import argparse
import json
import os
import re
import subprocess
import sys

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A/libs.ref/sky130_fd_sc_hd/lib")
SLOW = os.path.join(KIT, "sky130_fd_sc_hd__ss_100C_1v60.lib")
FAST = os.path.join(KIT, "sky130_fd_sc_hd__ff_n40C_1v95.lib")
PREFIX = "sky130_fd_sc_hd__"
SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"
SRAM_LIB = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                        f"sky130A/libs.ref/sky130_sram_macros/lib/{SRAM}_TT_1p8V_25C.lib")

# Wire values per um (kohm, pF) of the flow's estimate, which came within
# about 0.15 ns of extraction on the routed trunk of release 1.0
LAYERS = {
    "met4": (1.567e-04, 1.48128e-04),
    "met5": (1.781e-05, 1.54087e-04),
    "met2": (8.929e-04, 1.36233e-04),
}
SEGMENTS = 20
CHAIN = 8
MEASURED = (4, 5)

# Drivers: (name, cell, input pin, output pin, cells per repeat)
DRIVERS = [
    ("buf_16", "buf_16", "A", "X", 1),
    ("clkbuf_16", "clkbuf_16", "A", "X", 1),
    ("buf_12", "buf_12", "A", "X", 1),
    ("buf_8", "buf_8", "A", "X", 1),
    ("inv_16 pair", "inv_16", "A", "Y", 2),
    ("clkinv_16 pair", "clkinv_16", "A", "Y", 2),
]
SPANS = [250, 500, 750, 1000, 1250, 1500, 2000, 2500, 3000]


def spef_header(design):
    return "\n".join([
        '*SPEF "IEEE 1481-1998"',
        f'*DESIGN "{design}"',
        '*DATE "0"',
        '*VENDOR "none"',
        '*PROGRAM "clock_bound.py"',
        '*VERSION "1"',
        '*DESIGN_FLOW "NETLIST_TYPE_VERILOG"',
        "*DIVIDER /",
        "*DELIMITER :",
        "*BUS_DELIMITER [ ]",
        "*T_UNIT 1 NS",
        "*C_UNIT 1 PF",
        "*R_UNIT 1 KOHM",
        "*L_UNIT 1 HENRY",
        "",
    ])


def wire(net, driver_pin, load_pins, length, layer):
    """Net of length um as a ladder of pi sections, with every load at the far end"""
    r_um, c_um = LAYERS[layer]
    r_seg = r_um * length / SEGMENTS
    c_seg = c_um * length / SEGMENTS
    lines = [f"*D_NET {net} {c_um * length:.6f}", "*CONN", f"*I {driver_pin} O"]
    lines += [f"*I {pin} I" for pin in load_pins]
    lines.append("*CAP")
    caps = []
    for node in range(SEGMENTS + 1):
        share = c_seg / 2 if node in (0, SEGMENTS) else c_seg
        caps.append(f"{len(caps) + 1} {net}:{node} {share:.6f}")
    lines += caps
    lines.append("*RES")
    res = [f"1 {driver_pin} {net}:0 0.000001"]
    for node in range(SEGMENTS):
        res.append(f"{len(res) + 1} {net}:{node} {net}:{node + 1} {r_seg:.6f}")
    for pin in load_pins:
        res.append(f"{len(res) + 1} {net}:{SEGMENTS} {pin} 0.000001")
    lines += res
    lines.append("*END\n")
    return "\n".join(lines)


def chain(design, cell, pin_in, pin_out, per_repeat, span, layer, fanout):
    """Verilog and SPEF of CHAIN repeats, each span um long with fanout extra loads"""
    verilog = [f"module {design} (input clk_in, output clk_out);"]
    spef = [spef_header(design), "*PORTS", "clk_in I", "clk_out O", ""]
    stages = CHAIN * per_repeat
    names = [f"n{index}" for index in range(stages + 1)]
    verilog += [f"  wire {name};" for name in names[1:]]
    for index in range(stages):
        source = "clk_in" if index == 0 else names[index]
        verilog.append(f"  {PREFIX}{cell} d{index} (.{pin_in}({source}), .{pin_out}({names[index + 1]}));")
    for index in range(stages):
        for extra in range(fanout):
            verilog.append(f"  {PREFIX}{cell} f{index}_{extra} (.{pin_in}({names[index + 1]}), .{pin_out}());")
    verilog.append("  assign clk_out = " + names[stages] + ";")
    verilog.append("endmodule")
    length = span / per_repeat
    for index in range(1, stages):
        loads = [f"d{index}:{pin_in}"] + [f"f{index - 1}_{extra}:{pin_in}" for extra in range(fanout)]
        spef.append(wire(names[index], f"d{index - 1}:{pin_out}", loads, length, layer))
    return "\n".join(verilog) + "\n", "\n".join(spef)


def leaf(design, cell, pin_in, pin_out, sinks, sink_cell, span):
    """One leaf driver with sinks spread along span um of met2, behind two buf_16"""
    verilog = [f"module {design} (input clk_in, output clk_out);",
               "  wire n1, n2, n3;",
               f"  {PREFIX}buf_16 d0 (.A(clk_in), .X(n1));",
               f"  {PREFIX}buf_16 d1 (.A(n1), .X(n2));"]
    if cell.startswith("sdlclkp"):
        verilog.append(f"  {PREFIX}{cell} d2 (.CLK(n2), .GATE(1'b1), .SCE(1'b0), .GCLK(n3));")
    else:
        verilog.append(f"  {PREFIX}{cell} d2 (.{pin_in}(n2), .{pin_out}(n3));")
    for index in range(sinks):
        verilog.append(f"  {PREFIX}{sink_cell} s{index} (.CLK(n3), .D(1'b0), .Q());")
    verilog.append("  assign clk_out = n3;")
    verilog.append("endmodule")
    spef = [spef_header(design), "*PORTS", "clk_in I", "clk_out O", ""]
    spef.append(wire("n1", "d0:X", ["d1:A"], 1000.0, "met5"))
    spef.append(wire("n2", "d1:X", [f"d2:{pin_in}"], 1000.0, "met5"))
    out = "d2:GCLK" if cell.startswith("sdlclkp") else f"d2:{pin_out}"
    spef.append(wire("n3", out, [f"s{index}:CLK" for index in range(sinks)], span, "met2"))
    return "\n".join(verilog) + "\n", "\n".join(spef)


def macro_leaf(design, cell, span):
    """One leaf driver into the clk0 pin of an SRAM over span um of met2, behind two buf_16"""
    pin_in = "CLK" if cell.startswith("sdlclkp") else "A"
    verilog = [f"module {design} (input clk_in, output clk_out);",
               "  wire n1, n2, n3;",
               f"  {PREFIX}buf_16 d0 (.A(clk_in), .X(n1));",
               f"  {PREFIX}buf_16 d1 (.A(n1), .X(n2));"]
    if cell.startswith("sdlclkp"):
        verilog.append(f"  {PREFIX}{cell} d2 (.CLK(n2), .GATE(1'b1), .SCE(1'b0), .GCLK(n3));")
        out = "d2:GCLK"
    else:
        verilog.append(f"  {PREFIX}{cell} d2 (.A(n2), .X(n3));")
        out = "d2:X"
    verilog += [f"  {SRAM} m (.clk0(n3));", "  assign clk_out = n3;", "endmodule"]
    spef = [spef_header(design), "*PORTS", "clk_in I", "clk_out O", ""]
    spef.append(wire("n1", "d0:X", ["d1:A"], 1000.0, "met5"))
    spef.append(wire("n2", "d1:X", [f"d2:{pin_in}"], 400.0, "met4"))
    spef.append(wire("n3", out, ["m:clk0"], span, "met2"))
    return "\n".join(verilog) + "\n", "\n".join(spef), [f"d2/{pin_in}", "m/clk0"]


def measure(folder, design, verilog, spef, points, library=SLOW, extra=(), drive="set_input_transition 0.10 [get_ports clk_in]"):
    """Late arrivals with the 5% derate at the given pins, from sta"""
    vfile = os.path.join(folder, design + ".v")
    sfile = os.path.join(folder, design + ".spef")
    tfile = os.path.join(folder, design + ".tcl")
    with open(vfile, "w") as handle:
        handle.write(verilog)
    with open(sfile, "w") as handle:
        handle.write(spef)
    script = [
        f"read_liberty {library}",
        *[f"read_liberty {path}" for path in extra],
        f"read_verilog {vfile}",
        f"link_design {design}",
        "create_clock -name clk -period 10 [get_ports clk_in]",
        "set_propagated_clock [all_clocks]",
        drive,
        "set_timing_derate -late 1.05 -cell_delay",
        "set_timing_derate -late 1.05 -net_delay",
        f"read_spef {sfile}",
        "report_checks -unconstrained > /dev/null",
    ]
    for point in points:
        script.append(f"puts \"ARRIVAL {point} [get_property [get_pins {point}] arrival_max_rise]\"")
    script.append("flush stdout")
    with open(tfile, "w") as handle:
        handle.write("\n".join(script) + "\n")
    result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", tfile],
                            capture_output=True, text=True)
    arrivals = {}
    for line in result.stdout.splitlines():
        found = re.match(r"ARRIVAL (\S+) (\S+)", line)
        if found:
            arrivals[found.group(1)] = float(found.group(2))
    missing = [point for point in points if point not in arrivals]
    if result.returncode != 0 or missing:
        sys.stderr.write(result.stdout + result.stderr)
        sys.exit(f"clock_bound: sta gave no arrival for {missing or design}")
    return arrivals


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--delay-only", action="store_true")
    parser.add_argument("--macro-only", action="store_true")
    parser.add_argument("--budget", metavar="OUTLINE_JSON")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    if args.budget:
        budget(args.out, args.budget)
        return
    if args.delay_only:
        delay_cells(args.out)
        return
    if args.macro_only:
        macro_leaves(args.out)
        return

    print("Repeated stages at ss_100C_1v60, late derate 1.05 on cells and nets")
    print(f"{'driver':16} {'layer':5} {'fanout':>6} {'span um':>8} {'stage ns':>9} {'ns/mm':>7}")
    for label, cell, pin_in, pin_out, per_repeat in DRIVERS:
        for layer in ("met5", "met4"):
            for fanout in (0, 3):
                if fanout and layer == "met4":
                    continue
                for span in SPANS:
                    design = f"chain_{cell}_{layer}_{fanout}_{span}"
                    verilog, spef = chain(design, cell, pin_in, pin_out, per_repeat, span, layer, fanout)
                    first = MEASURED[0] * per_repeat
                    last = MEASURED[1] * per_repeat
                    points = [f"d{first}/{pin_in}", f"d{last}/{pin_in}"]
                    arrivals = measure(args.out, design, verilog, spef, points)
                    stage = arrivals[points[1]] - arrivals[points[0]]
                    print(f"{label:16} {layer:5} {fanout:6d} {span:8d} {stage:9.3f} {stage / span * 1000:7.3f}")

    print()
    print("Leaf stages at ss behind two buf_16 stages of 1 mm on met5")
    print(f"{'leaf':12} {'sinks':>5} {'span um':>8} {'leaf ns':>8} {'sink ns':>8}")
    for cell, sinks, span in [("sdlclkp_4", 8, 75), ("sdlclkp_4", 8, 150), ("sdlclkp_4", 16, 150),
                              ("sdlclkp_2", 4, 75), ("sdlclkp_2", 8, 150),
                              ("buf_16", 24, 150), ("buf_8", 12, 150), ("buf_4", 4, 75),
                              ("clkbuf_16", 24, 150), ("buf_16", 32, 200)]:
        design = f"leaf_{cell}_{sinks}_{span}"
        pin_in = "CLK" if cell.startswith("sdlclkp") else "A"
        verilog, spef = leaf(design, cell, pin_in, "X", sinks, "dfxtp_1", span)
        points = [f"d2/{pin_in}", f"s{sinks - 1}/CLK"]
        arrivals = measure(args.out, design, verilog, spef, points)
        print(f"{cell:12} {sinks:5d} {span:8d} {arrivals[points[1]] - arrivals[points[0]]:8.3f} "
              f"{arrivals[points[1]]:8.3f}")

    macro_leaves(args.out)
    delay_cells(args.out)


def macro_leaves(folder):
    """Leaf stage of one macro clock pin, a buffer or the pin's own clock gate"""
    print()
    print("Macro leaves into one SRAM clk0 pin, behind two buf_16 stages, with the delay over buf_4")
    print(f"{'leaf':12} {'span um':>8} {'ss ns':>7} {'ff ns':>7} {'ss over':>8} {'ff over':>8}")
    for span in (5, 50):
        base = None
        for cell in ("buf_4", "sdlclkp_4", "sdlclkp_2", "sdlclkp_1"):
            design = f"macro_{cell}_{span}"
            verilog, spef, points = macro_leaf(design, cell, float(span))
            times = []
            for library in (SLOW, FAST):
                arrivals = measure(folder, design, verilog, spef, points, library, [SRAM_LIB])
                times.append(arrivals[points[1]] - arrivals[points[0]])
            base = base or times
            print(f"{cell:12} {span:8d} {times[0]:7.3f} {times[1]:7.3f} {times[0] - base[0]:8.3f} "
                  f"{times[1] - base[1]:8.3f}")


def delay_cells(folder):
    """Delay of one balance cell between two buf_16 stages, 20 um each side"""
    print()
    print("Balance cells between buf_16 stages, 20 um of met2 each side")
    print(f"{'cell':18} {'ss ns':>7} {'ff ns':>7} {'ff/ss':>6}")
    for cell in ["clkbuf_1", "clkbuf_2", "clkbuf_4", "buf_2", "clkdlybuf4s15_1", "clkdlybuf4s18_1",
                 "clkdlybuf4s25_1", "clkdlybuf4s50_1", "dlygate4sd3_1", "dlymetal6s6s_1"]:
        design = f"delay_{cell}"
        verilog = "\n".join([
            f"module {design} (input clk_in, output clk_out);",
            "  wire n1, n2, n3;",
            f"  {PREFIX}buf_16 d0 (.A(clk_in), .X(n1));",
            f"  {PREFIX}{cell} d1 (.A(n1), .X(n2));",
            f"  {PREFIX}buf_16 d2 (.A(n2), .X(n3));",
            "  assign clk_out = n3;",
            "endmodule",
        ]) + "\n"
        spef = "\n".join([spef_header(design), "*PORTS", "clk_in I", "clk_out O", "",
                          wire("n1", "d0:X", ["d1:A"], 20.0, "met2"),
                          wire("n2", "d1:X", ["d2:A"], 20.0, "met2")])
        times = []
        for library in (SLOW, FAST):
            arrivals = measure(folder, design, verilog, spef, ["d1/A", "d2/A"], library)
            times.append(arrivals["d2/A"] - arrivals["d1/A"])
        print(f"{cell:18} {times[0]:7.3f} {times[1]:7.3f} {times[1] / times[0]:6.2f}")


# ==================================================================
# Stage budget of a floorplan
# ==================================================================

# Tree shape of flow/clock_tree.tcl
RIB_SPAN = 1250.0
HUB_SPAN = 600.0
TAP_SPAN = 400.0
GATE_SPAN = 100.0
RIB_HUBS = 8
HUB_TAPS = 6
TAP_LEAVES = 16
GATE_FLOPS = 8
MACRO_SPAN = 50.0


def tree_roots(outline):
    """Rib drivers of the tree in an outline, each with its root and rib reach in um"""
    for key in ("column", "column_side", "clock_start", "regions", "core_x", "core_y", "core_width", "core_height"):
        if key not in outline:
            sys.exit(f"clock_bound: the outline has no {key}")
    core_x0, core_y0 = outline["core_x"], outline["core_y"]
    core_x1, core_y1 = core_x0 + outline["core_width"], core_y0 + outline["core_height"]
    side = outline["column_side"]
    if side not in ("west", "east"):
        sys.exit(f"clock_bound: column side {side} is neither west nor east")
    direction = 1 if side == "west" else -1
    column_low, column_high = outline["column"][0], outline["column"][2]
    spine = (column_low + column_high) / 2
    start_x = max(core_x0 + 5.0, min(core_x1 - 5.0, outline["clock_start"][0]))
    start_y = max(core_y0 + 5.0, min(core_y1 - 5.0, outline["clock_start"][1]))
    far_edge = core_x1 if side == "west" else core_x0
    bands = sorted(((name, box) for name, box in outline["regions"].items()
                    if name.endswith("_band") or name.endswith("_strip")), key=lambda item: item[1][1])
    if not bands:
        sys.exit("clock_bound: the outline has no bands")
    roots = []
    for name, box in bands:
        rib_y = max(box[1] + 5.0, min(box[3] - 5.0, (box[1] + box[3]) / 2))
        length = direction * (far_edge - spine)
        for index in range(int(length // RIB_SPAN) + (1 if length % RIB_SPAN else 0)):
            driver_x = spine + direction * index * RIB_SPAN
            reach = min(RIB_SPAN, length - index * RIB_SPAN)
            root = abs(driver_x - start_x) + abs(rib_y - start_y)
            roots.append((name.replace("_", " "), index, driver_x, rib_y, root, reach))
    return (start_x, start_y), roots


def budget_path(design, root_count, root, reach):
    """Verilog and SPEF of one path from the port to a register and a macro pin"""
    cell = lambda master, name, pin_in, net_in, pin_out, net_out: \
        f"  {PREFIX}{master} {name} (.{pin_in}({net_in}), .{pin_out}({net_out}));"
    gate = lambda name, net_in, net_out: \
        f"  {PREFIX}sdlclkp_4 {name} (.CLK({net_in}), .GATE(1'b1), .SCE(1'b0), .GCLK({net_out}));"
    verilog = [f"module {design} (input clk_in, output clk_out);",
               "  wire n_root, n_rib, n_hub, n_tap, n_leaf, n_macro;"]
    verilog.append(cell("buf_16", "root", "A", "clk_in", "X", "n_root"))
    verilog += [cell("buf_16", f"other_root{index}", "A", "clk_in", "X", "") for index in range(root_count - 1)]
    verilog.append(cell("buf_16", "rib", "A", "n_root", "X", "n_rib"))
    verilog.append(cell("buf_16", "hub", "A", "n_rib", "X", "n_hub"))
    verilog += [cell("buf_16", f"other_hub{index}", "A", "n_rib", "X", "") for index in range(RIB_HUBS - 1)]
    verilog.append(cell("buf_16", "tap", "A", "n_hub", "X", "n_tap"))
    verilog += [cell("buf_16", f"other_tap{index}", "A", "n_hub", "X", "") for index in range(HUB_TAPS - 2)]
    verilog.append(gate("macro_gate", "n_hub", "n_macro"))
    verilog.append(gate("leaf", "n_tap", "n_leaf"))
    verilog += [gate(f"other_leaf{index}", "n_tap", "") for index in range(TAP_LEAVES - 1)]
    verilog += [f"  {PREFIX}sdfxtp_1 flop{index} (.CLK(n_leaf), .D(1'b0), .SCD(1'b0), .SCE(1'b0), .Q());"
                for index in range(GATE_FLOPS)]
    verilog += [f"  {SRAM} macro (.clk0(n_macro));", "  assign clk_out = n_leaf;", "endmodule"]
    spef = [spef_header(design), "*PORTS", "clk_in I", "clk_out O", ""]
    spef.append(wire("n_root", "root:X", ["rib:A"], root, "met4"))
    spef.append(wire("n_rib", "rib:X", ["hub:A"] + [f"other_hub{index}:A" for index in range(RIB_HUBS - 1)], reach, "met5"))
    spef.append(wire("n_hub", "hub:X", ["tap:A", "macro_gate:CLK"] + [f"other_tap{index}:A" for index in range(HUB_TAPS - 2)],
                     HUB_SPAN, "met4"))
    spef.append(wire("n_tap", "tap:X", ["leaf:CLK"] + [f"other_leaf{index}:CLK" for index in range(TAP_LEAVES - 1)],
                     TAP_SPAN, "met4"))
    spef.append(wire("n_leaf", "leaf:GCLK", [f"flop{index}:CLK" for index in range(GATE_FLOPS)], GATE_SPAN, "met2"))
    spef.append(wire("n_macro", "macro_gate:GCLK", ["macro:clk0"], MACRO_SPAN, "met2"))
    points = ["root/A", "rib/A", "hub/A", "tap/A", "leaf/CLK", f"flop{GATE_FLOPS - 1}/CLK", "macro_gate/CLK", "macro/clk0"]
    return "\n".join(verilog) + "\n", "\n".join(spef), points


def budget(folder, path):
    """Insertion delay at ss with the late derate through every rib driver of a floorplan"""
    with open(path) as handle:
        outline = json.load(handle)
    start, roots = tree_roots(outline)
    root_count = len(roots) + 1
    drive = "set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 [get_ports clk_in]"
    print(f"Stage budget of {outline.get('floorplan', path)}, {outline['column_side']} column, "
          f"clock at ({start[0]:.0f}, {start[1]:.0f}) um, {root_count} roots")
    print(f"Arrivals at ss_100C_1v60, late derate 1.05, rib of {RIB_HUBS} hubs, hub of {HUB_TAPS} taps over "
          f"{HUB_SPAN / 1000:.1f} mm, tap of {TAP_LEAVES} clones over {TAP_SPAN / 1000:.1f} mm, "
          f"clone of {GATE_FLOPS} scan flops over {GATE_SPAN / 1000:.1f} mm")
    steps = ["root/A", "rib/A", "hub/A", "tap/A", "leaf/CLK", f"flop{GATE_FLOPS - 1}/CLK"]
    print(f"{'band':14} {'stretch':>7} {'driver x':>8} {'root um':>8} {'rib um':>7} "
          f"{'port':>6} {'root':>6} {'rib':>6} {'hub':>6} {'tap':>6} {'leaf':>6} {'register':>9} {'macro pin':>9}")
    results = []
    for band, index, driver_x, rib_y, root, reach in roots:
        design = f"budget_{band.replace(' ', '_')}_{index}"
        verilog, spef, points = budget_path(design, root_count, root, reach)
        arrivals = measure(folder, design, verilog, spef, points, SLOW, [SRAM_LIB], drive)
        results.append((arrivals[steps[-1]], band, index, root, reach, arrivals))
        delays = [arrivals[step] - (arrivals[steps[number - 1]] if number else 0.0) for number, step in enumerate(steps)]
        print(f"{band:14} {index:7d} {driver_x:8.0f} {root:8.0f} {reach:7.0f} "
              + " ".join(f"{delay:6.3f}" for delay in delays)
              + f" {arrivals[steps[-1]]:9.3f} {arrivals['macro/clk0']:9.3f}")

    latest, band, index, root, reach, arrivals = max(results)
    print()
    print(f"Latest register {latest:.3f} ns, behind the {band} rib driver {index} "
          f"({root / 1000:.2f} mm root on met4, {reach / 1000:.2f} mm rib on met5)")
    gate = arrivals["macro/clk0"] - arrivals["macro_gate/CLK"]
    print(f"Macro gate on the hub, sdlclkp_4 over {MACRO_SPAN / 1000:.2f} mm of met2: {gate:.3f} ns, "
          f"macro pin {arrivals['macro/clk0']:.3f} ns before the S1 offset")


if __name__ == "__main__":
    main()
