# Scan enable timing in shift mode on the placed partition

SCAN_EN_DB   ?= $(or $(BUILD),build)/xp/3_place.odb
SCAN_EN_DIR  := $(or $(BUILD),build)/tests/scan_en
SCAN_EN_RUN   = SCAN_EN_DB=$(SCAN_EN_DB) SCAN_EN_SDC=$(1) SCAN_EN_REPORT=$(SCAN_EN_DIR)/$(2).txt \
                openroad -no_splash -threads 6 -exit scripts/scan_en_timing.tcl > $(SCAN_EN_DIR)/$(2).log 2>&1

.PHONY: scan-en-timing

# The shift SDC must time every scan flop's enable from the pin with
# positive slack, and a copy that holds scan_en (tests/scan_en/held.sdc)
# must fail with no path.
scan-en-timing: $(SCAN_EN_DB)
	mkdir -p $(SCAN_EN_DIR)
	@$(call SCAN_EN_RUN,flow/xp/shift.sdc,shift) || { tail -8 $(SCAN_EN_DIR)/shift.log; exit 1; }
	@grep -E '^(setup|hold)' $(SCAN_EN_DIR)/shift.txt
	@if $(call SCAN_EN_RUN,tests/scan_en/held.sdc,held); then \
	  echo "scan-en-timing: the check passed with scan_en held"; exit 1; fi
	@grep -qx 'FAIL no setup path from scan_en' $(SCAN_EN_DIR)/held.txt \
	  || { tail -8 $(SCAN_EN_DIR)/held.log; echo "scan-en-timing: the held case failed otherwise than expected"; exit 1; }
	@echo "scan-en-timing: every scan enable timed in shift mode, and the held case fails"

# The top's scan_en in shift mode timed from the clk pin's shift edge, where
# the tester moves it, on the routed top and its extraction
SCAN_EN_TOP_DB        ?= build/mesh/final.odb
SCAN_EN_TOP_SPEF_DIR  ?= $(or $(BUILD),build)/signoff/mesh.spef/parasitics

.PHONY: scan-en-pin-timing
scan-en-pin-timing:
	mkdir -p $(SCAN_EN_DIR)
	SCAN_EN_DB=$(SCAN_EN_TOP_DB) SCAN_EN_SLOW_SPEF=$(SCAN_EN_TOP_SPEF_DIR)/SS.spef \
	  SCAN_EN_FAST_SPEF=$(SCAN_EN_TOP_SPEF_DIR)/FF.spef SCAN_EN_REPORT=$(SCAN_EN_DIR)/top_pin.txt \
	  openroad -no_splash -threads 4 -exit scripts/scan_en_pin_timing.tcl > $(SCAN_EN_DIR)/top_pin.log 2>&1 \
	  || { tail -12 $(SCAN_EN_DIR)/top_pin.log; exit 1; }
	@grep -E '^(setup|hold|FIGURE)' $(SCAN_EN_DIR)/top_pin.txt
