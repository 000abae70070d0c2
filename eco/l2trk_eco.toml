# Tracking engine top level, metal-only revision 1.3.1
include = ["signoff/l2trk.limits.toml", "flow/l2trk_taps.toml", "signoff/l2trk_top.toml"]
name = "l2trk-eco"
design = "designs/l2trk_eco.json"
patience = 3

[files]
synth = "build/eco/l2trk/synth/l2trk.v"
def = "build/eco/l2trk/final.def"
gds = "build/eco/l2trk/final.gds"

# release 1.3's routed top, which the revision changes in wires and vias only,
# and in none on the top two metals
[frozen]
start = "build/l2trk/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["TopMetal1", "TopVia1", "TopMetal2", "TopVia2"]
