# ==========================================================================
# simulate.py : run a check's simulation and judge its log
# ==========================================================================

import argparse
import re
import subprocess
import sys

from kit import CheckError, run

MIN_CHECKED = 64


def judge_scan_shift(log):
    chains = re.findall(r"^scan_shift: chain (\d+) length (\d+) inverted (\d) checked (\d+) errors (\d+)$", log, re.M)
    done = re.search(r"^scan_shift: done, (\d+) bits checked, (\d+) errors$", log, re.M)
    if len(chains) != 16 or done is None:
        raise CheckError("the log holds %d of 16 chain lines%s" % (len(chains), "" if done else " and no summary"))
    short = [int(chain) for chain, _, _, checked, _ in chains if int(checked) < MIN_CHECKED]
    bits, errors = int(done.group(1)), int(done.group(2))
    lengths = [int(length) for _, length, _, _, _ in chains]
    figures = "16 chains of %d to %d registers, %d bits checked, %d errors" % (min(lengths), max(lengths), bits, errors)
    if errors or short:
        failing = [int(chain) for chain, _, _, _, count in chains if int(count)]
        return False, figures + (", failing chains %s" % failing if failing else "") + (
            ", chains %s checked fewer than %d bits" % (short, MIN_CHECKED) if short else "")
    return True, figures


def judge_xprop(log):
    done = re.search(r"^xprop: done, (\d+) samples, (\d+) unknown, init finished at (\d+) ns$", log, re.M)
    if done is None:
        raise CheckError("the log has no summary, so init did not finish")
    samples, unknown, finished = (int(value) for value in done.groups())
    figures = "%d samples, %d unknown, init finished at %d ns" % (samples, unknown, finished)
    if samples == 0:
        return False, figures + ", nothing sampled"
    refused = re.findall(r"^xprop: write of \S+ to \S+ ended with PSLVERR.*$", log, re.M)
    if refused:
        return False, figures + ", a configuration write refused (%s)" % refused[0]
    return unknown == 0, figures


def judge_drops_preset(log):
    lines = [line for line in log.splitlines() if line.strip()]
    preset = re.search(r"DROPS preset to ([0-9a-f]{8}), then (\d+) windows dropped, DROPS ([0-9a-f]{8})", log)
    if not lines or preset is None:
        raise CheckError("the log has no preset summary")
    errors = [line for line in lines if "ERROR" in line or "BENCH FAIL" in line]
    figures = "DROPS preset to %s, %s windows dropped after it, DROPS read %s" % preset.groups()
    if errors:
        return False, figures + "; " + errors[0].strip()
    return lines[-1].strip() == "BENCH PASS", figures


JUDGES = {"scan_shift": judge_scan_shift, "xprop": judge_xprop, "drops_preset": judge_drops_preset}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", required=True, choices=sorted(JUDGES))
    parser.add_argument("--log", required=True)
    parser.add_argument("--timeout", type=int, required=True, help="seconds")
    parser.add_argument("--lanes", type=int, help="lanes that the log's FIGURE lanes must give")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        raise CheckError("no simulator command is defined")

    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        raise CheckError("the simulation ran past %d s" % args.timeout)
    except OSError as error:
        raise CheckError("cannot start %s (%s)" % (command[0], error.strerror))
    with open(args.log, "w") as log:
        log.write(result.stdout)
    for line in result.stdout.splitlines():
        if line.startswith(args.check + ":"):
            print(line)
    if result.returncode != 0:
        tail = " | ".join(result.stdout.strip().splitlines()[-3:])
        raise CheckError("the simulation exited with %d (%s); log %s" % (result.returncode, tail, args.log))

    passed, figures = JUDGES[args.check](result.stdout)
    if args.lanes is not None:
        reported = re.findall(r"^FIGURE lanes (\d+)$", result.stdout, re.M)
        if reported != [str(args.lanes)]:
            passed = False
            figures += "; FIGURE lanes %s, not %d" % (" ".join(reported) or "missing", args.lanes)
    print("%s %s: %s" % ("PASS" if passed else "FAIL", args.check, figures))
    return 0 if passed else 1


if __name__ == "__main__":
    name = sys.argv[sys.argv.index("--check") + 1] if "--check" in sys.argv[:-1] else "simulation"
    run(name, main)
