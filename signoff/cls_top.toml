include = ["signoff/cls_top.limits.toml", "signoff/cls_top.flow.toml", "signoff/cls_top.power.toml"]
design = "designs/cls_top.json"

[vars]
build = "build"
