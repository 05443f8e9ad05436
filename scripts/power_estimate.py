"""Idle against sustained standard-cell power of a placed, clock-tree or
global-route stage, from the bench's activity on the stage's netlist."""
import argparse
import json
import os
import re
import shlex
import subprocess
from pathlib import Path

from netlist_bench import verdict
from netlist_sim import (PROJECT_MODELS, ROOT, fail, kit_models, main_wrapper, netlist_for_simulation,
                         read_text, run_simulation, simulator_command, write_file_list)

RUNS = ("workload", "idle")
CELL_GROUPS = ("Clock", "Sequential", "Combinational")
OTHER_GROUPS = ("Macro", "Pad")
LIMIT_PERCENT = 15.0


# pins by the source of their activity, as report_activity_annotation counts them
def read_annotation(text):
    counts = {}
    for line in text.splitlines():
        if line.rstrip().endswith("pins:"):
            break
        match = re.fullmatch(r"\s*([A-Za-z_-]+)\s+(\d+)\s*", line)
        if match:
            counts[match.group(1)] = int(match.group(2))
    if "unannotated" not in counts:
        fail("the annotation report has no count of unannotated pins")
    total = sum(counts.values())
    if total == 0:
        fail("the annotation report counts no pins")
    return counts.get("vcd", 0), total


# power groups in mW from report_power -format json
def read_power(text):
    try:
        data = json.loads(text)
    except json.JSONDecodeError as error:
        fail(f"the power report is not JSON ({error})")
    groups = {}
    for name in (*CELL_GROUPS, *OTHER_GROUPS, "Total"):
        entry = data.get(name) if isinstance(data, dict) else None
        if not isinstance(entry, dict) or not isinstance(entry.get("total"), (int, float)):
            fail(f"the power report has no total of the group {name}")
        groups[name] = 1e3 * entry["total"]
    leakage = [data[name].get("leakage") for name in CELL_GROUPS]
    if not all(isinstance(value, (int, float)) for value in leakage):
        fail("the power report gives no leakage of a cell group")
    parts = sum(groups[name] for name in (*CELL_GROUPS, *OTHER_GROUPS))
    if abs(parts - groups["Total"]) > 1e-3 * abs(groups["Total"]) + 1e-6:
        fail(f"the groups add up to {parts:.4f} mW, the report's total is {groups['Total']:.4f} mW")
    groups["cells"] = sum(groups[name] for name in CELL_GROUPS)
    groups["leakage"] = 1e3 * sum(leakage)
    return groups


def judge(results, least_share):
    problems = []
    for run in RUNS:
        annotated, total = results[run]["annotation"]
        share = 100.0 * annotated / total
        if share < least_share:
            problems.append(f"{run}: activity read for {annotated} of {total} pins ({share:.1f}%), "
                            f"under {least_share:g}%")
    sustained = results["workload"]["power"]["cells"]
    idle = results["idle"]["power"]["cells"]
    if sustained <= 0.0:
        problems.append(f"sustained standard-cell power is {sustained:.4f} mW")
        return None, problems
    return 100.0 * idle / sustained, problems


def report_lines(title, notes, results, ratio, problems):
    lines = [title, *notes, ""]
    lines.append(f"{'run':<9} {'annotated pins':<26} {'clock':>8} {'sequential':>11} {'combinational':>14} "
                 f"{'cells':>8} {'leakage':>8} {'macros':>8}")
    for run in RUNS:
        annotated, total = results[run]["annotation"]
        power = results[run]["power"]
        pins = f"{annotated} of {total} ({100.0 * annotated / total:.1f}%)"
        lines.append(f"{run:<9} {pins:<26} {power['Clock']:8.4f} {power['Sequential']:11.4f} "
                     f"{power['Combinational']:14.4f} {power['cells']:8.4f} {power['leakage']:8.4f} "
                     f"{power['Macro']:8.4f}")
    lines.append("power in mW; cells are the clock, sequential and combinational groups, leakage their part of it")
    lines.append("")
    if ratio is not None:
        state = "within" if ratio <= LIMIT_PERCENT else "over"
        lines.append(f"idle over sustained {ratio:.2f}% ({state} the specification's {LIMIT_PERCENT:g}%)")
    for problem in problems:
        lines.append(f"FAIL  {problem}")
    lines.append("POWER ESTIMATE FAIL" if problems else "POWER ESTIMATE PASS")
    return lines


# The dump holds the whole bench. Only the scope under estimate is kept, and
# below each instance named in cut only its own ports, so that a partition
# simulated as RTL does not fill the top's file.
def filter_vcd(source, target, scope, cut=()):
    path = scope.split("/")
    cut = set(cut)
    stack = []
    written = []
    kept = set()
    definitions = False
    pending_time = None
    with open(source, errors="replace") as src, open(target, "w") as dst:
        for line in src:
            words = line.split()
            if not words:
                continue
            if not definitions:
                if words[0] == "$scope" and len(words) >= 3:
                    stack.append(words[2])
                    depth = len(path)
                    on_path = stack == path[:len(stack)]
                    inside = stack[:depth] == path and len(stack) >= depth
                    below_cut = inside and len(stack) > depth + 1 and stack[depth] in cut
                    show = on_path or (inside and not below_cut)
                    written.append(show)
                    if show:
                        dst.write(line)
                elif words[0] == "$upscope":
                    if not stack:
                        fail(f"{source}: $upscope without a scope")
                    stack.pop()
                    if written.pop():
                        dst.write(line)
                elif words[0] == "$var" and len(words) >= 5:
                    depth = len(path)
                    inside = stack[:depth] == path and len(stack) >= depth
                    below_cut = inside and len(stack) > depth + 1 and stack[depth] in cut
                    if inside and not below_cut:
                        kept.add(words[3])
                        dst.write(line)
                elif words[0] == "$enddefinitions":
                    definitions = True
                    dst.write(line)
                else:
                    dst.write(line)
                continue
            head = words[0][0]
            if head == "#":
                pending_time = line
                continue
            if head in "bBrR":
                ident = words[1] if len(words) > 1 else ""
            elif head in "01xXzZ":
                ident = words[0][1:]
            else:
                ident = None
            if ident is None or ident in kept:
                if pending_time is not None:
                    dst.write(pending_time)
                    pending_time = None
                dst.write(line)
        # the last time mark stays, because it ends the span that activity is averaged over
        if pending_time is not None:
            dst.write(pending_time)
    if not definitions:
        fail(f"{source}: no end of definitions, so the dump is cut short")
    if not kept:
        fail(f"{source}: no signal under the scope {scope}")
    return len(kept)


def defines_module(path, module):
    return re.search(r"^\s*module\s+" + re.escape(module) + r"\b", read_text(path, "source"), re.M) is not None


def simulation_files(design, netlist, out):
    top = design["top"]
    sources = [ROOT / name for name in design.get("files", [])]
    bench = [ROOT / name for name in design.get("bench", {}).get("files", [])]
    if not sources or not bench:
        fail("the design file names no sources or no bench files")
    rest = [path for path in sources + bench if not defines_module(path, top)]
    if len(rest) == len(sources) + len(bench):
        fail(f"no source of the design file defines {top}, which the netlist replaces")
    return write_file_list(out / "files.f", [netlist, *rest, *PROJECT_MODELS], kit_models())


def run_router(command, script, environment, log_path):
    print("router: " + " ".join(f"{key}={value}" for key, value in sorted(environment.items())
                                if key.startswith("POWER_") or key == "STAGE_NAME"), flush=True)
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(shlex.split(command) + [str(script)], stdout=log, stderr=subprocess.STDOUT,
                                    cwd=ROOT, env={**os.environ, **environment})
    except FileNotFoundError:
        fail(f"the router command '{command}' was not found")
    if result.returncode != 0:
        tail = Path(log_path).read_text(errors="replace").splitlines()[-15:]
        fail(f"the router exited {result.returncode}, see {log_path}:\n" + "\n".join(tail))


def estimate(arguments):
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    design = json.loads(read_text(arguments.design, "design file"))
    period = design["clocks"][0]["period_ns"]
    bench_top = design.get("bench", {}).get("top", "kpd_tb")
    database = Path(arguments.stages) / f"{arguments.stage}.odb"
    if not database.is_file():
        fail(f"{database} does not exist")
    environment = {
        "BUILD_DIR": str(arguments.stages), "SETUP_DIR": arguments.setup, "FLOW_SDC": arguments.sdc,
        "FLOW_BASE": arguments.base, "FLOW_GRADE_LEVEL": arguments.grade or "",
        "FLOW_BANK_VIEWS": arguments.bank_views or "", "FLOW_THREADS": str(arguments.threads),
        "KPD_MODE": "func", "STAGE_NAME": arguments.stage, "POWER_OUT": str(out),
    }
    script = ROOT / "scripts" / "power_estimate.tcl"

    run_router(arguments.router, script, {**environment, "POWER_STEP": "netlist"}, out / "netlist.log")
    netlist = netlist_for_simulation(out / "netlist.v", out / "netlist.sim.v")
    files = simulation_files(design, netlist, out)

    results = {}
    for run in RUNS:
        raw = out / f"{run}.full.vcd"
        command = simulator_command(arguments.simulator, files, bench_top)
        command += shlex.split(arguments.timescale)
        command += [word.replace("{vcd}", str(raw)) for word in shlex.split(arguments.vcd_option)]
        command += [f"+test={run}", f"+period_ns={period}"]
        status, log = run_simulation(command, out / f"{run}.sim.log", arguments.timeout)
        if status != 0 or verdict(log) != "BENCH PASS" or "BENCH FAIL" in log:
            fail(f"the {run} run on the {arguments.stage} netlist exits {status} and ends "
                 f"'{verdict(log)}', see {out / f'{run}.sim.log'}")
        if not raw.is_file():
            fail(f"the {run} run wrote no dump {raw}")
        signals = filter_vcd(raw, out / f"{run}.vcd", arguments.scope, arguments.cut.split(",") if arguments.cut else ())
        raw.unlink()
        print(f"{run}: BENCH PASS, {signals} signals under {arguments.scope} kept", flush=True)

        run_router(arguments.router, script, {**environment, "POWER_STEP": "power", "POWER_RUN": run,
                                              "POWER_SCOPE": arguments.scope, "POWER_VCD": str(out / f"{run}.vcd")},
                   out / f"{run}.power.log")
        results[run] = {
            "annotation": read_annotation(read_text(out / f"{run}.annotation.txt", "annotation report")),
            "power": read_power(read_text(out / f"{run}.power.json", "power report")),
        }
        if not arguments.keep_vcd:
            (out / f"{run}.vcd").unlink()

    ratio, problems = judge(results, arguments.least_share)
    clocks = "ideal clocks" if arguments.stage == "4_place" else "propagated clocks"
    notes = [
        f"database    {database}",
        f"corner      TT, {clocks}, parasitics by estimate_parasitics -placement",
        f"bench       {bench_top}, +period_ns={period}, activity of {arguments.scope} over the whole run",
    ]
    lines = report_lines(f"power estimate of {arguments.level} at {arguments.stage}", notes, results, ratio, problems)
    Path(arguments.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines), flush=True)
    return 1 if problems else 0


def judge_files(arguments):
    results = {}
    for run, (annotation, power) in zip(RUNS, (arguments.workload, arguments.idle)):
        results[run] = {"annotation": read_annotation(read_text(annotation, "annotation report")),
                        "power": read_power(read_text(power, "power report"))}
    ratio, problems = judge(results, arguments.least_share)
    print("\n".join(report_lines("power estimate", [], results, ratio, problems)))
    return 1 if problems else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    run = commands.add_parser("estimate", help="netlist, both runs and their power at one stage")
    run.add_argument("--level", required=True)
    run.add_argument("--stage", required=True, choices=["4_place", "5_cts", "6_grt", "final"])
    run.add_argument("--stages", required=True, help="folder of the level's stage databases")
    run.add_argument("--design", required=True, help="design file with the sources and the bench")
    run.add_argument("--base", required=True, help="level whose configuration the stages read")
    run.add_argument("--grade", help="speed grade level, whose configuration is read after the base's")
    run.add_argument("--setup", required=True)
    run.add_argument("--sdc", required=True)
    run.add_argument("--bank-views", help="the partition's views, for the top")
    run.add_argument("--scope", required=True, help="instance under estimate in the dump, such as kpd_tb/dut")
    run.add_argument("--cut", default="", help="comma-separated instances under the scope kept by their ports")
    run.add_argument("--router", required=True, help="command that runs a layout script and exits")
    run.add_argument("--simulator", required=True, help="command with {files} and {top}")
    run.add_argument("--timescale", default="", help="simulator options that set the time unit")
    run.add_argument("--vcd-option", required=True, help="simulator options with {vcd}")
    run.add_argument("--least-share", type=float, default=50.0, help="percent of pins that must get activity")
    run.add_argument("--threads", type=int, default=4)
    run.add_argument("--timeout", type=int, default=1800)
    run.add_argument("--keep-vcd", action="store_true")
    run.add_argument("--out", required=True)
    run.add_argument("--report", required=True)
    run.set_defaults(handler=estimate)

    files = commands.add_parser("judge", help="the figure from two runs' annotation and power reports")
    files.add_argument("--workload", nargs=2, required=True, metavar=("ANNOTATION", "POWER"))
    files.add_argument("--idle", nargs=2, required=True, metavar=("ANNOTATION", "POWER"))
    files.add_argument("--least-share", type=float, default=50.0)
    files.set_defaults(handler=judge_files)

    arguments = parser.parse_args()
    return arguments.handler(arguments)


if __name__ == "__main__":
    main_wrapper(main)
