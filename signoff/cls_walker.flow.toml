[files]
synth = "$build/cls_walker/synth.v"
odb = "$build/cls_walker/final.odb"
gds = "$build/cls_walker/final.gds"

[[mode]]
name = "func"
sdc = ["flow/cls_walker/cls_walker.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/cls_walker/cls_walker.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and chained by location after global placement"

# PORT BUDGETS
# Derived from the floorplan in flow/PORT_BUDGETS.rst.
[[timing.port]]
name = "key_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "req_*"
modes = ["func"]
output_ns = [0.0, 0.2]
load_ff = 10

[[timing.port]]
name = "rsp_*"
modes = ["func"]
input_ns = [0.0, 0.25]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "crd_return*"
modes = ["func"]
input_ns = [0.0, 0.25]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "evt_*"
modes = ["func"]
output_ns = [0.0, 0.4]
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[allow]]
what = "unread_input"
names = [
  "cfg_addr[6]", "cfg_addr[7]", "cfg_addr[8]", "cfg_addr[9]", "rsp_data[27]", "rsp_data[28]", "rsp_data[29]", "rsp_data[30]",
  "rsp_data[31]", "rsp_data[32]", "rsp_data[33]", "rsp_data[34]", "rsp_data[35]", "rsp_data[36]", "rsp_data[37]", "rsp_data[38]",
  "rsp_data[39]", "rsp_data[40]", "rsp_data[41]", "rsp_data[42]", "rsp_data[43]", "rsp_data[44]", "rsp_data[45]", "rsp_data[46]",
  "rsp_data[47]", "rsp_data[48]", "rsp_data[49]", "rsp_data[50]", "rsp_data[51]", "rsp_data[52]", "rsp_data[53]", "rsp_data[54]",
  "rsp_data[57]", "rsp_data[59]", "rsp_data[93]", "rsp_data[94]", "rsp_data[95]", "rsp_data[96]", "rsp_data[97]", "rsp_data[98]",
  "rsp_data[99]", "rsp_data[100]", "rsp_data[101]", "rsp_data[102]", "rsp_data[103]", "rsp_data[104]", "rsp_data[105]", "rsp_data[106]",
  "rsp_data[107]", "rsp_data[108]", "rsp_data[109]", "rsp_data[110]", "rsp_data[111]", "rsp_data[112]", "rsp_data[113]", "rsp_data[114]",
  "rsp_data[115]", "rsp_data[116]", "rsp_data[117]", "rsp_data[118]", "rsp_data[119]", "rsp_data[120]", "rsp_data[123]", "rsp_data[125]",
  "rsp_data[159]", "rsp_data[160]", "rsp_data[161]", "rsp_data[162]", "rsp_data[163]", "rsp_data[164]", "rsp_data[165]", "rsp_data[166]",
  "rsp_data[167]", "rsp_data[168]", "rsp_data[169]", "rsp_data[170]", "rsp_data[171]", "rsp_data[172]", "rsp_data[173]", "rsp_data[174]",
  "rsp_data[175]", "rsp_data[176]", "rsp_data[177]", "rsp_data[178]", "rsp_data[179]", "rsp_data[180]", "rsp_data[181]", "rsp_data[182]",
  "rsp_data[183]", "rsp_data[184]", "rsp_data[185]", "rsp_data[186]", "rsp_data[189]", "rsp_data[191]", "rsp_data[225]", "rsp_data[226]",
  "rsp_data[227]", "rsp_data[228]", "rsp_data[229]", "rsp_data[230]", "rsp_data[231]", "rsp_data[232]", "rsp_data[233]", "rsp_data[234]",
  "rsp_data[235]", "rsp_data[236]", "rsp_data[237]", "rsp_data[238]", "rsp_data[239]", "rsp_data[240]", "rsp_data[241]", "rsp_data[242]",
  "rsp_data[243]", "rsp_data[244]", "rsp_data[245]", "rsp_data[246]", "rsp_data[247]", "rsp_data[248]", "rsp_data[249]", "rsp_data[250]",
  "rsp_data[251]", "rsp_data[252]", "rsp_data[255]", "rsp_data[257]",
]
reason = "of each bank's 66-bit response the walker reads the 27-bit payload, the node's leaf bit, the hit bit, the uncorrectable-error bit and the slot number; the node bits above the payload are zero in a leaf and unused in a cut, the kind is known from the slot, and corrected errors are counted by the banks' own events. The configuration bus is 10 bits wide at every level, and the walker's operands (descriptor index, staging word) use bits 5:0"

# SRAM models
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]
