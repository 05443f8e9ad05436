import argparse
import hashlib
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from figures import verdict
from netlist_sim import CheckError, fail, read_text


def digest(path):
    return hashlib.sha256(path.read_bytes()).hexdigest()


# A set-up names its own folder by its real path, which differs between
# checkouts, so files are compared with that path taken out.
def content(path, folder):
    return path.read_bytes().replace(str(folder.resolve()).encode(), b"SETUP")


# Paths in a stamp are relative to the checkout that built the level, whose
# build folder may be another checkout's.
def located(name, build):
    path = Path(name)
    if path.parts and path.parts[0] == "build":
        return Path(build).joinpath(*path.parts[1:])
    return path


def compare(level, setup, stamp, build):
    entries = []
    for number, line in enumerate(read_text(stamp, "stamp").splitlines(), 1):
        if line.startswith("text "):
            continue
        recorded, separator, name = line.partition("  ")
        if not separator or len(recorded) != 64:
            fail(f"{stamp}:{number}: cannot read '{line}'")
        entries.append((recorded, name))
    folders = sorted({str(Path(name).parent) for _, name in entries if Path(name).name == "setup.tcl"})
    if len(folders) != 1:
        fail(f"{stamp} names {len(folders)} set-ups, not one")
    folder = folders[0]
    stage = stamp.name.removesuffix(".sha256")

    compared = []
    differ = []
    for recorded, name in entries:
        if str(Path(name).parent) != folder:
            continue
        source = located(name, build)
        if not source.is_file() or digest(source) != recorded:
            fail(f"{source} is not the file that {stamp} records, so the set-up that laid out {level} "
                 f"cannot be compared (run the level's {stage} stage again)")
        candidate = setup / Path(name).name
        if not candidate.is_file():
            differ.append(f"it has no {candidate.name}")
        elif content(candidate, setup) != content(source, source.parent):
            differ.append(f"its {candidate.name} differs from the {name} that the {stage} stage read")
        compared.append(candidate.name)

    for reason in differ[1:]:
        print(f"  {reason}")
    if differ:
        return verdict(level, f"the set-up {setup} is not the one that laid out {level}: {differ[0]}", False)
    return verdict(level, f"the set-up {setup} is the one that laid out {level} ({', '.join(compared)} "
                          f"as the {stage} stage read them)", True)


def main():
    parser = argparse.ArgumentParser(description="the set-up that the checks read against the one that laid out a level")
    parser.add_argument("--level", required=True)
    parser.add_argument("--setup", required=True, help="set-up folder that the checks read")
    parser.add_argument("--stamp", required=True, help="stamp of the level's stage, which records its inputs")
    parser.add_argument("--build", default="build", help="folder that the stamp's build/ paths stand for")
    arguments = parser.parse_args()
    try:
        setup = Path(arguments.setup)
        if not (setup / "setup.tcl").is_file():
            fail(f"{setup} holds no setup.tcl")
        met = compare(arguments.level, setup, Path(arguments.stamp), arguments.build)
    except CheckError as error:
        print(f"ERROR {arguments.level}: {error}", file=sys.stderr)
        return 2
    return 0 if met else 1


if __name__ == "__main__":
    sys.exit(main())
