# ==========================================================================
# verdict.py : results of the proofs and their false companions
# ==========================================================================

import argparse
import os
import re
import sys

# A proof must pass, and its companion must fail with a counterexample.
# Anything else (error, time-out, unknown, no run) fails the verdict.
def expected(task):
    return "FAIL" if task.startswith("reject") else "PASS"


def task_result(folder, name, task):
    workdir = os.path.join(folder, name, task, "%s_%s" % (name, task))
    status_file = os.path.join(workdir, "status")
    if not os.path.exists(status_file):
        return "NO STATUS", None, None
    with open(status_file) as source:
        fields = source.read().split()
    status = fields[0] if fields else "NO STATUS"

    seconds = None
    step = None
    log_file = os.path.join(workdir, "logfile.txt")
    if os.path.exists(log_file):
        with open(log_file) as source:
            log = source.read()
        elapsed = re.search(r"Elapsed clock time \[H:MM:SS \(secs\)\]: \S+ \((\d+)\)", log)
        if elapsed:
            seconds = int(elapsed.group(1))
        failed = re.search(r"failed assertion .* step (\d+)", log) or re.search(r"asserted in frame (\d+)", log)
        if failed:
            step = int(failed.group(1))
    return status, seconds, step


def describe(status, seconds, step):
    text = status
    if step is not None:
        text += " at step %d" % step
    if seconds is not None:
        text += " in %d s" % seconds
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True, help="folder of the proof runs")
    parser.add_argument("--summary", required=True, help="table written for the record")
    parser.add_argument("proofs", nargs="+", help="NAME:TASK,TASK")
    args = parser.parse_args()

    lines = []
    failures = 0
    for entry in args.proofs:
        name, _, task_list = entry.partition(":")
        tasks = task_list.split(",") if task_list else ["prove", "reject"]
        results = [(task, task_result(args.build, name, task)) for task in tasks]
        good = all(result[0] == expected(task) for task, result in results)
        failures += 0 if good else 1
        detail = "  ".join("%s %s" % (task, describe(*result)) for task, result in results)
        lines.append("%-4s  %-16s  %s" % ("PASS" if good else "FAIL", name, detail))

    if failures:
        lines.append("PROOFS FAIL: %d of %d proofs not closed" % (failures, len(args.proofs)))
    else:
        lines.append("PROOFS PASS: %d of %d proofs closed, each with its false property rejected"
                     % (len(args.proofs), len(args.proofs)))

    with open(args.summary, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
