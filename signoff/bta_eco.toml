# ----------------------------------------------------------------------------
# bta_eco.toml    Sign-off configuration of the release 1.2 ECO
# ----------------------------------------------------------------------------

include = ["signoff/bta_eco.limits.toml", "signoff/bta_common.toml"]
design  = "eco/design.json"
patience = 3

# ============================================================================
# Files
# ============================================================================

# The design names the patched copy of the RTL and bench (make eco-src), and
# files.synth is that copy's synthesis.
[vars]
layout = "build/eco_pnr"
base   = "build/pnr"

[files]
synth = "build/eco/synth/bta.v"
def   = "$layout/final.def"
gds   = "$layout/final.gds"

# ============================================================================
# Frozen layout
# ============================================================================

[frozen]
start  = "$base/final.def"
keep   = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
reason = "release 1.2 is a metal-only change on the routed release 1.1 layout, made on its spare cells"

# ============================================================================
# Bench of the change
# ============================================================================

# The runs of the idle change, beside the twelve of the design.
[[extra_bench]]
top       = "bta_tb"
files     = ["build/eco/src/tb/bta_tb_model.sv", "build/eco/src/tb/bta_tb_stim.sv", "build/eco/src/tb/bta_tb.sv"]
plusargs  = ["+test=idle", "+test=counters"]
timescale = "1ns/1ps"

# ============================================================================
# Targets of the change
# ============================================================================

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The 44 nets that the change touches, and up to six neighbours that the
# router moves while it clears its markers.
[[goal]]
figure = "nets_rerouted"
max = 50
