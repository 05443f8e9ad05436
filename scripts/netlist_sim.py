import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
PROJECT_MODELS = sorted((ROOT / "sim" / "models").glob("*.v"))
KIT_MODEL_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "empty.v",
]


class CheckError(Exception):
    pass


def fail(message):
    raise CheckError(message)


def kit_models():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        fail("FLOW_HOME is not set, so the kit's cell models cannot be found")
    folder = Path(flow_home) / "platforms" / "asap7" / "verilog" / "stdcell"
    paths = [folder / name for name in KIT_MODEL_FILES]
    missing = [str(path) for path in paths if not path.is_file()]
    if missing:
        fail("kit cell models missing: " + ", ".join(missing))
    return paths


def read_text(path, what):
    path = Path(path)
    if not path.is_file():
        fail(f"{what} {path} does not exist")
    text = path.read_text()
    if not text.strip():
        fail(f"{what} {path} is empty")
    return text


# The kit has behavioural models for RVT cells only. LVT and SLVT cells have
# the same function, so a run-time copy of the netlist names the RVT twin.
def netlist_for_simulation(source, target):
    text = read_text(source, "netlist")
    text = re.sub(r"_ASAP7_75t_(SL|L)\b", "_ASAP7_75t_R", text)
    Path(target).write_text(text)
    return Path(target)


def module_text(text, module):
    match = re.search(r"^\s*module\s+" + re.escape(module) + r"\b(.*?)^\s*endmodule",
                      text, re.S | re.M)
    if not match:
        fail(f"module {module} not found in the netlist")
    return match.group(1)


def module_ports(text, module):
    body = module_text(text, module)
    ports = []
    pattern = r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);"
    for match in re.finditer(pattern, body, re.M):
        direction, high, low, names = match.groups()
        width = abs(int(high) - int(low)) + 1 if high is not None else 1
        for name in names.split(","):
            name = name.strip()
            if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
                fail(f"cannot read the port declaration '{match.group(0).strip()}' of {module}")
            ports.append((direction, name, width))
    if not ports:
        fail(f"module {module} declares no ports")
    return ports


def instances(text, module):
    body = module_text(text, module)
    found = {}
    pattern = r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\("
    for match in re.finditer(pattern, body, re.M):
        master, name = match.groups()
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        found[name[1:] if name.startswith("\\") else name] = master
    return found


# A level's spare cells (instance, cell, x, y, group, domain), less those
# that an ECO has taken into its logic (instance, cell, group, distance).
def read_spares(path, used_path=None):
    spares = {}
    for number, line in enumerate(read_text(path, "spare cell list").splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 6:
            fail(f"{path}:{number}: cannot read '{line}'")
        spares[fields[0]] = fields[1]
    if not spares:
        fail(f"{path} lists no spare cell")
    if used_path:
        for number, line in enumerate(read_text(used_path, "list of used spares").splitlines(), 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 4:
                fail(f"{used_path}:{number}: cannot read '{line}'")
            if spares.get(fields[0]) != fields[1]:
                fail(f"{used_path}:{number}: {fields[0]}, a {fields[1]}, is not a spare of {path}")
            del spares[fields[0]]
    return spares


def escaped(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def simulator_command(template, files, top):
    if not template or "{files}" not in template or "{top}" not in template:
        fail("the simulator command must hold {files} and {top}; "
             "give it with --simulator, as the checks' make include does")
    return [word.replace("{files}", str(files)).replace("{top}", top)
            for word in shlex.split(template)]


def write_file_list(path, sources, libraries):
    lines = [str(source) for source in sources]
    lines += [f"-v {library}" for library in libraries]
    Path(path).write_text("\n".join(lines) + "\n")
    return Path(path)


def run_simulation(command, log_path, timeout):
    print("running: " + " ".join(shlex.quote(word) for word in command), flush=True)
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=timeout, cwd=ROOT)
    except subprocess.TimeoutExpired:
        fail(f"the simulation did not finish within {timeout} s, see {log_path}")
    except FileNotFoundError:
        fail(f"the simulator command '{command[0]}' was not found")
    return result.returncode, Path(log_path).read_text(errors="replace")


def main_wrapper(main):
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"ERROR {error}", file=sys.stderr)
        sys.exit(2)
