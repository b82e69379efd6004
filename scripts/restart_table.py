#!/usr/bin/env python3
"""Judges the logs of the restart set and writes its results table.

python3 scripts/restart_table.py LOGS [--four-state LOGS] [--write FILE] [--speed 90]
python3 scripts/restart_table.py --faults LOGS [--speed 90]

With --speed 90 the runs are those of the 90 MHz bench, and the table names its targets.
"""

import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SETS = {"75": ROOT / "tb" / "sce_tb_restart.svh", "90": ROOT / "tests" / "speed" / "sce_tb_restart_90.svh"}
PENDING = ROOT / "signoff" / "pending"

LOCK = re.compile(r"lock \d+ samples after burst start, bound")
CYCLES = re.compile(r"the run took \d+ core cycles, limit")
FALLBACK = re.compile(r"the burst fell back to acquisition")

# A failing run is a listed miss when each of its errors is one that its key covers.
MISSES = {
    "restart_lock_4k": (lambda run: run["mode"] == "4K", [LOCK]),
    "restart_cycles_4k": (lambda run: run["mode"] == "4K", [CYCLES]),
    "restart_band_2k": (lambda run: run["mode"] == "2K" and run["guard"] == "1/32", [FALLBACK, LOCK, CYCLES]),
}


def run_names(speed):
    return re.findall(r'^\s*"([a-z0-9_]+)": restart_set', SETS[speed].read_text(), re.M)


def pending_keys():
    keys = set()
    for line in PENDING.read_text().splitlines():
        if line.strip():
            keys.add(line.split()[0])
    return keys


def read_log(path):
    run = {"name": path.stem, "errors": [], "verdict": "no log"}
    if not path.exists():
        return run
    lines = [line for line in path.read_text(errors="replace").splitlines() if line.strip()]
    for line in lines:
        if line.startswith("RESTART "):
            for field in line.split()[2:]:
                key, _, value = field.partition("=")
                if key != "errors":
                    run[key] = value
        elif line.startswith("ERROR") or line.startswith("%Error"):
            run["errors"].append(line)
    # the simulator's own report lines after $finish start with '- ', and its
    # warnings with its name and a colon
    last = [line for line in lines if not line.startswith("- ") and not re.match(r"[a-z]+: warning: ", line)]
    passed = bool(last) and last[-1] == "BENCH PASS" and not any(line == "BENCH FAIL" for line in lines)
    if passed and not run["errors"] and "cycles" in run:
        run["verdict"] = "pass"
    else:
        run["verdict"] = "fail"
    return run


def classify(run, keys):
    """'pass', the miss keys that cover every error, or None when an error is not listed."""
    if run["verdict"] == "pass":
        return "pass"
    if run["verdict"] == "no log" or "mode" not in run or not run["errors"]:
        return None
    found = []
    for line in run["errors"]:
        covered = [key for key, (applies, patterns) in MISSES.items()
                   if key in keys and applies(run) and any(p.search(line) for p in patterns)]
        if not covered:
            return None
        for key in covered[:1]:
            if key not in found:
                found.append(key)
    return "miss " + ", ".join(found)


def judge(folder, keys, speed):
    runs = {}
    bad = 0
    for name in run_names(speed):
        run = read_log(Path(folder) / (name + ".log"))
        outcome = classify(run, keys)
        run["outcome"] = outcome or "FAIL"
        runs[name] = run
        if outcome is None:
            bad += 1
            shown = run["errors"][0] if run["errors"] else run["verdict"]
            print("FAIL  %-14s %s" % (name, shown))
        else:
            print("%-5s %-14s lock %s of %s samples, %s core cycles" % (
                "pass" if outcome == "pass" else "miss", name, run.get("lock", "-"), run.get("bound", "-"),
                run.get("cycles", "-")))
    print("%d runs, %d pass, %d listed misses, %d failed" % (
        len(runs), sum(r["outcome"] == "pass" for r in runs.values()),
        sum(r["outcome"].startswith("miss") for r in runs.values()), bad))
    return runs, bad


def table(two_state, four_state, speed):
    rows = [["Run", "Mode", "Guard", "Off length", "ADC back", "ADC phase", "Valid phase", "Position",
             "Lock", "Bound", "Core cycles", "Two-state", "Four-state"]]
    for name, run in two_state.items():
        other = four_state.get(name, {"outcome": "not run"})
        if other["outcome"] == run["outcome"] and other.get("lock") != run.get("lock"):
            other = dict(other, outcome="FAIL (differs)")
        if run.get("adc") == "early":
            adc = "%s sleep cycles after the tuner" % run.get("delay", "-")
        else:
            adc = "%s core cycles after the count end" % run.get("delay", "-").split(".")[0]
        rows.append([name, run.get("mode", "-"), run.get("guard", "-"), run.get("off", "-"), adc,
                     run.get("phase", "-"), run.get("valid", "-"), run.get("position", "-"),
                     run.get("lock", "-"), run.get("bound", "-"), run.get("cycles", "-"), run["outcome"],
                     other["outcome"]])
    suffix = "" if speed == "75" else "-" + speed
    lines = [".. generated by scripts/restart_table.py from the logs of make restart-set%s and make" % suffix,
             "   restart-four-state%s; do not edit" % suffix, "", ".. list-table::", "   :header-rows: 1", ""]
    for row in rows:
        lines.append("   * - " + row[0])
        lines.extend("     - " + cell for cell in row[1:])
    return "\n".join(lines) + "\n"


def faults(folder, speed):
    expected = {
        "drop": "a sample was lost or repeated",
        "repeat": "a sample was lost or repeated",
        "unknown": "unknown output",
    }
    bad = 0
    for name, text in expected.items():
        path = Path(folder) / (name + ".log")
        lines = path.read_text(errors="replace").splitlines() if path.exists() else []
        hit = [line for line in lines if line.startswith("ERROR") and text in line]
        # at 90 MHz the run must also have written the core rate field
        rate = speed != "90" or any(line.startswith("RESTART ") and " rate=630" in line for line in lines)
        if not rate:
            print("FAIL  fault %-8s no RESTART line with rate=630" % name)
            bad += 1
        elif "BENCH FAIL" in lines and hit:
            print("pass  fault %-8s %s" % (name, hit[0]))
        else:
            print("FAIL  fault %-8s the run did not fail with '%s'" % (name, text))
            bad += 1
    return bad


def main():
    parser = argparse.ArgumentParser(description="judge the restart set")
    parser.add_argument("logs", nargs="?")
    parser.add_argument("--four-state")
    parser.add_argument("--write")
    parser.add_argument("--faults")
    parser.add_argument("--speed", choices=sorted(SETS), default="75")
    args = parser.parse_args()
    if args.faults:
        return 1 if faults(args.faults, args.speed) else 0
    if not args.logs:
        parser.error("a folder of logs is needed")
    keys = pending_keys()
    two_state, bad = judge(args.logs, keys, args.speed)
    four_state = {}
    if args.four_state:
        four_state, bad_four = judge(args.four_state, keys, args.speed)
        bad += bad_four
    if args.write:
        Path(args.write).write_text(table(two_state, four_state, args.speed))
    return 1 if bad else 0


if __name__ == "__main__":
    sys.exit(main())
