# aclk is divided from clk outside the block with its rising edges aligned.
related_clocks = [["clk", "aclk"]]

[files]
synth = "build/cls_top/synth.v"
odb = "build/cls_top/final.odb"
gds = "build/cls_top/final.gds"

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

# In func mode scan_en is held low, so the scan inputs select no SI pin.
# The SDC takes their setup check into the partitions away, which makes
# them asynchronous here. The layout check shows that they reach nothing
# but SI pins and partition scan inputs, and that every SE comes from
# scan_en.
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_bank*.scan_in", "u_walker.scan_in"]
modes = ["func"]
reason = "scan inputs are held still in functional operation, with scan_en low"

# Hardened partitions, by their routed layouts and abstracts
# AXI bits that carry nothing
[[allow]]
what = "unread_input"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]"]
reason = "every register is a 32-bit word at a word address, so address bits 1:0 are not decoded"

[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]", "axi_rdata[20]", "axi_rdata[21]", "axi_rdata[23]",
         "axi_rdata[26]", "axi_rdata[27]", "axi_rdata[28]", "axi_rdata[29]"]
reason = "bit 0 of a response is 0 in both OKAY and SLVERR, and these read-data bits are reserved in every readable register of the base revision"

[[macro]]
name = "cls_bank"
lef = "build/abstracts/cls_bank.lef"
gds = "build/cls_bank/final.gds"
lib = { slow = "build/abstracts/cls_bank_WC.lib", typical = "build/abstracts/cls_bank_TC.lib", fast = "build/abstracts/cls_bank_BC.lib" }

[[macro]]
name = "cls_walker"
lef = "build/abstracts/cls_walker.lef"
gds = "build/cls_walker/final.gds"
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
  ["M9", 10.8, 26.0], ["M9", 53.808, 26.0], ["M9", 96.816, 26.0], ["M9", 139.824, 26.0], ["M9", 182.832, 26.0], ["M9", 225.84, 26.0], ["M9", 268.848, 26.0], ["M9", 311.856, 26.0], ["M9", 354.864, 26.0], ["M9", 397.872, 26.0], ["M9", 440.88, 26.0], ["M9", 483.888, 26.0], ["M9", 526.896, 26.0],
  ["M9", 10.8, 78.0], ["M9", 53.808, 78.0], ["M9", 96.816, 78.0], ["M9", 139.824, 78.0], ["M9", 182.832, 78.0], ["M9", 225.84, 78.0], ["M9", 268.848, 78.0], ["M9", 311.856, 78.0], ["M9", 354.864, 78.0], ["M9", 397.872, 78.0], ["M9", 440.88, 78.0], ["M9", 483.888, 78.0], ["M9", 526.896, 78.0],
  ["M9", 10.8, 130.0], ["M9", 53.808, 130.0], ["M9", 96.816, 130.0], ["M9", 139.824, 130.0], ["M9", 182.832, 130.0], ["M9", 225.84, 130.0], ["M9", 268.848, 130.0], ["M9", 311.856, 130.0], ["M9", 354.864, 130.0], ["M9", 397.872, 130.0], ["M9", 440.88, 130.0], ["M9", 483.888, 130.0], ["M9", 526.896, 130.0],
  ["M9", 10.8, 182.0], ["M9", 53.808, 182.0], ["M9", 96.816, 182.0], ["M9", 139.824, 182.0], ["M9", 182.832, 182.0], ["M9", 225.84, 182.0], ["M9", 268.848, 182.0], ["M9", 311.856, 182.0], ["M9", 354.864, 182.0], ["M9", 397.872, 182.0], ["M9", 440.88, 182.0], ["M9", 483.888, 182.0], ["M9", 526.896, 182.0],
]
sources.VSS = [
  ["M9", 37.68, 52.0], ["M9", 80.688, 52.0], ["M9", 123.696, 52.0], ["M9", 166.704, 52.0], ["M9", 209.712, 52.0], ["M9", 252.72, 52.0], ["M9", 295.728, 52.0], ["M9", 338.736, 52.0], ["M9", 381.744, 52.0], ["M9", 424.752, 52.0], ["M9", 467.76, 52.0], ["M9", 510.768, 52.0],
  ["M9", 37.68, 104.0], ["M9", 80.688, 104.0], ["M9", 123.696, 104.0], ["M9", 166.704, 104.0], ["M9", 209.712, 104.0], ["M9", 252.72, 104.0], ["M9", 295.728, 104.0], ["M9", 338.736, 104.0], ["M9", 381.744, 104.0], ["M9", 424.752, 104.0], ["M9", 467.76, 104.0], ["M9", 510.768, 104.0],
  ["M9", 37.68, 156.0], ["M9", 80.688, 156.0], ["M9", 123.696, 156.0], ["M9", 166.704, 156.0], ["M9", 209.712, 156.0], ["M9", 252.72, 156.0], ["M9", 295.728, 156.0], ["M9", 338.736, 156.0], ["M9", 381.744, 156.0], ["M9", 424.752, 156.0], ["M9", 467.76, 156.0], ["M9", 510.768, 156.0],
  ["M9", 37.68, 208.0], ["M9", 80.688, 208.0], ["M9", 123.696, 208.0], ["M9", 166.704, 208.0], ["M9", 209.712, 208.0], ["M9", 252.72, 208.0], ["M9", 295.728, 208.0], ["M9", 338.736, 208.0], ["M9", 381.744, 208.0], ["M9", 424.752, 208.0], ["M9", 467.76, 208.0], ["M9", 510.768, 208.0],
]
