import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist_sim import (PROJECT_MODELS, fail, kit_models, main_wrapper,
                         module_ports, instances, netlist_for_simulation, read_spares, read_text,
                         run_simulation, simulator_command, write_file_list)

PERIOD_NS = 10
MARKER_BITS = 16
RANDOM_BITS = 64
FLOP_CELLS = re.compile(r"^(DFF|SDF)")


def read_chains(path):
    chains = []
    for number, line in enumerate(read_text(path, "chain list").splitlines(), 1):
        if not line.strip():
            continue
        if line.startswith("chain "):
            fields = line.split()
            if len(fields) != 6 or not fields[4].isdigit() or fields[5] not in ("0", "1"):
                fail(f"{path}:{number}: cannot read '{line}'")
            chains.append({"in": fields[1], "out": fields[2], "clock": fields[3],
                           "length": int(fields[4]), "inverts": int(fields[5]), "flops": []})
        elif line.startswith("  ") and chains:
            chains[-1]["flops"].append(line.strip().replace("\\", ""))
        else:
            fail(f"{path}:{number}: cannot read '{line}'")
    if not chains:
        fail(f"{path} lists no chain")
    for chain in chains:
        if chain["length"] != len(chain["flops"]):
            fail(f"{path}: chain {chain['in']} gives {chain['length']} flops and lists {len(chain['flops'])}")
    return chains


def port_bit(name, ports):
    match = re.fullmatch(r"([A-Za-z_][A-Za-z0-9_]*)(?:\[(\d+)\])?", name)
    if not match:
        fail(f"cannot read port name {name}")
    base, index = match.group(1), match.group(2)
    widths = {port: width for _, port, width in ports}
    if base not in widths:
        fail(f"the netlist has no port {base}")
    if index is not None and int(index) >= widths[base]:
        fail(f"port {name} is beyond {base}[{widths[base] - 1}:0]")
    return name


# Each scan port of the black box gets a shift register one flop longer
# than the number of the top chain that should reach it (chains per copy
# times the tied bank number, plus the port). A chain wired to the wrong
# copy or port then shows the wrong length.
def partition_stub(module, ports, chain_ports, chains_per_copy, copies):
    scan_in, scan_out, clock, number = chain_ports
    depth = chains_per_copy * copies
    lines = [f"module {module} ("]
    lines.append(",\n".join(
        f"  {direction} [{width - 1}:0] {name}" if width > 1 else f"  {direction} {name}"
        for direction, name, width in ports))
    lines.append(");")
    lines.append(f"  reg [{depth - 1}:0] shift [0:{chains_per_copy - 1}];")
    lines.append("  integer c;")
    lines.append(f"  always @(posedge {clock})")
    lines.append(f"    for (c = 0; c < {chains_per_copy}; c = c + 1)")
    lines.append(f"      shift[c] <= {{shift[c][{depth - 2}:0], {scan_in}[c]}};")
    for index in range(chains_per_copy):
        lines.append(f"  assign {scan_out}[{index}] = shift[{index}][{chains_per_copy} * {number} + {index}];")
    for direction, name, width in ports:
        if direction == "output" and name != scan_out:
            lines.append(f"  assign {name} = '0;")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


# Every flop of the netlist is in a chain, or is a listed spare, and no spare
# is in a chain. A spare's cell must match the list, or the list is of
# another layout.
def flops_outside_chains(cells, chains, spares):
    for name, cell in sorted(spares.items()):
        if name not in cells:
            fail(f"the spare list names {name}, which is not in the netlist")
        if cells[name] != cell:
            fail(f"the spare list gives {name} as a {cell}, the netlist as a {cells[name]}")
    chained = {flop: chain["in"] for chain in chains for flop in chain["flops"]}
    spare_flops = sorted(name for name, cell in spares.items() if FLOP_CELLS.match(cell))
    problems = [f"{name}, a listed spare, is in chain {chained[name]}" for name in spare_flops if name in chained]
    problems += [f"{name}, a {master}, is in no chain and is not a listed spare"
                 for name, master in sorted(cells.items())
                 if FLOP_CELLS.match(master) and name not in chained and name not in spares]
    return [name for name in spare_flops if name not in chained], problems


def testbench(top, ports, chains, scan_enable):
    longest = max(chain["latency"] for chain in chains)
    cycles = longest + MARKER_BITS + RANDOM_BITS
    clocks = sorted({chain["clock"] for chain in chains})
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    for direction, name, width in ports:
        kind = "reg" if direction == "input" else "wire"
        lines.append(f"  {kind} [{width - 1}:0] {name};" if width > 1 else f"  {kind} {name};")
    connections = ",\n".join(f"    .{name}({name})" for _, name, _ in ports)
    lines.append(f"  {top} dut (\n{connections}\n  );")
    lines.append(f"  localparam int CHAINS = {len(chains)};")
    lines.append(f"  localparam int CYCLES = {cycles};")
    lines.append("  bit sent [CHAINS][CYCLES];")
    lines.append("  int checked [CHAINS];")
    lines.append("  int failures [CHAINS];")
    lines.append("  bit [30:0] random_state [CHAINS];")
    lines.append("  int latency [CHAINS];")
    lines.append("  bit inverts [CHAINS];")
    lines.append("  logic observed;")
    lines.append("  bit expected;")
    lines.append("  int total_failures;")
    lines.append("")
    # the marker sits at a different cycle in each chain, so that a swap of
    # two chains shows before the random bits
    lines.append("  function automatic bit stimulus(int chain, int cycle);")
    lines.append(f"    if (cycle < {MARKER_BITS})")
    lines.append(f"      return cycle == 1 + chain % {MARKER_BITS - 1};")
    lines.append("    random_state[chain] = {random_state[chain][29:0], random_state[chain][30] ^ random_state[chain][27]};")
    lines.append("    return random_state[chain][0];")
    lines.append("  endfunction")
    lines.append("")
    lines.append("  initial begin")
    for direction, name, width in ports:
        if direction == "input":
            value = "'1" if name == scan_enable else "'0"
            lines.append(f"    {name} = {value};")
    for index, chain in enumerate(chains):
        lines.append(f"    latency[{index}] = {chain['latency']};")
        lines.append(f"    inverts[{index}] = {chain['inverts']};")
        lines.append(f"    random_state[{index}] = 31'h{(0x2545F491 * (index + 1)) & 0x7FFFFFFF:08x};")
    lines.append(f"    #{PERIOD_NS // 2};")
    lines.append("    for (int cycle = 0; cycle < CYCLES; cycle++) begin")
    for clock in clocks:
        lines.append(f"      {clock} = 1;")
    lines.append("      #1;")
    for index, chain in enumerate(chains):
        lines.append(f"      sent[{index}][cycle] = stimulus({index}, cycle);")
        lines.append(f"      {chain['in']} = sent[{index}][cycle];")
    lines.append(f"      #{PERIOD_NS // 2 - 1};")
    for clock in clocks:
        lines.append(f"      {clock} = 0;")
    lines.append(f"      #{PERIOD_NS // 2 - 2};")
    for index, chain in enumerate(chains):
        lines.append(f"      if (cycle >= latency[{index}]) begin")
        lines.append(f"        observed = {chain['out']};")
        lines.append(f"        expected = sent[{index}][cycle - latency[{index}]] ^ inverts[{index}];")
        lines.append(f"        checked[{index}]++;")
        lines.append(f"        if (observed !== expected) begin")
        lines.append(f"          failures[{index}]++;")
        lines.append(f"          if (failures[{index}] <= 3)")
        lines.append(f"            $display(\"MISMATCH chain {chain['in']} cycle %0d: {chain['out']} is %b, expected %b\", "
                     f"cycle, observed, expected);")
        lines.append("        end")
        lines.append("      end")
    lines.append("      #2;")
    lines.append("    end")
    for index, chain in enumerate(chains):
        lines.append(f"    $display(\"CHAIN {chain['in']} {chain['out']} %0d flops, %0d bits checked, %0d wrong\", "
                     f"latency[{index}], checked[{index}], failures[{index}]);")
        lines.append(f"    total_failures += failures[{index}];")
    lines.append("    if (total_failures == 0)")
    lines.append("      $display(\"SCAN SHIFT PASS\");")
    lines.append("    else")
    lines.append("      $display(\"SCAN SHIFT FAIL\");")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="shift patterns through every scan chain of a netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain list written by the scan stitch")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True, help="run folder")
    parser.add_argument("--simulator", required=True, help="command with {files} and {top}")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--partition", action="append", default=[],
                        help="MODULE=NETLIST:SCAN_IN:SCAN_OUT:CLOCK:NUMBER:CHAINS for each black box whose "
                             "chains pass through the top, such as kpd_bank=build/kpd_bank/4_place.v:"
                             "scan_in:scan_out:clk:ctl_bank_id:2")
    parser.add_argument("--spares", help="spare cell list of the level, whose flops stay out of the chains, as "
                                         "LIST or LIST:USED with the spares that an ECO took into its logic")
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    netlist = netlist_for_simulation(arguments.netlist, out / "netlist.v")
    text = netlist.read_text()
    ports = module_ports(text, arguments.top)
    cells = instances(text, arguments.top)
    chains = read_chains(arguments.chains)
    if not any(name == arguments.scan_enable for _, name, _ in ports):
        fail(f"{arguments.top} has no port {arguments.scan_enable}")

    for chain in chains:
        port_bit(chain["in"], ports)
        port_bit(chain["out"], ports)
        port_bit(chain["clock"], ports)
        falling = 0
        for flop in chain["flops"]:
            master = cells.get(flop)
            if master is None:
                fail(f"chain {chain['in']} lists {flop}, which is not in the netlist")
            if not master.startswith(("SDFH", "SDFL")):
                fail(f"chain {chain['in']} lists {flop}, a {master} and not a scan flop")
            falling += master.startswith("SDFL")
        # falling-edge flops shift first, half a cycle ahead of the rest
        chain["latency"] = chain["length"] - (1 if falling else 0)

    spares = {}
    if arguments.spares:
        listed, _, used = arguments.spares.partition(":")
        spares = read_spares(listed, used or None)
    spare_flops, problems = flops_outside_chains(cells, chains, spares)
    if arguments.spares:
        print(f"{len(spare_flops)} spare flops outside the chains:")
        for name in spare_flops:
            print(f"  {name}")

    sources = list(PROJECT_MODELS)
    for partition in arguments.partition:
        match = re.fullmatch(r"(\w+)=([^:]+):(\w+):(\w+):(\w+):(\w+):(\d+)", partition)
        if not match:
            fail(f"cannot read --partition {partition}")
        module, partition_netlist, scan_in, scan_out, clock, number, count = match.groups()
        count = int(count)
        partition_text = read_text(partition_netlist, "partition netlist")
        partition_ports = module_ports(partition_text, module)
        copies = [name for name, master in cells.items() if master == module]
        if not copies:
            fail(f"the netlist holds no instance of {module}")
        stub = out / f"{module}_stub.v"
        stub.write_text(partition_stub(module, partition_ports, (scan_in, scan_out, clock, number),
                                       count, len(copies)))
        sources.append(stub)
        for index in range(len(copies) * count):
            chains.append({"in": f"{scan_in}[{index}]", "out": f"{scan_out}[{index}]", "clock": clock,
                           "length": 1 + index, "latency": 1 + index, "inverts": 0,
                           "flops": [], "through": module})
        print(f"{len(copies)} copies of {module} stand in with {count} short chains each")

    # every scan port bit carries exactly one chain
    for direction, name in (("input", "in"), ("output", "out")):
        for port_direction, port, width in ports:
            if port_direction != direction or not port.startswith("scan_") or port == arguments.scan_enable:
                continue
            wanted = {f"{port}[{index}]" if width > 1 else port for index in range(width)}
            listed = [chain[name] for chain in chains if chain[name].split("[")[0] == port]
            if sorted(listed) != sorted(wanted):
                fail(f"the chains do not use each bit of {port} exactly once")
    chains.sort(key=lambda chain: int(re.search(r"\d+", chain["in"]).group()))
    bench = out / "scan_shift_tb.sv"
    bench.write_text(testbench(arguments.top, ports, chains, arguments.scan_enable))
    files = write_file_list(out / "files.f", [*sources, netlist, bench], kit_models())
    command = simulator_command(arguments.simulator, files, "scan_shift_tb")
    status, log = run_simulation(command, out / "simulation.log", arguments.timeout)

    results = {}
    for match in re.finditer(r"^CHAIN (\S+) (\S+) (\d+) flops, (\d+) bits checked, (\d+) wrong$", log, re.M):
        results[match.group(1)] = (int(match.group(3)), int(match.group(4)), int(match.group(5)))
    for line in log.splitlines():
        if line.startswith("MISMATCH"):
            print(line)
    verdict = [line for line in log.splitlines() if line.startswith("SCAN SHIFT ")]
    if status != 0 or not verdict:
        print("\n".join(log.splitlines()[-20:]))
        fail(f"the simulation ended with status {status} and no verdict, see {out / 'simulation.log'}")

    failed = 0
    for chain in chains:
        result = results.get(chain["in"])
        if result is None:
            fail(f"no result for chain {chain['in']} in {out / 'simulation.log'}")
        latency, checked, wrong = result
        through = f" through a {chain['through']} stand-in" if "through" in chain else ""
        polarity = "inverting" if chain["inverts"] else "not inverting"
        state = "ok" if wrong == 0 and checked > 0 else "FAILED"
        failed += state != "ok"
        print(f"{state:6} {chain['in']} to {chain['out']} on {chain['clock']}{through}: "
              f"{latency} cycles, {polarity}, {checked} bits checked, {wrong} wrong")
    print(f"{len(chains) - failed} passed, {failed} failed")
    for problem in problems:
        print(f"FAILED {problem}")
    if failed or problems or verdict[-1] != "SCAN SHIFT PASS":
        return 1
    return 0


if __name__ == "__main__":
    main_wrapper(main)
