# ==========================================================================
# scan_shift.py : chain expectations and file list for the shift run
# ==========================================================================

import argparse
import os

import chains
import netlist
from filelist import write_defines
from kit import CELL_LEFS, CheckError, run, write_filelist

EXTRA_BITS = 64


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="routed netlist")
    parser.add_argument("--chains", required=True, help="scan description")
    parser.add_argument("--macro-models", nargs="+", required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--out", required=True, help="build folder")
    parser.add_argument("--top", required=True, help="top module of the netlist, which the bench instantiates")
    args = parser.parse_args()

    # Lengths from the description, inversions from the netlist's cells
    described = chains.read_description(args.chains)
    module = netlist.read_verilog(args.netlist, args.top)
    graph = netlist.Graph.from_verilog(module, netlist.read_lef_pins(CELL_LEFS))
    traced, _ = chains.trace_all(graph)
    lengths = [len(described.get(chain, [])) for chain in range(chains.CHAINS)]
    inverted = [traced[chain][3] % 2 for chain in range(chains.CHAINS)]
    if min(lengths) == 0:
        raise CheckError("chain %d has no registers in the description" % lengths.index(0))

    os.makedirs(args.out, exist_ok=True)
    package = os.path.join(args.out, "scan_chains.sv")
    with open(package, "w") as out:
        out.write("package cid_scan_chains;\n")
        out.write("    localparam int CHAIN_LENGTH [16] = '{%s};\n" % ", ".join(map(str, lengths)))
        out.write("    localparam bit CHAIN_INVERTED [16] = '{%s};\n" % ", ".join(map(str, inverted)))
        out.write("    localparam int SHIFT_EDGES = %d;\n" % (max(lengths) + EXTRA_BITS))
        out.write("endpackage\n")
    defines = write_defines(args.out, ["CHECK_TOP=" + args.top])
    write_filelist(os.path.join(args.out, "scan_shift.f"),
                   [defines, package] + args.macro_models + [args.netlist, args.bench], os.path.join(args.out, "models"))
    print("scan_shift: %d chains of %d to %d registers, %d inverted"
          % (chains.CHAINS, min(lengths), max(lengths), sum(inverted)))
    return 0


if __name__ == "__main__":
    run("scan_shift", main)
