# ============================================================================
# ccp_slice.toml : sign-off configuration of the ccp_slice block
# ============================================================================

include = "signoff/ccp_slice.limits.toml"
design  = "design.json"

[files]
synth = "build/ccp_slice/synth.v"
odb   = "build/ccp_slice/final.odb"
gds   = "build/ccp_slice/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["flow/constraints/ccp_slice_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/ccp_slice_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# The kit's model ORs a write into the old word, so the project's model,
# which overwrites, stands in for it.
[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the scan chains are stitched after placement, and the RTL ties scan_out low"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_axi_n"]
modes  = ["func"]
reason = "each reset pin is asynchronous and is sampled by a two-stage reset synchronizer on its own clock"

[[crossing]]
scheme = "other"
from   = ["rst_core_n", "rst_axi_n"]
modes  = ["shift"]
reason = "test mode bypasses the reset synchronizers, and each reset pin is then a synchronous input timed against its own clock"
