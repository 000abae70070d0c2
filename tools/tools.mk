# Command lines of the team's tools

# Versions, part of every stage's input hash
TOOL_VERSIONS := $(shell gatesyn --version 2>/dev/null; laypnr -version 2>/dev/null; eqcheck --version 2>/dev/null)

# Synthesis, a Tcl script with the level's top and output folder as words
SYNTHESIZE = gatesyn tools/synth.tcl

# Synthesis effort by level: the bank at high effort for its area
SYNTH_EFFORT_l2trk_bank := high
SYNTH_EFFORT_l2trk := medium

# Layout, one script a stage, with the tool's own settings in a hook file
LAYOUT_HOOK_FILES := tools/layout_hooks.tcl
LAYOUT = LAYOUT_HOOKS=$(LAYOUT_HOOK_FILES) laypnr -exit

# Equivalence of one level's netlist with its RTL: reference, job file and check
EQUIVALENCE_LEVEL = tools/equivalence.sh
