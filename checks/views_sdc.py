# ==========================================================================
# views_sdc.py : delivered constraints against the sign-off ones
# ==========================================================================

import argparse
import os
import re

import timer
from kit import CheckError, run

# The delivered files reference each budget to one register near the mean
# that the sign-off files' helper measures, so slack may differ by that
# register's distance from the mean at each corner.
TOLERANCE_PS = 3.0

SDC_COMMANDS = {
    "create_clock", "create_generated_clock", "set_clock_uncertainty", "set_clock_latency",
    "set_clock_transition", "set_propagated_clock", "set_clock_groups", "set_case_analysis",
    "set_timing_derate", "set_driving_cell", "set_load", "set_input_transition", "set_input_delay",
    "set_output_delay", "set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path",
    "set_disable_timing", "set_max_transition", "set_max_capacitance", "set_max_fanout", "current_design",
}
HELPER_WORDS = re.compile(r"/opt/signoff|at_mean_arrival|mean_clock_arrival|clock_tree_built")

# Worst setup and hold slack, over every path and over the port paths.
REPORT = r"""
proc worst {side filter} {
    set ends [eval [concat find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 $filter]]
    set worst none
    foreach end $ends {
        set slack [sta::time_sta_ui [$end slack]]
        if {$worst eq "none" || $slack < $worst} { set worst $slack }
    }
    if {$worst eq "none"} { return none }
    format %.3f $worst
}
foreach {name side filter} {
    setup        max {}
    hold         min {}
    input_setup  max {-from [all_inputs]}
    input_hold   min {-from [all_inputs]}
    output_setup max {-to [all_outputs]}
    output_hold  min {-to [all_outputs]}
} {
    puts "SLACK\t$name\t[worst $side $filter]"
}
with_output_to_variable unchecked { check_setup -verbose }
puts "UNCHECKED\t[llength [lsearch -all -inline -not [split [string trim $unchecked] \n] {}]]"
"""


def commands(path):
    """Commands of an SDC file, continued lines joined, comments dropped."""
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError("cannot read %s (%s)" % (path, error.strerror))
    text = text.replace("\\\n", " ")
    return [line.strip() for line in text.splitlines() if line.strip() and not line.strip().startswith("#")]


def plain_findings(path):
    """Lines of the delivered file that are not plain SDC."""
    findings = []
    lines = commands(path)
    if not lines:
        findings.append("%s holds no command" % path)
    for line in lines:
        verb = line.split()[0]
        if verb not in SDC_COMMANDS:
            findings.append("%s: '%s' is no SDC command" % (path, verb))
        # Tcl substitutes variables outside braces only, and pin names may hold a dollar sign.
        outside = re.sub(r"\{[^{}]*\}", "", line)
        if "$" in outside or "{*}" in line:
            findings.append("%s: variable in '%s'" % (path, line[:70]))
    if any(HELPER_WORDS.search(line) for line in lines):
        findings.append("%s names the sign-off helper in a command" % path)
    return findings


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--source", required=True, help="folder of the sign-off constraints")
    parser.add_argument("--delivered", required=True, help="folder of the delivered constraints")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True, help="top module of the netlist")
    parser.add_argument("--spef", required=True)
    parser.add_argument("--corners", nargs="+", default=["SS"])
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--parallel", type=int, default=4)
    args = parser.parse_args()

    findings = []
    sessions = {}
    for mode in args.modes:
        source = os.path.abspath(os.path.join(args.source, mode + ".sdc"))
        delivered = os.path.abspath(os.path.join(args.delivered, mode + ".sdc"))
        for path in (source, delivered):
            if not os.path.isfile(path):
                raise CheckError("missing constraints %s" % path)
        findings += plain_findings(delivered)
        for corner in args.corners:
            design = timer.design(corner, args.netlist, args.spef, args.top)
            sessions["%s_%s_source" % (mode, corner)] = (
                design + "set ::clock_tree_built 1\nread_sdc {%s}\n" % source
                + "foreach clock [all_clocks] { puts \"MEAN\\t[get_name $clock]\\t[mean_clock_arrival $clock]\" }\n"
                + REPORT)
            sessions["%s_%s_delivered" % (mode, corner)] = (
                design + "puts SDC_BEGIN\nread_sdc {%s}\nputs SDC_END\n" % delivered
                + "puts \"HELPER\\t[llength [info procs *mean*arrival]]\\t[namespace exists ::clock_arrival]\"\n"
                + REPORT)
    outputs = timer.run_sessions(sessions, args.out, args.timeout, args.parallel)

    largest = 0.0
    for mode in args.modes:
        for corner in args.corners:
            source = outputs["%s_%s_source" % (mode, corner)]
            delivered = outputs["%s_%s_delivered" % (mode, corner)]
            label = "%s %s" % (mode, corner)

            # Reading alone
            reading = delivered.split("SDC_BEGIN", 1)[-1].split("SDC_END", 1)[0]
            messages = [line for line in reading.splitlines() if re.match(r"\s*(\[?)(Warning|Error|WARNING|ERROR)", line)]
            if "SDC_END" not in delivered:
                findings.append("%s: the delivered file did not read to its end" % label)
            for line in messages[:3]:
                findings.append("%s: reading the delivered file: %s" % (label, line.strip()))
            helper = timer.rows(delivered, "HELPER")
            if helper != [["0", "0"]]:
                findings.append("%s: the sign-off helper is loaded after reading the delivered file (%s)" % (label, helper))

            # Slack
            slack = {name: dict(timer.rows(text, "SLACK")) for name, text in (("source", source), ("delivered", delivered))}
            if len(slack["source"]) != 6 or len(slack["delivered"]) != 6:
                raise CheckError("%s: the sessions reported %d and %d of 6 slacks"
                                 % (label, len(slack["source"]), len(slack["delivered"])))
            parts = []
            for name in ("setup", "hold", "input_setup", "input_hold", "output_setup", "output_hold"):
                before, after = slack["source"][name], slack["delivered"][name]
                if (before == "none") != (after == "none"):
                    findings.append("%s: %s slack %s with the sign-off file, %s with the delivered one" % (label, name, before, after))
                    continue
                if before == "none":
                    parts.append("%s none" % name)
                    continue
                difference = abs(float(after) - float(before))
                largest = max(largest, difference)
                parts.append("%s %+.2f/%+.2f" % (name, float(before), float(after)))
                if difference > TOLERANCE_PS:
                    findings.append("%s: %s slack %+.3f ps with the sign-off file, %+.3f ps with the delivered one"
                                    % (label, name, float(before), float(after)))
            unchecked = [row[0] for row in timer.rows(source, "UNCHECKED") + timer.rows(delivered, "UNCHECKED")]
            if len(unchecked) != 2 or unchecked[0] != unchecked[1]:
                findings.append("%s: check_setup reports %s lines with the sign-off file and the delivered one" % (label, " and ".join(unchecked)))
            means = ", ".join("%s %.1f ps" % (clock, float(mean)) for clock, mean in timer.rows(source, "MEAN"))
            print("views_sdc: %s, sign-off/delivered slack in ps: %s; check_setup lines %s; mean arrival of the sign-off file's helper: %s"
                  % (label, ", ".join(parts), "/".join(unchecked), means))

    figures = "%s at %s, largest slack difference %.3f ps (tolerance %.1f ps)" % (
        " and ".join(args.modes), " ".join(args.corners), largest, TOLERANCE_PS)
    if findings:
        for finding in findings:
            print("  - " + finding)
        print("FAIL views_sdc: %d findings; %s" % (len(findings), figures))
        return 1
    print("PASS views_sdc: plain SDC, read without the helper, %s" % figures)
    return 0


if __name__ == "__main__":
    run("views_sdc", main)
