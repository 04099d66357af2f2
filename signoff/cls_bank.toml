include = ["signoff/cls_bank.limits.toml", "signoff/cls_bank.flow.toml", "signoff/cls_bank.power.toml"]
design = "designs/cls_bank.json"

[vars]
build = "build"

# The bank's own bench drives its pins directly: exact latency and credit timing on an idle
# bank, one grant a cycle under load, fetch priority, the age rule, and commits under probes.
[[extra_bench]]
top = "cls_bank_tb"
files = ["tb/cls_tb_pkg.sv", "tb/cls_bank_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]
