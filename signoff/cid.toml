# ============================================================================
# cid.toml : sign-off configuration of the identifier block
# ============================================================================
include = "signoff/cid.limits.toml"
design  = "design.json"
patience = 3

[files]
synth = "build/flow/synth/cid.v"
def   = "build/flow/final/cid.def"
gds   = "build/flow/final/cid.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]

[[macro]]
name  = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

# ----------------------------------------------------------------------------
# Scan, inserted after synthesis
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after the first global placement"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "static"
from   = ["smp_valid", "smp_data", "krn_ready", "apb_psel", "apb_penable", "apb_pwrite", "apb_paddr",
          "apb_pwdata", "apb_pstrb"]
modes  = ["shift"]
reason = "shift mode bounds the functional ports alone, since their budgets belong to functional mode; the tester holds them still while the chains shift and capture"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "presetn"]
reason = "asynchronous reset ports, each into its own domain's reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cdc.cfg_req_q", "u_cdc.cfg_ack_q", "u_cdc.cfg_armed_q", "u_cdc.cfg_ready_q",
          "u_cdc.status_req_q", "u_cdc.status_ack_q", "u_cdc.status_armed_q"]
reason = "four-phase request, acknowledge and armed levels, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_cdc.held_word_q", "u_cdc.held_init_q", "u_cdc.held_clear_q"]
reason = "configuration and commands held stable from the request's rise to the acknowledge's fall, taken on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_cdc.snapshot_q"]
reason = "status snapshot held stable from the request's rise to the acknowledge's fall, taken on the synchronized request"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
# The spare cells (spare_*, specification section 11) need no allowance:
# their outputs are open, so the check finds no constant output in them, and
# it refuses an allowance that matches no finding.
[[allow]]
what   = "unread_input"
names  = ["apb_pprot"]
reason = "the APB protection attributes are not used; the interface specification leaves every access unprotected"


# ----------------------------------------------------------------------------
# Faults of PEAK, the DROPS stop and the DELTA bound
# ----------------------------------------------------------------------------
# The mutant draw holds no mutant of PEAK, of the DROPS stop or of the DELTA
# bound, so each is planted here. The high bits of DROPS need 2^25 drops and
# more, which only the preset run of check-drops-preset reaches; the last
# fault is the draw's surviving mutant of bit 25.
[[fault]]
patch = "tests/faults/peak_compare.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/peak_clear.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/peak_clear_zero.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/delta_unbounded.patch"
fails = "bench"

[[fault]]
name    = "drops_never_held"
patch   = "tests/faults/drops_never_held.patch"
command = "make check-drops-preset"
says    = "FAIL drops_preset"

[[fault]]
name    = "drops_hold_kept"
patch   = "tests/faults/drops_hold_kept.patch"
command = "make check-drops-preset"
says    = "FAIL drops_preset"

[[fault]]
name    = "drops_bit25_low"
patch   = "tests/faults/drops_bit25_low.patch"
command = "make check-drops-preset"
says    = "FAIL drops_preset"
