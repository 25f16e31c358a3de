# ============================================================================
# nts_b.toml : sign-off configuration of the block, revision B
# ============================================================================
include  = "signoff/nts_b.limits.toml"
design   = "designs/nts_b.json"
patience = 3                        # eight lanes inside the top's GDS

# axi_clk is clk divided by 2 outside the block with rising edges aligned, so
# the two keep a fixed phase and are timed together.
related_clocks = [["axi_clk", "clk"]]

# ----------------------------------------------------------------------------
# Built files
# ----------------------------------------------------------------------------
[files]
synth = "build/flow/nts_b/synth.v"
def   = "build/flow/nts_b/final.def"
gds   = "build/flow/nts_b/final.gds"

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
lef    = "build/flow/nts_lane_b/views/nts_lane_b.lef"
gds    = "build/flow/nts_lane_b/final.gds"
lib    = { slow = "build/flow/nts_lane_b/views/nts_lane_b_SS.lib", typical = "build/flow/nts_lane_b/views/nts_lane_b_TT.lib", fast = "build/flow/nts_lane_b/views/nts_lane_b_FF.lib" }
report = "build/signoff-runs/nts_lane_b/report.json"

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
# M9 straps of its rail under its pad. flow/bump_sources.py wrote the points
# below from the block's final DEF, three along each strap under each bump,
# whose pad is taken as 16 um wide.
[power]
sources.VDD = [
    ["M9", 18.400, 19.000], ["M9", 18.400, 25.000], ["M9", 18.400, 31.000],
    ["M9", 24.650, 19.000], ["M9", 24.650, 25.000], ["M9", 24.650, 31.000],
    ["M9", 18.400, 69.000], ["M9", 18.400, 75.000], ["M9", 18.400, 81.000],
    ["M9", 24.650, 69.000], ["M9", 24.650, 75.000], ["M9", 24.650, 81.000],
    ["M9", 18.400, 119.000], ["M9", 18.400, 125.000], ["M9", 18.400, 131.000],
    ["M9", 24.650, 119.000], ["M9", 24.650, 125.000], ["M9", 24.650, 131.000],
    ["M9", 18.400, 169.000], ["M9", 18.400, 175.000], ["M9", 18.400, 181.000],
    ["M9", 24.650, 169.000], ["M9", 24.650, 175.000], ["M9", 24.650, 181.000],
    ["M9", 18.400, 219.000], ["M9", 18.400, 225.000], ["M9", 18.400, 231.000],
    ["M9", 24.650, 219.000], ["M9", 24.650, 225.000], ["M9", 24.650, 231.000],
    ["M9", 62.150, 19.000], ["M9", 62.150, 25.000], ["M9", 62.150, 31.000],
    ["M9", 68.400, 19.000], ["M9", 68.400, 25.000], ["M9", 68.400, 31.000],
    ["M9", 74.650, 19.000], ["M9", 74.650, 25.000], ["M9", 74.650, 31.000],
    ["M9", 62.150, 69.000], ["M9", 62.150, 75.000], ["M9", 62.150, 81.000],
    ["M9", 68.400, 69.000], ["M9", 68.400, 75.000], ["M9", 68.400, 81.000],
    ["M9", 74.650, 69.000], ["M9", 74.650, 75.000], ["M9", 74.650, 81.000],
    ["M9", 62.150, 119.000], ["M9", 62.150, 125.000], ["M9", 62.150, 131.000],
    ["M9", 68.400, 119.000], ["M9", 68.400, 125.000], ["M9", 68.400, 131.000],
    ["M9", 74.650, 119.000], ["M9", 74.650, 125.000], ["M9", 74.650, 131.000],
    ["M9", 62.150, 169.000], ["M9", 62.150, 175.000], ["M9", 62.150, 181.000],
    ["M9", 68.400, 169.000], ["M9", 68.400, 175.000], ["M9", 68.400, 181.000],
    ["M9", 74.650, 169.000], ["M9", 74.650, 175.000], ["M9", 74.650, 181.000],
    ["M9", 62.150, 219.000], ["M9", 62.150, 225.000], ["M9", 62.150, 231.000],
    ["M9", 68.400, 219.000], ["M9", 68.400, 225.000], ["M9", 68.400, 231.000],
    ["M9", 74.650, 219.000], ["M9", 74.650, 225.000], ["M9", 74.650, 231.000],
    ["M9", 112.150, 19.000], ["M9", 112.150, 25.000], ["M9", 112.150, 31.000],
    ["M9", 118.400, 19.000], ["M9", 118.400, 25.000], ["M9", 118.400, 31.000],
    ["M9", 124.650, 19.000], ["M9", 124.650, 25.000], ["M9", 124.650, 31.000],
    ["M9", 112.150, 69.000], ["M9", 112.150, 75.000], ["M9", 112.150, 81.000],
    ["M9", 118.400, 69.000], ["M9", 118.400, 75.000], ["M9", 118.400, 81.000],
    ["M9", 124.650, 69.000], ["M9", 124.650, 75.000], ["M9", 124.650, 81.000],
    ["M9", 112.150, 119.000], ["M9", 112.150, 125.000], ["M9", 112.150, 131.000],
    ["M9", 118.400, 119.000], ["M9", 118.400, 125.000], ["M9", 118.400, 131.000],
    ["M9", 124.650, 119.000], ["M9", 124.650, 125.000], ["M9", 124.650, 131.000],
    ["M9", 112.150, 169.000], ["M9", 112.150, 175.000], ["M9", 112.150, 181.000],
    ["M9", 118.400, 169.000], ["M9", 118.400, 175.000], ["M9", 118.400, 181.000],
    ["M9", 124.650, 169.000], ["M9", 124.650, 175.000], ["M9", 124.650, 181.000],
    ["M9", 112.150, 219.000], ["M9", 112.150, 225.000], ["M9", 112.150, 231.000],
    ["M9", 118.400, 219.000], ["M9", 118.400, 225.000], ["M9", 118.400, 231.000],
    ["M9", 124.650, 219.000], ["M9", 124.650, 225.000], ["M9", 124.650, 231.000],
    ["M9", 162.150, 19.000], ["M9", 162.150, 25.000], ["M9", 162.150, 31.000],
    ["M9", 168.400, 19.000], ["M9", 168.400, 25.000], ["M9", 168.400, 31.000],
    ["M9", 174.650, 19.000], ["M9", 174.650, 25.000], ["M9", 174.650, 31.000],
    ["M9", 162.150, 69.000], ["M9", 162.150, 75.000], ["M9", 162.150, 81.000],
    ["M9", 168.400, 69.000], ["M9", 168.400, 75.000], ["M9", 168.400, 81.000],
    ["M9", 174.650, 69.000], ["M9", 174.650, 75.000], ["M9", 174.650, 81.000],
    ["M9", 162.150, 119.000], ["M9", 162.150, 125.000], ["M9", 162.150, 131.000],
    ["M9", 168.400, 119.000], ["M9", 168.400, 125.000], ["M9", 168.400, 131.000],
    ["M9", 174.650, 119.000], ["M9", 174.650, 125.000], ["M9", 174.650, 131.000],
    ["M9", 162.150, 169.000], ["M9", 162.150, 175.000], ["M9", 162.150, 181.000],
    ["M9", 168.400, 169.000], ["M9", 168.400, 175.000], ["M9", 168.400, 181.000],
    ["M9", 174.650, 169.000], ["M9", 174.650, 175.000], ["M9", 174.650, 181.000],
    ["M9", 162.150, 219.000], ["M9", 162.150, 225.000], ["M9", 162.150, 231.000],
    ["M9", 168.400, 219.000], ["M9", 168.400, 225.000], ["M9", 168.400, 231.000],
    ["M9", 174.650, 219.000], ["M9", 174.650, 225.000], ["M9", 174.650, 231.000],
    ["M9", 212.150, 19.000], ["M9", 212.150, 25.000], ["M9", 212.150, 31.000],
    ["M9", 218.400, 19.000], ["M9", 218.400, 25.000], ["M9", 218.400, 31.000],
    ["M9", 224.650, 19.000], ["M9", 224.650, 25.000], ["M9", 224.650, 31.000],
    ["M9", 212.150, 69.000], ["M9", 212.150, 75.000], ["M9", 212.150, 81.000],
    ["M9", 218.400, 69.000], ["M9", 218.400, 75.000], ["M9", 218.400, 81.000],
    ["M9", 224.650, 69.000], ["M9", 224.650, 75.000], ["M9", 224.650, 81.000],
    ["M9", 212.150, 119.000], ["M9", 212.150, 125.000], ["M9", 212.150, 131.000],
    ["M9", 218.400, 119.000], ["M9", 218.400, 125.000], ["M9", 218.400, 131.000],
    ["M9", 224.650, 119.000], ["M9", 224.650, 125.000], ["M9", 224.650, 131.000],
    ["M9", 212.150, 169.000], ["M9", 212.150, 175.000], ["M9", 212.150, 181.000],
    ["M9", 218.400, 169.000], ["M9", 218.400, 175.000], ["M9", 218.400, 181.000],
    ["M9", 224.650, 169.000], ["M9", 224.650, 175.000], ["M9", 224.650, 181.000],
    ["M9", 212.150, 219.000], ["M9", 212.150, 225.000], ["M9", 212.150, 231.000],
    ["M9", 218.400, 219.000], ["M9", 218.400, 225.000], ["M9", 218.400, 231.000],
    ["M9", 224.650, 219.000], ["M9", 224.650, 225.000], ["M9", 224.650, 231.000],
    ["M9", 262.150, 19.000], ["M9", 262.150, 25.000], ["M9", 262.150, 31.000],
    ["M9", 268.400, 19.000], ["M9", 268.400, 25.000], ["M9", 268.400, 31.000],
    ["M9", 274.650, 19.000], ["M9", 274.650, 25.000], ["M9", 274.650, 31.000],
    ["M9", 262.150, 69.000], ["M9", 262.150, 75.000], ["M9", 262.150, 81.000],
    ["M9", 268.400, 69.000], ["M9", 268.400, 75.000], ["M9", 268.400, 81.000],
    ["M9", 274.650, 69.000], ["M9", 274.650, 75.000], ["M9", 274.650, 81.000],
    ["M9", 262.150, 119.000], ["M9", 262.150, 125.000], ["M9", 262.150, 131.000],
    ["M9", 268.400, 119.000], ["M9", 268.400, 125.000], ["M9", 268.400, 131.000],
    ["M9", 274.650, 119.000], ["M9", 274.650, 125.000], ["M9", 274.650, 131.000],
    ["M9", 262.150, 169.000], ["M9", 262.150, 175.000], ["M9", 262.150, 181.000],
    ["M9", 268.400, 169.000], ["M9", 268.400, 175.000], ["M9", 268.400, 181.000],
    ["M9", 274.650, 169.000], ["M9", 274.650, 175.000], ["M9", 274.650, 181.000],
    ["M9", 262.150, 219.000], ["M9", 262.150, 225.000], ["M9", 262.150, 231.000],
    ["M9", 268.400, 219.000], ["M9", 268.400, 225.000], ["M9", 268.400, 231.000],
    ["M9", 274.650, 219.000], ["M9", 274.650, 225.000], ["M9", 274.650, 231.000],
    ["M9", 312.150, 19.000], ["M9", 312.150, 25.000], ["M9", 312.150, 31.000],
    ["M9", 318.400, 19.000], ["M9", 318.400, 25.000], ["M9", 318.400, 31.000],
    ["M9", 324.650, 19.000], ["M9", 324.650, 25.000], ["M9", 324.650, 31.000],
    ["M9", 312.150, 69.000], ["M9", 312.150, 75.000], ["M9", 312.150, 81.000],
    ["M9", 318.400, 69.000], ["M9", 318.400, 75.000], ["M9", 318.400, 81.000],
    ["M9", 324.650, 69.000], ["M9", 324.650, 75.000], ["M9", 324.650, 81.000],
    ["M9", 312.150, 119.000], ["M9", 312.150, 125.000], ["M9", 312.150, 131.000],
    ["M9", 318.400, 119.000], ["M9", 318.400, 125.000], ["M9", 318.400, 131.000],
    ["M9", 324.650, 119.000], ["M9", 324.650, 125.000], ["M9", 324.650, 131.000],
    ["M9", 312.150, 169.000], ["M9", 312.150, 175.000], ["M9", 312.150, 181.000],
    ["M9", 318.400, 169.000], ["M9", 318.400, 175.000], ["M9", 318.400, 181.000],
    ["M9", 324.650, 169.000], ["M9", 324.650, 175.000], ["M9", 324.650, 181.000],
    ["M9", 312.150, 219.000], ["M9", 312.150, 225.000], ["M9", 312.150, 231.000],
    ["M9", 318.400, 219.000], ["M9", 318.400, 225.000], ["M9", 318.400, 231.000],
    ["M9", 324.650, 219.000], ["M9", 324.650, 225.000], ["M9", 324.650, 231.000],
    ["M9", 362.150, 19.000], ["M9", 362.150, 25.000], ["M9", 362.150, 31.000],
    ["M9", 368.400, 19.000], ["M9", 368.400, 25.000], ["M9", 368.400, 31.000],
    ["M9", 374.650, 19.000], ["M9", 374.650, 25.000], ["M9", 374.650, 31.000],
    ["M9", 362.150, 69.000], ["M9", 362.150, 75.000], ["M9", 362.150, 81.000],
    ["M9", 368.400, 69.000], ["M9", 368.400, 75.000], ["M9", 368.400, 81.000],
    ["M9", 374.650, 69.000], ["M9", 374.650, 75.000], ["M9", 374.650, 81.000],
    ["M9", 362.150, 119.000], ["M9", 362.150, 125.000], ["M9", 362.150, 131.000],
    ["M9", 368.400, 119.000], ["M9", 368.400, 125.000], ["M9", 368.400, 131.000],
    ["M9", 374.650, 119.000], ["M9", 374.650, 125.000], ["M9", 374.650, 131.000],
    ["M9", 362.150, 169.000], ["M9", 362.150, 175.000], ["M9", 362.150, 181.000],
    ["M9", 368.400, 169.000], ["M9", 368.400, 175.000], ["M9", 368.400, 181.000],
    ["M9", 374.650, 169.000], ["M9", 374.650, 175.000], ["M9", 374.650, 181.000],
    ["M9", 362.150, 219.000], ["M9", 362.150, 225.000], ["M9", 362.150, 231.000],
    ["M9", 368.400, 219.000], ["M9", 368.400, 225.000], ["M9", 368.400, 231.000],
    ["M9", 374.650, 219.000], ["M9", 374.650, 225.000], ["M9", 374.650, 231.000],
    ["M9", 412.150, 19.000], ["M9", 412.150, 25.000], ["M9", 412.150, 31.000],
    ["M9", 418.400, 19.000], ["M9", 418.400, 25.000], ["M9", 418.400, 31.000],
    ["M9", 424.650, 19.000], ["M9", 424.650, 25.000], ["M9", 424.650, 31.000],
    ["M9", 412.150, 69.000], ["M9", 412.150, 75.000], ["M9", 412.150, 81.000],
    ["M9", 418.400, 69.000], ["M9", 418.400, 75.000], ["M9", 418.400, 81.000],
    ["M9", 424.650, 69.000], ["M9", 424.650, 75.000], ["M9", 424.650, 81.000],
    ["M9", 412.150, 119.000], ["M9", 412.150, 125.000], ["M9", 412.150, 131.000],
    ["M9", 418.400, 119.000], ["M9", 418.400, 125.000], ["M9", 418.400, 131.000],
    ["M9", 424.650, 119.000], ["M9", 424.650, 125.000], ["M9", 424.650, 131.000],
    ["M9", 412.150, 169.000], ["M9", 412.150, 175.000], ["M9", 412.150, 181.000],
    ["M9", 418.400, 169.000], ["M9", 418.400, 175.000], ["M9", 418.400, 181.000],
    ["M9", 424.650, 169.000], ["M9", 424.650, 175.000], ["M9", 424.650, 181.000],
    ["M9", 412.150, 219.000], ["M9", 412.150, 225.000], ["M9", 412.150, 231.000],
    ["M9", 418.400, 219.000], ["M9", 418.400, 225.000], ["M9", 418.400, 231.000],
    ["M9", 424.650, 219.000], ["M9", 424.650, 225.000], ["M9", 424.650, 231.000],
    ["M9", 462.150, 19.000], ["M9", 462.150, 25.000], ["M9", 462.150, 31.000],
    ["M9", 468.400, 19.000], ["M9", 468.400, 25.000], ["M9", 468.400, 31.000],
    ["M9", 474.650, 19.000], ["M9", 474.650, 25.000], ["M9", 474.650, 31.000],
    ["M9", 462.150, 69.000], ["M9", 462.150, 75.000], ["M9", 462.150, 81.000],
    ["M9", 468.400, 69.000], ["M9", 468.400, 75.000], ["M9", 468.400, 81.000],
    ["M9", 474.650, 69.000], ["M9", 474.650, 75.000], ["M9", 474.650, 81.000],
    ["M9", 462.150, 119.000], ["M9", 462.150, 125.000], ["M9", 462.150, 131.000],
    ["M9", 468.400, 119.000], ["M9", 468.400, 125.000], ["M9", 468.400, 131.000],
    ["M9", 474.650, 119.000], ["M9", 474.650, 125.000], ["M9", 474.650, 131.000],
    ["M9", 462.150, 169.000], ["M9", 462.150, 175.000], ["M9", 462.150, 181.000],
    ["M9", 468.400, 169.000], ["M9", 468.400, 175.000], ["M9", 468.400, 181.000],
    ["M9", 474.650, 169.000], ["M9", 474.650, 175.000], ["M9", 474.650, 181.000],
    ["M9", 462.150, 219.000], ["M9", 462.150, 225.000], ["M9", 462.150, 231.000],
    ["M9", 468.400, 219.000], ["M9", 468.400, 225.000], ["M9", 468.400, 231.000],
    ["M9", 474.650, 219.000], ["M9", 474.650, 225.000], ["M9", 474.650, 231.000],
    ["M9", 512.150, 19.000], ["M9", 512.150, 25.000], ["M9", 512.150, 31.000],
    ["M9", 518.400, 19.000], ["M9", 518.400, 25.000], ["M9", 518.400, 31.000],
    ["M9", 524.650, 19.000], ["M9", 524.650, 25.000], ["M9", 524.650, 31.000],
    ["M9", 512.150, 69.000], ["M9", 512.150, 75.000], ["M9", 512.150, 81.000],
    ["M9", 518.400, 69.000], ["M9", 518.400, 75.000], ["M9", 518.400, 81.000],
    ["M9", 524.650, 69.000], ["M9", 524.650, 75.000], ["M9", 524.650, 81.000],
    ["M9", 512.150, 119.000], ["M9", 512.150, 125.000], ["M9", 512.150, 131.000],
    ["M9", 518.400, 119.000], ["M9", 518.400, 125.000], ["M9", 518.400, 131.000],
    ["M9", 524.650, 119.000], ["M9", 524.650, 125.000], ["M9", 524.650, 131.000],
    ["M9", 512.150, 169.000], ["M9", 512.150, 175.000], ["M9", 512.150, 181.000],
    ["M9", 518.400, 169.000], ["M9", 518.400, 175.000], ["M9", 518.400, 181.000],
    ["M9", 524.650, 169.000], ["M9", 524.650, 175.000], ["M9", 524.650, 181.000],
    ["M9", 512.150, 219.000], ["M9", 512.150, 225.000], ["M9", 512.150, 231.000],
    ["M9", 518.400, 219.000], ["M9", 518.400, 225.000], ["M9", 518.400, 231.000],
    ["M9", 524.650, 219.000], ["M9", 524.650, 225.000], ["M9", 524.650, 231.000],
    ["M9", 562.150, 19.000], ["M9", 562.150, 25.000], ["M9", 562.150, 31.000],
    ["M9", 562.150, 69.000], ["M9", 562.150, 75.000], ["M9", 562.150, 81.000],
    ["M9", 562.150, 119.000], ["M9", 562.150, 125.000], ["M9", 562.150, 131.000],
    ["M9", 562.150, 169.000], ["M9", 562.150, 175.000], ["M9", 562.150, 181.000],
    ["M9", 562.150, 219.000], ["M9", 562.150, 225.000], ["M9", 562.150, 231.000],
]
sources.VSS = [
    ["M9", 40.800, 44.000], ["M9", 40.800, 50.000], ["M9", 40.800, 56.000],
    ["M9", 47.050, 44.000], ["M9", 47.050, 50.000], ["M9", 47.050, 56.000],
    ["M9", 40.800, 94.000], ["M9", 40.800, 100.000], ["M9", 40.800, 106.000],
    ["M9", 47.050, 94.000], ["M9", 47.050, 100.000], ["M9", 47.050, 106.000],
    ["M9", 40.800, 144.000], ["M9", 40.800, 150.000], ["M9", 40.800, 156.000],
    ["M9", 47.050, 144.000], ["M9", 47.050, 150.000], ["M9", 47.050, 156.000],
    ["M9", 40.800, 194.000], ["M9", 40.800, 200.000], ["M9", 40.800, 206.000],
    ["M9", 47.050, 194.000], ["M9", 47.050, 200.000], ["M9", 47.050, 206.000],
    ["M9", 90.800, 44.000], ["M9", 90.800, 50.000], ["M9", 90.800, 56.000],
    ["M9", 97.050, 44.000], ["M9", 97.050, 50.000], ["M9", 97.050, 56.000],
    ["M9", 90.800, 94.000], ["M9", 90.800, 100.000], ["M9", 90.800, 106.000],
    ["M9", 97.050, 94.000], ["M9", 97.050, 100.000], ["M9", 97.050, 106.000],
    ["M9", 90.800, 144.000], ["M9", 90.800, 150.000], ["M9", 90.800, 156.000],
    ["M9", 97.050, 144.000], ["M9", 97.050, 150.000], ["M9", 97.050, 156.000],
    ["M9", 90.800, 194.000], ["M9", 90.800, 200.000], ["M9", 90.800, 206.000],
    ["M9", 97.050, 194.000], ["M9", 97.050, 200.000], ["M9", 97.050, 206.000],
    ["M9", 140.800, 44.000], ["M9", 140.800, 50.000], ["M9", 140.800, 56.000],
    ["M9", 147.050, 44.000], ["M9", 147.050, 50.000], ["M9", 147.050, 56.000],
    ["M9", 140.800, 94.000], ["M9", 140.800, 100.000], ["M9", 140.800, 106.000],
    ["M9", 147.050, 94.000], ["M9", 147.050, 100.000], ["M9", 147.050, 106.000],
    ["M9", 140.800, 144.000], ["M9", 140.800, 150.000], ["M9", 140.800, 156.000],
    ["M9", 147.050, 144.000], ["M9", 147.050, 150.000], ["M9", 147.050, 156.000],
    ["M9", 140.800, 194.000], ["M9", 140.800, 200.000], ["M9", 140.800, 206.000],
    ["M9", 147.050, 194.000], ["M9", 147.050, 200.000], ["M9", 147.050, 206.000],
    ["M9", 190.800, 44.000], ["M9", 190.800, 50.000], ["M9", 190.800, 56.000],
    ["M9", 197.050, 44.000], ["M9", 197.050, 50.000], ["M9", 197.050, 56.000],
    ["M9", 190.800, 94.000], ["M9", 190.800, 100.000], ["M9", 190.800, 106.000],
    ["M9", 197.050, 94.000], ["M9", 197.050, 100.000], ["M9", 197.050, 106.000],
    ["M9", 190.800, 144.000], ["M9", 190.800, 150.000], ["M9", 190.800, 156.000],
    ["M9", 197.050, 144.000], ["M9", 197.050, 150.000], ["M9", 197.050, 156.000],
    ["M9", 190.800, 194.000], ["M9", 190.800, 200.000], ["M9", 190.800, 206.000],
    ["M9", 197.050, 194.000], ["M9", 197.050, 200.000], ["M9", 197.050, 206.000],
    ["M9", 240.800, 44.000], ["M9", 240.800, 50.000], ["M9", 240.800, 56.000],
    ["M9", 247.050, 44.000], ["M9", 247.050, 50.000], ["M9", 247.050, 56.000],
    ["M9", 240.800, 94.000], ["M9", 240.800, 100.000], ["M9", 240.800, 106.000],
    ["M9", 247.050, 94.000], ["M9", 247.050, 100.000], ["M9", 247.050, 106.000],
    ["M9", 240.800, 144.000], ["M9", 240.800, 150.000], ["M9", 240.800, 156.000],
    ["M9", 247.050, 144.000], ["M9", 247.050, 150.000], ["M9", 247.050, 156.000],
    ["M9", 240.800, 194.000], ["M9", 240.800, 200.000], ["M9", 240.800, 206.000],
    ["M9", 247.050, 194.000], ["M9", 247.050, 200.000], ["M9", 247.050, 206.000],
    ["M9", 290.800, 44.000], ["M9", 290.800, 50.000], ["M9", 290.800, 56.000],
    ["M9", 297.050, 44.000], ["M9", 297.050, 50.000], ["M9", 297.050, 56.000],
    ["M9", 290.800, 94.000], ["M9", 290.800, 100.000], ["M9", 290.800, 106.000],
    ["M9", 297.050, 94.000], ["M9", 297.050, 100.000], ["M9", 297.050, 106.000],
    ["M9", 290.800, 144.000], ["M9", 290.800, 150.000], ["M9", 290.800, 156.000],
    ["M9", 297.050, 144.000], ["M9", 297.050, 150.000], ["M9", 297.050, 156.000],
    ["M9", 290.800, 194.000], ["M9", 290.800, 200.000], ["M9", 290.800, 206.000],
    ["M9", 297.050, 194.000], ["M9", 297.050, 200.000], ["M9", 297.050, 206.000],
    ["M9", 340.800, 44.000], ["M9", 340.800, 50.000], ["M9", 340.800, 56.000],
    ["M9", 347.050, 44.000], ["M9", 347.050, 50.000], ["M9", 347.050, 56.000],
    ["M9", 340.800, 94.000], ["M9", 340.800, 100.000], ["M9", 340.800, 106.000],
    ["M9", 347.050, 94.000], ["M9", 347.050, 100.000], ["M9", 347.050, 106.000],
    ["M9", 340.800, 144.000], ["M9", 340.800, 150.000], ["M9", 340.800, 156.000],
    ["M9", 347.050, 144.000], ["M9", 347.050, 150.000], ["M9", 347.050, 156.000],
    ["M9", 340.800, 194.000], ["M9", 340.800, 200.000], ["M9", 340.800, 206.000],
    ["M9", 347.050, 194.000], ["M9", 347.050, 200.000], ["M9", 347.050, 206.000],
    ["M9", 390.800, 44.000], ["M9", 390.800, 50.000], ["M9", 390.800, 56.000],
    ["M9", 397.050, 44.000], ["M9", 397.050, 50.000], ["M9", 397.050, 56.000],
    ["M9", 390.800, 94.000], ["M9", 390.800, 100.000], ["M9", 390.800, 106.000],
    ["M9", 397.050, 94.000], ["M9", 397.050, 100.000], ["M9", 397.050, 106.000],
    ["M9", 390.800, 144.000], ["M9", 390.800, 150.000], ["M9", 390.800, 156.000],
    ["M9", 397.050, 144.000], ["M9", 397.050, 150.000], ["M9", 397.050, 156.000],
    ["M9", 390.800, 194.000], ["M9", 390.800, 200.000], ["M9", 390.800, 206.000],
    ["M9", 397.050, 194.000], ["M9", 397.050, 200.000], ["M9", 397.050, 206.000],
    ["M9", 440.800, 44.000], ["M9", 440.800, 50.000], ["M9", 440.800, 56.000],
    ["M9", 447.050, 44.000], ["M9", 447.050, 50.000], ["M9", 447.050, 56.000],
    ["M9", 440.800, 94.000], ["M9", 440.800, 100.000], ["M9", 440.800, 106.000],
    ["M9", 447.050, 94.000], ["M9", 447.050, 100.000], ["M9", 447.050, 106.000],
    ["M9", 440.800, 144.000], ["M9", 440.800, 150.000], ["M9", 440.800, 156.000],
    ["M9", 447.050, 144.000], ["M9", 447.050, 150.000], ["M9", 447.050, 156.000],
    ["M9", 440.800, 194.000], ["M9", 440.800, 200.000], ["M9", 440.800, 206.000],
    ["M9", 447.050, 194.000], ["M9", 447.050, 200.000], ["M9", 447.050, 206.000],
    ["M9", 490.800, 44.000], ["M9", 490.800, 50.000], ["M9", 490.800, 56.000],
    ["M9", 497.050, 44.000], ["M9", 497.050, 50.000], ["M9", 497.050, 56.000],
    ["M9", 490.800, 94.000], ["M9", 490.800, 100.000], ["M9", 490.800, 106.000],
    ["M9", 497.050, 94.000], ["M9", 497.050, 100.000], ["M9", 497.050, 106.000],
    ["M9", 490.800, 144.000], ["M9", 490.800, 150.000], ["M9", 490.800, 156.000],
    ["M9", 497.050, 144.000], ["M9", 497.050, 150.000], ["M9", 497.050, 156.000],
    ["M9", 490.800, 194.000], ["M9", 490.800, 200.000], ["M9", 490.800, 206.000],
    ["M9", 497.050, 194.000], ["M9", 497.050, 200.000], ["M9", 497.050, 206.000],
    ["M9", 540.800, 44.000], ["M9", 540.800, 50.000], ["M9", 540.800, 56.000],
    ["M9", 547.050, 44.000], ["M9", 547.050, 50.000], ["M9", 547.050, 56.000],
    ["M9", 540.800, 94.000], ["M9", 540.800, 100.000], ["M9", 540.800, 106.000],
    ["M9", 547.050, 94.000], ["M9", 547.050, 100.000], ["M9", 547.050, 106.000],
    ["M9", 540.800, 144.000], ["M9", 540.800, 150.000], ["M9", 540.800, 156.000],
    ["M9", 547.050, 144.000], ["M9", 547.050, 150.000], ["M9", 547.050, 156.000],
    ["M9", 540.800, 194.000], ["M9", 540.800, 200.000], ["M9", 540.800, 206.000],
    ["M9", 547.050, 194.000], ["M9", 547.050, 200.000], ["M9", 547.050, 206.000],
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
sdc  = ["constraints/nts_b_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/nts_b_shift.sdc"]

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
# Each SRAM clock gate, and each change of ECO 3 and ECO 2 that revision B
# holds in its RTL, must fail the bench. A gate's fault gives the gate an
# enable of its own, since the macro's chip enable keeps its full term.
[[fault]]
patch = "tests/cases/revb_fault_latent_gate_write.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/revb_fault_weight_gate_late.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/revb_fault_peak_from_register.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/revb_fault_peak_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/revb_fault_peak_compare.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/revb_fault_read_bits.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/revb_fault_zero_mask.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/revb_fault_mask_valid.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/revb_fault_stall_enable.patch"
fails = "bench"
