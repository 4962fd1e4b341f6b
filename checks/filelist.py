# ==========================================================================
# filelist.py : simulator file list with the kit's cell models
# ==========================================================================

import argparse

from kit import run, write_filelist


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="file list to write")
    parser.add_argument("--models", required=True, help="folder for the cell model copies")
    parser.add_argument("sources", nargs="+")
    args = parser.parse_args()
    write_filelist(args.out, args.sources, args.models)
    return 0


if __name__ == "__main__":
    run("filelist", main)
