include = ["signoff/cls_bank.limits.toml", "signoff/cls_bank.flow.toml", "signoff/cls_bank.power.toml"]
design = "designs/cls_bank.json"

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

# The bank's own bench drives its pins directly: exact latency and credit timing on an idle
# bank, one grant a cycle under load, fetch priority, the age rule, and commits under probes.
[[extra_bench]]
top = "cls_bank_tb"
files = ["tb/cls_tb_pkg.sv", "tb/cls_bank_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]
