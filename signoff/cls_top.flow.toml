# aclk is divided from clk outside the block with its rising edges aligned.
related_clocks = [["clk", "aclk"]]

[files]
synth = "build/cls_top/synth.v"
odb = "build/cls_top/placed.odb"

[[mode]]
name = "func"
sdc = ["flow/cls_top/cls_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/cls_top/cls_top.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own scan flops are swapped in after floorplan and chained by location after global placement"

# Hardened partitions, by the abstracts of their placed databases
[[macro]]
name = "cls_bank"
lef = "build/abstracts/cls_bank.lef"
lib = { slow = "build/abstracts/cls_bank_WC.lib", typical = "build/abstracts/cls_bank_TC.lib", fast = "build/abstracts/cls_bank_BC.lib" }

[[macro]]
name = "cls_walker"
lef = "build/abstracts/cls_walker.lef"
lib = { slow = "build/abstracts/cls_walker_WC.lib", typical = "build/abstracts/cls_walker_TC.lib", fast = "build/abstracts/cls_walker_BC.lib" }

# SRAMs inside the partitions
[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

# Feed points stand for the chip's bumps: one a rail every four M9 strap
# pairs (43.008 um) across and every 52 um up, VSS half a pitch from VDD
# both ways. Each lies on the centre line of an M9 strap of its rail.
[power]
sources.VDD = [
  ["M9", 17.328, 26.0], ["M9", 60.336, 26.0], ["M9", 103.344, 26.0], ["M9", 146.352, 26.0], ["M9", 189.36, 26.0], ["M9", 232.368, 26.0], ["M9", 275.376, 26.0], ["M9", 318.384, 26.0], ["M9", 361.392, 26.0], ["M9", 404.4, 26.0], ["M9", 447.408, 26.0], ["M9", 490.416, 26.0], ["M9", 533.424, 26.0],
  ["M9", 17.328, 78.0], ["M9", 60.336, 78.0], ["M9", 103.344, 78.0], ["M9", 146.352, 78.0], ["M9", 189.36, 78.0], ["M9", 232.368, 78.0], ["M9", 275.376, 78.0], ["M9", 318.384, 78.0], ["M9", 361.392, 78.0], ["M9", 404.4, 78.0], ["M9", 447.408, 78.0], ["M9", 490.416, 78.0], ["M9", 533.424, 78.0],
  ["M9", 17.328, 130.0], ["M9", 60.336, 130.0], ["M9", 103.344, 130.0], ["M9", 146.352, 130.0], ["M9", 189.36, 130.0], ["M9", 232.368, 130.0], ["M9", 275.376, 130.0], ["M9", 318.384, 130.0], ["M9", 361.392, 130.0], ["M9", 404.4, 130.0], ["M9", 447.408, 130.0], ["M9", 490.416, 130.0], ["M9", 533.424, 130.0],
  ["M9", 17.328, 182.0], ["M9", 60.336, 182.0], ["M9", 103.344, 182.0], ["M9", 146.352, 182.0], ["M9", 189.36, 182.0], ["M9", 232.368, 182.0], ["M9", 275.376, 182.0], ["M9", 318.384, 182.0], ["M9", 361.392, 182.0], ["M9", 404.4, 182.0], ["M9", 447.408, 182.0], ["M9", 490.416, 182.0], ["M9", 533.424, 182.0],
]
sources.VSS = [
  ["M9", 44.208, 52.0], ["M9", 87.216, 52.0], ["M9", 130.224, 52.0], ["M9", 173.232, 52.0], ["M9", 216.24, 52.0], ["M9", 259.248, 52.0], ["M9", 302.256, 52.0], ["M9", 345.264, 52.0], ["M9", 388.272, 52.0], ["M9", 431.28, 52.0], ["M9", 474.288, 52.0], ["M9", 517.296, 52.0],
  ["M9", 44.208, 104.0], ["M9", 87.216, 104.0], ["M9", 130.224, 104.0], ["M9", 173.232, 104.0], ["M9", 216.24, 104.0], ["M9", 259.248, 104.0], ["M9", 302.256, 104.0], ["M9", 345.264, 104.0], ["M9", 388.272, 104.0], ["M9", 431.28, 104.0], ["M9", 474.288, 104.0], ["M9", 517.296, 104.0],
  ["M9", 44.208, 156.0], ["M9", 87.216, 156.0], ["M9", 130.224, 156.0], ["M9", 173.232, 156.0], ["M9", 216.24, 156.0], ["M9", 259.248, 156.0], ["M9", 302.256, 156.0], ["M9", 345.264, 156.0], ["M9", 388.272, 156.0], ["M9", 431.28, 156.0], ["M9", 474.288, 156.0], ["M9", 517.296, 156.0],
  ["M9", 44.208, 208.0], ["M9", 87.216, 208.0], ["M9", 130.224, 208.0], ["M9", 173.232, 208.0], ["M9", 216.24, 208.0], ["M9", 259.248, 208.0], ["M9", 302.256, 208.0], ["M9", 345.264, 208.0], ["M9", 388.272, 208.0], ["M9", 431.28, 208.0], ["M9", 474.288, 208.0], ["M9", 517.296, 208.0],
]
