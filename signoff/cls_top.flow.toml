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

# Feed points stand for the chip's bumps, one a rail every four M9 strap
# pairs (43.0 um) across and every 54 um up, VSS half a pitch from VDD both
# ways. Each lies on the centre of an M9 strap of its rail.
[power]
