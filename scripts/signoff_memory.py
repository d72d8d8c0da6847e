#!/usr/bin/env python3
"""Memory and time of the sign-off runs on this machine."""

import argparse
import os
import sys
import time


def processes():
    table = {}
    for name in os.listdir("/proc"):
        if not name.isdigit():
            continue
        try:
            with open(f"/proc/{name}/stat") as stat:
                fields = stat.read().rsplit(")", 1)[1].split()
            with open(f"/proc/{name}/cmdline", "rb") as cmdline:
                command = cmdline.read().replace(b"\0", b" ").decode(errors="replace").strip()
        except OSError:
            continue
        table[int(name)] = (int(fields[1]), command)
    return table


def proportional_kib(pid):
    try:
        with open(f"/proc/{pid}/smaps_rollup") as rollup:
            for line in rollup:
                if line.startswith("Pss:"):
                    return int(line.split()[1])
    except OSError:
        pass
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="table of peaks, rewritten at each sample")
    parser.add_argument("--interval", type=float, default=5.0)
    parser.add_argument("--until-idle", type=float, default=0.0,
                        help="stop after this many seconds without a sign-off run (0 runs until stopped)")
    arguments = parser.parse_args()

    runs = {}
    machine_peak = 0
    idle_since = time.time()
    print(f"signoff_memory: sampling every {arguments.interval} s into {arguments.out}", flush=True)
    while True:
        now = time.time()
        table = processes()
        children = {}
        for pid, (parent, _) in table.items():
            children.setdefault(parent, []).append(pid)

        # Sum each sign-off run's tree
        seen = False
        for pid, (_, command) in table.items():
            words = command.split()
            if len(words) < 3 or os.path.basename(words[0]) not in ("signoff", "python3", "python") or "run" not in words:
                continue
            configs = [word for word in words if word.endswith(".toml")]
            if not configs or "signoff" not in command:
                continue
            out = words[words.index("--out") + 1] if "--out" in words[:-1] else "-"
            key = f"{pid}\t{configs[0]}\t{out}"
            stack, total = [pid], 0
            while stack:
                current = stack.pop()
                total += proportional_kib(current)
                stack.extend(children.get(current, []))
            run = runs.setdefault(key, {"start": now, "end": now, "peak": 0})
            run["end"] = now
            run["peak"] = max(run["peak"], total)
            seen = True

        # Machine-wide use
        with open("/proc/meminfo") as meminfo:
            values = {line.split(":")[0]: int(line.split()[1]) for line in meminfo}
        machine_peak = max(machine_peak, values["MemTotal"] - values["MemAvailable"])

        with open(arguments.out, "w") as out:
            out.write("pid\tconfiguration\tout\tstart\tminutes\tpeak_gib\n")
            for key, run in runs.items():
                start = time.strftime("%H:%M:%S", time.localtime(run["start"]))
                out.write(f"{key}\t{start}\t{(run['end'] - run['start']) / 60:.1f}\t{run['peak'] / 2**20:.2f}\n")
            out.write(f"-\tmachine\t-\t-\t-\t{machine_peak / 2**20:.2f}\n")

        if seen:
            idle_since = now
        elif arguments.until_idle and now - idle_since > arguments.until_idle:
            print("signoff_memory: no sign-off run left, stopping", flush=True)
            return 0
        time.sleep(arguments.interval)


if __name__ == "__main__":
    sys.exit(main())
