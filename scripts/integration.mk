# Tables of the integration notes from a signed-off build

INTEGRATION_DIR ?= $(BUILD)/integration
INTEGRATION_RUN ?=
INTEGRATION_COMMIT ?= $(shell git rev-parse --short HEAD)
INTEGRATION_SCENES := func_slow func_fast shift_slow shift_fast
.PHONY: integration-clocks integration-tables

# Time the flat layout, two sessions at a time
# The inputs are those of make flow, make signoff and make flat. They are not
# prerequisites here, so that the tables can be written from a build elsewhere.
integration-clocks:
	@mkdir -p $(INTEGRATION_DIR)
	@status=0; \
	for pair in "func_slow func_fast" "shift_slow shift_fast"; do \
	  for scene in $$pair; do \
	    ( BUILD=$(BUILD) SIGNOFF_MODE=$${scene%%_*} CORNER=$${scene#*_} FIGURES=$(INTEGRATION_DIR)/$$scene.tsv THREADS=1 \
	        sta -no_init -exit scripts/integration_clocks.tcl 2>&1 | tee $(INTEGRATION_DIR)/$$scene.log \
	        | grep --line-buffered '^integration_clocks'; \
	      echo $${PIPESTATUS[0]} > $(INTEGRATION_DIR)/$$scene.status ) & \
	  done; \
	  wait; \
	done; \
	for scene in $(INTEGRATION_SCENES); do \
	  [ "$$(cat $(INTEGRATION_DIR)/$$scene.status 2>/dev/null)" = 0 ] \
	    || { echo "integration_clocks: FAIL $$scene, see $(INTEGRATION_DIR)/$$scene.log"; status=1; }; \
	done; \
	exit $$status

integration-tables: integration-clocks
	@[ -n "$(INTEGRATION_RUN)" ] || { echo "integration_tables: FAIL set INTEGRATION_RUN to the run of the build"; exit 1; }
	python3 scripts/integration_tables.py --build $(BUILD) --figures $(INTEGRATION_DIR) \
	  --commit $(INTEGRATION_COMMIT) --run $(INTEGRATION_RUN) --out doc/integration_tables.rst
