# ==========================================================================
# kit.py : ASAP7 views and cell classes for the checks
# ==========================================================================

import os
import re
import sys
import traceback

PLATFORM = os.environ.get("PLATFORM_DIR",
                          os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
LEF_DIR = os.path.join(PLATFORM, "lef")
TECH_LEF = os.path.join(LEF_DIR, "asap7_tech_1x_201209.lef")
CELL_LEFS = [os.path.join(LEF_DIR, name) for name in
             ("asap7sc7p5t_28_L_1x_220121a.lef",
              "asap7sc7p5t_28_SL_1x_220121a.lef",
              "fakeregfile_64x64.lef",
              "fakeram7_64x256.lef")]

BANK = "fakeregfile_64x64"
QUEUE_RAM = "fakeram7_64x256"


class CheckError(Exception):
    """A check that cannot run or cannot read its input."""


# --------------------------------------------------------------------------
# Names
# --------------------------------------------------------------------------
def plain(name):
    """Instance or net name without the escapes of DEF and Verilog."""
    return name.replace("\\", "").strip()


def base_cell(master):
    """Cell name without the library suffix: SDFHx1_ASAP7_75t_SL gives SDFHx1."""
    return re.sub(r"_ASAP7_75t_(R|L|SL)$", "", master)


def is_slvt(master):
    return master.endswith("_ASAP7_75t_SL")


def is_std_cell(master):
    return re.search(r"_ASAP7_75t_(R|L|SL)$", master) is not None


# The spare groups' cells carry this prefix (spare_prefix of the flow's
# settings), and the checks of the design's own cells count them apart.
SPARE_PREFIX = "spare_"


def is_spare(name):
    return plain(name).startswith(SPARE_PREFIX)


# A metal-only change lists the spares that it wires in a record of used
# spares. Every spare missing from it is unused.
SPARE_USE_HEADER = ["instance", "master", "group", "use", "signal"]
SPARE_USES = ("logic", "register", "hold")


def read_spare_use(path):
    """Rows of a record of used spares as [(line, instance, master, group, use, signal)]."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CheckError("cannot read record of used spares %s (%s)" % (path, error.strerror))
    if not lines or lines[0].split("\t") != SPARE_USE_HEADER:
        raise CheckError("%s: header is not %s" % (path, ", ".join(SPARE_USE_HEADER)))
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = [field.strip() for field in line.split("\t")]
        if len(fields) != len(SPARE_USE_HEADER) or not all(fields):
            raise CheckError("%s:%d: unparsed line %r" % (path, number, line[:60]))
        if fields[3] not in SPARE_USES:
            raise CheckError("%s:%d: use %r is not one of %s" % (path, number, fields[3], ", ".join(SPARE_USES)))
        rows.append((number, plain(fields[0]), fields[1], fields[2], fields[3], plain(fields[4])))
    return rows


# --------------------------------------------------------------------------
# Cell classes
# --------------------------------------------------------------------------
PHYSICAL = re.compile(r"^(TAPCELL|TAPCELL_WITH_FILLER|FILLER|FILLERxp5|DECAPx\w+)$")
INVERTER = re.compile(r"^(INV|CKINVDC)x")
BUFFER = re.compile(r"^(BUF|HB\d)x")
CLOCK_GATE = re.compile(r"^ICGx")
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)")


def cell_class(master):
    if not is_std_cell(master):
        return "macro"
    cell = base_cell(master)
    for label, pattern in (("physical", PHYSICAL), ("inverter", INVERTER), ("buffer", BUFFER),
                           ("clock_gate", CLOCK_GATE), ("register", REGISTER)):
        if pattern.match(cell):
            return label
    return "logic"


# --------------------------------------------------------------------------
# Simulation models
# --------------------------------------------------------------------------
MODEL_DIR = os.path.join(PLATFORM, "verilog", "stdcell")
MODEL_FILES = ("asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
               "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
               "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v")


def cell_models(folder):
    """Copies of the kit's RVT cell models renamed for the LVT and SLVT cells.

    The kit ships behavioural models for RVT alone. Their primitives are
    guarded by macros, so the second copy reuses the first one's.
    """
    os.makedirs(folder, exist_ok=True)
    copies = []
    for suffix in ("L", "SL"):
        for name in MODEL_FILES:
            source = os.path.join(MODEL_DIR, name)
            if not os.path.isfile(source):
                raise CheckError("missing cell model %s" % source)
            text = open(source).read()
            text = re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_" + suffix, text)
            copy = os.path.join(folder, name.replace("RVT", suffix + "VT").replace("empty", "empty_" + suffix))
            with open(copy, "w") as out:
                out.write(text)
            copies.append(copy)
    return copies


def write_filelist(path, sources, models_folder):
    """Simulator file list: cell models first, then the sources in order."""
    for source in sources:
        if not os.path.isfile(source):
            raise CheckError("missing file %s" % source)
    files = cell_models(models_folder) + list(sources)
    with open(path, "w") as out:
        out.write("\n".join(os.path.abspath(name) for name in files) + "\n")


# --------------------------------------------------------------------------
# Layout database
# --------------------------------------------------------------------------
def load_def(path):
    """Read the kit LEFs and one DEF into a fresh odb database; return the block."""
    import odb
    for view in [TECH_LEF] + CELL_LEFS + [path]:
        if not os.path.isfile(view):
            raise CheckError("missing file %s" % view)
    db = odb.dbDatabase.create()
    odb.read_lef(db, TECH_LEF)
    for lef in CELL_LEFS:
        odb.read_lef(db, lef)
    chip = odb.read_def(db.getTech(), path)
    if chip is None or chip.getBlock() is None:
        raise CheckError("cannot read %s" % path)
    return chip.getBlock()


def run(check, main):
    """Run a check's main(); unreadable input or a crash prints FAIL and exits 1."""
    try:
        status = main()
    except CheckError as error:
        print("FAIL %s: %s" % (check, error))
        status = 1
    except Exception as error:
        traceback.print_exc()
        print("FAIL %s: crashed, %s: %s" % (check, type(error).__name__, error))
        status = 1
    sys.stdout.flush()
    sys.exit(status)
