# ==========================================================================
# filelist.py : simulator file list with the kit's cell models
# ==========================================================================

import argparse
import json
import os
import re

from kit import QUEUE_RAM, CheckError, run, write_filelist
from units import design_root


def write_defines(folder, defines):
    """Header of `define lines, listed ahead of the sources so that any simulator takes them."""
    os.makedirs(folder, exist_ok=True)
    path = os.path.join(folder, "defines.svh")
    with open(path, "w") as out:
        for define in defines:
            name, _, value = define.partition("=")
            if not re.match(r"^[A-Za-z_]\w*$", name):
                raise CheckError("define %r is not NAME=VALUE" % define)
            out.write("`define %s %s\n" % (name, value))
    return path


def bench_defines(path):
    """The testbench's defines of a design description."""
    try:
        design = json.load(open(path))
    except (OSError, ValueError) as error:
        raise CheckError("cannot read design description %s (%s)" % (path, error))
    defines = design.get("bench", {}).get("defines")
    if not isinstance(defines, dict) or not defines:
        raise CheckError("%s gives the testbench no defines" % path)
    return ["%s=%s" % (name, value) for name, value in defines.items()]


def queue_path(netlist):
    """The DROPS wrapper's path to the queue unit, below the root that the netlist's queue RAM gives."""
    try:
        text = open(netlist).read()
    except OSError as error:
        raise CheckError("cannot read netlist %s (%s)" % (netlist, error.strerror))
    names = re.findall(r"^\s*%s\s+(\S+)\s*\(" % QUEUE_RAM, text, re.MULTILINE)
    return "CID_TB_QUEUE=bench.dut.%su_queue" % design_root((name, QUEUE_RAM) for name in names)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="file list to write")
    parser.add_argument("--models", required=True, help="folder for the cell model copies")
    parser.add_argument("--define", action="append", default=[], metavar="NAME=VALUE", help="macro for the sources")
    parser.add_argument("--bench-defines", metavar="JSON", help="design description whose bench defines to take")
    parser.add_argument("--queue-from", metavar="NETLIST", help="netlist that gives the DROPS wrapper its queue path")
    parser.add_argument("sources", nargs="+")
    args = parser.parse_args()
    defines = list(args.define)
    if args.bench_defines:
        defines += bench_defines(args.bench_defines)
    if args.queue_from:
        defines.append(queue_path(args.queue_from))
    sources = args.sources
    if defines:
        sources = [write_defines(os.path.dirname(os.path.abspath(args.out)), defines)] + sources
    write_filelist(args.out, sources, args.models)
    return 0


if __name__ == "__main__":
    run("filelist", main)
