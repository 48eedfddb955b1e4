#!/usr/bin/env python3
"""Run a build stage unless its inputs' content and command are those of its last finished run.

stage.py OUT_DIR [--done FILE] INPUT... -- COMMAND...

A checkout laid anew has new file dates but the same content, so the stage is keyed on
a hash of the input files and the command, kept in OUT_DIR/stage.sha1 with the exit
status of a run that finished. A run finished when it exited with 0 or, with --done,
when it left FILE behind (a route that missed a clock still finished). A kept stage
returns the status of that run, so a failed check stays failed. A missing input is an
error, never a skip.
"""
import hashlib
import os
import subprocess
import sys


def main():
    if "--" not in sys.argv:
        sys.exit("usage: stage.py OUT_DIR INPUT... -- COMMAND...")
    split = sys.argv.index("--")
    out, inputs, command = sys.argv[1], sys.argv[2:split], sys.argv[split + 1:]
    done = None
    if inputs[:1] == ["--done"]:
        if len(inputs) < 2:
            sys.exit("stage.py: --done needs a file")
        done, inputs = inputs[1], inputs[2:]
    if not command:
        sys.exit("stage.py: no command")

    digest = hashlib.sha1()
    digest.update("\0".join(command).encode())
    for path in sorted(set(inputs)):
        if not os.path.isfile(path):
            sys.exit(f"stage.py: input {path} is missing")
        digest.update(b"\0" + path.encode() + b"\0")
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
    key = digest.hexdigest()

    stamp = os.path.join(out, "stage.sha1")
    if os.path.isfile(stamp):
        fields = open(stamp).read().split()
        if len(fields) == 2 and fields[0] == key and fields[1].isdigit():
            print(f"{out}: inputs unchanged since its last finished run (status {fields[1]}), kept")
            return int(fields[1])

    os.makedirs(out, exist_ok=True)
    if os.path.exists(stamp):
        os.remove(stamp)
    if done and os.path.exists(done):
        os.remove(done)
    status = subprocess.call(command)
    if status == 0 or (done and os.path.exists(done)):
        with open(stamp, "w") as handle:
            handle.write(f"{key} {status}\n")
    return status


if __name__ == "__main__":
    sys.exit(main())
