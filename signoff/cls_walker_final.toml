include = ["signoff/cls_walker.limits.toml", "signoff/cls_walker.flow.toml", "signoff/cls_walker.power.toml"]
design = "designs/cls_walker.json"

# The walker is the same in both revisions: build/final holds links to the
# base revision's walker, its ECO and their extraction.
[vars]
build = "build/final"
