# Scan shift, memory march and faults, reset, window close, pause and unit simulations

.PHONY: simulation scan-shift march bist-faults bist-faults-rtl reset-x window-close pause-cycles unit-benches

simulation: scan-shift march bist-faults reset-x window-close pause-cycles unit-benches

scan-shift: $(BANK_DIR)/final.odb $(TOP_DIR)/final.odb
	BUILD=$(BUILD) scripts/scan_shift.sh

march: $(BANK_DIR)/final.odb $(TOP_DIR)/final.odb
	BUILD=$(BUILD) scripts/march.sh

bist-faults: $(BANK_DIR)/final.odb $(TOP_DIR)/final.odb
	BUILD=$(BUILD) scripts/bist_faults.sh

bist-faults-rtl:
	BUILD=$(BUILD) SIMULATIONS=rtl scripts/bist_faults.sh

reset-x:
	scripts/reset_x.sh

window-close:
	scripts/window_close.sh

pause-cycles:
	scripts/pause_cycles.sh

unit-benches:
	BUILD=$(BUILD) scripts/unit_benches.sh
