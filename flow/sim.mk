# Scan shift simulation of the netlists and four-state simulation of the RTL

SIM_BUILD := $(or $(BUILD),build)/sim
SIM_LIB   := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SIM_CELLS := $(SIM_BUILD)/asap7_cells.v

# The clock tree stage reorders each chain and records it again, so the
# final netlists go with the second record. Only the chain lengths and each
# chain's members are read from it.
SCAN_XP_NETLIST   ?= build/xp/final.v
SCAN_MESH_NETLIST ?= build/mesh/final.v
SCAN_XP_CHAINS    ?= build/xp/scan_chains_cts.txt
SCAN_SELFTEST_CHAIN ?= 3

# Icarus stands in for rtl/ with this folder, for example a copy under review.
XSIM_RTL ?= rtl

.PHONY: scan-sim scan-sim-xp scan-sim-mesh scan-sim-selftest scan-netlists xsim xsim-selftest

# Cell models
# Every threshold voltage at the typical corner; functions are the same at
# every corner. The clock gate has no function in Liberty and is modelled in
# scripts/sim/icg_model.v.
SIM_LIBERTY := $(foreach vt,RVT LVT SLVT, \
  $(SIM_LIB)/asap7sc7p5t_AO_$(vt)_TT_nldm_211120.lib.gz \
  $(SIM_LIB)/asap7sc7p5t_INVBUF_$(vt)_TT_nldm_220122.lib.gz \
  $(SIM_LIB)/asap7sc7p5t_OA_$(vt)_TT_nldm_211120.lib.gz \
  $(SIM_LIB)/asap7sc7p5t_SIMPLE_$(vt)_TT_nldm_211120.lib.gz \
  $(SIM_LIB)/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib)

$(SIM_CELLS): scripts/sim/liberty_models.py
	mkdir -p $(@D)
	python3 scripts/sim/liberty_models.py --out $@ $(SIM_LIBERTY)

# Scan shift at both levels
SCAN_SIM = python3 scripts/sim/scan_sim.py --cells $(SIM_CELLS) --chains $(SCAN_XP_CHAINS)

scan-sim: scan-sim-xp scan-sim-mesh

scan-sim-xp: $(SIM_CELLS)
	$(SCAN_SIM) --level xp --netlist $(SCAN_XP_NETLIST) --out $(SIM_BUILD)/scan-xp

scan-sim-mesh: $(SIM_CELLS)
	$(SCAN_SIM) --level mesh --netlist $(SCAN_MESH_NETLIST) --xp-netlist $(SCAN_XP_NETLIST) \
	  --out $(SIM_BUILD)/scan-mesh

# One SI link of the partition broken in a copy: exactly that chain must fail.
scan-sim-selftest: $(SIM_CELLS)
	mkdir -p $(SIM_BUILD)/scan-selftest
	python3 tests/cases/scan_link_swapped.py $(SCAN_XP_NETLIST) $(SCAN_XP_CHAINS) $(SCAN_SELFTEST_CHAIN) \
	  $(SIM_BUILD)/scan-selftest/xp_broken.v
	@log=$(SIM_BUILD)/scan-selftest/scan.txt; \
	if $(SCAN_SIM) --level xp --netlist $(SIM_BUILD)/scan-selftest/xp_broken.v \
	    --out $(SIM_BUILD)/scan-selftest > $$log 2>&1; then \
	  cat $$log; echo "scan-sim-selftest: a broken chain passed"; exit 1; fi; \
	grep '^chain .*\(PASS\|FAIL\)' $$log; \
	failed=$$(grep -c '^chain .*FAIL' $$log); \
	grep -q '^chain $(SCAN_SELFTEST_CHAIN) .*FAIL' $$log && test "$$failed" = 1 \
	  || { echo "scan-sim-selftest: expected chain $(SCAN_SELFTEST_CHAIN) alone to fail"; exit 1; }
	@echo "scan-sim-selftest: chain $(SCAN_SELFTEST_CHAIN) failed alone, as expected"

# Netlists of the placed databases, for use before the final ones exist:
# make scan-sim SCAN_XP_NETLIST=build/sim/netlists/xp_place.v \
#   SCAN_MESH_NETLIST=build/sim/netlists/mesh_place.v SCAN_XP_CHAINS=build/xp/scan_chains.txt
scan-netlists:
	mkdir -p $(SIM_BUILD)/netlists
	NETLIST_DB=build/xp/3_place.odb NETLIST_OUT=$(SIM_BUILD)/netlists/xp_place.v \
	  openroad -no_init -no_splash -threads 1 -exit scripts/sim/write_netlist.tcl
	NETLIST_DB=build/mesh/place.odb NETLIST_OUT=$(SIM_BUILD)/netlists/mesh_place.v \
	  openroad -no_init -no_splash -threads 1 -exit scripts/sim/write_netlist.tcl

# Four-state RTL simulation of the top
xsim:
	python3 scripts/sim/xsim.py --rtl $(XSIM_RTL) --out $(SIM_BUILD)/xsim

# Each case removes one reset in a copy of the RTL, and the run must then
# fail with the line the case names.
XSIM_CASES := $(wildcard tests/cases/xsim_*.sed)
xsim-selftest:
	@test -n "$(XSIM_CASES)" || { echo "no xsim cases"; exit 1; }
	@for case in $(XSIM_CASES); do \
	  name=$$(basename $$case .sed); \
	  work=$(SIM_BUILD)/xsim-selftest/$$name; \
	  file=$$(sed -n 's/^# file: rtl\///p' $$case); \
	  expect=$$(sed -n 's/^# expect: //p' $$case); \
	  rm -rf $$work && mkdir -p $$work && cp -r $(XSIM_RTL) $$work/rtl; \
	  sed -i -f $$case $$work/rtl/$$file; \
	  if cmp -s $(XSIM_RTL)/$$file $$work/rtl/$$file; then echo "$$name: the case changed nothing"; exit 1; fi; \
	  if python3 scripts/sim/xsim.py --rtl $$work/rtl --out $$work > $$work/run.txt 2>&1; then \
	    echo "$$name: xsim passed a broken RTL"; exit 1; fi; \
	  grep -qx "$$expect" $$work/run.txt || { tail -5 $$work/run.txt; echo "$$name: no '$$expect'"; exit 1; }; \
	  grep '^X ' $$work/run.txt | head -3; \
	  echo "$$name: $$expect"; \
	done
	@echo "xsim-selftest: every case failed as expected"
