#!/usr/bin/env python3
"""Time and peak resident memory of a command's process tree, or the machine's memory and load."""

import argparse
import os
import subprocess
import sys
import time

PAGE = os.sysconf("SC_PAGE_SIZE")


def processes():
    parents = {}
    resident = {}
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        pid = int(entry)
        try:
            with open(f"/proc/{pid}/stat") as handle:
                stat = handle.read()
            with open(f"/proc/{pid}/statm") as handle:
                pages = int(handle.read().split()[1])
        except (FileNotFoundError, ProcessLookupError, PermissionError):
            continue
        # the command name may hold spaces and brackets, so split after the last ')'
        fields = stat[stat.rindex(")") + 2:].split()
        parents[pid] = int(fields[1])
        resident[pid] = pages * PAGE
    return parents, resident


# pages shared between processes count once a process, so the sum is an upper bound
def tree_bytes(root):
    parents, resident = processes()
    children = {}
    for pid, parent in parents.items():
        children.setdefault(parent, []).append(pid)
    total = 0
    stack = [root]
    while stack:
        pid = stack.pop()
        total += resident.get(pid, 0)
        stack.extend(children.get(pid, []))
    return total


def machine_sample():
    info = {}
    with open("/proc/meminfo") as handle:
        for line in handle:
            name, value = line.split(":", 1)
            info[name] = int(value.split()[0]) * 1024
    with open("/proc/loadavg") as handle:
        load = float(handle.read().split()[0])
    if "MemTotal" not in info or "MemAvailable" not in info:
        raise SystemExit("step_monitor: /proc/meminfo has no MemTotal or MemAvailable")
    return info["MemTotal"] - info["MemAvailable"], load


def run_step(out, command, interval):
    start = time.time()
    peak = 0
    samples = 0
    child = subprocess.Popen(command)
    while child.poll() is None:
        peak = max(peak, tree_bytes(child.pid))
        samples += 1
        time.sleep(interval)
    seconds = time.time() - start
    if samples == 0:
        print(f"step_monitor: no sample taken of {command[0]}", file=sys.stderr)
        return child.returncode or 1
    with open(out, "w") as handle:
        handle.write(f"seconds {seconds:.0f}\npeak_gb {peak / 2**30:.2f}\nsamples {samples}\nexit {child.returncode}\n")
    return child.returncode


def run_machine(out, until, interval, hours):
    start = time.time()
    with open(out, "w") as handle:
        handle.write("minute\tused_gb\tload\n")
        while not os.path.exists(until) and time.time() - start < hours * 3600:
            used, load = machine_sample()
            handle.write(f"{(time.time() - start) / 60:.1f}\t{used / 2**30:.2f}\t{load:.2f}\n")
            handle.flush()
            time.sleep(interval)
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("--machine", action="store_true")
    parser.add_argument("--until")
    parser.add_argument("--interval", type=float, default=2.0)
    parser.add_argument("--hours", type=float, default=10.0, help="the machine's samples end after this at the latest")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    if args.machine:
        if not args.until:
            parser.error("--machine needs --until")
        return run_machine(args.out, args.until, args.interval, args.hours)
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        parser.error("no command")
    return run_step(args.out, command, args.interval)


if __name__ == "__main__":
    sys.exit(main())
