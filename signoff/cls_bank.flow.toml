[files]
synth = "$build/cls_bank/synth.v"
odb = "$build/cls_bank/final.odb"
gds = "$build/cls_bank/final.gds"

[[mode]]
name = "func"
sdc = ["flow/cls_bank/cls_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/cls_bank/cls_bank.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and chained by location after global placement"

# PORT BUDGETS
# Derived from the floorplan in flow/PORT_BUDGETS.rst.
[[timing.port]]
name = "req_*"
modes = ["func"]
input_ns = [0.0, 0.25]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "rsp_*"
modes = ["func"]
output_ns = [0.0, 0.2]
load_ff = 10

[[timing.port]]
name = "crd_return*"
modes = ["func"]
output_ns = [0.0, 0.2]
load_ff = 10

[[timing.port]]
name = "evt_*"
modes = ["func"]
output_ns = [0.0, 0.2]
load_ff = 10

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

# The configuration bus has one width at every level. A bank's widest
# operand is a row or node index of 8 bits, so bits 9:8 are never read.
[[allow]]
what = "unread_input"
names = ["cfg_addr[8]", "cfg_addr[9]"]
reason = "the configuration bus is 10 bits wide at every level; a bank's operands (staging word, row and node index) use bits 7:0 only"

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
