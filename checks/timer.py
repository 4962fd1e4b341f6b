# ==========================================================================
# timer.py : flat timing sessions of the routed netlist
# ==========================================================================

import os
import subprocess
from concurrent.futures import ThreadPoolExecutor

from kit import PLATFORM, CheckError

LIB_DIR = os.path.join(PLATFORM, "lib", "NLDM")
MACRO_LIBS = ("fakeregfile_64x64.lib", "fakeram7_64x256.lib")
CORNERS = ("SS", "TT", "FF")


def corner_libs(corner):
    """Cell and macro Liberty of one corner, as the flow reads them."""
    if corner not in CORNERS:
        raise CheckError("unknown corner %s" % corner)
    names = []
    for vt in ("LVT", "SLVT"):
        names += ["asap7sc7p5t_AO_%s_%s_nldm_211120.lib.gz" % (vt, corner),
                  "asap7sc7p5t_INVBUF_%s_%s_nldm_220122.lib.gz" % (vt, corner),
                  "asap7sc7p5t_OA_%s_%s_nldm_211120.lib.gz" % (vt, corner),
                  "asap7sc7p5t_SIMPLE_%s_%s_nldm_211120.lib.gz" % (vt, corner),
                  "asap7sc7p5t_SEQ_%s_%s_nldm_220123.lib" % (vt, corner)]
    paths = [os.path.join(LIB_DIR, name) for name in names + list(MACRO_LIBS)]
    for path in paths:
        if not os.path.isfile(path):
            raise CheckError("missing Liberty %s" % path)
    return paths


def design(corner, netlist, spef, top):
    """Tcl that loads one corner's libraries, the flat netlist and its parasitics."""
    for path in (netlist, spef):
        if not os.path.isfile(path):
            raise CheckError("missing file %s" % path)
    lines = ["read_liberty {%s}" % path for path in corner_libs(corner)]
    lines += ["read_verilog {%s}" % os.path.abspath(netlist),
              "link_design %s" % top,
              "read_spef {%s}" % os.path.abspath(spef)]
    return "\n".join(lines) + "\n"


def run_sessions(sessions, folder, timeout, parallel):
    """Run {name: Tcl text} in the static timer, at most parallel at once.

    Each session's log is kept as folder/NAME.log. A session that exits
    non-zero, runs past the timeout or prints no DONE line fails the check.
    """
    os.makedirs(folder, exist_ok=True)

    def one(name):
        script = os.path.join(folder, name + ".tcl")
        log = os.path.join(folder, name + ".log")
        with open(script, "w") as out:
            out.write(sessions[name] + "puts DONE\n")
        try:
            result = subprocess.run(["sta", "-no_splash", "-threads", "1", "-exit", script],
                                    stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError("timing session %s ran past %d s" % (name, timeout))
        except OSError as error:
            raise CheckError("cannot start the static timer sta (%s)" % error.strerror)
        with open(log, "w") as out:
            out.write(result.stdout)
        lines = result.stdout.splitlines()
        if result.returncode != 0 or "DONE" not in lines:
            tail = " | ".join(line for line in lines[-3:])
            raise CheckError("timing session %s exited with %d (%s); log %s" % (name, result.returncode, tail, log))
        return result.stdout

    with ThreadPoolExecutor(max_workers=parallel) as pool:
        outputs = dict(zip(sessions, pool.map(one, sessions)))
    return outputs


def rows(text, tag):
    """Tab-separated fields of the lines that start with tag."""
    return [line.split("\t")[1:] for line in text.splitlines() if line.startswith(tag + "\t")]
