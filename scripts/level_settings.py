import argparse
import json
import sys
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist_sim import CheckError, fail

ROOT = Path(__file__).resolve().parents[1]


def read_toml(path):
    path = ROOT / path
    if not path.is_file():
        fail(f"{path.relative_to(ROOT)} does not exist")
    try:
        return tomllib.loads(path.read_text())
    except tomllib.TOMLDecodeError as error:
        fail(f"{path.relative_to(ROOT)}: {error}")


def includes(configuration):
    names = configuration.get("include", [])
    return [names] if isinstance(names, str) else list(names)


# tables of a configuration and of every file it includes, which add up
def merged(path):
    configuration = read_toml(path)
    result = {}
    for name in includes(configuration):
        add(result, merged(name))
    add(result, configuration)
    return result


def add(into, more):
    for key, value in more.items():
        if isinstance(value, dict) and isinstance(into.get(key), dict):
            add(into[key], value)
        else:
            into[key] = value


def design(configuration, path):
    name = configuration.get("design")
    if not name:
        fail(f"{path} names no design file")
    return name


def func_constraints(configuration, path):
    for mode in configuration.get("mode", []):
        if mode.get("name") == "func" and mode.get("sdc"):
            return mode["sdc"][0]
    fail(f"{path} gives no constraints for mode func")


def clock_period(configuration, path, clock, periods):
    design_path = ROOT / design(configuration, path)
    if not design_path.is_file():
        fail(f"{design_path.relative_to(ROOT)} does not exist")
    for entry in json.loads(design_path.read_text()).get("clocks", []):
        if entry.get("port") == clock:
            return f"{periods * float(entry['period_ns']):g}"
    fail(f"{design_path.relative_to(ROOT)} has no clock {clock}")


# the included file whose [power] table holds the feed points
def sources_file(path):
    for name in includes(read_toml(path)):
        if "sources" in read_toml(name).get("power", {}):
            return name
    fail(f"no file that {path} includes gives power.sources")


def main():
    parser = argparse.ArgumentParser(description="a setting of a level's sign-off configuration")
    parser.add_argument("configuration")
    parser.add_argument("setting", choices=("design", "sdc", "clock", "ir-limit", "macro-power", "sources"))
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--periods", type=int, default=1, help="give this many periods of the clock")
    arguments = parser.parse_args()
    path = arguments.configuration

    try:
        configuration = merged(path)
        if arguments.setting == "design":
            print(design(configuration, path))
        elif arguments.setting == "sdc":
            print(func_constraints(configuration, path))
        elif arguments.setting == "clock":
            print(clock_period(configuration, path, arguments.clock, arguments.periods))
        elif arguments.setting == "ir-limit":
            limit = configuration.get("limits", {}).get("ir_drop_pct")
            if limit is None:
                fail(f"{path} sets no limits.ir_drop_pct")
            print(f"{float(limit):g}")
        elif arguments.setting == "macro-power":
            table = configuration.get("power", {}).get("macro_mw", {})
            if not table:
                fail(f"{path} sets no power.macro_mw")
            print(" ".join(f"{name}={float(value):g}" for name, value in sorted(table.items())))
        else:
            print(sources_file(path))
    except CheckError as error:
        print(f"ERROR {error}", file=sys.stderr)
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
