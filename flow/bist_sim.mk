# Memory BIST on the final netlists of the top and the partition

BIST_MESH_NETLIST ?= build/mesh/final.v
BIST_XP_NETLIST   ?= build/xp/final.v
BIST_THREADS      ?= 4

# Planted fault: one stuck cell in one macro, named by node and port
BIST_FAULT_NODE   ?= 5
BIST_FAULT_MACRO  ?= v
BIST_FAULT_ROW    ?= 37
BIST_FAULT_BIT    ?= 130
BIST_FAULT_VALUE  ?= 1

.PHONY: bist-sim bist-sim-selftest

BIST_SIM = nice -n 10 python3 scripts/sim/bist_sim.py --xp-netlist $(BIST_XP_NETLIST) --cells $(SIM_CELLS) \
  --threads $(BIST_THREADS)

# Both starts clean, then both with the planted fault, which must set that
# macro's fail bit alone.
bist-sim: $(SIM_CELLS)
	$(BIST_SIM) --mesh-netlist $(BIST_MESH_NETLIST) --out $(BUILD)/bistsim \
	  --fault-node $(BIST_FAULT_NODE) --fault-macro $(BIST_FAULT_MACRO) --fault-row $(BIST_FAULT_ROW) \
	  --fault-bit $(BIST_FAULT_BIT) --fault-value $(BIST_FAULT_VALUE)

# Node 5's fail pins crossed in a copy of the top's netlist. The case is
# written for the default fault in u_xp5's macro v, so the fault is fixed here.
BIST_SELFTEST_CASE := tests/cases/bist_fail_bits_swapped.sed
bist-sim-selftest: $(SIM_CELLS)
	@work=$(BUILD)/bistsim/selftest; mkdir -p $$work; \
	sed -f $(BIST_SELFTEST_CASE) $(BIST_MESH_NETLIST) > $$work/mesh_swapped.v; \
	if cmp -s $(BIST_MESH_NETLIST) $$work/mesh_swapped.v; then echo "bist-sim-selftest: the case changed nothing"; exit 1; fi; \
	expect=$$(sed -n 's/^# expect: //p' $(BIST_SELFTEST_CASE)); \
	if $(BIST_SIM) --mesh-netlist $$work/mesh_swapped.v --out $$work --fault-node 5 --fault-macro v \
	    > $$work/run.txt 2>&1; then \
	  cat $$work/run.txt; echo "bist-sim-selftest: crossed fail pins passed"; exit 1; fi; \
	grep -A5 '^start ' $$work/run.txt; \
	grep -qF "$$expect" $$work/run.txt || { tail -5 $$work/run.txt; echo "bist-sim-selftest: no '$$expect'"; exit 1; }; \
	echo "bist-sim-selftest: $$expect"
