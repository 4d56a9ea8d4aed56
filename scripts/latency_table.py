#!/usr/bin/env python3
# Latency of every slice, from the testbench's workload logs

import argparse
import pathlib
import re
import sys
import tomllib

SLICES = 8
LINE = re.compile(r"^LATENCY slice (\d+) upper (\d+) (\d+) word (\d+) (\d+)\s*$")
ROOT = pathlib.Path(__file__).resolve().parent.parent


def word_limit(limits_file):
    limits = tomllib.loads(pathlib.Path(limits_file).read_text())
    for goal in limits.get("goal", []):
        if goal.get("figure") == "bench_latency_max_cycles":
            return goal["max"]
    raise SystemExit(f"{limits_file}: no goal for bench_latency_max_cycles")


def find_logs(paths, run):
    logs = []
    problems = []
    for path in map(pathlib.Path, paths):
        if path.is_dir():
            found = sorted(p for p in path.rglob("run.*.log") if run in p.name)
            if not found:
                problems.append(f"{path}: no log of the run {run}")
            logs += found
        else:
            logs.append(path)
    return logs, problems


def read_log(log):
    slices = {}
    problems = []
    passed = False
    try:
        text = log.read_text(errors="replace")
    except OSError as error:
        return slices, [f"{log}: {error.strerror}"]
    for line in text.splitlines():
        if line.strip() == "BENCH PASS":
            passed = True
        match = LINE.match(line)
        if not match:
            continue
        slice_number, upper_min, upper_max, word_min, word_max = map(int, match.groups())
        if slice_number in slices:
            problems.append(f"{log}: slice {slice_number} is reported twice")
        slices[slice_number] = (upper_min, upper_max, word_min, word_max)
    if not slices:
        problems.append(f"{log}: no LATENCY lines")
        return slices, problems
    missing = [k for k in range(SLICES) if k not in slices]
    if missing:
        problems.append(f"{log}: no latency for slice {', '.join(map(str, missing))}")
    if not passed:
        problems.append(f"{log}: the run did not end in BENCH PASS")
    return slices, problems


def main():
    parser = argparse.ArgumentParser(description="Per-slice latency to the upper half and to the whole word.")
    parser.add_argument("paths", nargs="+", help="bench logs, or folders searched for the workload run's logs")
    parser.add_argument("--run", default="test=workload", help="part of the log name of the run that measures latency")
    parser.add_argument("--limits", default=ROOT / "signoff" / "icefall_ssm.limits.toml",
                        help="limits file holding the goal for bench_latency_max_cycles")
    args = parser.parse_args()

    limit = word_limit(args.limits)
    logs, problems = find_logs(args.paths, args.run)
    words = set()
    uppers = set()
    for log in logs:
        slices, found = read_log(log)
        problems += found
        print(log)
        print(f"  {'slice':>5}  {'upper':>7}  {'word':>7}")
        for k in sorted(slices):
            upper_min, upper_max, word_min, word_max = slices[k]
            print(f"  {k:>5}  {upper_min:>3} {upper_max:>3}  {word_min:>3} {word_max:>3}")
        if not slices:
            continue
        word_ranges = {(value[2], value[3]) for value in slices.values()}
        if len(word_ranges) > 1:
            problems.append(f"{log}: the word latency differs between slices: {sorted(word_ranges)}")
        worst = max(value[3] for value in slices.values())
        if worst > limit:
            problems.append(f"{log}: word latency {worst} cycles, over the limit of {limit}")
        words.add(worst)
        uppers.add(max(value[1] for value in slices.values()))

    if len(words) > 1:
        problems.append(f"the word latency differs between runs: {sorted(words)}")
    for problem in problems:
        print(problem)
    runs = "1 run" if len(logs) == 1 else f"{len(logs)} runs"
    if problems or not logs:
        print(f"latency FAIL ({len(problems)} found, {runs})")
        return 1
    print(f"latency PASS word {max(words)} upper {max(uppers)} ({SLICES} slices, {runs})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
