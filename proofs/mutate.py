# ==========================================================================
# mutate.py : renamed RTL copies with one mutation applied
# ==========================================================================

import argparse
import os
import re
import subprocess
import sys


class Mutation:
    def __init__(self, source, module, pattern, replacement, change):
        self.source = source
        self.module = module
        self.pattern = pattern
        self.replacement = replacement
        self.change = change


# Sites are found by their text, so that the mutation follows the code when
# lines move. Each pattern must match exactly once in its file.
MUTATIONS = {
    "cdc_reset": Mutation(
        "rtl/cid_cdc.sv", "cid_cdc",
        r"if \(rst\)(?= begin\s*\n\s*cmd_init\s*<= 1'b0;)",
        "if (1'b0)",
        "core reset stuck inactive in the logic of cmd_init and cmd_clear"),
    "sequencer_start": Mutation(
        "rtl/cid_sequencer.sv", "cid_sequencer",
        r"(?<=assign start_update = )!init_pending_q && primed_q(?= && )",
        "1'b1",
        "'!init_pending_q && primed_q' stuck at 1 in start_update"),
    "lane_store": Mutation(
        "rtl/cid_lane.sv", "cid_lane",
        r"if \(row7_q == 4'\(row\)\)(?= begin\s*\n\s*store_q\[row\] <= u_result;)",
        "if ((row7_q == 4'(row)) != (INDEX == 0 && row == 0))",
        "'row7_q == 4'(row)' inverted for row 0 of lane 0's store_q"),
    "broadcast_valid": Mutation(
        "rtl/cid_broadcast.sv", "cid_broadcast",
        r"(?<=x_valid_q <= )delay_valid_q\[1\](?= && delay_kind_q\[1\] != KIND_INIT;)",
        "1'b1",
        "delay_valid_q[1] stuck at 1 in x_valid_q"),
    "lane_saturate": Mutation(
        "rtl/cid_lane.sv", "cid_lane",
        r"(?<=update_overflow\[entry\] \? )\{rounded\[33\], \{31\{~rounded\[33\]\}\}\}",
        "{rounded[33], {21{~rounded[33]}}, 1'b0, {9{~rounded[33]}}}",
        "bit 9 of the P update's saturated value stuck at 0, in both entries"),
}


def substitute_once(text, pattern, replacement, what):
    matches = list(re.finditer(pattern, text))
    if len(matches) != 1:
        raise ValueError("%s: pattern %r found %d times, expected exactly once" % (what, pattern, len(matches)))
    match = matches[0]
    line = text.count("\n", 0, match.start()) + 1
    return text[:match.start()] + replacement + text[match.end():], line


def read_source(path, commit):
    if commit is None:
        with open(path) as source:
            return source.read()
    shown = subprocess.run(["git", "show", "%s:%s" % (commit, path)], capture_output=True, text=True)
    if shown.returncode != 0:
        raise ValueError("git show %s:%s failed: %s" % (commit, path, shown.stderr.strip()))
    return shown.stdout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--mutation", choices=sorted(MUTATIONS), help="mutation to apply")
    parser.add_argument("--source", help="RTL file, when no mutation is named")
    parser.add_argument("--module", help="module of that file")
    parser.add_argument("--commit", help="take the file from this commit instead of the work tree")
    parser.add_argument("--rename", required=True, help="module name of the copy")
    parser.add_argument("--out-dir", required=True, help="folder for the copy, named after its module")
    args = parser.parse_args()

    if args.mutation:
        mutation = MUTATIONS[args.mutation]
        source, module = mutation.source, mutation.module
    elif args.source and args.module:
        mutation = None
        source, module = args.source, args.module
    else:
        parser.error("name a mutation, or a source and its module")

    try:
        text = read_source(source, args.commit)
        text, _ = substitute_once(text, r"\bmodule %s\b" % re.escape(module), "module " + args.rename,
                                  "%s, module name" % source)
        if mutation:
            text, line = substitute_once(text, mutation.pattern, mutation.replacement, source)
    except ValueError as error:
        print("mutate: %s" % error, file=sys.stderr)
        return 1

    with open(os.path.join(args.out_dir, args.rename + ".sv"), "w") as out:
        out.write(text)
    origin = "%s:%s" % (args.commit, source) if args.commit else source
    if mutation:
        print("mutate: %s line %d, %s, as module %s" % (origin, line, mutation.change, args.rename))
    else:
        print("mutate: %s copied unchanged as module %s" % (origin, args.rename))
    return 0


if __name__ == "__main__":
    sys.exit(main())
