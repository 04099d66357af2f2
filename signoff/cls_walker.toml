include = ["signoff/cls_walker.limits.toml", "signoff/cls_walker.flow.toml", "signoff/cls_walker.power.toml"]
design = "designs/cls_walker.json"

[vars]
build = "build"
