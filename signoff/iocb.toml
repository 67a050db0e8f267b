include = ["signoff/iocb.limits.toml", "signoff/iocb_top.toml"]
design = "design.json"

[files]
synth = "build/iocb/synth/synth.v"
def = "build/iocb/12_final.def"
gds = "build/iocb/12_final.gds"

