#!/usr/bin/env python3
"""Run one flow stage when the content of its inputs has changed."""

import argparse
import fcntl
import hashlib
import os
import re
import subprocess
import sys

# Settings files are split at these labels. A stage reads the part before
# the first label and the sections of its own and earlier stages.
STAGES = ["synthesis", "floorplan", "placement", "clock tree", "routing", "abstract"]
LABEL = re.compile(r"^#\s*(%s)\s*$" % "|".join(STAGES))


def settings_text(path, stage):
    keep = STAGES[: STAGES.index(stage) + 1]
    current = None
    lines = []
    with open(path) as handle:
        for line in handle:
            match = LABEL.match(line.strip())
            if match:
                current = match.group(1)
            if current is None or current in keep:
                lines.append(line)
    return "".join(lines)


def tool_versions(tools):
    text = []
    for tool in tools:
        command = {"yosys": ["yosys", "-V"], "openroad": ["openroad", "-version"]}[tool]
        result = subprocess.run(command, capture_output=True, text=True)
        if result.returncode != 0:
            sys.exit(f"stage: cannot run {command[0]}")
        text.append(result.stdout.strip())
    return "\n".join(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stamp", required=True)
    parser.add_argument("--stage", required=True, choices=STAGES)
    parser.add_argument("--after", action="append", default=[])
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--settings", nargs="*", default=[])
    parser.add_argument("--values", default="")
    parser.add_argument("--tools", nargs="*", default=["openroad"])
    parser.add_argument("--outputs", nargs="*", default=[])
    parser.add_argument("--force", action="store_true")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()

    # One stage of a block at a time: a second make on the same build folder
    # waits here rather than writing into the same results.
    os.makedirs(os.path.dirname(args.stamp), exist_ok=True)
    lock = open(os.path.join(os.path.dirname(args.stamp), "lock"), "w")
    try:
        fcntl.flock(lock, fcntl.LOCK_EX | fcntl.LOCK_NB)
    except BlockingIOError:
        print(f"{os.path.basename(args.stamp)}: waiting for another run in this folder")
        fcntl.flock(lock, fcntl.LOCK_EX)

    digest = hashlib.sha256()
    for stamp in args.after:
        if not os.path.exists(stamp):
            sys.exit(f"stage: {stamp} is missing; run the earlier stage first")
        digest.update(open(stamp, "rb").read())
    for path in sorted(set(args.inputs)):
        if not os.path.isfile(path):
            sys.exit(f"stage: input {path} is missing")
        digest.update(path.encode())
        digest.update(open(path, "rb").read())
    for path in args.settings:
        digest.update(settings_text(path, args.stage).encode())
    digest.update(args.values.encode())
    digest.update(tool_versions(args.tools).encode())
    key = digest.hexdigest() + "\n"

    # The stamp is written only after success, so an interrupted stage runs again.

    name = os.path.basename(args.stamp)
    outputs_present = all(os.path.exists(path) for path in args.outputs)
    if not args.force and outputs_present and os.path.exists(args.stamp):
        if open(args.stamp).read() == key:
            print(f"{name}: up to date")
            return 0

    if os.path.exists(args.stamp):
        os.remove(args.stamp)
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    print(f"{name}: running")
    result = subprocess.run(command)
    if result.returncode != 0:
        sys.exit(f"{name}: failed with exit code {result.returncode}")
    missing = [path for path in args.outputs if not os.path.exists(path)]
    if missing:
        sys.exit(f"{name}: outputs missing: {' '.join(missing)}")
    os.makedirs(os.path.dirname(args.stamp), exist_ok=True)
    with open(args.stamp, "w") as handle:
        handle.write(key)
    return 0


if __name__ == "__main__":
    sys.exit(main())
