include = ["signoff/sge_top.limits.toml", "signoff/sge_top.common.toml"]
design = "designs/sge_top.json"

[files]
synth = "build/sge_top/synth.v"
def = "build/sge_top/final.def"
gds = "build/sge_top/final.gds"
