"""The testbench with its watchers on the routed netlists of a top and its
partition, with the kit's cell models, from several start states.

Sign-off's netlist simulation runs the design's own bench, so the watchers
of the macro clock pins and of the partitions' credits (tb/kpd_tb_watch.sv)
would otherwise be seen on the RTL alone. They take their bank, way or lane
from their instance paths, which the netlists keep.

Each run passes when the simulator exits 0, the bench ends with BENCH PASS, no
ERROR line is printed, the watchers report their summary line and that line
of the run from X equals the one of the same run on the RTL, simulated from X
by the same command. A run from a random start can count other edges while
its registers settle in the power-up reset, so its line is only reported.
The RTL is run by the same simulator because the other one starts the two
clocks in another phase, which moves the crossings by a cycle and so the
counts of the runs with APB traffic.
A netlist copy can be edited first (--edit), so that the check is seen to
fail on a known fault.
"""
import argparse
import concurrent.futures
import json
import re
import shlex
from pathlib import Path

from netlist_sim import (PROJECT_MODELS, ROOT, fail, kit_models, main_wrapper, read_text,
                         run_simulation, simulator_command, write_file_list)

SUMMARY = re.compile(r"^macro clock edges: .*$", re.M)


def prepare_netlist(source, target, edits):
    text = read_text(source, "netlist")
    text = re.sub(r"_ASAP7_75t_(SL|L)\b", "_ASAP7_75t_R", text)
    for old, new in edits:
        count = text.count(old)
        if count != 1:
            fail(f"the edit '{old}' matches {count} times in {source}, not once")
        text = text.replace(old, new)
    Path(target).write_text(text)
    return Path(target)


def verdict(log):
    lines = [line.strip() for line in log.splitlines() if line.startswith("BENCH ")]
    return lines[-1] if lines else "no BENCH line"


def judge(run, start, status, log, rtl_lines):
    problems = []
    if status != 0:
        problems.append(f"exit {status}")
    if verdict(log) != "BENCH PASS" or "BENCH FAIL" in log:
        problems.append(f"the bench ends with '{verdict(log)}'")
    errors = [line for line in log.splitlines() if line.startswith("ERROR")]
    if errors:
        problems.append(f"{len(errors)} ERROR lines, first: {errors[0]}")
    summary = SUMMARY.search(log)
    if not summary:
        problems.append("no watcher summary line")
    elif start == "x":
        rtl = rtl_lines.get(run, "")
        if not rtl:
            problems.append("no watcher summary line in the RTL's run")
        elif rtl != summary.group(0):
            problems.append(f"watchers read '{summary.group(0)}', on the RTL '{rtl}'")
    return problems, summary.group(0) if summary else ""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="design file with the bench files and runs")
    parser.add_argument("--watch", required=True, help="the watchers' source")
    parser.add_argument("--netlist", action="append", required=True, help="a routed netlist, the top's first")
    parser.add_argument("--edit", nargs=3, action="append", default=[], metavar=("INDEX", "OLD", "NEW"),
                        help="replace the one match of OLD by NEW in netlist INDEX (0 for the first)")
    parser.add_argument("--runs", help="comma-separated runs, default every run of the design file")
    parser.add_argument("--starts", default="x,random:1",
                        help="start states: x (four states from X) and random:N (two states, seed N)")
    parser.add_argument("--dut", default="kpd_top", help="module that random:N sets at random")
    parser.add_argument("--simulator", required=True, help="command with {files} and {top}")
    parser.add_argument("--random-start", required=True, help="simulator options with {seed} and {module}")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    design = json.loads(read_text(arguments.design, "design file"))
    bench = design.get("bench", {})
    bench_files = [ROOT / name for name in bench.get("files", [])]
    runs = [entry.split("=", 1)[1] for entry in bench.get("plusargs", []) if entry.startswith("+test=")]
    if not bench_files or not runs:
        fail(f"{arguments.design} names no bench files or runs")
    if arguments.runs:
        chosen = arguments.runs.split(",")
        unknown = [run for run in chosen if run not in runs]
        if unknown:
            fail(f"runs not in {arguments.design}: {', '.join(unknown)}")
        runs = chosen

    edits = {}
    for index, old, new in arguments.edit:
        edits.setdefault(int(index), []).append((old, new))
    netlists = [prepare_netlist(source, out / f"netlist{index}.v", edits.get(index, []))
                for index, source in enumerate(arguments.netlist)]
    if set(edits) - set(range(len(netlists))):
        fail("an edit names a netlist that is not given")
    watch = Path(arguments.watch)
    read_text(watch, "watchers' source")
    files = write_file_list(out / "files.f", [*netlists, *PROJECT_MODELS, *bench_files, watch], kit_models())
    rtl_files = [ROOT / name for name in design.get("files", [])]
    if not rtl_files:
        fail(f"{arguments.design} names no RTL files")
    rtl_list = write_file_list(out / "rtl.f", [*rtl_files, *PROJECT_MODELS, *bench_files, watch], [])

    # the RTL from X, by the same command, for the watchers' counts
    rtl_jobs = [(run, "rtl", simulator_command(arguments.simulator, rtl_list, bench.get("top", "kpd_tb"))
                 + [f"+test={run}", "+period_ns=1", "+watch"], out / f"rtl.{run}.log") for run in runs]
    rtl_lines = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        rtl_results = list(pool.map(lambda job: (job, run_simulation(job[2], job[3], arguments.timeout)), rtl_jobs))
    for (run, _, _, log_path), (status, log) in rtl_results:
        summary = SUMMARY.search(log)
        if status != 0 or "BENCH FAIL" in log or "BENCH PASS" not in log or not summary:
            fail(f"the RTL's run {run} did not pass with its watchers, see {log_path}")
        rtl_lines[run] = summary.group(0)

    jobs = []
    for run in runs:
        for start in arguments.starts.split(","):
            command = simulator_command(arguments.simulator, files, bench.get("top", "kpd_tb"))
            if start.startswith("random:"):
                seed = start.split(":", 1)[1]
                if not seed.isdigit():
                    fail(f"cannot read the start state '{start}'")
                command += [word.replace("{seed}", seed).replace("{module}", arguments.dut)
                            for word in shlex.split(arguments.random_start)]
            elif start != "x":
                fail(f"cannot read the start state '{start}'")
            command += [f"+test={run}", "+period_ns=1", "+watch"]
            jobs.append((run, start, command, out / f"run.{run}.{start.replace(':', '')}.log"))

    # every result is judged once all runs have ended, so that no line of the
    # report mixes with the runs' own output
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = list(pool.map(lambda job: (job, run_simulation(job[2], job[3], arguments.timeout)), jobs))
    report = []
    failed = 0
    for (run, start, _, log_path), (status, log) in results:
        problems, summary = judge(run, start, status, log, rtl_lines)
        if problems:
            failed += 1
            report.append(f"FAIL  {run} from {start}: {'; '.join(problems)} ({log_path})")
        else:
            report.append(f"ok    {run} from {start}: {summary}")
    if failed:
        report.append(f"NETLIST BENCH FAIL: {failed} of {len(jobs)} runs")
    else:
        report.append(f"NETLIST BENCH PASS: {len(jobs)} runs")
    (out / "report.txt").write_text("\n".join(report) + "\n")
    print("\n".join(report), flush=True)
    return 1 if failed else 0


if __name__ == "__main__":
    main_wrapper(main)
