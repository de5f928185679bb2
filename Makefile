# Pipefish-Mesh: flow stages, checks and sign-off

SHELL     := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
BUILD     ?= build
JOBS      ?= 6
SIGNOFF   ?= signoff

export FLOW_HOME

.PHONY: all test test-function test-flow bench function early model picture signoff clean

all: xp-place mesh-place

include flow/xp.mk
include flow/mesh.mk
include flow/sim.mk
include flow/bist_sim.mk
include flow/reports.mk
include flow/views.mk
include flow/ir_maps.mk

# CI: the function checks and the flow run side by side
test:
	$(MAKE) -j 2 test-function test-flow

test-function: function

test-flow: xp-place check-floorplan check-floorplan-selftest early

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
# by side: the partition's sign-off beside the top's flow, and the top's
# flat timing, simulations and views beside its sign-off. A step that fails
# stops only the steps that need its results (make -k), and the target
# fails if any step did. Each step's time goes to build/signoff/steps.txt,
# and the memory in use, sampled every 30 s, to build/signoff/memory.txt.
SIGNOFF_XP_JOBS   := 4
SIGNOFF_MESH_JOBS := 8
SIGNOFF_STEPS_JOBS := 8
SIGNOFF_LOG  := $(BUILD)/signoff
SIGNOFF_STEP = mkdir -p $(SIGNOFF_LOG); start=$$(date +%s); status=0; $(1) || status=$$?; \
  echo "$@ $$(( $$(date +%s) - start )) s, exit $$status" >> $(SIGNOFF_LOG)/steps.txt; exit $$status
STEP_MAKE := $(MAKE) --no-print-directory MESH_XP_ODB=build/xp/final.odb

SIGNOFF_STEPS := step-signoff-xp step-signoff-mesh step-reports step-reports-selftest \
                 step-scan-sim step-scan-sim-selftest step-xsim step-xsim-selftest \
                 step-ir-maps step-ir-maps-selftest step-bist-sim step-bist-sim-selftest \
                 step-views step-views-check step-views-check-selftest

.PHONY: signoff $(SIGNOFF_STEPS) step-xp step-mesh-synth step-mesh step-mesh-spef

signoff:
	mkdir -p $(SIGNOFF_LOG)
	rm -f $(SIGNOFF_LOG)/steps.txt $(SIGNOFF_LOG)/memory.txt
	@python3 scripts/memory_log.py $(SIGNOFF_LOG)/memory.txt 30 & sampler=$$!; \
	start=$$(date +%s); status=0; \
	$(MAKE) --no-print-directory -k -j $(SIGNOFF_STEPS_JOBS) $(SIGNOFF_STEPS) || status=$$?; \
	kill $$sampler; \
	echo "signoff $$(( $$(date +%s) - start )) s, exit $$status" >> $(SIGNOFF_LOG)/steps.txt; \
	cat $(SIGNOFF_LOG)/steps.txt; python3 scripts/memory_log.py --summary $(SIGNOFF_LOG)/memory.txt; \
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
	$(call SIGNOFF_STEP,$(SIGNOFF) run signoff/mesh.toml --only parasitics -j 2 --out $(BUILD)/signoff/mesh.spef)

# Whole sign-off of each level
step-signoff-xp: step-xp
	$(call SIGNOFF_STEP,$(SIGNOFF) run signoff/xp.toml -j $(SIGNOFF_XP_JOBS))

# The top's check of levels reads the partition's finished run.
step-signoff-mesh: step-mesh step-signoff-xp
	$(call SIGNOFF_STEP,$(SIGNOFF) run signoff/mesh.toml -j $(SIGNOFF_MESH_JOBS))

# Own scripts
step-reports: step-mesh-spef step-signoff-xp
	$(call SIGNOFF_STEP,$(STEP_MAKE) reports REPORT_MESH_SPEF_DIR=$(BUILD)/signoff/mesh.spef/parasitics)

# The self-test's flat session waits for the reports' two: with all three
# beside the top's sign-off, the views and the simulations, the machine ran
# out of memory (about 40 GB) and the sign-off was killed
# (runs/clean_run.rst).
step-reports-selftest: step-reports
	$(call SIGNOFF_STEP,$(STEP_MAKE) reports-selftest REPORT_MESH_SPEF_DIR=$(BUILD)/signoff/mesh.spef/parasitics)

step-scan-sim: step-mesh
	$(call SIGNOFF_STEP,$(STEP_MAKE) scan-sim)

step-scan-sim-selftest: step-xp
	$(call SIGNOFF_STEP,$(STEP_MAKE) scan-sim-selftest)

step-ir-maps: step-signoff-xp step-signoff-mesh
	$(call SIGNOFF_STEP,$(STEP_MAKE) ir-maps)

step-ir-maps-selftest: step-signoff-xp
	$(call SIGNOFF_STEP,$(STEP_MAKE) ir-maps-selftest)

step-bist-sim: step-mesh
	$(call SIGNOFF_STEP,$(STEP_MAKE) bist-sim)

step-bist-sim-selftest: step-mesh
	$(call SIGNOFF_STEP,$(STEP_MAKE) bist-sim-selftest)

step-views: step-mesh
	$(call SIGNOFF_STEP,$(STEP_MAKE) views)

# The read-back's flat sessions wait for the reports' flat timing and its
# self-test, so that at most two flat sessions run beside the top's sign-off.
step-views-check: step-views step-reports step-reports-selftest
	$(call SIGNOFF_STEP,$(STEP_MAKE) views-check)

step-views-check-selftest: step-views-check
	$(call SIGNOFF_STEP,$(STEP_MAKE) views-check-selftest)

step-xsim:
	$(call SIGNOFF_STEP,$(STEP_MAKE) xsim)

step-xsim-selftest:
	$(call SIGNOFF_STEP,$(STEP_MAKE) xsim-selftest)

clean:
	rm -rf $(BUILD)/xp $(BUILD)/mesh $(BUILD)/signoff $(BUILD)/model
