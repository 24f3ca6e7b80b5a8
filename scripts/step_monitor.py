#!/usr/bin/env python3
"""Step time and memory"""

import os
import signal
import subprocess
import sys
import time

SAMPLE_SECONDS = 5.0


def children_map():
    parents = {}
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            with open(f"/proc/{entry}/stat") as handle:
                fields = handle.read().rsplit(")", 1)[1].split()
        except OSError:
            continue
        parents.setdefault(int(fields[1]), []).append(int(entry))
    return parents


# Pss counts a page shared between processes once over all of them
def tree_kib(root):
    parents = children_map()
    total = 0
    stack = [root]
    while stack:
        pid = stack.pop()
        stack.extend(parents.get(pid, []))
        try:
            with open(f"/proc/{pid}/smaps_rollup") as handle:
                for line in handle:
                    if line.startswith("Pss:"):
                        total += int(line.split()[1])
                        break
        except OSError:
            continue
    return total


def main():
    if len(sys.argv) < 5 or sys.argv[3] != "--":
        sys.exit("usage: step_monitor.py TABLE NAME -- COMMAND...")
    table, name, command = sys.argv[1], sys.argv[2], sys.argv[4:]

    # Run the step and sample its tree until it ends
    start = time.time()
    process = subprocess.Popen(command)
    signal.signal(signal.SIGTERM, lambda number, frame: process.terminate())
    peak = 0
    peak_at = start
    while process.poll() is None:
        sample = tree_kib(process.pid)
        if sample > peak:
            peak = sample
            peak_at = time.time()
        time.sleep(SAMPLE_SECONDS)
    status = process.returncode
    minutes = (time.time() - start) / 60.0

    # Append the step's line to the table
    new = not os.path.exists(table)
    with open(table, "a") as handle:
        if new:
            handle.write("step\tstart\tminutes\tpeak_gb\tpeak_at\tstatus\n")
        handle.write(f"{name}\t{time.strftime('%H:%M', time.localtime(start))}\t{minutes:.1f}\t"
                     f"{peak / 1048576.0:.1f}\t{time.strftime('%H:%M', time.localtime(peak_at))}\t{status}\n")
    print(f"step_monitor: {name} took {minutes:.1f} min, peak {peak / 1048576.0:.1f} GB, status {status}")
    sys.exit(status)


if __name__ == "__main__":
    main()
