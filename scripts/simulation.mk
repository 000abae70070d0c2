# Scan shift and reset simulations

.PHONY: simulation scan-shift reset-x

simulation: scan-shift reset-x

scan-shift: $(BANK_DIR)/final.odb $(TOP_DIR)/final.odb
	BUILD=$(BUILD) scripts/scan_shift.sh

reset-x:
	scripts/reset_x.sh
