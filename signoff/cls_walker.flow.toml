[files]
synth = "build/cls_walker/synth.v"
odb = "build/cls_walker/final.odb"
gds = "build/cls_walker/final.gds"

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
