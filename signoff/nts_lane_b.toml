# ============================================================================
# nts_lane_b.toml : sign-off configuration of the lane partition, revision B
# ============================================================================
include = "signoff/nts_lane_b.limits.toml"
design  = "designs/nts_lane_b.json"

# ----------------------------------------------------------------------------
# Built files
# ----------------------------------------------------------------------------
[files]
synth = "build/flow/nts_lane_b/synth.v"
def   = "build/flow/nts_lane_b/final.def"
gds   = "build/flow/nts_lane_b/final.gds"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/nts_lane_b_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/nts_lane_b_shift.sdc"]

# ----------------------------------------------------------------------------
# Partition port budgets
# ----------------------------------------------------------------------------
# A partition port gives 600 ps of the 1 ns cycle to the top level and 400 ps
# to the partition.
[[timing.port]]
name     = "*"
driver   = "BUFx2_ASAP7_75t_R"
load_ff  = 5.0

[[timing.port]]
name      = "rst_n"
modes     = ["func"]
input_ns  = [0.0, 0.60]

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.60]
output_ns = [0.0, 0.60]

# Scan shift runs at 100 MHz, and the tester's edges stand as at the block.
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 0.60]
output_ns = [0.0, 0.60]

[[timing.port]]
name      = "lane_*"
modes     = ["func"]
input_ns  = [0.0, 0.60]
output_ns = [0.0, 0.60]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by location after the first global placement"

# ----------------------------------------------------------------------------
# Deliberate bugs
# ----------------------------------------------------------------------------
# Each SRAM clock gate must fail the bench. A gate's fault gives the gate an
# enable of its own, since the macro's chip enable keeps its full term.
[[fault]]
patch = "tests/cases/revb_fault_latent_gate_write.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/revb_fault_weight_gate_late.patch"
fails = "bench"
