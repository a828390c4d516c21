# ----------------------------------------------------------------------------
# bta.toml    Sign-off configuration of the bta level
# ----------------------------------------------------------------------------

include = "signoff/bta.limits.toml"
design  = "design.json"
patience = 3

# ============================================================================
# Files
# ============================================================================

[files]
synth = "build/synth/bta.v"
def   = "build/pnr/final.def"
gds   = "build/pnr/final.gds"

# ============================================================================
# Macros
# ============================================================================

[[macro]]
name  = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/bta_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/bta_shift.sdc"]

# ============================================================================
# Ports outside the specification's list
# ============================================================================

# Scan pins carry no function in func, but keep the core ports' budgets there,
# as the constraints give them on their chain clocks.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.310]
output_ns = [0.0, 0.280]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

# Clocks, resets, test and scan pins in func, and every pin in shift, take
# the same driver and load as the specification's core ports.
[[timing.port]]
name      = "*"
modes     = ["func"]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 0.310]
output_ns = [0.0, 0.280]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

# ============================================================================
# Crossings
# ============================================================================

[[crossing]]
scheme = "reset"
from   = ["rst_n", "rst_reg_n"]
modes  = ["func"]
reason = "port resets, taken into each domain by a two-flop synchronizer"

[[crossing]]
scheme = "other"
from   = ["rst_n", "rst_reg_n"]
modes  = ["shift"]
reason = "in test mode the port resets bypass the synchronizers by the reset wrapper's mux"

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"

# ============================================================================
# Power
# ============================================================================

[power]
mode     = "func"
workload = "test=workload"
