include = ["signoff/feale_dre.limits.toml", "signoff/common.toml", "signoff/modes.toml"]
design = "design.json"

# build folder of the flow; -D build=FOLDER judges another build
[vars]
build = "build"

[files]
synth = "$build/synth/feale_dre.v"
def = "$build/route/feale_dre.def"
gds = "$build/gds/feale_dre.gds"
