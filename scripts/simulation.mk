# Scan shift, memory march, reset and window close simulations

.PHONY: simulation scan-shift march reset-x window-close

simulation: scan-shift march reset-x window-close

scan-shift: $(BANK_DIR)/final.odb $(TOP_DIR)/final.odb
	BUILD=$(BUILD) scripts/scan_shift.sh

march: $(BANK_DIR)/final.odb $(TOP_DIR)/final.odb
	BUILD=$(BUILD) scripts/march.sh

reset-x:
	scripts/reset_x.sh

window-close:
	scripts/window_close.sh
