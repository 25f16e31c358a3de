# ============================================================================
# nts.toml : sign-off configuration of the block
# ============================================================================
include  = "signoff/nts.limits.toml"
design   = "design.json"
patience = 3                        # eight lanes inside the top's GDS

# axi_clk is clk divided by 2 outside the block with rising edges aligned, so
# the two keep a fixed phase and are timed together.
related_clocks = [["axi_clk", "clk"]]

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

# The routed lane, with the run that signed it off
[[macro]]
name   = "nts_lane"
lef    = "build/flow/nts_lane/views/nts_lane.lef"
gds    = "build/flow/nts_lane/final.gds"
lib    = { slow = "build/flow/nts_lane/views/nts_lane_SS.lib", typical = "build/flow/nts_lane/views/nts_lane_TT.lib", fast = "build/flow/nts_lane/views/nts_lane_FF.lib" }
report = "build/signoff-runs/nts_lane/report.json"

# ----------------------------------------------------------------------------
# Register port
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "the registers are word-aligned and address bits 1:0 are ignored (interface definition, section 7.1)"

[[allow]]
what   = "unread_input"
names  = ["s_axi_wdata[3]", "s_axi_wdata[4]", "s_axi_wdata[5]", "s_axi_wdata[6]", "s_axi_wdata[7]", "s_axi_wdata[8]", "s_axi_wdata[9]", "s_axi_wdata[10]", "s_axi_wdata[11]", "s_axi_wdata[12]", "s_axi_wdata[13]", "s_axi_wdata[14]", "s_axi_wdata[15]", "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]",
          "s_axi_wstrb[1]", "s_axi_wstrb[2]", "s_axi_wstrb[3]"]
reason = "only CONTROL bit 0 and ERROR bits 2:0 are writable, so the other data bits and the strobes of bytes 1 to 3 write nothing (interface definition, section 7.2)"

[[allow]]
what   = "constant_output"
names  = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the responses are OKAY (0) or SLVERR (2), whose bit 0 is 0 (interface definition, section 2)"

# ----------------------------------------------------------------------------
# Supply feed points
# ----------------------------------------------------------------------------
# The texture unit's bumps stand 50 um apart for each rail, and each feeds the
# M9 strap of its rail under it. flow/bump_sources.py wrote the points below
# from the block's final DEF, three along the strap under each bump, whose
# pad is taken as 16 um wide.
[power]
sources.VDD = [
    ["M9", 18.400, 19.000], ["M9", 18.400, 25.000], ["M9", 18.400, 31.000],
    ["M9", 18.400, 69.000], ["M9", 18.400, 75.000], ["M9", 18.400, 81.000],
    ["M9", 18.400, 119.000], ["M9", 18.400, 125.000], ["M9", 18.400, 131.000],
    ["M9", 18.400, 169.000], ["M9", 18.400, 175.000], ["M9", 18.400, 181.000],
    ["M9", 18.400, 219.000], ["M9", 18.400, 225.000], ["M9", 18.400, 231.000],
    ["M9", 68.400, 19.000], ["M9", 68.400, 25.000], ["M9", 68.400, 31.000],
    ["M9", 68.400, 69.000], ["M9", 68.400, 75.000], ["M9", 68.400, 81.000],
    ["M9", 68.400, 119.000], ["M9", 68.400, 125.000], ["M9", 68.400, 131.000],
    ["M9", 68.400, 169.000], ["M9", 68.400, 175.000], ["M9", 68.400, 181.000],
    ["M9", 68.400, 219.000], ["M9", 68.400, 225.000], ["M9", 68.400, 231.000],
    ["M9", 118.400, 19.000], ["M9", 118.400, 25.000], ["M9", 118.400, 31.000],
    ["M9", 118.400, 69.000], ["M9", 118.400, 75.000], ["M9", 118.400, 81.000],
    ["M9", 118.400, 119.000], ["M9", 118.400, 125.000], ["M9", 118.400, 131.000],
    ["M9", 118.400, 169.000], ["M9", 118.400, 175.000], ["M9", 118.400, 181.000],
    ["M9", 118.400, 219.000], ["M9", 118.400, 225.000], ["M9", 118.400, 231.000],
    ["M9", 168.400, 19.000], ["M9", 168.400, 25.000], ["M9", 168.400, 31.000],
    ["M9", 168.400, 69.000], ["M9", 168.400, 75.000], ["M9", 168.400, 81.000],
    ["M9", 168.400, 119.000], ["M9", 168.400, 125.000], ["M9", 168.400, 131.000],
    ["M9", 168.400, 169.000], ["M9", 168.400, 175.000], ["M9", 168.400, 181.000],
    ["M9", 168.400, 219.000], ["M9", 168.400, 225.000], ["M9", 168.400, 231.000],
    ["M9", 218.400, 19.000], ["M9", 218.400, 25.000], ["M9", 218.400, 31.000],
    ["M9", 218.400, 69.000], ["M9", 218.400, 75.000], ["M9", 218.400, 81.000],
    ["M9", 218.400, 119.000], ["M9", 218.400, 125.000], ["M9", 218.400, 131.000],
    ["M9", 218.400, 169.000], ["M9", 218.400, 175.000], ["M9", 218.400, 181.000],
    ["M9", 218.400, 219.000], ["M9", 218.400, 225.000], ["M9", 218.400, 231.000],
    ["M9", 268.400, 19.000], ["M9", 268.400, 25.000], ["M9", 268.400, 31.000],
    ["M9", 268.400, 69.000], ["M9", 268.400, 75.000], ["M9", 268.400, 81.000],
    ["M9", 268.400, 119.000], ["M9", 268.400, 125.000], ["M9", 268.400, 131.000],
    ["M9", 268.400, 169.000], ["M9", 268.400, 175.000], ["M9", 268.400, 181.000],
    ["M9", 268.400, 219.000], ["M9", 268.400, 225.000], ["M9", 268.400, 231.000],
    ["M9", 318.400, 19.000], ["M9", 318.400, 25.000], ["M9", 318.400, 31.000],
    ["M9", 318.400, 69.000], ["M9", 318.400, 75.000], ["M9", 318.400, 81.000],
    ["M9", 318.400, 119.000], ["M9", 318.400, 125.000], ["M9", 318.400, 131.000],
    ["M9", 318.400, 169.000], ["M9", 318.400, 175.000], ["M9", 318.400, 181.000],
    ["M9", 318.400, 219.000], ["M9", 318.400, 225.000], ["M9", 318.400, 231.000],
    ["M9", 368.400, 19.000], ["M9", 368.400, 25.000], ["M9", 368.400, 31.000],
    ["M9", 368.400, 69.000], ["M9", 368.400, 75.000], ["M9", 368.400, 81.000],
    ["M9", 368.400, 119.000], ["M9", 368.400, 125.000], ["M9", 368.400, 131.000],
    ["M9", 368.400, 169.000], ["M9", 368.400, 175.000], ["M9", 368.400, 181.000],
    ["M9", 368.400, 219.000], ["M9", 368.400, 225.000], ["M9", 368.400, 231.000],
    ["M9", 418.400, 19.000], ["M9", 418.400, 25.000], ["M9", 418.400, 31.000],
    ["M9", 418.400, 69.000], ["M9", 418.400, 75.000], ["M9", 418.400, 81.000],
    ["M9", 418.400, 119.000], ["M9", 418.400, 125.000], ["M9", 418.400, 131.000],
    ["M9", 418.400, 169.000], ["M9", 418.400, 175.000], ["M9", 418.400, 181.000],
    ["M9", 418.400, 219.000], ["M9", 418.400, 225.000], ["M9", 418.400, 231.000],
    ["M9", 468.400, 19.000], ["M9", 468.400, 25.000], ["M9", 468.400, 31.000],
    ["M9", 468.400, 69.000], ["M9", 468.400, 75.000], ["M9", 468.400, 81.000],
    ["M9", 468.400, 119.000], ["M9", 468.400, 125.000], ["M9", 468.400, 131.000],
    ["M9", 468.400, 169.000], ["M9", 468.400, 175.000], ["M9", 468.400, 181.000],
    ["M9", 468.400, 219.000], ["M9", 468.400, 225.000], ["M9", 468.400, 231.000],
    ["M9", 518.400, 19.000], ["M9", 518.400, 25.000], ["M9", 518.400, 31.000],
    ["M9", 518.400, 69.000], ["M9", 518.400, 75.000], ["M9", 518.400, 81.000],
    ["M9", 518.400, 119.000], ["M9", 518.400, 125.000], ["M9", 518.400, 131.000],
    ["M9", 518.400, 169.000], ["M9", 518.400, 175.000], ["M9", 518.400, 181.000],
    ["M9", 518.400, 219.000], ["M9", 518.400, 225.000], ["M9", 518.400, 231.000],
]
sources.VSS = [
    ["M9", 40.800, 44.000], ["M9", 40.800, 50.000], ["M9", 40.800, 56.000],
    ["M9", 40.800, 94.000], ["M9", 40.800, 100.000], ["M9", 40.800, 106.000],
    ["M9", 40.800, 144.000], ["M9", 40.800, 150.000], ["M9", 40.800, 156.000],
    ["M9", 40.800, 194.000], ["M9", 40.800, 200.000], ["M9", 40.800, 206.000],
    ["M9", 90.800, 44.000], ["M9", 90.800, 50.000], ["M9", 90.800, 56.000],
    ["M9", 90.800, 94.000], ["M9", 90.800, 100.000], ["M9", 90.800, 106.000],
    ["M9", 90.800, 144.000], ["M9", 90.800, 150.000], ["M9", 90.800, 156.000],
    ["M9", 90.800, 194.000], ["M9", 90.800, 200.000], ["M9", 90.800, 206.000],
    ["M9", 140.800, 44.000], ["M9", 140.800, 50.000], ["M9", 140.800, 56.000],
    ["M9", 140.800, 94.000], ["M9", 140.800, 100.000], ["M9", 140.800, 106.000],
    ["M9", 140.800, 144.000], ["M9", 140.800, 150.000], ["M9", 140.800, 156.000],
    ["M9", 140.800, 194.000], ["M9", 140.800, 200.000], ["M9", 140.800, 206.000],
    ["M9", 190.800, 44.000], ["M9", 190.800, 50.000], ["M9", 190.800, 56.000],
    ["M9", 190.800, 94.000], ["M9", 190.800, 100.000], ["M9", 190.800, 106.000],
    ["M9", 190.800, 144.000], ["M9", 190.800, 150.000], ["M9", 190.800, 156.000],
    ["M9", 190.800, 194.000], ["M9", 190.800, 200.000], ["M9", 190.800, 206.000],
    ["M9", 240.800, 44.000], ["M9", 240.800, 50.000], ["M9", 240.800, 56.000],
    ["M9", 240.800, 94.000], ["M9", 240.800, 100.000], ["M9", 240.800, 106.000],
    ["M9", 240.800, 144.000], ["M9", 240.800, 150.000], ["M9", 240.800, 156.000],
    ["M9", 240.800, 194.000], ["M9", 240.800, 200.000], ["M9", 240.800, 206.000],
    ["M9", 290.800, 44.000], ["M9", 290.800, 50.000], ["M9", 290.800, 56.000],
    ["M9", 290.800, 94.000], ["M9", 290.800, 100.000], ["M9", 290.800, 106.000],
    ["M9", 290.800, 144.000], ["M9", 290.800, 150.000], ["M9", 290.800, 156.000],
    ["M9", 290.800, 194.000], ["M9", 290.800, 200.000], ["M9", 290.800, 206.000],
    ["M9", 340.800, 44.000], ["M9", 340.800, 50.000], ["M9", 340.800, 56.000],
    ["M9", 340.800, 94.000], ["M9", 340.800, 100.000], ["M9", 340.800, 106.000],
    ["M9", 340.800, 144.000], ["M9", 340.800, 150.000], ["M9", 340.800, 156.000],
    ["M9", 340.800, 194.000], ["M9", 340.800, 200.000], ["M9", 340.800, 206.000],
    ["M9", 390.800, 44.000], ["M9", 390.800, 50.000], ["M9", 390.800, 56.000],
    ["M9", 390.800, 94.000], ["M9", 390.800, 100.000], ["M9", 390.800, 106.000],
    ["M9", 390.800, 144.000], ["M9", 390.800, 150.000], ["M9", 390.800, 156.000],
    ["M9", 390.800, 194.000], ["M9", 390.800, 200.000], ["M9", 390.800, 206.000],
    ["M9", 440.800, 44.000], ["M9", 440.800, 50.000], ["M9", 440.800, 56.000],
    ["M9", 440.800, 94.000], ["M9", 440.800, 100.000], ["M9", 440.800, 106.000],
    ["M9", 440.800, 144.000], ["M9", 440.800, 150.000], ["M9", 440.800, 156.000],
    ["M9", 440.800, 194.000], ["M9", 440.800, 200.000], ["M9", 440.800, 206.000],
    ["M9", 490.800, 44.000], ["M9", 490.800, 50.000], ["M9", 490.800, 56.000],
    ["M9", 490.800, 94.000], ["M9", 490.800, 100.000], ["M9", 490.800, 106.000],
    ["M9", 490.800, 144.000], ["M9", 490.800, 150.000], ["M9", 490.800, 156.000],
    ["M9", 490.800, 194.000], ["M9", 490.800, 200.000], ["M9", 490.800, 206.000],
    ["M9", 540.800, 44.000], ["M9", 540.800, 50.000], ["M9", 540.800, 56.000],
    ["M9", 540.800, 94.000], ["M9", 540.800, 100.000], ["M9", 540.800, 106.000],
    ["M9", 540.800, 144.000], ["M9", 540.800, 150.000], ["M9", 540.800, 156.000],
    ["M9", 540.800, 194.000], ["M9", 540.800, 200.000], ["M9", 540.800, 206.000],
]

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
