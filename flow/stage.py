# ------------------------------------------------------------------------------
# stage.py
# Runs a flow stage when its inputs changed
# ------------------------------------------------------------------------------

import argparse
import fcntl
import hashlib
import os
import subprocess
import sys
import time


def digest_inputs(args):
    digest = hashlib.sha256()
    digest.update(f"stage {args.name}\n".encode())
    digest.update(("command " + "\0".join(args.command) + "\n").encode())
    for value in args.value:
        digest.update(f"value {value}\n".encode())
    if args.prev:
        previous = os.path.join(args.build, args.prev + ".hash")
        if not os.path.isfile(previous):
            sys.exit(f"{args.name}: stage {args.prev} has not completed ({previous} missing)")
        with open(previous) as handle:
            digest.update(f"prev {handle.read().strip()}\n".encode())
    for path in args.inputs:
        if not os.path.isfile(path):
            sys.exit(f"{args.name}: input {path} is missing")
        with open(path, "rb") as handle:
            content = hashlib.sha256(handle.read()).hexdigest()
        digest.update(f"file {path} {content}\n".encode())
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("name")
    parser.add_argument("--build", required=True)
    parser.add_argument("--out", required=True, nargs="+")
    parser.add_argument("--prev")
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--value", action="append", default=[])
    if "--" not in sys.argv:
        sys.exit("stage.py: the command must follow --")
    split = sys.argv.index("--")
    args = parser.parse_args(sys.argv[1:split])
    args.command = sys.argv[split + 1 :]
    if not args.command:
        sys.exit(f"{args.name}: no command given")

    # Two runs on one build folder would overwrite each other's databases, so
    # the second stops at once.
    os.makedirs(args.build, exist_ok=True)
    lock = open(os.path.join(args.build, ".lock"), "w")
    try:
        fcntl.flock(lock, fcntl.LOCK_EX | fcntl.LOCK_NB)
    except BlockingIOError:
        sys.exit(f"{args.name}: another flow run holds {args.build}")

    stamp = os.path.join(args.build, args.name + ".hash")
    log_dir = os.path.join(args.build, "logs")
    log_path = os.path.join(log_dir, args.name + ".log")
    current = digest_inputs(args)

    if os.path.isfile(stamp) and all(os.path.isfile(path) for path in args.out):
        with open(stamp) as handle:
            if handle.read().strip() == current:
                print(f"{args.name}: up to date")
                return

    # The stamp goes first, so that a stage stopped half-way runs again.
    for path in (stamp, os.path.join(args.build, args.name + ".digest")):
        if os.path.exists(path):
            os.remove(path)
    for path in args.out:
        if os.path.exists(path):
            os.remove(path)
    os.makedirs(log_dir, exist_ok=True)

    print(f"{args.name}: running, log {log_path}", flush=True)
    start = time.monotonic()
    with open(log_path, "w") as log:
        log.write("command: " + " ".join(args.command) + "\n\n")
        log.flush()
        result = subprocess.run(args.command, stdout=log, stderr=subprocess.STDOUT)
    elapsed = time.monotonic() - start

    with open(log_path, "a") as log:
        log.write(f"\nstage {args.name}: exit {result.returncode}, {elapsed:.1f} s\n")
    if result.returncode != 0:
        with open(log_path) as log:
            tail = log.readlines()[-25:]
        sys.stdout.write("".join(tail))
        sys.exit(f"{args.name}: FAILED (exit {result.returncode}) after {elapsed:.1f} s")
    missing = [path for path in args.out if not os.path.isfile(path)]
    if missing:
        sys.exit(f"{args.name}: FAILED, no output {' '.join(missing)}")

    # Output digests, so that two rebuilds can be compared stage by stage
    digests = []
    for path in args.out:
        with open(path, "rb") as handle:
            digests.append(f"{hashlib.sha256(handle.read()).hexdigest()}  {os.path.basename(path)}\n")
    with open(os.path.join(args.build, args.name + ".digest"), "w") as handle:
        handle.writelines(digests)

    with open(stamp, "w") as handle:
        handle.write(current + "\n")
    print(f"{args.name}: done in {elapsed:.1f} s, output {digests[0][:12]}")


if __name__ == "__main__":
    main()
