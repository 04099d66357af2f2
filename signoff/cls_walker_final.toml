include = ["signoff/cls_walker.limits.toml", "signoff/cls_walker.flow.toml", "signoff/cls_walker.power.toml"]
design = "designs/cls_walker.json"

# The walker is the same in both revisions; the final revision's top places
# its final build beside the final banks.
[vars]
build = "build/final"
