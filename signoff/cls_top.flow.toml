# aclk is divided from clk outside the block with its rising edges aligned.
related_clocks = [["clk", "aclk"]]

[files]
synth = "$build/cls_top/synth.v"
odb = "$build/cls_top/final.odb"
gds = "$build/cls_top/final.gds"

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
reason = "bit 0 of a response is 0 in both OKAY and SLVERR, and these read-data bits are reserved in every readable register of both revisions"

[[macro]]
name = "cls_bank"
lef = "$build/abstracts/cls_bank.lef"
gds = "$build/cls_bank/final.gds"
lib = { slow = "$build/abstracts/cls_bank_WC.lib", typical = "$build/abstracts/cls_bank_TC.lib", fast = "$build/abstracts/cls_bank_BC.lib" }

[[macro]]
name = "cls_walker"
lef = "$build/abstracts/cls_walker.lef"
gds = "$build/cls_walker/final.gds"
lib = { slow = "$build/abstracts/cls_walker_WC.lib", typical = "$build/abstracts/cls_walker_TC.lib", fast = "$build/abstracts/cls_walker_BC.lib" }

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
