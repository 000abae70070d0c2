# Tracking engine top-level sign-off
include = ["signoff/l2trk.limits.toml", "flow/l2trk_taps.toml", "signoff/l2trk_top.toml"]
design = "designs/l2trk.json"
patience = 3

[files]
synth = "build/l2trk/synth/l2trk.v"
def = "build/l2trk/final.def"
gds = "build/l2trk/final.gds"
