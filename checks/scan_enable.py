# ==========================================================================
# scan_enable.py : scan_en timed to every enable pin in shift mode
# ==========================================================================

import argparse
import os

import timer
from kit import CheckError, run

CLOCKS = ("clk_core", "pclk")

# Every SE pin, of the scan flops and of the clock gates, with the clock of
# its cell and whether a tie cell drives it (the spare cells' are tied).
# Then the worst setup and hold path from scan_en to each pin, launched and
# captured by the same clock.
SESSION = r"""
set ::clock_tree_built 1
read_sdc {%(sdc)s}
foreach pin [get_pins -quiet */SE] {
    set net [get_nets -quiet -of_objects $pin]
    set tied 0
    if {$net ne ""} {
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
            if {[string match TIE* [get_property [get_cells -of_objects $driver] ref_name]]} { set tied 1 }
        }
    }
    set cell [get_cells -of_objects $pin]
    puts "PIN\t[get_full_name $pin]\t[get_property $cell ref_name]\t$tied"
}
foreach clock {%(clocks)s} {
    foreach side {max min} {
        set paths [find_timing_paths -from [get_clocks $clock] -through [get_ports scan_en] -to [get_clocks $clock] \
                       -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
        foreach path $paths {
            puts "PATH\t$clock\t$side\t[get_full_name [$path pin]]\t[sta::time_sta_ui [$path slack]]"
        }
    }
}
"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True, help="routed netlist")
    parser.add_argument("--spef", required=True)
    parser.add_argument("--sdc", required=True, help="shift-mode sign-off constraints")
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=1200)
    parser.add_argument("--parallel", type=int, default=2)
    args = parser.parse_args()
    if not os.path.isfile(args.sdc):
        raise CheckError("missing constraints %s" % args.sdc)

    settings = {"sdc": os.path.abspath(args.sdc), "clocks": " ".join(CLOCKS)}
    sessions = {corner: timer.design(corner, args.netlist, args.spef, args.top) + SESSION % settings
                for corner in args.corners}
    outputs = timer.run_sessions(sessions, args.out, args.timeout, args.parallel)

    findings = []
    figures = []
    for corner in args.corners:
        text = outputs[corner]
        pins = {}
        tied = 0
        for name, master, is_tied in timer.rows(text, "PIN"):
            if is_tied == "1":
                tied += 1
            else:
                pins[name] = master
        if not pins:
            raise CheckError("%s: the netlist has no SE pin" % corner)
        gates = sum(1 for master in pins.values() if master.startswith("ICG"))
        timed = {"max": {}, "min": {}}
        for clock, side, pin, slack in timer.rows(text, "PATH"):
            try:
                value = float(slack)
            except ValueError:
                raise CheckError("%s: unparsed slack '%s' at %s" % (corner, slack, pin))
            if pin in timed[side]:
                findings.append("%s: %s has %s paths from scan_en on two clocks" % (corner, pin, side))
            timed[side][pin] = (clock, value)
        for side, kind in (("max", "setup"), ("min", "hold")):
            missing = sorted(set(pins) - set(timed[side]))
            if missing:
                findings.append("%s: %d of %d enable pins have no %s path from scan_en, such as %s"
                                % (corner, len(missing), len(pins), kind, ", ".join(missing[:3])))
            failing = sorted((value, pin) for pin, (_, value) in timed[side].items() if value < 0)
            if failing:
                findings.append("%s: %d %s paths from scan_en miss, worst %.1f ps at %s"
                                % (corner, len(failing), kind, failing[0][0], failing[0][1]))
            for clock in CLOCKS:
                values = [value for pin, (owner, value) in timed[side].items() if owner == clock and pin in pins]
                if values:
                    figures.append("%s %s %s %+.1f ps" % (corner, kind, clock, min(values)))
        print("scan_enable: %s: %d enable pins (%d of clock gates), %d tied pins left out, %d setup and %d hold paths"
              % (corner, len(pins), gates, tied, len(timed["max"]), len(timed["min"])))

    summary = ", ".join(figures)
    if findings:
        for finding in findings[:40]:
            print("  - " + finding)
        print("FAIL scan_enable: %d findings; %s" % (len(findings), summary or "no path"))
        return 1
    print("PASS scan_enable: every enable pin timed from scan_en for setup and hold in shift mode; worst %s" % summary)
    return 0


if __name__ == "__main__":
    run("scan_enable", main)
