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
# pairs (43.008 um) across and every 54 um up, VSS half a pitch from VDD
# both ways. Each lies on the centre line of an M9 strap of its rail.
[power]
sources.VDD = [
  ["M9", 17.328, 27.0], ["M9", 60.336, 27.0], ["M9", 103.344, 27.0], ["M9", 146.352, 27.0], ["M9", 189.36, 27.0], ["M9", 232.368, 27.0], ["M9", 275.376, 27.0], ["M9", 318.384, 27.0], ["M9", 361.392, 27.0], ["M9", 404.4, 27.0], ["M9", 447.408, 27.0], ["M9", 490.416, 27.0], ["M9", 533.424, 27.0],
  ["M9", 17.328, 81.0], ["M9", 60.336, 81.0], ["M9", 103.344, 81.0], ["M9", 146.352, 81.0], ["M9", 189.36, 81.0], ["M9", 232.368, 81.0], ["M9", 275.376, 81.0], ["M9", 318.384, 81.0], ["M9", 361.392, 81.0], ["M9", 404.4, 81.0], ["M9", 447.408, 81.0], ["M9", 490.416, 81.0], ["M9", 533.424, 81.0],
  ["M9", 17.328, 135.0], ["M9", 60.336, 135.0], ["M9", 103.344, 135.0], ["M9", 146.352, 135.0], ["M9", 189.36, 135.0], ["M9", 232.368, 135.0], ["M9", 275.376, 135.0], ["M9", 318.384, 135.0], ["M9", 361.392, 135.0], ["M9", 404.4, 135.0], ["M9", 447.408, 135.0], ["M9", 490.416, 135.0], ["M9", 533.424, 135.0],
  ["M9", 17.328, 189.0], ["M9", 60.336, 189.0], ["M9", 103.344, 189.0], ["M9", 146.352, 189.0], ["M9", 189.36, 189.0], ["M9", 232.368, 189.0], ["M9", 275.376, 189.0], ["M9", 318.384, 189.0], ["M9", 361.392, 189.0], ["M9", 404.4, 189.0], ["M9", 447.408, 189.0], ["M9", 490.416, 189.0], ["M9", 533.424, 189.0],
]
sources.VSS = [
  ["M9", 44.208, 54.0], ["M9", 87.216, 54.0], ["M9", 130.224, 54.0], ["M9", 173.232, 54.0], ["M9", 216.24, 54.0], ["M9", 259.248, 54.0], ["M9", 302.256, 54.0], ["M9", 345.264, 54.0], ["M9", 388.272, 54.0], ["M9", 431.28, 54.0], ["M9", 474.288, 54.0], ["M9", 517.296, 54.0],
  ["M9", 44.208, 108.0], ["M9", 87.216, 108.0], ["M9", 130.224, 108.0], ["M9", 173.232, 108.0], ["M9", 216.24, 108.0], ["M9", 259.248, 108.0], ["M9", 302.256, 108.0], ["M9", 345.264, 108.0], ["M9", 388.272, 108.0], ["M9", 431.28, 108.0], ["M9", 474.288, 108.0], ["M9", 517.296, 108.0],
  ["M9", 44.208, 162.0], ["M9", 87.216, 162.0], ["M9", 130.224, 162.0], ["M9", 173.232, 162.0], ["M9", 216.24, 162.0], ["M9", 259.248, 162.0], ["M9", 302.256, 162.0], ["M9", 345.264, 162.0], ["M9", 388.272, 162.0], ["M9", 431.28, 162.0], ["M9", 474.288, 162.0], ["M9", 517.296, 162.0],
  ["M9", 44.208, 216.0], ["M9", 87.216, 216.0], ["M9", 130.224, 216.0], ["M9", 173.232, 216.0], ["M9", 216.24, 216.0], ["M9", 259.248, 216.0], ["M9", 302.256, 216.0], ["M9", 345.264, 216.0], ["M9", 388.272, 216.0], ["M9", 431.28, 216.0], ["M9", 474.288, 216.0], ["M9", 517.296, 216.0],
]
