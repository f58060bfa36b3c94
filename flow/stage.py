#!/usr/bin/env python3
"""Run one flow stage when the content of its inputs has changed."""

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
import time


def digest_file(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def fingerprint(inputs, command, variables):
    files = {path: digest_file(path) for path in inputs}
    settings = {name: os.environ.get(name, "") for name in variables}
    return {"command": command, "variables": settings, "files": files}


def changes(old, new):
    if not old:
        return ["no previous run"]
    found = []
    if old.get("command") != new["command"]:
        found.append("command")
    for name, value in new["variables"].items():
        if old.get("variables", {}).get(name) != value:
            found.append(name)
    for path, value in new["files"].items():
        if old.get("files", {}).get(path) != value:
            found.append(path)
    for path in old.get("files", {}):
        if path not in new["files"]:
            found.append(f"{path} (dropped)")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("name")
    parser.add_argument("--output", required=True, action="append",
                        help="file that the stage writes")
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--variables", nargs="*", default=[],
                        help="environment variables that the stage reads")
    parser.add_argument("--log", required=True)
    parser.add_argument("--fail-on", action="append", default=[],
                        help="a pattern that fails the stage where a line of its log matches")
    words = sys.argv[1:]
    if "--" not in words:
        parser.error("give the command after --")
    split = words.index("--")
    arguments = parser.parse_args(words[:split])
    command = words[split + 1:]
    missing = [path for path in arguments.inputs if not os.path.isfile(path)]
    if missing:
        print(f"{arguments.name}: missing input {' '.join(missing)}", file=sys.stderr)
        return 1

    stamp_path = arguments.output[0] + ".inputs.json"
    new = fingerprint(arguments.inputs, command, arguments.variables)
    old = None
    if os.path.exists(stamp_path) and all(os.path.exists(path) for path in arguments.output):
        with open(stamp_path) as handle:
            old = json.load(handle)
    changed = changes(old, new)
    if not changed:
        print(f"{arguments.name}: up to date", flush=True)
        return 0

    shown = ", ".join(os.path.basename(item) for item in changed[:4])
    more = f" and {len(changed) - 4} more" if len(changed) > 4 else ""
    print(f"{arguments.name}: running, changed {shown}{more}", flush=True)

    for path in arguments.output:
        os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
        if os.path.exists(path):
            os.remove(path)
    if os.path.exists(stamp_path):
        os.remove(stamp_path)
    os.makedirs(os.path.dirname(os.path.abspath(arguments.log)), exist_ok=True)

    patterns = [re.compile(pattern) for pattern in arguments.fail_on]
    matched = []
    start = time.time()
    with open(arguments.log, "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                   stdin=subprocess.DEVNULL, text=True, errors="replace")
        for line in process.stdout:
            log.write(line)
            sys.stdout.write(line)
            if any(pattern.search(line) for pattern in patterns):
                matched.append(line.rstrip())
        status = process.wait()
    minutes = (time.time() - start) / 60

    if status != 0:
        print(f"{arguments.name}: failed with status {status} after {minutes:.1f} min, see {arguments.log}",
              file=sys.stderr)
        return 1
    if matched:
        print(f"{arguments.name}: failed on {len(matched)} log lines:", file=sys.stderr)
        for line in matched[:20]:
            print(f"  {line}", file=sys.stderr)
        return 1
    missing = [path for path in arguments.output if not os.path.exists(path)]
    if missing:
        print(f"{arguments.name}: did not write {' '.join(missing)}", file=sys.stderr)
        return 1

    with open(stamp_path, "w") as handle:
        json.dump(new, handle, indent=1, sort_keys=True)
    print(f"{arguments.name}: done in {minutes:.1f} min", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
