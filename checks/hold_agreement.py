# ==========================================================================
# hold_agreement.py : hold margin against the estimate's measured error
# ==========================================================================

import argparse
import os
import re

from kit import CheckError, run

# Endpoints that repair left within this much above its margin count as
# near-critical: they are the ones whose estimate error can reach zero.
NEAR_PS = 5.0


def read_slack(path):
    if not os.path.isfile(path):
        raise CheckError("missing file %s" % path)
    slack = {}
    with open(path) as source:
        header = source.readline().rstrip("\n")
        if header != "endpoint\tslack":
            raise CheckError("%s: unexpected header '%s'" % (path, header))
        for number, line in enumerate(source, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                slack[fields[0]] = float(fields[1])
            except (IndexError, ValueError):
                raise CheckError("%s line %d: cannot read '%s'" % (path, number, line.strip()))
    if not slack:
        raise CheckError("%s lists no endpoint" % path)
    return slack


def read_margin(path):
    if not os.path.isfile(path):
        raise CheckError("missing file %s" % path)
    for line in open(path):
        match = re.match(r"^set hold_margin\s+([0-9.]+)\s*$", line)
        if match:
            return float(match.group(1))
    raise CheckError("%s sets no hold_margin" % path)


def quantile(values, share):
    return values[int(share * (len(values) - 1))]


def main():
    parser = argparse.ArgumentParser(description="Hold repair margin against the estimate's error")
    parser.add_argument("--groute", required=True, help="slack by endpoint on global-route estimates")
    parser.add_argument("--final", required=True, help="slack by endpoint on the extracted layout")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--ceiling", type=float, default=40.0, help="slack above which the lists stop")
    args = parser.parse_args()

    margin = read_margin(args.settings)
    groute = read_slack(args.groute)
    final = read_slack(args.final)

    near = [name for name, slack in groute.items() if slack < margin + NEAR_PS]
    if not near:
        raise CheckError("no endpoint within %.1f ps of the margin at global route" % NEAR_PS)
    losses = sorted(groute[name] - final.get(name, args.ceiling) for name in near)
    worst = losses[-1]
    worst_end = max(near, key=lambda name: groute[name] - final.get(name, args.ceiling))
    print("hold_agreement: margin %.1f ps, %d endpoints under %.1f ps at global route"
          % (margin, len(near), margin + NEAR_PS))
    print("  - loss from estimate to extraction: median %.2f, 99%% %.2f, 99.9%% %.2f, worst %.2f ps (%s)"
          % (quantile(losses, 0.5), quantile(losses, 0.99), quantile(losses, 0.999), worst, worst_end))
    print("  - worst hold slack: %.2f ps at global route, %.2f ps extracted"
          % (min(groute.values()), min(final.values())))
    if worst > margin:
        print("FAIL hold_agreement: a near-critical endpoint lost %.2f ps, more than the margin of %.1f ps"
              % (worst, margin))
        return 1
    print("PASS hold_agreement: worst loss %.2f ps within the margin of %.1f ps" % (worst, margin))
    return 0


if __name__ == "__main__":
    run("hold_agreement", main)
