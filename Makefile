# Rother-L2TRK implementation flow

THREADS ?= 8
BUILD := build
SHELL := /bin/bash
.DELETE_ON_ERROR:
.PHONY: FORCE

include tools/tools.mk

# Kit views
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
SLOW := slow_1p08V_125C
MEMORIES := 256x64 256x16 64x64 256x32
CELL_LIB := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_$(SLOW).lib
MEMORY_LIBS := $(foreach m,$(MEMORIES),$(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_$(m)_c2_bm_bist_$(SLOW).lib)
TECH_LEFS := $(PLATFORM)/lef/sg13g2_tech.lef $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  $(foreach m,$(MEMORIES),$(KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_$(m)_c2_bm_bist.lef)

# Sources, the package first, and the lanes a bank if not the package's
RTL_FILES ?= rtl/l2trk_pkg.sv $(filter-out rtl/l2trk_pkg.sv,$(sort $(wildcard rtl/*.sv)))
LANES ?=
RTL_DEFINES := $(if $(LANES),L2TRK_LANES=$(LANES))

# Levels
BANK := l2trk_bank
TOP := l2trk
BANK_DIR := $(BUILD)/$(BANK)
TOP_DIR := $(BUILD)/$(TOP)
BANK_VIEWS := $(BANK_DIR)/abstract/$(BANK).lef $(foreach corner,slow fast typ,$(BANK_DIR)/abstract/$(BANK)_$(corner).lib) \
  $(BANK_DIR)/abstract/$(BANK)_clock.txt
FLOW_COMMON := flow/common.tcl $(LAYOUT_HOOK_FILES)

# Write a stage's input hash, and touch the file only when the hash changes,
# so that a stage reruns when the content of its inputs changes, not their dates
define hash_inputs
@mkdir -p $(dir $@)
@{ sha256sum $(1); echo '$(2) $(TOOL_VERSIONS)'; } | sed 's| .*/| |' | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $@ changed"; fi
endef

# Environment of the layout stages of one level
layout_env = LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) BUILD_ROOT=$(BUILD) SDC=constraints/$(1).sdc \
  THREADS=$(THREADS) SIGNOFF_MODE=func

# Synthesis: level, black boxes, their views, earlier outputs, level folder,
# sources
define synthesis_rules
$(5)/synth.hash: FORCE | $(4)
	$$(call hash_inputs,$(6) constraints/$(1).sdc tools/synth.tcl $(4),$(2) $(3) $$(RTL_DEFINES) $$(SYNTH_EFFORT_$(1)))
$(5)/synth/$(1).v: $(5)/synth.hash
	@mkdir -p $(5)/synth
	SIGNOFF_MODE=func SYNTH_THREADS=$(THREADS) SYNTH_EFFORT=$$(SYNTH_EFFORT_$(1)) SYNTH_RTL="$(6)" SYNTH_SDC=constraints/$(1).sdc \
	  SYNTH_LIBS="$$(CELL_LIB) $$(MEMORY_LIBS) $(3)" SYNTH_LEFS="$$(TECH_LEFS)" SYNTH_BLACKBOX="$(2)" SYNTH_DEFINES="$$(RTL_DEFINES)" \
	  $$(SYNTHESIZE) $(1) $(5)/synth > $(5)/synth.log 2>&1 || { tail -20 $(5)/synth.log; exit 1; }
	@grep -h 'FLOW-040' $(5)/synth.log; cat $(5)/synth/units.rpt
endef
$(eval $(call synthesis_rules,$(BANK),,,,$(BANK_DIR),$(RTL_FILES)))
$(eval $(call synthesis_rules,$(TOP),$(BANK),$(BANK_DIR)/abstract/$(BANK)_slow.lib,$(BANK_VIEWS),$(TOP_DIR),$(RTL_FILES)))

# Core clock figures of a routed level at the slow corner: level, extra
# environment, DEF, netlist to write (empty: the level's final.v), figure
# file, log. The extraction runs on the DEF and the timer reads it from the
# netlist, as the flat checks do.
define clock_figures
	$(call layout_env,$(1)) $(2) DEF=$(3) SLOW_SPEF=$(BUILD)/$(1)/clock_slow.spef $(if $(4),NETLIST=$(4)) \
	  openroad -no_init -exit -threads $(THREADS) flow/slow_parasitics.tcl > $(6) 2>&1 || { tail -20 $(6); exit 1; }
	$(call layout_env,$(1)) $(2) NETLIST=$(or $(4),$(BUILD)/$(1)/final.v) SLOW_SPEF=$(BUILD)/$(1)/clock_slow.spef \
	  CLOCK_FIGURE=$(5) sta -no_init -exit flow/clock_figure.tcl >> $(6) 2>&1 || { tail -20 $(6); exit 1; }
	@rm -f $(BUILD)/$(1)/clock_slow.spef
endef

# Worst supply drop of each level, which the repairs after the tree aim at
SUPPLY_DROPS := flow/supply_drops.tsv

# Layout stages: level, stage, scripts, earlier outputs, extra environment
define layout_rules
$(BUILD)/$(1)/$(2).hash: FORCE | $(4)
	$$(call hash_inputs,$(3) $(FLOW_COMMON) constraints/$(1).sdc $(4),$(5))
$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).hash
	$$(call layout_env,$(1)) $(5) $$(LAYOUT) flow/$(2)$(6).tcl > $(BUILD)/$(1)/$(2).log 2>&1 || { tail -20 $(BUILD)/$(1)/$(2).log; exit 1; }
	@grep -h '^record:' $(BUILD)/$(1)/$(2).log || true
endef
$(eval $(call layout_rules,$(BANK),floorplan,flow/floorplan_bank.tcl flow/grid_bank.tcl flow/scan_swap.tcl,$(BANK_DIR)/synth/$(BANK).v,NETLIST=$(BANK_DIR)/synth/$(BANK).v,_bank))
$(eval $(call layout_rules,$(BANK),place,flow/place.tcl flow/scan_stitch.tcl,$(BANK_DIR)/floorplan.odb,,))
$(eval $(call layout_rules,$(BANK),cts,flow/cts.tcl flow/spares.tcl $(SUPPLY_DROPS),$(BANK_DIR)/place.odb,,))
$(eval $(call layout_rules,$(BANK),grt,flow/grt.tcl $(SUPPLY_DROPS),$(BANK_DIR)/cts.odb,,))
$(eval $(call layout_rules,$(BANK),route,flow/route.tcl,$(BANK_DIR)/grt.odb,,))
$(eval $(call layout_rules,$(BANK),final,flow/final.tcl,$(BANK_DIR)/route.odb,,))
$(eval $(call layout_rules,$(TOP),floorplan,flow/floorplan_top.tcl flow/grid_top.tcl flow/l2trk_taps.toml flow/scan_swap.tcl,$(TOP_DIR)/synth/$(TOP).v $(BANK_VIEWS),NETLIST=$(TOP_DIR)/synth/$(TOP).v BLOCKS=$(BANK),_top))
$(eval $(call layout_rules,$(TOP),place,flow/place.tcl flow/spares.tcl flow/scan_stitch.tcl,$(TOP_DIR)/floorplan.odb $(BANK_VIEWS),BLOCKS=$(BANK),))
$(eval $(call layout_rules,$(TOP),cts,flow/cts.tcl $(SUPPLY_DROPS),$(TOP_DIR)/place.odb $(BANK_VIEWS),BLOCKS=$(BANK),))
$(eval $(call layout_rules,$(TOP),grt,flow/grt.tcl $(SUPPLY_DROPS),$(TOP_DIR)/cts.odb $(BANK_VIEWS),BLOCKS=$(BANK),))
$(eval $(call layout_rules,$(TOP),route,flow/route.tcl,$(TOP_DIR)/grt.odb $(BANK_VIEWS),BLOCKS=$(BANK),))

# Bank clock balance at the top, timed on the sign-off extraction of the routed top
$(TOP_DIR)/balance.hash: FORCE | $(TOP_DIR)/route.odb $(BANK_VIEWS)
	$(call hash_inputs,flow/balance.tcl flow/slow_parasitics.tcl flow/spef.tcl flow/clock_figure.tcl $(FLOW_COMMON) constraints/$(TOP).sdc $(TOP_DIR)/route.odb $(BANK_VIEWS),)
$(TOP_DIR)/balance.odb: $(TOP_DIR)/balance.hash
	$(call clock_figures,$(TOP),BLOCKS=$(BANK),$(TOP_DIR)/route.def,$(TOP_DIR)/route_slow.v,$(TOP_DIR)/route_clock.txt,$(TOP_DIR)/balance_figures.log)
	@rm -f $(TOP_DIR)/route_slow.v
	$(call layout_env,$(TOP)) BLOCKS=$(BANK) TOP_CLOCK_FIGURE=$(TOP_DIR)/route_clock.txt $(LAYOUT) flow/balance.tcl \
	  > $(TOP_DIR)/balance.log 2>&1 || { tail -20 $(TOP_DIR)/balance.log; exit 1; }
	@grep -h '^record:' $(TOP_DIR)/balance.log || true
$(eval $(call layout_rules,$(TOP),final,flow/final.tcl,$(TOP_DIR)/balance.odb $(BANK_VIEWS),BLOCKS=$(BANK) ROUTED_STAGE=balance,))

# Layout streams: the DEF with the kit's cells and memories, and at the top the bank's stream
# KLayout finds LEF and GDS files from the DEF's folder, so the bank's are given whole.
GDS_TECH := $(PLATFORM)/sg13g2.lyt
GDS_MAP := $(PLATFORM)/sg13g2.map
CELL_GDS := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds
memory_files = $(foreach m,$(2),$(KIT)/sg13g2_sram/$(1)/RM_IHPSG13_1P_$(m)_c2_bm_bist.$(1))
BANK_MEMORIES := 256x64 256x16 64x64
TOP_MEMORIES := 64x64 256x32
define gds_rule
$(5)/final.gds: $(5)/final.odb flow/gds.py $(4)
	klayout -zz -rd def_file=$(5)/final.def -rd out=$$@ -rd top=$(1) -rd tech=$(GDS_TECH) -rd layer_map=$(GDS_MAP) \
	  -rd "lefs=$(PLATFORM)/lef/sg13g2_tech.lef $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef $(call memory_files,lef,$(2)) $(3)" \
	  -rd "layouts=$(CELL_GDS) $(call memory_files,gds,$(2)) $(4)" -r flow/gds.py > $(5)/gds.log 2>&1 \
	  || { tail -20 $(5)/gds.log; exit 1; }
	@cat $(5)/gds.log
endef
$(eval $(call gds_rule,$(BANK),$(BANK_MEMORIES),,,$(BANK_DIR)))
$(eval $(call gds_rule,$(TOP),$(TOP_MEMORIES),$(abspath $(BANK_DIR)/abstract/$(BANK).lef),$(abspath $(BANK_DIR)/final.gds),$(TOP_DIR)))

# Timing views of a level in one mode: level, extra environment, mode
# One session a corner, since a view written with several corners loaded takes
# the slow clock-to-output. The functional slow session also writes the
# abstract.
define timing_views
	for corner in slow fast typ; do \
	  $(call layout_env,$(1)) $(2) SDC_FOR_VIEWS=1 SIGNOFF_MODE=$(3) CORNER=$$corner $(LAYOUT) flow/abstract.tcl \
	    > $(BUILD)/$(1)/abstract_$(3)_$$corner.log 2>&1 || { tail -20 $(BUILD)/$(1)/abstract_$(3)_$$corner.log; exit 1; }; \
	done
endef

# Complete an abstract's pins and obstructions from the routed level: level, extra environment
define finish_abstract
	$(call layout_env,$(1)) $(2) openroad -python -no_init -exit flow/finish_abstract.py \
	  > $(BUILD)/$(1)/finish_abstract.log 2>&1 || { tail -20 $(BUILD)/$(1)/finish_abstract.log; exit 1; }
	@grep -h '^finish_abstract:' $(BUILD)/$(1)/finish_abstract.log
endef
ABSTRACT_SCRIPTS := flow/abstract.tcl flow/finish_abstract.py $(FLOW_COMMON)

# Bank abstract and timing views, which the top's flow reads
$(BANK_DIR)/abstract.hash: FORCE | $(BANK_DIR)/final.odb
	$(call hash_inputs,$(ABSTRACT_SCRIPTS) flow/slow_parasitics.tcl flow/spef.tcl flow/clock_figure.tcl constraints/$(BANK).sdc $(BANK_DIR)/final.odb,)
$(BANK_VIEWS) &: $(BANK_DIR)/abstract.hash
	$(call timing_views,$(BANK),,func)
	$(call finish_abstract,$(BANK),)
	$(call clock_figures,$(BANK),SDC_FOR_VIEWS=1,$(BANK_DIR)/final.def,,$(BANK_DIR)/abstract/$(BANK)_clock.txt,$(BANK_DIR)/clock_figure.log)
	@grep -h '^clock_figure:' $(BANK_DIR)/clock_figure.log

# Top abstract and timing views
TOP_ABSTRACT := $(TOP_DIR)/abstract/$(TOP).lef $(foreach corner,slow fast typ,$(TOP_DIR)/abstract/$(TOP)_$(corner).lib)
$(TOP_DIR)/abstract.hash: FORCE | $(TOP_DIR)/final.odb $(BANK_VIEWS)
	$(call hash_inputs,$(ABSTRACT_SCRIPTS) constraints/$(TOP).sdc $(TOP_DIR)/final.odb $(BANK_VIEWS),)
$(TOP_ABSTRACT) &: $(TOP_DIR)/abstract.hash
	$(call timing_views,$(TOP),BLOCKS=$(BANK),func)
	$(call finish_abstract,$(TOP),BLOCKS=$(BANK))

# Stage names
LAYOUT_STAGES := floorplan place cts grt route final
TOP_STAGES := $(LAYOUT_STAGES) balance
.PHONY: synth-bank abstract-bank synth-top abstract-top route flow $(foreach stage,$(LAYOUT_STAGES),$(stage)-bank) $(foreach stage,$(TOP_STAGES),$(stage)-top)
synth-bank: $(BANK_DIR)/synth/$(BANK).v
abstract-bank: $(BANK_VIEWS)
synth-top: $(TOP_DIR)/synth/$(TOP).v
abstract-top: $(TOP_ABSTRACT)
$(foreach stage,$(LAYOUT_STAGES),$(eval $(stage)-bank: $(BANK_DIR)/$(stage).odb))
$(foreach stage,$(TOP_STAGES),$(eval $(stage)-top: $(TOP_DIR)/$(stage).odb))

# Both levels through detailed routing and their streams, and the whole flow
route: $(BANK_DIR)/final.gds $(BANK_VIEWS) $(TOP_DIR)/final.gds
flow: route

# Hand-off views of both levels under build/views/LEVEL, with a manifest
# Each file's record holds the stage and commit that made it, and the manifest
# adds its checksum.
VIEWS := $(BUILD)/views
VIEW_CORNERS := slow typ fast
VIEW_COMMIT ?= $$(git describe --always --abbrev=7 --dirty)
define made
	@mkdir -p $(dir $(firstword $(1)))made
	@commit=$(VIEW_COMMIT) && for file in $(1); do echo "$(2) $$commit" > $$(dirname $$file)/made/$$(basename $$file); done
endef

# Views of one level: level, extra environment, block views that its flow
# reads, blocks
block_shift_views = $(foreach block,$(1),$(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(block)/abstract/$(block)_shift_$(corner).lib))
define views_rules
$(BUILD)/$(1)/shift.hash: FORCE | $(BUILD)/$(1)/final.odb $(3) $(call block_shift_views,$(4))
	$$(call hash_inputs,$$(ABSTRACT_SCRIPTS) constraints/$(1).sdc $(BUILD)/$(1)/final.odb $(3) $(call block_shift_views,$(4)),)
$(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(1)/abstract/$(1)_shift_$(corner).lib) &: $(BUILD)/$(1)/shift.hash
	$$(call timing_views,$(1),$(2),shift)

$(VIEWS)/$(1)/$(1).gds: $(BUILD)/$(1)/final.gds
	@mkdir -p $$(dir $$@)
	cp $$< $$@
	$$(call made,$$@,gds)
$(VIEWS)/$(1)/$(1).lef: $(BUILD)/$(1)/abstract/$(1).lef
	@mkdir -p $$(dir $$@)
	cp $$< $$@
	$$(call made,$$@,abstract)
$(VIEWS)/$(1)/$(1)_func_%.lib: $(BUILD)/$(1)/abstract/$(1)_%.lib $(VIEWS)/$(1)/$(1).lef flow/library_area.py
	python3 flow/library_area.py $(1) $$< $(VIEWS)/$(1)/$(1).lef $$@
	$$(call made,$$@,timing_model)
$(VIEWS)/$(1)/$(1)_shift_%.lib: $(BUILD)/$(1)/abstract/$(1)_shift_%.lib $(VIEWS)/$(1)/$(1).lef flow/library_area.py
	python3 flow/library_area.py $(1) $$< $(VIEWS)/$(1)/$(1).lef $$@
	$$(call made,$$@,timing_model)

$(VIEWS)/$(1)/$(1).v $(VIEWS)/$(1)/$(1).pg.v $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(1)/$(1)_$(corner).spef) &: \
    $(BUILD)/$(1)/final.odb flow/view_parasitics.tcl flow/spef.tcl $(FLOW_COMMON) $(3)
	$$(call layout_env,$(1)) $(2) VIEWS_DIR=$(VIEWS)/$(1) openroad -no_init -exit -threads $$(THREADS) flow/view_parasitics.tcl \
	  > $(BUILD)/$(1)/view_parasitics.log 2>&1 || { tail -20 $(BUILD)/$(1)/view_parasitics.log; exit 1; }
	@grep -h '^view_parasitics:' $(BUILD)/$(1)/view_parasitics.log
	$$(call made,$(VIEWS)/$(1)/$(1).v $(VIEWS)/$(1)/$(1).pg.v,netlist)
	$$(call made,$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(1)/$(1)_$(corner).spef),parasitics)

$(VIEWS)/$(1)/$(1)_%.sdc: constraints/$(1).sdc flow/view_constraints.tcl $(VIEWS)/$(1)/$(1).v $(3) $(call block_shift_views,$(4)) \
    $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(1)/$(1)_$(corner).spef)
	for step in write check; do \
	  $$(call layout_env,$(1)) $(2) SIGNOFF_MODE=$$* VIEWS_DIR=$(VIEWS)/$(1) VIEW_STEP=$$$$step sta -no_init -exit flow/view_constraints.tcl \
	    > $(BUILD)/$(1)/view_constraints_$$*_$$$$step.log 2>&1 || { tail -20 $(BUILD)/$(1)/view_constraints_$$*_$$$$step.log; exit 1; }; \
	  grep -h '^view_constraints:' $(BUILD)/$(1)/view_constraints_$$*_$$$$step.log; \
	done
	$$(call made,$$@,constraints)

$(1)_VIEW_FILES := $(addprefix $(VIEWS)/$(1)/$(1),.gds .lef .v .pg.v _func.sdc _shift.sdc \
  $(foreach corner,$(VIEW_CORNERS),_func_$(corner).lib _shift_$(corner).lib _$(corner).spef))
$(VIEWS)/$(1)/manifest.csv: $$($(1)_VIEW_FILES) scripts/views_manifest.py
	python3 scripts/views_manifest.py $$@ $$($(1)_VIEW_FILES)
endef
$(eval $(call views_rules,$(BANK),,,))
$(eval $(call views_rules,$(TOP),BLOCKS=$(BANK),$(BANK_VIEWS),$(BANK)))

# Read the top's views as the chip would
.PHONY: views
views: $(VIEWS)/$(BANK)/manifest.csv $(VIEWS)/$(TOP)/manifest.csv
	BUILD=$(BUILD) bash scripts/check_views.sh $(TOP) $(BANK)

# Layout pictures of the routed levels, drawn from their DEF
.PHONY: picture
picture: $(BANK_DIR)/$(BANK).png $(TOP_DIR)/$(TOP).png
define picture_rule
$(BUILD)/$(1)/$(1).png: $(BUILD)/$(1)/final.odb flow/picture.tcl
	$$(call layout_env,$(1)) $(2) STAGE=final QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl \
	  > $(BUILD)/$(1)/picture.log 2>&1 || { tail -20 $(BUILD)/$(1)/picture.log; exit 1; }
	@echo "picture: $$@"
endef
$(eval $(call picture_rule,$(BANK),))
$(eval $(call picture_rule,$(TOP),BLOCKS=$(BANK)))

# Cell area of the bank by unit and kind, at the floorplan, placement and
# routed stages, then the routed area by register group
.PHONY: area
area: $(BANK_DIR)/final.odb
	for stage in floorplan place final; do \
	  $(call layout_env,$(BANK)) STAGE=$$stage openroad -no_init -exit flow/area.tcl | grep '^area:' || exit 1; \
	done
	python3 scripts/area_groups.py $(BANK_DIR)/final.v $(BANK) $(CELL_LIB) > $(BANK_DIR)/area_groups.rpt \
	  || { cat $(BANK_DIR)/area_groups.rpt; exit 1; }
	@echo "area: register groups written to $(BANK_DIR)/area_groups.rpt"
	@sed -n '/^unit /,/^$$/p' $(BANK_DIR)/area_groups.rpt

# Renew the table of supply drops from this build's flat drop map, naming
# the run that recorded the build
.PHONY: drop-table
drop-table:
	@[ -n "$(DROP_RUN)" ] || { echo "drop_table: FAIL set DROP_RUN to the run that recorded the build"; exit 1; }
	python3 scripts/drop_table.py --drops $(FLAT_DIR)/ir_drops.tsv --run $(DROP_RUN) --out $(SUPPLY_DROPS)

# Floorplan and scan rules on the routed levels
.PHONY: check-floorplan
check-floorplan: $(BANK_DIR)/final.odb $(TOP_DIR)/final.odb
	$(call layout_env,$(BANK)) DEF=$(BANK_DIR)/final.def openroad -no_init -exit scripts/check_floorplan.tcl | grep '^check_floorplan'; \
	  bank=$${PIPESTATUS[0]}; \
	  $(call layout_env,$(TOP)) BLOCKS=$(BANK) DEF=$(TOP_DIR)/final.def openroad -no_init -exit scripts/check_floorplan.tcl | grep '^check_floorplan'; \
	  top=$${PIPESTATUS[0]}; \
	  [ $$bank -eq 0 ] && [ $$top -eq 0 ]

# Early sign-off of constraints and taps on each placed level
.PHONY: early
early: $(BANK_DIR)/place.odb $(TOP_DIR)/place.odb
	status=0; \
	for level in $(BANK) $(TOP); do \
	  signoff run signoff/$$level.toml --early $(BUILD)/$$level/place.def --out $(BUILD)/signoff/$$level.early -j $(THREADS) || status=1; \
	done; \
	exit $$status

# Equivalence of each level's routed netlist with the RTL
# The bank's RTL is compared once in each mode, with test_mode held.
.PHONY: equivalence equivalence-bank equivalence-top
equivalence: equivalence-bank equivalence-top

# Equivalence of a level's netlists with the RTL: level, build folder, work
# folder, black boxes, clocks, resets, mode input
define equivalence_level
	THREADS=$(THREADS) DEFINES="$(RTL_DEFINES)" $(EQUIVALENCE_LEVEL) $(1) $(2)/$(1)/synth/$(1).v $(2)/$(1)/final.v \
	  $(2)/$(1)/synth/stages $(3) "$(RTL_FILES)" "$(CELL_LIB) $(MEMORY_LIBS)" "$(4)" "$(5)" "$(6)" $(7)
endef
equivalence-bank: $(BANK_DIR)/final.odb
	$(call equivalence_level,$(BANK),$(BUILD),$(BANK_DIR)/equivalence,,clk_core,rst_core_n,test_mode)
equivalence-top: $(TOP_DIR)/final.odb
	$(call equivalence_level,$(TOP),$(BUILD),$(TOP_DIR)/equivalence,$(BANK),clk_core clk_smp clk_ring,rst_core_n rst_smp_n rst_ring_n,)

# The RTL against the netlists of an earlier build, which is not rebuilt
# (REFERENCE, its build folder), for an RTL change that must leave them as
# they are
REFERENCE ?=
.PHONY: equivalence-reference
equivalence-reference:
	@for level in $(BANK) $(TOP); do test -s "$(REFERENCE)/$$level/final.v" -a -s "$(REFERENCE)/$$level/synth/$$level.v" \
	  || { echo "equivalence-reference: no netlists of $$level under REFERENCE='$(REFERENCE)'"; exit 1; }; done
	$(call equivalence_level,$(BANK),$(REFERENCE),$(BUILD)/reference/$(BANK),,clk_core,rst_core_n,test_mode)
	$(call equivalence_level,$(TOP),$(REFERENCE),$(BUILD)/reference/$(TOP),$(BANK),clk_core clk_smp clk_ring,rst_core_n rst_smp_n rst_ring_n,)

# Landing checks, the README's test command
.PHONY: ci
ci:
	bash scripts/ci.sh

# The project's own sign-off checks, one make include each
-include scripts/flat.mk
-include scripts/simulation.mk

# Tables of the integration notes
include scripts/integration.mk

# Whole sign-off from a clean build: the bank first, then the top and the
# project's own checks
# The own checks keep going past a failing one, so that every pending item
# is measured again.
.PHONY: signoff
SIGNOFF_FLAGS ?=
signoff: flow
	signoff run signoff/$(BANK).toml -j $(THREADS) $(SIGNOFF_FLAGS)
	signoff run signoff/$(TOP).toml -j $(THREADS) $(SIGNOFF_FLAGS)
	$(MAKE) -k flat ir-timing simulation check-floorplan THREADS=$(THREADS)
