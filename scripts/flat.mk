# Flat timing and skew across the hierarchy

FLAT_DIR := $(BUILD)/flat
FLAT_SPEF := $(foreach level,$(BANK) $(TOP),$(BUILD)/$(level)/flat/slow.spef $(BUILD)/$(level)/flat/fast.spef)
.PHONY: flat flat-timing flat-skew

# Extract one level at both corners
define flat_parasitics_rule
$(BUILD)/$(1)/flat/slow.spef $(BUILD)/$(1)/flat/fast.spef &: $(BUILD)/$(1)/final.odb scripts/flat_timing.tcl flow/spef.tcl $(2)
	@mkdir -p $(BUILD)/$(1)/flat
	FLAT_STEP=extract FLAT_LEVEL=$(1) BUILD=$(BUILD) openroad -no_init -exit -threads $(THREADS) scripts/flat_timing.tcl \
	  > $(BUILD)/$(1)/flat/extract.log 2>&1 || { tail -20 $(BUILD)/$(1)/flat/extract.log; echo "flat_extract: FAIL $(1)"; exit 1; }
	@grep -h '^flat_extract' $(BUILD)/$(1)/flat/extract.log
endef
$(eval $(call flat_parasitics_rule,$(BANK),))
$(eval $(call flat_parasitics_rule,$(TOP),$(BANK_VIEWS)))

# Run flat sessions side by side, each given as scene=checks (func_slow=timing+skew)
# A session that stops before its result line fails that check.
define flat_sessions
@mkdir -p $(FLAT_DIR)
@sessions="$(1)"; threads=$$(( $(THREADS) / $(words $(1)) )); [ $$threads -ge 1 ] || threads=1; \
for session in $$sessions; do \
  scene=$${session%%=*}; checks=$${session#*=}; \
  ( FLAT_STEP=check FLAT_CHECKS="$${checks//+/ }" SIGNOFF_MODE=$${scene%%_*} CORNER=$${scene#*_} BUILD=$(BUILD) THREADS=$$threads \
      sta -no_init -exit scripts/flat_timing.tcl 2>&1 | tee $(FLAT_DIR)/$$scene.log | grep --line-buffered '^flat_'; \
    echo $${PIPESTATUS[0]} > $(FLAT_DIR)/$$scene.status ) & \
done; \
wait; \
echo "flat: results"; \
status=0; \
for session in $$sessions; do \
  scene=$${session%%=*}; checks=$${session#*=}; \
  [ "$$(cat $(FLAT_DIR)/$$scene.status 2>/dev/null)" = 0 ] || status=1; \
  for check in $${checks//+/ }; do \
    grep -h "^flat_$$check: \(PASS\|FAIL\) $$scene " $(FLAT_DIR)/$$scene.log \
      || { echo "flat_$$check: FAIL $$scene gave no result, see $(FLAT_DIR)/$$scene.log"; status=1; }; \
  done; \
done; \
exit $$status
endef

flat-timing: $(BUILD)/$(BANK)/final.odb $(BUILD)/$(TOP)/final.odb $(FLAT_SPEF)
	$(call flat_sessions,func_slow=timing func_fast=timing shift_slow=timing shift_fast=timing)

flat-skew: $(BUILD)/$(BANK)/final.odb $(BUILD)/$(TOP)/final.odb $(FLAT_SPEF)
	$(call flat_sessions,func_slow=skew func_fast=skew)

flat: $(BUILD)/$(BANK)/final.odb $(BUILD)/$(TOP)/final.odb $(FLAT_SPEF)
	$(call flat_sessions,func_slow=timing+skew func_fast=timing+skew shift_slow=timing shift_fast=timing)

# Flat static IR drop from both levels' sign-off results
SIGNOFF_DIR ?= $(BUILD)/signoff
BANK_DEF ?= $(BANK_DIR)/final.def
TOP_DEF ?= $(TOP_DIR)/final.def
.PHONY: flat-ir
flat-ir:
	@mkdir -p $(FLAT_DIR)
	python3 scripts/flat_ir.py --signoff $(SIGNOFF_DIR) --bank $(BANK) --top $(TOP) \
	  --bank-def $(BANK_DEF) --top-def $(TOP_DEF) --lef $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
	  --drops $(FLAT_DIR)/ir_drops.tsv

flat: flat-ir

# Setup and hold with each cell's static drop, at each level and flat
# Sessions are given as level:mode:corner and read their views from IR_BUILD.
# A session that stops before its result line fails its scene.
IR_BUILD ?= $(BUILD)
IR_TIMING_DIR := $(BUILD)/ir_timing
ir_scenes = $(foreach mode,func shift,$(foreach corner,slow fast,$(1):$(mode):$(corner)))
define ir_sessions
@sessions="$(1)"; threads=$$(( $(THREADS) / $(words $(1)) )); [ $$threads -ge 1 ] || threads=1; \
for session in $$sessions; do \
  IFS=: read -r level mode corner <<< "$$session"; \
  scene=$${level}_$${mode}_$$corner; \
  ( IR_LEVEL=$$level SIGNOFF_MODE=$$mode CORNER=$$corner BUILD=$(IR_BUILD) IR_DROPS=$(FLAT_DIR)/ir_drops.tsv \
      IR_TIMING_DIR=$(IR_TIMING_DIR) THREADS=$$threads sta -no_init -exit scripts/ir_timing.tcl 2>&1 \
      | tee $(IR_TIMING_DIR)/$$scene.log | grep --line-buffered '^ir_timing'; \
    echo $${PIPESTATUS[0]} > $(IR_TIMING_DIR)/$$scene.status ) & \
done; \
wait
endef

# Run one level at a time, then list every scene's result
.PHONY: ir-timing
ir-timing: flat-ir $(if $(filter $(BUILD),$(IR_BUILD)),$(FLAT_SPEF) $(BANK_VIEWS))
	@mkdir -p $(IR_TIMING_DIR)
	@rm -f $(IR_TIMING_DIR)/*.status $(IR_TIMING_DIR)/*.log
	$(call ir_sessions,$(call ir_scenes,$(BANK)))
	$(call ir_sessions,$(call ir_scenes,$(TOP)))
	$(call ir_sessions,$(call ir_scenes,flat))
	@echo "ir_timing: results"; \
	status=0; \
	for scene in $(subst :,_,$(call ir_scenes,$(BANK)) $(call ir_scenes,$(TOP)) $(call ir_scenes,flat)); do \
	  [ "$$(cat $(IR_TIMING_DIR)/$$scene.status 2>/dev/null)" = 0 ] || status=1; \
	  grep -h "^ir_timing: \(PASS\|FAIL\) $$scene " $(IR_TIMING_DIR)/$$scene.log 2>/dev/null \
	    || { echo "ir_timing: FAIL $$scene gave no result, see $(IR_TIMING_DIR)/$$scene.log"; status=1; }; \
	done; \
	exit $$status

# Delay sensitivity to the supply over the worst paths, for the figures of ir-timing
.PHONY: supply-sensitivity
supply-sensitivity:
	BUILD=$(IR_BUILD) OUT=$(IR_TIMING_DIR)/sensitivity THREADS=$(THREADS) bash scripts/supply_sensitivity.sh
