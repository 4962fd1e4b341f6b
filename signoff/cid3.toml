# ============================================================================
# cid3.toml : sign-off configuration of the three-lane derivative
# ============================================================================
include = ["signoff/cid3.limits.toml"]
design  = "designs/cid3.json"
patience = 3

[files]
synth = "build/cid3/flow/synth/cid3.v"
def   = "build/cid3/flow/final/cid3.def"
gds   = "build/cid3/flow/final/cid3.gds"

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
# The shared RTL stands in the derivative as u_cid.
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
from   = ["u_cid.u_cdc.cfg_req_q", "u_cid.u_cdc.cfg_ack_q", "u_cid.u_cdc.cfg_armed_q", "u_cid.u_cdc.cfg_ready_q",
          "u_cid.u_cdc.status_req_q", "u_cid.u_cdc.status_ack_q", "u_cid.u_cdc.status_armed_q"]
reason = "four-phase request, acknowledge and armed levels, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_cid.u_cdc.held_word_q", "u_cid.u_cdc.held_init_q", "u_cid.u_cdc.held_clear_q"]
reason = "configuration and commands held stable from the request's rise to the acknowledge's fall, taken on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_cid.u_cdc.snapshot_q"]
reason = "status snapshot held stable from the request's rise to the acknowledge's fall, taken on the synchronized request"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["apb_pprot"]
reason = "the APB protection attributes are not used; the interface specification leaves every access unprotected"


# ----------------------------------------------------------------------------
# Faults of the DELTA bound and of PEAK after CLEAR
# ----------------------------------------------------------------------------
[[fault]]
patch = "tests/faults/peak_clear_zero.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/delta_unbounded.patch"
fails = "bench"
