#!/usr/bin/env python3
"""Rewrites a stamp file only when the content of its inputs changes, so make reruns a stage by content."""

import argparse
import hashlib
import json
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stamp")
    parser.add_argument("files", nargs="*")
    parser.add_argument("--text", action="append", default=[], help="settings that count like a file")
    parser.add_argument("--inputs-of", action="append", default=[],
                        help="a set-up JSON whose recorded inputs count too, where it exists")
    args = parser.parse_args()

    files = list(args.files)
    for record in args.inputs_of:
        if Path(record).is_file():
            files += sorted(json.loads(Path(record).read_text())["inputs"])

    lines = [f"text {text}" for text in args.text]
    for name in files:
        path = Path(name)
        if not path.is_file():
            print(f"stamp: {name}: missing input", file=sys.stderr)
            return 1
        lines.append(f"{hashlib.sha256(path.read_bytes()).hexdigest()}  {name}")
    content = "\n".join(lines) + "\n"

    stamp = Path(args.stamp)
    if stamp.is_file() and stamp.read_text() == content:
        return 0
    stamp.parent.mkdir(parents=True, exist_ok=True)
    temporary = stamp.with_name(stamp.name + ".new")
    temporary.write_text(content)
    temporary.replace(stamp)
    print(f"stamp: {stamp} changed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
