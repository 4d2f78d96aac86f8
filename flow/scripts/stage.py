#!/usr/bin/env python3
import argparse
import hashlib
import os
import subprocess
import sys
import time
from pathlib import Path


def digest(inputs, variables, command):
    hasher = hashlib.sha256()
    hasher.update("\0".join(command).encode())
    for name in sorted(variables):
        hasher.update(f"\0{name}={os.environ.get(name, '')}".encode())
    for path in inputs:
        hasher.update(f"\0{path}\0".encode())
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                hasher.update(block)
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="run a flow stage when the content of its inputs changed")
    parser.add_argument("--name", required=True)
    parser.add_argument("--stamp", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--input", action="append", default=[])
    parser.add_argument("--env", action="append", default=[])
    parser.add_argument("--output", action="append", default=[])
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        sys.exit(f"{args.name}: no command")

    missing = [path for path in args.input if not os.path.isfile(path)]
    if missing:
        sys.exit(f"{args.name}: missing input {' '.join(missing)}")

    stamp = Path(args.stamp)
    key = digest(args.input, args.env, command)
    outputs_there = all(os.path.isfile(path) for path in args.output)
    if stamp.is_file() and stamp.read_text().strip() == key and outputs_there:
        print(f"{args.name}: up to date")
        return

    stamp.unlink(missing_ok=True)
    for path in args.output:
        Path(path).unlink(missing_ok=True)
    Path(args.log).parent.mkdir(parents=True, exist_ok=True)
    stamp.parent.mkdir(parents=True, exist_ok=True)
    print(f"{args.name}: running, log in {args.log}", flush=True)
    start = time.time()
    with open(args.log, "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            log.flush()
        code = process.wait()
    minutes = (time.time() - start) / 60
    if code != 0:
        tail = Path(args.log).read_text().splitlines()[-25:]
        print("\n".join(tail))
        sys.exit(f"{args.name}: failed with exit code {code} after {minutes:.1f} min, see {args.log}")
    absent = [path for path in args.output if not os.path.isfile(path)]
    if absent:
        sys.exit(f"{args.name}: finished but did not write {' '.join(absent)}")
    stamp.write_text(key + "\n")
    print(f"{args.name}: done in {minutes:.1f} min")


if __name__ == "__main__":
    main()
