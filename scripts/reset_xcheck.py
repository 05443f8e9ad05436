import argparse
import fnmatch
import json
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist_sim import (PROJECT_MODELS, ROOT, escaped, fail, instances, kit_models, main_wrapper,
                         module_ports, netlist_for_simulation, read_text, run_simulation,
                         simulator_command, write_file_list)

GATE_CELL = "ICGx1_ASAP7_75t_R"
MACROS = ("fakeregfile_128x64", "fakeregfile_32x46")
PRE_RESET_CYCLES = 20
RESET_NET = re.compile(r"reset|rst")
OR_CELLS = {"$or", "$logic_or", "$reduce_or", "$reduce_bool", "$not", "$logic_not"}


def register_groups(top, rtl_files, out):
    script = out / "groups.ys"
    design = out / "groups.json"
    blackboxes = " ".join(f"--blackboxed-module {name}" for name in (GATE_CELL, *MACROS))
    models = " ".join(str(path) for path in PROJECT_MODELS)
    script.write_text(
        f"read_slang {' '.join(rtl_files)} {models} --top {top} {blackboxes}\n"
        f"hierarchy -top {top}\n"
        "proc\n"
        "flatten\n"
        "opt_clean\n"
        "opt_dff -nodffe\n"
        "opt_clean\n"
        f"write_json {design}\n")
    try:
        result = subprocess.run(["yosys", "-q", "-s", str(script)], cwd=ROOT, capture_output=True,
                                text=True, timeout=600)
    except subprocess.TimeoutExpired:
        fail("reading the RTL for its register groups took over 600 s")
    if result.returncode != 0 or not design.is_file():
        fail("reading the RTL for its register groups failed:\n" + (result.stdout + result.stderr)[-2000:])

    module = json.loads(design.read_text())["modules"].get(top)
    if module is None:
        fail(f"the RTL has no module {top}")
    names = {}
    for name, net in module["netnames"].items():
        if net.get("hide_name"):
            continue
        offset = net.get("offset", 0)
        width = len(net["bits"])
        for position, bit in enumerate(net["bits"]):
            index = offset + (width - 1 - position if net.get("upto") else position)
            names.setdefault(bit, []).append((name, index if width > 1 else None, position, width))

    drivers = {}
    for cell in module["cells"].values():
        for port, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(port) == "output":
                for bit in bits:
                    drivers[bit] = cell

    # Yosys also takes a load of zero under any condition as a synchronous
    # reset. A register counts as reset only when its reset
    # condition is a reset net, or an OR with one.
    def from_reset(bit, depth=0):
        if isinstance(bit, str) or depth > 4:
            return False
        if any(RESET_NET.search(name.split(".")[-1]) for name, *_ in names.get(bit, [])):
            return True
        cell = drivers.get(bit)
        if cell is None or cell["type"] not in OR_CELLS:
            return False
        return any(from_reset(source, depth + 1)
                   for port, bits in cell["connections"].items()
                   if cell["port_directions"].get(port) == "input" for source in bits)

    gates = {}
    gate_of_clock = {}
    for name, cell in module["cells"].items():
        if cell["type"] == GATE_CELL:
            path = name[:-len(".u_icg")] if name.endswith(".u_icg") else name
            gates[path] = {"enable": path + ".enable", "registers": [], "flops": 0}
            gate_of_clock[cell["connections"]["GCLK"][0]] = path
    groups = {path: gates[path] for path in sorted(gates)}
    groups["(ungated)"] = {"enable": None, "registers": [], "flops": 0}

    for cell in module["cells"].values():
        kind = cell["type"]
        if not re.fullmatch(r"\$(s|a|)dff(e|ce)?|\$dffsr(e)?|\$aldff(e)?", kind):
            continue
        group = groups[gate_of_clock.get(cell["connections"]["CLK"][0], "(ungated)")]
        bits = cell["connections"]["Q"]
        group["flops"] += len(bits)
        resets = cell["connections"].get("SRST", []) + cell["connections"].get("ARST", [])
        if not any(from_reset(bit) for bit in resets):
            continue
        for bit in bits:
            candidates = sorted(names.get(bit, []), key=lambda item: (-item[0].count("."), item[0]))
            if not candidates:
                fail(f"a reset register bit of {kind} has no name in the RTL")
            group["registers"].append(candidates)
    return groups


def label(candidate):
    name, index = candidate[:2]
    return name + (f"[{index}]" if index is not None else "")


def netlist_flops(text, module):
    flops = {}
    for name, master in instances(text, module).items():
        match = re.fullmatch(r"(.*?)\$_[A-Z0-9]+(_[A-Z0-9]+)*_", name)
        if match and re.match(r"(S?DFF|SDF)", master):
            flops[match.group(1)] = name
    return flops


def netlist_references(groups, top_text, top, partitions):
    top_flops = netlist_flops(top_text, top)
    top_cells = instances(top_text, top)
    partition_flops = {}
    for instance, (module, text) in partitions.items():
        if top_cells.get(instance) != module:
            fail(f"the netlist of {top} has no instance {instance} of {module}")
        partition_flops[instance] = (netlist_flops(text, module), instances(text, module))

    def locate(path):
        for instance, (flops, cells) in partition_flops.items():
            if path.startswith(instance + "."):
                return f"dut.{instance}.", path[len(instance) + 1:], flops, cells
        return "dut.", path, top_flops, top_cells

    missing = []
    for path, group in groups.items():
        group["enable_check"] = None
        if group["enable"] is not None:
            prefix, local, _, cells = locate(path)
            if cells.get(local + ".u_icg") is None:
                fail(f"clock gate {path} is not in the netlist")
            group["enable_check"] = f"{prefix}{escaped(local + '.u_icg')}.ENA"
        references = []
        for candidates in group["registers"]:
            found = None
            for name, index, _, _ in candidates:
                prefix, local, flops, _ = locate(name)
                key = local + (f"[{index}]" if index is not None else "")
                if key in flops:
                    found = f"{prefix}{escaped(flops[key])}.QN"
                    break
            if found:
                references.append({"label": label(candidates[0]), "netlist": found})
            else:
                missing.append(label(candidates[0]))
        group["checks"] = references
    total = sum(len(group["registers"]) for group in groups.values())
    if len(missing) > total // 10:
        fail(f"{len(missing)} of {total} reset register bits of the RTL have no flop of that name in the "
             f"netlist, such as {', '.join(missing[:4])}, so the netlist does not match the RTL")
    return missing


def testbench(top, ports, groups, clocks, resets, outputs, cycles):
    base_period = min(clocks.values())
    longest_reset = max(resets.values())
    lines = ["`timescale 1ns/1ps", "module reset_xcheck_tb;"]
    for direction, name, width in ports:
        kind = "reg" if direction == "input" else "wire"
        lines.append(f"  {kind} [{width - 1}:0] {name};" if width > 1 else f"  {kind} {name};")
    connections = ",\n".join(f"    .{name}({name})" for _, name, _ in ports)
    lines.append(f"  {top} dut (\n{connections}\n  );")
    lines += ["  int unknown;", "  int shown;", "  bit running;", "  bit in_reset;", "  realtime reset_start;", ""]
    lines.append("  task automatic report(string what, string signal);")
    lines.append("    unknown++;")
    lines.append("    if (shown < 40) begin")
    lines.append("      shown++;")
    lines.append("      $display(\"%s %0.3f ns %s\", what == \"closed in reset\" ? \"CLOSED\" : $sformatf(\"UNKNOWN %s\", what), $realtime, signal);")
    lines.append("    end")
    lines.append("  endtask")
    lines.append("")
    for clock, period in clocks.items():
        picoseconds = round(period * 1000)
        high = picoseconds // 2
        if 2 * high == picoseconds:
            lines.append(f"  always #{period / 2} {clock} = running ? ~{clock} : {clock};")
            continue
        # Halves of an odd period round at the 1 ps precision and would
        # lengthen it (909 ps would run at 910 ps), so the high phase takes the
        # whole picoseconds and the low phase the rest.
        lines.append("  always begin")
        lines.append(f"    #{high / 1000} {clock} = running ? ~{clock} : {clock};")
        lines.append(f"    #{(picoseconds - high) / 1000} {clock} = running ? ~{clock} : {clock};")
        lines.append("  end")
    lines.append("")

    lines.append("  task automatic check_outputs();")
    for name in outputs:
        lines.append(f"    if ($isunknown({name})) report(\"output\", \"{name}\");")
    lines.append("  endtask")
    lines.append("")
    lines.append("  task automatic check_enables();")
    for path, group in groups.items():
        if group.get("enable_check"):
            lines.append(f"    if ($isunknown({group['enable_check']})) report(\"enable\", \"{path}\");")
    lines.append("  endtask")
    lines.append("")
    # An unknown gated clock counts as an edge in simulation, and a register
    # whose reset branch runs on such an edge looks reset although its gate
    # never opened. So every gate with reset registers behind it must also be
    # seen open, with a known enable, while the resets are asserted.
    base_clock = min(clocks, key=clocks.get)
    watched = [path for path, group in groups.items() if group.get("enable_check") and group["checks"]]
    lines.append(f"  int opened [{max(len(watched), 1)}];")
    lines.append(f"  always @(negedge {base_clock})")
    lines.append("    if (in_reset) begin")
    lines.append(f"      #{base_period / 4};")
    for index, path in enumerate(watched):
        lines.append(f"      if ({groups[path]['enable_check']} === 1'b1) opened[{index}]++;")
    lines.append("    end")
    lines.append("")
    lines.append("  task automatic check_opened();")
    for index, path in enumerate(watched):
        lines.append(f"    if (opened[{index}] == 0) report(\"closed in reset\", \"{path}\");")
    lines.append("  endtask")
    lines.append("")
    # a packed array of several dimensions is copied to a flat vector first,
    # since a bit select on it would pick a whole element
    copies = {}
    for group in groups.values():
        for check in group["checks"]:
            if "rtl" in check:
                name, _, _, width = check["rtl"]
                if name not in copies:
                    copies[name] = f"register_value_{len(copies)}"
                    lines.append(f"  logic [{width - 1}:0] {copies[name]};")
    lines.append("")
    lines.append("  task automatic check_registers();")
    for name, copy in copies.items():
        lines.append(f"    {copy} = dut.{name};")
    for path, group in groups.items():
        for check in group["checks"]:
            if "rtl" in check:
                name, _, position, _ = check["rtl"]
                reference = f"{copies[name]}[{position}]"
            else:
                reference = check["netlist"]
            lines.append(f"    if ($isunknown({reference})) report(\"register\", \"{path}: {check['label']}\");")
    lines.append("  endtask")
    lines.append("")

    lines.append("  initial begin")
    for direction, name, width in ports:
        if direction != "input":
            continue
        if name in clocks:
            lines.append(f"    {name} = 1'b0;")
        elif name in resets:
            lines.append(f"    {name} = 1'b1;")
        else:
            lines.append(f"    {name} = '0;")
    lines.append("    running = 1;")
    lines.append(f"    #{PRE_RESET_CYCLES * base_period};")
    lines.append("    reset_start = $realtime;")
    lines.append("    in_reset = 1;")
    for name in resets:
        lines.append(f"    {name} = 1'b0;")
    for name, length in sorted(resets.items(), key=lambda item: item[1]):
        lines.append(f"    #({length} - ($realtime - reset_start));")
        lines.append("    in_reset = 0;")
        lines.append(f"    {name} = 1'b1;")
    lines.append("    $display(\"RELEASE %0.3f ns\", $realtime);")
    lines.append(f"    #{base_period / 4};")
    lines.append("    check_opened();")
    lines.append("    check_registers();")
    lines.append(f"    repeat ({cycles}) begin")
    lines.append(f"      #{base_period};")
    lines.append("      check_outputs();")
    lines.append("      check_enables();")
    lines.append("    end")
    lines.append("    check_registers();")
    lines.append("    $display(\"CHECKED %0d unknown\", unknown);")
    lines.append("    if (unknown == 0)")
    lines.append("      $display(\"RESET CHECK PASS\");")
    lines.append("    else")
    lines.append("      $display(\"RESET CHECK FAIL\");")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def named_values(items, what):
    values = {}
    for item in items:
        match = re.fullmatch(r"(\w+):([0-9.]+)", item)
        if not match:
            fail(f"cannot read {what} {item}, give NAME:NANOSECONDS")
        values[match.group(1)] = float(match.group(2))
    if not values:
        fail(f"no {what} given")
    return values


def rtl_ports(out, top):
    design = json.loads((out / "groups.json").read_text())
    module = design["modules"][top]
    ports = []
    for name, port in module["ports"].items():
        ports.append(("input" if port["direction"] == "input" else "output", name, len(port["bits"])))
    return ports


def main():
    parser = argparse.ArgumentParser(description="four-state run from an unknown start through both resets")
    parser.add_argument("--design", required=True, help="design file that lists the level's top and RTL")
    parser.add_argument("--netlist", help="simulate this netlist in place of the RTL")
    parser.add_argument("--partition", action="append", default=[],
                        help="INSTANCE=MODULE:NETLIST for each black box of the netlist")
    parser.add_argument("--clock", action="append", default=[], help="PORT:PERIOD_NS")
    parser.add_argument("--reset", action="append", default=[], help="PORT:LENGTH_NS, active low")
    parser.add_argument("--output", action="append", default=[],
                        help="port or internal signal (glob) that must be known after reset")
    parser.add_argument("--cycles", type=int, default=400, help="cycles of the fastest clock after release")
    parser.add_argument("--out", required=True)
    parser.add_argument("--simulator", required=True, help="command with {files} and {top}")
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    design = json.loads(read_text(arguments.design, "design file"))
    top = design.get("top")
    rtl_files = design.get("files")
    if not top or not rtl_files:
        fail(f"{arguments.design} names no top or no files")
    for path in rtl_files:
        if not (ROOT / path).is_file():
            fail(f"{path}, listed in {arguments.design}, does not exist")
    clocks = named_values(arguments.clock, "clock")
    resets = named_values(arguments.reset, "reset")

    groups = register_groups(top, rtl_files, out)
    gated = [path for path in groups if groups[path]["enable"] is not None]
    if not gated:
        fail(f"{top} has no clock gate")

    if arguments.netlist:
        netlist = netlist_for_simulation(arguments.netlist, out / "netlist.v")
        text = netlist.read_text()
        sources = [*PROJECT_MODELS, netlist]
        partitions = {}
        copies = {}
        for item in arguments.partition:
            match = re.fullmatch(r"(\w+)=(\w+):(.+)", item)
            if not match:
                fail(f"cannot read --partition {item}")
            instance, module, path = match.groups()
            if module not in copies:
                copies[module] = netlist_for_simulation(path, out / f"{module}.v")
                sources.append(copies[module])
            partitions[instance] = (module, copies[module].read_text())
        missing = netlist_references(groups, text, top, partitions)
        ports = module_ports(text, top)
        libraries = kit_models()
    else:
        missing = []
        for group in groups.values():
            group["enable_check"] = f"dut.{group['enable']}" if group["enable"] else None
            group["checks"] = [{"label": label(candidates[0]), "rtl": candidates[0]}
                               for candidates in group["registers"]]
        sources = [*PROJECT_MODELS, *(ROOT / path for path in rtl_files)]
        ports = rtl_ports(out, top)
        libraries = []

    port_names = [name for direction, name, _ in ports if direction == "output"]
    outputs = []
    for pattern in arguments.output:
        if "." in pattern:
            outputs.append(f"dut.{pattern}")
            continue
        matched = fnmatch.filter(port_names, pattern)
        if not matched:
            fail(f"no output of {top} matches {pattern}")
        outputs += matched
    for name in (*clocks, *resets):
        if name not in [port for _, port, _ in ports]:
            fail(f"{top} has no port {name}")

    bench = out / "reset_xcheck_tb.sv"
    bench.write_text(testbench(top, ports, groups, clocks, resets, outputs, arguments.cycles))
    files = write_file_list(out / "files.f", [*sources, bench], libraries)
    command = simulator_command(arguments.simulator, files, "reset_xcheck_tb")
    status, log = run_simulation(command, out / "simulation.log", arguments.timeout)

    for line in log.splitlines():
        if line.startswith(("UNKNOWN", "RELEASE", "CLOSED")):
            print(line)
    verdict = [line for line in log.splitlines() if line.startswith("RESET CHECK ")]
    if status != 0 or not verdict:
        print("\n".join(log.splitlines()[-20:]))
        fail(f"the simulation ended with status {status} and no verdict, see {out / 'simulation.log'}")

    register_checks = sum(len(group["checks"]) for group in groups.values())
    opening = sum(1 for path in gated if groups[path]["checks"])
    print(f"{opening} clock gates with reset registers behind them must open while reset is asserted")
    print(f"{len(gated)} clock gates, each with its enable checked every cycle, "
          f"{register_checks} reset register bits checked at release and at the end, "
          f"{len(outputs)} outputs checked every cycle for {arguments.cycles} cycles")
    for path in gated:
        group = groups[path]
        print(f"  {path}: {group['flops']} flops, {len(group['checks'])} reset bits")
    ungated = groups["(ungated)"]
    print(f"  ungated: {ungated['flops']} flops, {len(ungated['checks'])} reset bits")
    if missing:
        print(f"note: {len(missing)} reset register bits of the RTL have no flop of that name in the netlist, "
              f"such as {', '.join(missing[:4])}")
    print(verdict[-1])
    return 0 if verdict[-1] == "RESET CHECK PASS" else 1


if __name__ == "__main__":
    main_wrapper(main)
