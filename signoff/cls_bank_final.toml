include = ["signoff/cls_bank.limits.toml", "signoff/cls_bank.flow.toml", "signoff/cls_bank.power.toml"]
design = "designs/cls_bank_final.json"

# The final revision builds into build/final with the base's limits,
# outline, pins and feed points.
[vars]
build = "build/final"

[[extra_bench]]
top = "cls_bank_tb"
files = ["tb/cls_tb_pkg.sv", "tb/cls_bank_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]
defines = ["CLS_FINAL"]
