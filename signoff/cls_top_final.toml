include = ["signoff/cls_top.limits.toml", "signoff/cls_top.flow.toml", "signoff/cls_top.power.toml"]
design = "designs/cls_top_final.json"

# The final revision builds into build/final with the base's limits,
# outline, pins and feed points.
[vars]
build = "build/final"
