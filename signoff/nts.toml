# ============================================================================
# nts.toml : sign-off configuration of the block
# ============================================================================
include = "signoff/nts.limits.toml"
design  = "design.json"

# ----------------------------------------------------------------------------
# Built files
# ----------------------------------------------------------------------------
[files]
synth = "build/flow/nts/synth.v"
def   = "build/flow/nts/final.def"
gds   = "build/flow/nts/final.gds"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name  = "nts_lane"
lef   = "build/flow/nts_lane/views/nts_lane.lef"
lib   = { slow = "build/flow/nts_lane/views/nts_lane_SS.lib", typical = "build/flow/nts_lane/views/nts_lane_TT.lib", fast = "build/flow/nts_lane/views/nts_lane_FF.lib" }

# ----------------------------------------------------------------------------
# Port budgets beyond the specification's
# ----------------------------------------------------------------------------
# The reset is a synchronous input from the texture unit's reset tree.
[[timing.port]]
name      = "rst_n"
modes     = ["func"]
input_ns  = [0.0, 0.50]

# Scan ports are static in the functional mode.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.10]
output_ns = [0.0, 0.10]

# The tester drives and samples every port 4 ns from its 10 ns shift edges.
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/nts_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/nts_shift.sdc"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by location after the first global placement"
