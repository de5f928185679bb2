# Pipefish-Mesh: flow stages, checks and sign-off

SHELL     := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
BUILD     ?= build
JOBS      ?= 6
SIGNOFF   ?= signoff

export FLOW_HOME

.PHONY: all test test-function test-flow bench function early model picture signoff clean status-skew

all: xp-place mesh-place

include flow/xp.mk
include flow/mesh.mk
include flow/sim.mk
include flow/bist_sim.mk
include flow/reports.mk
include flow/views.mk
include flow/ir_maps.mk
include flow/scan_en.mk

# CI: the function checks and the flow run side by side
test:
	$(MAKE) -j 2 test-function test-flow

test-function: function status-skew xsim

test-flow: xp-place check-floorplan check-floorplan-selftest early flat-spef-test flat-ports-test scan-en-timing

# Flat timing reads the partition's SPEF through scripts/spef_port_caps.py.
# On a small hierarchy (tests/spef_port_caps) the converted SPEF must give a
# boundary net its whole capacitance, and the raw one must not: if the timer
# ever keeps coupling capacitors on port nodes itself, this fails so that
# the conversion can be dropped.
flat-spef-test:
	mkdir -p $(BUILD)/tests/spef_port_caps
	python3 scripts/spef_port_caps.py tests/spef_port_caps/sub.spef $(BUILD)/tests/spef_port_caps/sub.spef
	SUB_SPEF=$(BUILD)/tests/spef_port_caps/sub.spef EXPECT_W=33 \
	  sta -no_splash -exit tests/spef_port_caps/check.tcl > $(BUILD)/tests/spef_port_caps/converted.log 2>&1 \
	  || { cat $(BUILD)/tests/spef_port_caps/converted.log; exit 1; }
	@if SUB_SPEF=tests/spef_port_caps/sub.spef EXPECT_W=33 \
	    sta -no_splash -exit tests/spef_port_caps/check.tcl > $(BUILD)/tests/spef_port_caps/raw.log 2>&1; then \
	  echo "flat-spef-test: the raw SPEF gave the whole capacitance too"; exit 1; fi
	@grep '^FAIL net w carries 26' $(BUILD)/tests/spef_port_caps/raw.log \
	  || { cat $(BUILD)/tests/spef_port_caps/raw.log; echo "flat-spef-test: the raw SPEF failed otherwise than expected"; exit 1; }
	@echo "flat-spef-test: converted 33 fF on the boundary net, raw 26 fF"

# The top's hold repair lists each agent input's worst flat hold path
# (scripts/port_hold.tcl). On a small design (tests/port_hold) two inputs
# reach one register: the per-port search must list both, and one search
# with one path per endpoint must miss the second, as it did in the flow.
flat-ports-test:
	mkdir -p $(BUILD)/tests/port_hold
	QUERY=port sta -no_splash -exit tests/port_hold/check.tcl > $(BUILD)/tests/port_hold/port.log 2>&1 \
	  || { cat $(BUILD)/tests/port_hold/port.log; exit 1; }
	@if QUERY=endpoint sta -no_splash -exit tests/port_hold/check.tcl > $(BUILD)/tests/port_hold/endpoint.log 2>&1; then \
	  echo "flat-ports-test: one path per endpoint listed both inputs"; exit 1; fi
	@grep -q '^FAIL no hold path listed for b' $(BUILD)/tests/port_hold/endpoint.log \
	  || { cat $(BUILD)/tests/port_hold/endpoint.log; echo "flat-ports-test: the per-endpoint search failed otherwise than expected"; exit 1; }
	@echo "flat-ports-test: per-port search lists both inputs of the shared register, per-endpoint search only one"

# BIST_STATUS read over APB while each status synchroniser sees its own skew
# and resolves its own way (tests/status_skew)
status-skew:
	BUILD=$(abspath $(BUILD))/tests/status_skew bash tests/status_skew/run.sh

# Bench at both levels
bench:
	$(SIGNOFF) run signoff/xp.toml --only lock,design,bench -j $(JOBS) --out $(BUILD)/signoff/xp.bench
	$(SIGNOFF) run signoff/mesh.toml --only lock,design,bench -j $(JOBS) --out $(BUILD)/signoff/mesh.bench

# Bench, mutants and coverage at both levels
function:
	$(SIGNOFF) run signoff/xp.toml --only lock,design,bench,mutants,coverage -j $(JOBS) --out $(BUILD)/signoff/xp.function
	$(SIGNOFF) run signoff/mesh.toml --only lock,design,bench,mutants,coverage -j $(JOBS) --out $(BUILD)/signoff/mesh.function

# Constraints and taps: the placed partition, and the top's synthesised netlist
early: xp-place mesh-synth mesh-views sram-lib
	$(SIGNOFF) run signoff/xp.toml --early $(BUILD)/xp/3_place.odb -j $(JOBS) --out $(BUILD)/signoff/xp.early
	$(SIGNOFF) run signoff/mesh.toml --early $(BUILD)/mesh/synth.v -j $(JOBS) --out $(BUILD)/signoff/mesh.early

model:
	$(MAKE) -C model/murphi BUILD=$(abspath $(BUILD))/model

# Layout pictures for the README
# from the final databases of both levels
picture:
	openroad -python -exit scripts/layout_picture.py $(BUILD)/xp/final.odb doc/images/xp_routed.png 320
	openroad -python -exit scripts/layout_picture.py $(BUILD)/mesh/final.odb doc/images/mesh_routed.png 640

# Both levels to GDS, the whole sign-off of each, then the project's own
# scripts, from an empty build/. Steps that don't need each other run side
# by side: the partition's sign-off and scan shift beside the top's flow, and
# the top's flat timing, simulations and views beside its sign-off. A step
# that fails stops only the steps that need its results (make -k), and the
# target fails if any step did. Each step's time goes to
# build/signoff/steps.txt, and the memory in use, sampled every 30 s, to
# build/signoff/memory.txt.
SIGNOFF_XP_JOBS   := 4
SIGNOFF_MESH_JOBS := 10
SIGNOFF_STEPS_JOBS := 10
SIGNOFF_LOG  := $(BUILD)/signoff

# make signoff SIGNOFF_RECORD=--record writes the main figures of both
# levels' sign-off to runs/signoff.csv, after a change that moves them.
SIGNOFF_RECORD ?=
SIGNOFF_STEP = mkdir -p $(SIGNOFF_LOG); start=$$(date +%s); status=0; $(1) || status=$$?; \
  echo "$@ $$(( $$(date +%s) - start )) s, exit $$status" >> $(SIGNOFF_LOG)/steps.txt; exit $$status
STEP_MAKE := $(MAKE) --no-print-directory MESH_XP_ODB=build/xp/final.odb

# Memory beside the top's sign-off
# The kernel killed the top's sign-off for memory in both earlier clean runs,
# beside flat timing sessions (8.2 GB each), the simulations and the views
# (runs/clean_run.rst). Flat sessions and simulations now start through
# scripts/mem_gate.py: one at a time, only with the memory free that they
# need plus room for the sign-off to grow, and with oom_score_adj 1000, so
# that if memory still runs out the kernel takes one of them, which is then
# started again, and never the sign-off.
MEM_GATE  = python3 scripts/mem_gate.py --lock $(SIGNOFF_LOG)/mem_gate.lock --log $(SIGNOFF_LOG)/mem_gate.txt
FLAT_GATE = $(MEM_GATE) --need 16 --hold 240 --
SIM_GATE  = $(MEM_GATE) --need 10 --hold 120 --
SIDE_MAKE = $(STEP_MAKE) REPORT_THREADS=3 VIEWS_CHECK_JOBS=3 'REPORT_GATE=$(FLAT_GATE)' 'VIEWS_GATE=$(FLAT_GATE)'

SIGNOFF_STEPS := step-signoff-xp step-signoff-mesh step-reports step-reports-selftest \
                 step-scan-sim-xp step-scan-sim-mesh step-scan-sim-selftest step-xsim step-xsim-selftest \
                 step-ir-maps step-ir-maps-selftest step-bist-sim step-bist-sim-selftest \
                 step-views step-views-check step-views-check-selftest step-scan-en-timing \
                 step-scan-en-pin-timing

.PHONY: flat-spef-test flat-ports-test
.PHONY: signoff $(SIGNOFF_STEPS) step-xp step-mesh-synth step-mesh step-mesh-spef

signoff:
	mkdir -p $(SIGNOFF_LOG)
	rm -f $(SIGNOFF_LOG)/steps.txt $(SIGNOFF_LOG)/memory.txt $(SIGNOFF_LOG)/mem_gate.txt
	@python3 scripts/memory_log.py $(SIGNOFF_LOG)/memory.txt 30 & sampler=$$!; \
	start=$$(date +%s); status=0; \
	$(MAKE) --no-print-directory -k -j $(SIGNOFF_STEPS_JOBS) $(SIGNOFF_STEPS) || status=$$?; \
	kill $$sampler; \
	echo "signoff $$(( $$(date +%s) - start )) s, exit $$status" >> $(SIGNOFF_LOG)/steps.txt; \
	cat $(SIGNOFF_LOG)/steps.txt; python3 scripts/memory_log.py --summary $(SIGNOFF_LOG)/memory.txt; \
	echo "sessions through the memory gate:"; cat $(SIGNOFF_LOG)/mem_gate.txt 2>/dev/null; \
	exit $$status

# Layout of both levels
step-xp:
	$(call SIGNOFF_STEP,$(STEP_MAKE) xp sram-lib)

step-mesh-synth:
	$(call SIGNOFF_STEP,$(STEP_MAKE) mesh-synth)

step-mesh: step-xp step-mesh-synth
	$(call SIGNOFF_STEP,$(STEP_MAKE) mesh-final)

# The top's SPEF, by signoff, for flat timing ahead of the whole run
step-mesh-spef: step-mesh
	$(call SIGNOFF_STEP,$(SIGNOFF) run signoff/mesh.toml --only parasitics -j 3 --out $(BUILD)/signoff/mesh.spef)

# Whole sign-off of each level
step-signoff-xp: step-xp
	$(call SIGNOFF_STEP,$(SIGNOFF) run signoff/xp.toml -j $(SIGNOFF_XP_JOBS) $(SIGNOFF_RECORD))

# The top's check of levels reads the partition's finished run.
step-signoff-mesh: step-mesh step-signoff-xp
	$(call SIGNOFF_STEP,$(SIGNOFF) run signoff/mesh.toml -j $(SIGNOFF_MESH_JOBS) $(SIGNOFF_RECORD))

# Own scripts
step-reports: step-mesh-spef step-signoff-xp
	$(call SIGNOFF_STEP,$(SIDE_MAKE) reports REPORT_MESH_SPEF_DIR=$(BUILD)/signoff/mesh.spef/parasitics)

step-reports-selftest: step-reports
	$(call SIGNOFF_STEP,$(SIDE_MAKE) reports-selftest REPORT_MESH_SPEF_DIR=$(BUILD)/signoff/mesh.spef/parasitics)

step-scan-sim-xp: step-xp step-scan-sim-selftest
	$(call SIGNOFF_STEP,$(STEP_MAKE) scan-sim-xp)

step-scan-sim-mesh: step-mesh
	$(call SIGNOFF_STEP,$(MEM_GATE) --need 6 --hold 60 -- $(STEP_MAKE) scan-sim-mesh)

step-scan-sim-selftest: step-xp
	$(call SIGNOFF_STEP,$(STEP_MAKE) scan-sim-selftest)

step-ir-maps: step-signoff-xp step-signoff-mesh
	$(call SIGNOFF_STEP,$(STEP_MAKE) ir-maps)

step-ir-maps-selftest: step-signoff-xp
	$(call SIGNOFF_STEP,$(STEP_MAKE) ir-maps-selftest)

step-bist-sim: step-mesh
	$(call SIGNOFF_STEP,$(SIM_GATE) $(STEP_MAKE) bist-sim)

step-bist-sim-selftest: step-mesh
	$(call SIGNOFF_STEP,$(SIM_GATE) $(STEP_MAKE) bist-sim-selftest)

step-views: step-mesh
	$(call SIGNOFF_STEP,$(STEP_MAKE) views)

step-views-check: step-views
	$(call SIGNOFF_STEP,$(SIDE_MAKE) views-check)

# The top's scan_en from the clk pin's edge (signoff/pending)
step-scan-en-pin-timing: step-mesh-spef
	$(call SIGNOFF_STEP,$(MEM_GATE) --need 8 --hold 120 -- $(STEP_MAKE) scan-en-pin-timing)

step-views-check-selftest: step-views-check
	$(call SIGNOFF_STEP,$(STEP_MAKE) views-check-selftest)

step-scan-en-timing: step-xp
	$(call SIGNOFF_STEP,$(STEP_MAKE) scan-en-timing)

step-xsim:
	$(call SIGNOFF_STEP,$(STEP_MAKE) xsim)

step-xsim-selftest:
	$(call SIGNOFF_STEP,$(STEP_MAKE) xsim-selftest)

clean:
	rm -rf $(BUILD)/xp $(BUILD)/mesh $(BUILD)/signoff $(BUILD)/model
