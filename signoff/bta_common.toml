# ----------------------------------------------------------------------------
# bta_common.toml    Sign-off settings shared by every bta layout
# ----------------------------------------------------------------------------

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

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.request_q", "u_regs.core_ack_q"]
reason = "four-phase request and acknowledge of the register port, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.bundle_addr_q", "u_regs.bundle_write_q", "u_regs.bundle_wdata_q"]
reason = "request bundle held on clk_reg from capture until the acknowledge returns, used by the core only after the synchronized request rises"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.hold_q"]
to     = ["u_regs.rdata_q"]
reason = "read data loaded in the core only by an access out of core reset and held until the request falls, or until a core reset of the minimum length ends with the request still up, loaded into the clk_reg read register on the edge where the synchronized acknowledge rises"

# ============================================================================
# Structure
# ============================================================================

[[allow]]
what   = "unread_input"
names  = ["reg_wdata"]
reason = "write-data bits above the defined register fields are ignored, as the register map states"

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
