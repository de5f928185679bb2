# Crosspoint partition stages: synthesis, floorplan, placement and the floorplan check

XP_BUILD    := $(or $(BUILD),build)/xp
XP_ORFS     := $(XP_BUILD)/orfs
XP_RESULTS  := $(XP_ORFS)/results/asap7/xp/base
XP_THREADS  := 6
# Detailed routing is most of the partition's run and scales with threads:
# 8 threads took 2 h 11 min (runs/xp_route.rst), so it runs at 12. Results
# repeat exactly only at one count, so each count is pinned.
XP_ROUTE_THREADS := 12

# DFFHQx4 has no scan twin. The platform sets DONT_USE_CELLS itself, so the
# whole list goes on make's command line.
XP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

XP_RTL      := $(wildcard rtl/xp/*.sv) $(wildcard rtl/common/*.sv)
XP_SDC      := flow/xp/flow.sdc flow/xp/common.sdc
XP_LAYOUT   := flow/common/platform.tcl flow/common/tracks.tcl flow/common/scan.tcl flow/xp/settings.tcl

XP_TIME      = /usr/bin/time -f '$@: %e s, peak %M KB' -a -o $(XP_BUILD)/run_times.txt
XP_OPENROAD  = XP_BUILD_DIR=$(XP_BUILD) $(XP_TIME) openroad -threads $(XP_THREADS) -exit

.PHONY: xp-synth xp-floorplan xp-place xp-gpl xp-cts xp-grt xp-route xp-fill xp-eco xp-final xp-gds xp check-floorplan check-floorplan-selftest

xp-synth: $(XP_BUILD)/1_synth.odb
xp-floorplan: $(XP_BUILD)/2_floorplan.odb
xp-place: $(XP_BUILD)/3_place.odb
xp-gpl: xp-place
xp-cts: $(XP_BUILD)/4_cts.odb
xp-grt: $(XP_BUILD)/5_1_grt.odb
xp-route: $(XP_BUILD)/5_2_route.odb
xp-fill: $(XP_BUILD)/5_3_fill.odb
xp-eco: $(XP_BUILD)/5_4_eco.odb
xp-final: $(XP_BUILD)/final.odb
xp-gds: $(XP_BUILD)/final.gds
xp: xp-gds

# Synthesis in the stock flow
$(XP_BUILD)/1_synth.odb: $(XP_RTL) flow/xp/config.mk flow/xp/flow.sdc
	mkdir -p $(XP_BUILD)
	$(XP_TIME) $(MAKE) -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(CURDIR)/flow/xp/config.mk \
	  WORK_HOME=$(abspath $(XP_ORFS)) \
	  NUM_CORES=$(XP_THREADS) \
	  DONT_USE_CELLS='$(XP_DONT_USE)' \
	  synth
	cp $(XP_RESULTS)/1_2_yosys.v $(XP_BUILD)/synth.v
	cp $(XP_RESULTS)/1_synth.odb $@

$(XP_BUILD)/2_floorplan.odb: $(XP_BUILD)/1_synth.odb flow/xp/floorplan.tcl flow/xp/pins.tcl $(XP_LAYOUT) $(XP_SDC)
	$(XP_OPENROAD) flow/xp/floorplan.tcl > $(XP_BUILD)/2_floorplan.log 2>&1 \
	  || { tail -20 $(XP_BUILD)/2_floorplan.log; exit 1; }

$(XP_BUILD)/3_place.odb: $(XP_BUILD)/2_floorplan.odb flow/xp/place.tcl $(XP_LAYOUT) $(XP_SDC)
	$(XP_OPENROAD) flow/xp/place.tcl > $(XP_BUILD)/3_place.log 2>&1 \
	  || { tail -20 $(XP_BUILD)/3_place.log; exit 1; }

$(XP_BUILD)/4_cts.odb: $(XP_BUILD)/3_place.odb flow/xp/cts.tcl flow/xp/clock_split.tcl $(XP_LAYOUT) $(XP_SDC)
	$(XP_OPENROAD) flow/xp/cts.tcl > $(XP_BUILD)/4_cts.log 2>&1 \
	  || { tail -20 $(XP_BUILD)/4_cts.log; exit 1; }

$(XP_BUILD)/5_1_grt.odb: $(XP_BUILD)/4_cts.odb flow/xp/grt.tcl $(XP_LAYOUT) $(XP_SDC)
	$(XP_OPENROAD) flow/xp/grt.tcl > $(XP_BUILD)/5_1_grt.log 2>&1 \
	  || { tail -20 $(XP_BUILD)/5_1_grt.log; exit 1; }

$(XP_BUILD)/5_2_route.odb: $(XP_BUILD)/5_1_grt.odb flow/xp/route.tcl $(XP_LAYOUT)
	XP_BUILD_DIR=$(XP_BUILD) XP_ROUTE_THREADS=$(XP_ROUTE_THREADS) $(XP_TIME) openroad -threads $(XP_ROUTE_THREADS) -exit flow/xp/route.tcl > $(XP_BUILD)/5_2_route.log 2>&1 \
	  || { tail -20 $(XP_BUILD)/5_2_route.log; exit 1; }

$(XP_BUILD)/5_3_fill.odb: $(XP_BUILD)/5_2_route.odb flow/xp/fill.tcl $(XP_LAYOUT)
	$(XP_OPENROAD) flow/xp/fill.tcl > $(XP_BUILD)/5_3_fill.log 2>&1 \
	  || { tail -20 $(XP_BUILD)/5_3_fill.log; exit 1; }

# Timing ECO on the routed database
$(XP_BUILD)/5_4_eco.odb: $(XP_BUILD)/5_3_fill.odb flow/xp/eco.tcl $(XP_LAYOUT) $(XP_SDC)
	$(XP_OPENROAD) flow/xp/eco.tcl > $(XP_BUILD)/5_4_eco.log 2>&1 \
	  || { tail -20 $(XP_BUILD)/5_4_eco.log; exit 1; }

$(XP_BUILD)/final.odb: $(XP_BUILD)/5_4_eco.odb flow/xp/final.tcl flow/xp/v1_keepout.py $(XP_LAYOUT) $(XP_SDC)
	$(XP_OPENROAD) flow/xp/final.tcl > $(XP_BUILD)/6_final.log 2>&1 \
	  || { tail -20 $(XP_BUILD)/6_final.log; exit 1; }

# GDS by the stock flow's KLayout merge of the final DEF. The SRAM has no
# layout in the kit, so it stays an empty cell.
$(XP_BUILD)/final.gds: $(XP_BUILD)/final.odb
	cp $(XP_BUILD)/final.def $(XP_RESULTS)/6_final.def
	$(XP_TIME) $(MAKE) -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(CURDIR)/flow/xp/config.mk \
	  WORK_HOME=$(abspath $(XP_ORFS)) \
	  GDS_ALLOW_EMPTY='fakeram.*' \
	  do-gds > $(XP_BUILD)/6_gds.log 2>&1 \
	  || { tail -20 $(XP_BUILD)/6_gds.log; exit 1; }
	cp $(XP_RESULTS)/6_final.gds $@

# Floorplan and scan check
XP_CHECK = openroad -python -exit scripts/check_floorplan.py --floorplan $(XP_BUILD)/2_floorplan.odb

check-floorplan: $(XP_BUILD)/3_place.odb
	$(XP_CHECK) --placed $(XP_BUILD)/3_place.odb

# Each case breaks one thing in a copy of the placed database, and the
# check must then fail with the line the case names.
XP_CASES := $(wildcard tests/cases/floorplan_*.tcl)
check-floorplan-selftest: $(XP_BUILD)/3_place.odb
	$(XP_CHECK) --placed $(XP_BUILD)/3_place.odb
	@test -n "$(XP_CASES)" || { echo "no floorplan cases"; exit 1; }
	mkdir -p $(XP_BUILD)/selftest
	@for case in $(XP_CASES); do \
	  name=$$(basename $$case .tcl); \
	  CASE_INPUT=$(XP_BUILD)/3_place.odb CASE_OUTPUT=$(XP_BUILD)/selftest/$$name.odb \
	    openroad -exit $$case > $(XP_BUILD)/selftest/$$name.log 2>&1 || { echo "$$name: case script failed"; exit 1; }; \
	  if $(XP_CHECK) --placed $(XP_BUILD)/selftest/$$name.odb \
	      >> $(XP_BUILD)/selftest/$$name.log 2>&1; then \
	    echo "$$name: check passed a broken database"; exit 1; \
	  fi; \
	  expect=$$(sed -n 's/^# expect: //p' $$case); \
	  grep -qx "$$expect" $(XP_BUILD)/selftest/$$name.log \
	    || { echo "$$name: the check did not report '$$expect'"; exit 1; }; \
	  echo "$$name: $$expect"; \
	done
	@echo "check-floorplan-selftest: every case failed as expected"
