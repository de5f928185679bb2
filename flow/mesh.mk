# mesh: synthesis, floorplan, placement, clock tree, routing and stream-out of the top level

MESH_BUILD := build/mesh
MESH_FLOW := flow/mesh
MESH_VIEWS := $(MESH_BUILD)/views
# Results repeat exactly only at one thread count, so the count is pinned:
# the top's layouts from the fourth on are built at 10 threads.
MESH_THREADS := 10

FLOW_HOME ?= /opt/orfs/flow
MESH_TIME = /usr/bin/time -f '$@: %e s, peak %M KB' -a -o $(MESH_BUILD)/run_times.txt
MESH_OPENROAD = env MESH_THREADS=$(MESH_THREADS) MESH_VIEWS=$(MESH_XP_VIEWS_DIR) \
                openroad -no_init -no_splash -threads $(MESH_THREADS) -exit
# The hold ECO and its incremental routes run after the top's detailed
# route, with only light work beside them, at 10 threads: a pass of the
# incremental route took 15.5 min there against 35 min at 4 threads, the
# count of the earlier layouts (clean 3, runs/clean_run.rst).
MESH_ECO_THREADS := 10
# Detailed routing runs at 14 threads, beside the partition's sign-off.
MESH_ROUTE_THREADS := 14
MESH_ROUTE_OPENROAD = env MESH_THREADS=$(MESH_ROUTE_THREADS) MESH_VIEWS=$(MESH_XP_VIEWS_DIR) \
                      openroad -no_init -no_splash -threads $(MESH_ROUTE_THREADS) -exit
MESH_ECO_OPENROAD = env MESH_THREADS=$(MESH_ECO_THREADS) MESH_VIEWS=$(MESH_XP_VIEWS_DIR) \
                    openroad -no_init -no_splash -threads $(MESH_ECO_THREADS) -exit

# The platform sets DONT_USE_CELLS itself, so the list goes on ORFS's command
# line. DFFHQx4 is barred because it has no scan twin.
MESH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
MESH_ORFS := $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/$(MESH_FLOW)/config.mk \
             NUM_CORES=$(MESH_THREADS) 'DONT_USE_CELLS=$(MESH_DONT_USE)'
MESH_ORFS_RESULTS := $(MESH_BUILD)/orfs/results/asap7/mesh/base

MESH_RTL := $(sort $(wildcard rtl/mesh/*.sv)) rtl/common/pf_clock_gate.sv rtl/common/pf_sync.sv
MESH_SDC := $(MESH_FLOW)/flow.sdc $(MESH_FLOW)/common.sdc

# Partition views, written from the partition's placed database
MESH_XP_ODB ?= build/xp/3_place.odb
MESH_XP_SDC ?= flow/xp/views.sdc
MESH_XP_VIEW_FILES := xp.lef xp_slow.lib xp_typical.lib xp_fast.lib

# A routed partition may come with views of its own, which are then read
# where they are.
MESH_XP_OWN_VIEWS := build/xp/views
MESH_XP_VIEWS_DIR ?= $(if $(filter 4,$(words $(wildcard $(addprefix $(MESH_XP_OWN_VIEWS)/,$(MESH_XP_VIEW_FILES))))),$(MESH_XP_OWN_VIEWS),$(MESH_VIEWS))
MESH_XP_VIEWS := $(addprefix $(MESH_XP_VIEWS_DIR)/,$(MESH_XP_VIEW_FILES))

# The partition's mean register clock arrival at each corner, measured
# beside the top's own views, which the clock tree balances to
MESH_XP_ARRIVALS := $(MESH_VIEWS)/xp_slow.arrival $(MESH_VIEWS)/xp_fast.arrival

.PHONY: mesh-synth mesh-views mesh-floorplan mesh-place mesh-cts mesh-grt mesh-route mesh-final \
        mesh-early mesh-bumps mesh-bumps-update sram-lib
mesh-synth: $(MESH_BUILD)/synth.v
mesh-views: $(MESH_XP_VIEWS)
mesh-floorplan: $(MESH_BUILD)/floorplan.odb
mesh-place: $(MESH_BUILD)/place.odb
mesh-cts: $(MESH_BUILD)/cts.odb
mesh-grt: $(MESH_BUILD)/grt.odb
mesh-route: $(MESH_BUILD)/route.odb
mesh-final: $(MESH_BUILD)/final.gds

# xp as a port-only module. The kit's SRAM and clock gate are read as
# black boxes only so that the partition's RTL elaborates.
MESH_KIT_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_64x256.lib \
                 $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
MESH_STUB_SCRIPT = $(foreach lib,$(MESH_KIT_LIBS),read_liberty -lib $(lib);) read_slang --top xp $(1); blackbox xp; select =xp; write_verilog -blackboxes -selected $(2)

$(MESH_BUILD)/xp_blackbox.v: $(wildcard rtl/xp/*.sv) $(wildcard rtl/common/*.sv)
	mkdir -p $(@D)
	yosys -q -p '$(call MESH_STUB_SCRIPT,$^,$@)'

$(MESH_BUILD)/synth.v: $(MESH_RTL) $(MESH_BUILD)/xp_blackbox.v $(MESH_FLOW)/config.mk $(MESH_SDC)
	$(MESH_ORFS) clean_synth
	$(MESH_ORFS) $(CURDIR)/$(MESH_ORFS_RESULTS)/1_2_yosys.v
	cp $(MESH_ORFS_RESULTS)/1_2_yosys.v $@
	cp $(MESH_BUILD)/orfs/reports/asap7/mesh/base/synth_stat.txt $(MESH_BUILD)/synth_stat.txt

# One corner per session, because a session with several corners writes the
# slow clock-to-output into every view.
$(MESH_VIEWS)/xp.lef $(MESH_VIEWS)/xp_slow.lib $(MESH_VIEWS)/xp_slow.arrival &: $(MESH_XP_ODB) $(MESH_XP_SDC) $(MESH_FLOW)/views.tcl
	mkdir -p $(@D) $(MESH_BUILD)/logs
	XP_ODB=$(MESH_XP_ODB) XP_SDC=$(MESH_XP_SDC) VIEW_CORNER=slow VIEW_LEF=1 \
	  $(MESH_OPENROAD) $(MESH_FLOW)/views.tcl > $(MESH_BUILD)/logs/views_slow.log 2>&1 || \
	  (tail -20 $(MESH_BUILD)/logs/views_slow.log; exit 1)

$(MESH_VIEWS)/xp_typical.lib $(MESH_VIEWS)/xp_fast.lib: $(MESH_VIEWS)/xp_%.lib: $(MESH_XP_ODB) $(MESH_XP_SDC) $(MESH_FLOW)/views.tcl
	mkdir -p $(@D) $(MESH_BUILD)/logs
	XP_ODB=$(MESH_XP_ODB) XP_SDC=$(MESH_XP_SDC) VIEW_CORNER=$* VIEW_LEF=0 \
	  $(MESH_OPENROAD) $(MESH_FLOW)/views.tcl > $(MESH_BUILD)/logs/views_$*.log 2>&1 || \
	  (tail -20 $(MESH_BUILD)/logs/views_$*.log; exit 1)

$(MESH_BUILD)/floorplan.odb: $(MESH_BUILD)/synth.v $(MESH_XP_VIEWS) $(MESH_SDC) flow/common/scan.tcl \
                             $(MESH_FLOW)/setup.tcl $(MESH_FLOW)/floorplan.tcl $(MESH_FLOW)/pdn.tcl flow/common/tracks.tcl
	mkdir -p $(MESH_BUILD)/logs
	$(MESH_OPENROAD) $(MESH_FLOW)/floorplan.tcl > $(MESH_BUILD)/logs/floorplan.log 2>&1 || \
	  (tail -20 $(MESH_BUILD)/logs/floorplan.log; exit 1)

$(MESH_BUILD)/place.odb: $(MESH_BUILD)/floorplan.odb $(MESH_SDC) \
                         $(MESH_FLOW)/setup.tcl $(MESH_FLOW)/place.tcl $(MESH_FLOW)/scan_stitch.tcl \
                         $(MESH_FLOW)/scan_en_split.tcl
	$(MESH_OPENROAD) $(MESH_FLOW)/place.tcl > $(MESH_BUILD)/logs/place.log 2>&1 || \
	  (tail -20 $(MESH_BUILD)/logs/place.log; exit 1)

# Constraints and taps of every mode on the placed top
mesh-early: $(MESH_BUILD)/place.odb
	signoff run signoff/mesh.toml --early $(MESH_BUILD)/place.odb

$(MESH_VIEWS)/xp_fast.arrival: $(MESH_VIEWS)/xp_fast.lib

# Clock trees, global route with repair and fill, detailed route
$(MESH_BUILD)/cts_tree.odb: $(MESH_BUILD)/place.odb $(MESH_XP_VIEWS) $(MESH_XP_ARRIVALS) $(MESH_SDC) $(MESH_FLOW)/setup.tcl \
                            $(MESH_FLOW)/clock.tcl $(MESH_FLOW)/cts.tcl
	$(MESH_TIME) $(MESH_OPENROAD) $(MESH_FLOW)/cts.tcl > $(MESH_BUILD)/logs/cts.log 2>&1 || \
	  (tail -20 $(MESH_BUILD)/logs/cts.log; exit 1)

$(MESH_BUILD)/cts.odb: $(MESH_BUILD)/cts_tree.odb $(MESH_FLOW)/cts_repair.tcl $(MESH_FLOW)/scan_repeaters.tcl
	$(MESH_TIME) $(MESH_OPENROAD) $(MESH_FLOW)/cts_repair.tcl > $(MESH_BUILD)/logs/cts_repair.log 2>&1 || \
	  (tail -20 $(MESH_BUILD)/logs/cts_repair.log; exit 1)

$(MESH_BUILD)/grt.odb: $(MESH_BUILD)/cts.odb $(MESH_FLOW)/grt.tcl
	$(MESH_TIME) $(MESH_OPENROAD) $(MESH_FLOW)/grt.tcl > $(MESH_BUILD)/logs/grt.log 2>&1 || \
	  (tail -20 $(MESH_BUILD)/logs/grt.log; exit 1)

# Delay buffers on the agent inputs whose flat hold at FF, read on the
# global-route estimates, is short (flow/mesh/hold_eco.tcl, HOLD_STAGE=grt):
# the top's netlist and estimated parasitics, flat hold of each agent input
# in func, shift and bist at FF (one session each, beside one another),
# then the buffers in the fill nearest their drivers.
MESH_XP_NETLIST ?= build/xp/final.v
MESH_HOLD_FLAT = FLAT_CORNER=fast FLAT_MODE=$(2) FLAT_CLOCKS=propagated \
  FLAT_MESH_NETLIST=$(MESH_BUILD)/$(1).v FLAT_XP_NETLIST=$(MESH_XP_NETLIST) \
  FLAT_MESH_SPEF=$(MESH_BUILD)/$(3) FLAT_XP_SPEF=$(MESH_XP_VIEWS_DIR)/xp_fast.spef \
  FLAT_REQUIRE_SPEF=1 FLAT_REPORT=$(MESH_BUILD)/reports/$(1)_flat_$(2).txt \
  FLAT_PORTS=$(MESH_BUILD)/reports/$(1)_flat_$(2)_ports.txt \
  sta -no_splash -exit scripts/flat_ports.tcl > $(MESH_BUILD)/logs/$(1)_flat_$(2).log 2>&1
define MESH_HOLD_LISTS
rm -f $(MESH_BUILD)/reports/$(1)_flat_*
($(call MESH_HOLD_FLAT,$(1),func,$(2))) & ($(call MESH_HOLD_FLAT,$(1),shift,$(2))) & \
  ($(call MESH_HOLD_FLAT,$(1),bist,$(2))) & wait
@for mode in func shift bist; do \
  tail -1 $(MESH_BUILD)/reports/$(1)_flat_$$mode.txt | grep -qx PASS || \
    { echo "flat hold list of $$mode failed:"; tail -5 $(MESH_BUILD)/logs/$(1)_flat_$$mode.log; exit 1; }; \
done
endef
MESH_HOLD_INPUTS := $(MESH_FLOW)/setup.tcl $(MESH_FLOW)/hold_eco_prep.tcl $(MESH_FLOW)/hold_eco.tcl \
                    scripts/flat_ports.tcl scripts/port_hold.tcl scripts/flat_design.tcl scripts/spef_port_caps.py \
                    $(MESH_SDC) $(MESH_FLOW)/func.sdc $(MESH_FLOW)/shift.sdc $(MESH_FLOW)/bist.sdc \
                    $(MESH_XP_VIEWS) $(MESH_XP_NETLIST)

$(MESH_BUILD)/grt_hold.odb: $(MESH_BUILD)/grt.odb $(MESH_HOLD_INPUTS)
	mkdir -p $(MESH_BUILD)/reports
	HOLD_STAGE=grt $(MESH_TIME) $(MESH_OPENROAD) $(MESH_FLOW)/hold_eco_prep.tcl > $(MESH_BUILD)/logs/grt_hold_prep.log 2>&1 || \
	  (tail -20 $(MESH_BUILD)/logs/grt_hold_prep.log; exit 1)
	$(call MESH_HOLD_LISTS,grt_hold,grt_hold_fast.spef)
	HOLD_STAGE=grt $(MESH_TIME) $(MESH_OPENROAD) $(MESH_FLOW)/hold_eco.tcl > $(MESH_BUILD)/logs/grt_hold.log 2>&1 || \
	  (tail -20 $(MESH_BUILD)/logs/grt_hold.log; exit 1)
	grep '^Hold repair' $(MESH_BUILD)/logs/grt_hold.log

$(MESH_BUILD)/route.odb: $(MESH_BUILD)/grt_hold.odb $(MESH_FLOW)/route.tcl
	$(MESH_TIME) $(MESH_ROUTE_OPENROAD) $(MESH_FLOW)/route.tcl > $(MESH_BUILD)/logs/route.log 2>&1 || \
	  (tail -20 $(MESH_BUILD)/logs/route.log; exit 1)

# Rail via stacks that the router's last markers name come out of the grid
$(MESH_BUILD)/route_trim.odb: $(MESH_BUILD)/route.odb $(MESH_FLOW)/grid_trim.tcl
	$(MESH_TIME) $(MESH_OPENROAD) $(MESH_FLOW)/grid_trim.tcl > $(MESH_BUILD)/logs/grid_trim.log 2>&1 || \
	  (tail -20 $(MESH_BUILD)/logs/grid_trim.log; exit 1)

# Threshold swaps on the clock trunk, read off the routed parasitics
$(MESH_BUILD)/route_eco.odb: $(MESH_BUILD)/route_trim.odb $(MESH_FLOW)/eco.tcl
	$(MESH_TIME) $(MESH_OPENROAD) $(MESH_FLOW)/eco.tcl > $(MESH_BUILD)/logs/eco.log 2>&1 || \
	  (tail -20 $(MESH_BUILD)/logs/eco.log; exit 1)

# The same repair on the routed top's extraction, for what the first pass
# left: buffers, an incremental route of the split and new nets, and the
# grid trim on its markers. With no input under its target, the routed
# database goes on unchanged.
# Incremental detailed route of the nets without wires (flow/mesh/route_incremental.tcl):
# input, output, router report, log name, more settings, and optionally a
# database to go on with if no round ends. A stop on pins without an access
# point (DRT-1231) adds the nets of every such pin that the router printed
# and runs it again, at most four times in all, and a stop on no new pin
# ends the rounds. Without the sixth argument a run with no database fails the
# stage; with it, that database is copied as the output, the stage says so
# in reports/LOGNAME_failed.txt, and the markers that the repair was to
# clear stay for the sign-off's routing and LVS checks to judge.
define MESH_ROUTE_INCREMENTAL
rm -f $(MESH_BUILD)/$(2) $(MESH_BUILD)/reports/$(4)_pins.txt $(MESH_BUILD)/reports/$(4)_failed.txt
touch $(MESH_BUILD)/reports/$(4)_pins.txt
@for round in 1 2 3 4; do \
  log=$(MESH_BUILD)/logs/$(4)_$$round.log; \
  REPAIR_INPUT=$(1) REPAIR_OUTPUT=$(2) REPAIR_REPORT=$(3) $(5) \
    REPAIR_PINS_FILE=$(MESH_BUILD)/reports/$(4)_pins.txt \
    $(MESH_TIME) $(MESH_ECO_OPENROAD) $(MESH_FLOW)/route_incremental.tcl > $$log 2>&1 && break; \
  sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*$$/\1/p' $$log | sort -u > $$log.pins; \
  if [ ! -s $$log.pins ]; then tail -20 $$log; if [ -n "$(6)" ]; then break; fi; exit 1; fi; \
  echo "$(4): round $$round stopped on DRT-1231 at $$(wc -l < $$log.pins) pins:"; cat $$log.pins; \
  grep -vxF -f $(MESH_BUILD)/reports/$(4)_pins.txt $$log.pins > $$log.new || true; \
  if [ ! -s $$log.new ]; then echo "$(4): the same pins again, no further round"; break; fi; \
  cat $$log.new >> $(MESH_BUILD)/reports/$(4)_pins.txt; \
done; \
test -f $(MESH_BUILD)/$(2) || { \
  if [ -z "$(6)" ]; then echo "$(4): no database after four rounds"; exit 1; fi; \
  echo "$(4): the repair route gave no database; $(6) goes on with the markers that the repair was to clear" \
    | tee $(MESH_BUILD)/reports/$(4)_failed.txt; \
  cp $(MESH_BUILD)/$(6) $(MESH_BUILD)/$(2); }
endef
$(MESH_BUILD)/route_hold.odb: $(MESH_BUILD)/route_eco.odb $(MESH_HOLD_INPUTS)
	mkdir -p $(MESH_BUILD)/reports
	HOLD_STAGE=route $(MESH_TIME) $(MESH_OPENROAD) $(MESH_FLOW)/hold_eco_prep.tcl > $(MESH_BUILD)/logs/hold_eco_prep.log 2>&1 || \
	  (tail -20 $(MESH_BUILD)/logs/hold_eco_prep.log; exit 1)
	$(call MESH_HOLD_LISTS,hold_eco,hold_eco.spef)
	HOLD_STAGE=route $(MESH_TIME) $(MESH_ECO_OPENROAD) $(MESH_FLOW)/hold_eco.tcl > $(MESH_BUILD)/logs/hold_eco.log 2>&1 || \
	  (tail -20 $(MESH_BUILD)/logs/hold_eco.log; exit 1)
	grep '^Hold repair' $(MESH_BUILD)/logs/hold_eco.log
	@if [ "$$(cat $(MESH_BUILD)/reports/hold_eco_count.txt)" = 0 ]; then \
	  cp $(MESH_BUILD)/hold_eco_placed.odb $@; : > $(MESH_BUILD)/reports/hold_eco_drc.rpt; \
	  echo grid_trim.log > $(MESH_BUILD)/reports/route_repair_trim_log.txt; \
	  echo "route_hold.odb: no input to buffer, the routed database goes on with any threshold swaps"; \
	else \
	  $(MAKE) --no-print-directory mesh-hold-route; \
	  echo grid_trim_hold.log > $(MESH_BUILD)/reports/route_repair_trim_log.txt; \
	fi

.PHONY: mesh-hold-route
mesh-hold-route:
	$(call MESH_ROUTE_INCREMENTAL,hold_eco_placed.odb,route_hold.odb,hold_eco_drc.rpt,route_hold,)

$(MESH_BUILD)/route_hold_trim.odb: $(MESH_BUILD)/route_hold.odb $(MESH_FLOW)/grid_trim.tcl
	TRIM_INPUT=route_hold.odb TRIM_REPORT=hold_eco_drc.rpt TRIM_OUTPUT=route_hold_trim.odb \
	  $(MESH_TIME) $(MESH_OPENROAD) $(MESH_FLOW)/grid_trim.tcl > $(MESH_BUILD)/logs/grid_trim_hold.log 2>&1 || \
	  (tail -20 $(MESH_BUILD)/logs/grid_trim_hold.log; exit 1)

# Slew repair of the routed top (flow/mesh/slew_eco.tcl): its own extraction
# (flow/mesh/slew_eco_prep.tcl), a buffer for each group of loads of a net
# over the target, an incremental route of the nets without wires and the
# grid trim on its markers. With no net over the target, the trimmed hold
# database goes on unchanged.
MESH_SLEW_INPUTS := $(MESH_FLOW)/setup.tcl $(MESH_FLOW)/slew_eco_prep.tcl $(MESH_FLOW)/slew_eco.tcl \
                    $(MESH_SDC) $(MESH_XP_VIEWS)
$(MESH_BUILD)/slew_eco_placed.odb: $(MESH_BUILD)/route_hold_trim.odb $(MESH_SLEW_INPUTS)
	mkdir -p $(MESH_BUILD)/reports
	$(MESH_TIME) $(MESH_OPENROAD) $(MESH_FLOW)/slew_eco_prep.tcl > $(MESH_BUILD)/logs/slew_eco_prep.log 2>&1 || \
	  (tail -20 $(MESH_BUILD)/logs/slew_eco_prep.log; exit 1)
	$(MESH_TIME) $(MESH_OPENROAD) $(MESH_FLOW)/slew_eco.tcl > $(MESH_BUILD)/logs/slew_eco.log 2>&1 || \
	  (tail -20 $(MESH_BUILD)/logs/slew_eco.log; exit 1)
	grep '^Slew repair' $(MESH_BUILD)/logs/slew_eco.log

$(MESH_BUILD)/route_slew.odb: $(MESH_BUILD)/slew_eco_placed.odb $(MESH_FLOW)/route_incremental.tcl
	@if [ "$$(cat $(MESH_BUILD)/reports/slew_eco_count.txt)" = 0 ]; then \
	  cp $(MESH_BUILD)/slew_eco_placed.odb $@; : > $(MESH_BUILD)/reports/slew_eco_drc.rpt; \
	  echo "route_slew.odb: no net over the slew target, the routed database goes on"; \
	else \
	  $(MAKE) --no-print-directory mesh-slew-route; \
	fi

.PHONY: mesh-slew-route
mesh-slew-route:
	$(call MESH_ROUTE_INCREMENTAL,slew_eco_placed.odb,route_slew.odb,slew_eco_drc.rpt,route_slew,)

$(MESH_BUILD)/route_slew_trim.odb: $(MESH_BUILD)/route_slew.odb $(MESH_FLOW)/grid_trim.tcl
	TRIM_INPUT=route_slew.odb TRIM_REPORT=slew_eco_drc.rpt TRIM_OUTPUT=route_slew_trim.odb \
	  $(MESH_TIME) $(MESH_OPENROAD) $(MESH_FLOW)/grid_trim.tcl > $(MESH_BUILD)/logs/grid_trim_slew.log 2>&1 || \
	  (tail -20 $(MESH_BUILD)/logs/grid_trim_slew.log; exit 1)

# The signal nets that the last grid trim's markers name are routed again
# with every other wire in place. Without a routed hold repair that trim is
# the first one, since the second then finds no new marker.
$(MESH_BUILD)/route_hold_repair.odb: $(MESH_BUILD)/route_hold_trim.odb $(MESH_FLOW)/route_incremental.tcl
	$(call MESH_ROUTE_INCREMENTAL,route_hold_trim.odb,route_hold_repair.odb,route_repair_drc.rpt,route_repair,REPAIR_TRIM_LOG=$(MESH_BUILD)/logs/$$(cat $(MESH_BUILD)/reports/route_repair_trim_log.txt),route_hold_trim.odb)

# Hand-off database, DEF and netlist. The use of the M7 tracks is measured
# by scripts/m7_share.tcl (make m7-share).
# The final database is the trimmed one after the slew repair
# (route_slew_trim.odb), which follows the routed hold check
# (route_hold_trim.odb); MESH_HOLD_ECO=0 builds it from the trunk ECO's
# database, which misses flat hold at FF on agent inputs.
# The repair route of the trim's leftover markers (route_hold_repair.odb)
# runs only with MESH_ROUTE_REPAIR=1. On the fifth layout it never ended
# well: its first two rounds stopped on DRT-1231 at scan-enable pins under
# the east edge's rail via stacks after 22 and 27 minutes, and the third,
# with both nets taken out, ended its first pass with 402 markers for the 3
# it was to clear, and its next pass still had 385 after 20 minutes
# (runs/mesh_route.rst). The trim's leftover markers then go to the
# sign-off's routing and LVS checks as they are.
# The slew repair (route_slew_trim.odb) follows the routed hold check and
# runs unless MESH_SLEW_ECO=0; it reads route_hold_trim.odb, so it comes
# only with MESH_HOLD_ECO=1 and without the repair route.
MESH_HOLD_ECO ?= 1
MESH_ROUTE_REPAIR ?= 0
MESH_SLEW_ECO ?= 1
MESH_HOLD_FINAL := $(if $(filter 1,$(MESH_HOLD_ECO)),$(if $(filter 1,$(MESH_ROUTE_REPAIR)),route_hold_repair.odb,route_hold_trim.odb),route_eco.odb)
MESH_FINAL_INPUT := $(if $(filter route_hold_trim.odb,$(MESH_HOLD_FINAL)),$(if $(filter 1,$(MESH_SLEW_ECO)),route_slew_trim.odb,$(MESH_HOLD_FINAL)),$(MESH_HOLD_FINAL))
$(MESH_BUILD)/final.odb $(MESH_BUILD)/final.def $(MESH_BUILD)/final.v &: $(MESH_BUILD)/$(MESH_FINAL_INPUT) \
                             $(MESH_FLOW)/final.tcl
	MESH_FINAL_INPUT=$(MESH_FINAL_INPUT) $(MESH_TIME) $(MESH_OPENROAD) $(MESH_FLOW)/final.tcl > $(MESH_BUILD)/logs/final.log 2>&1 || \
	  (tail -20 $(MESH_BUILD)/logs/final.log; exit 1)

# Stream-out with the kit's cells and the partition's own GDS. The SRAM has
# no layout in the kit and stays an empty cell.
MESH_XP_GDS ?= build/xp/final.gds
MESH_GDS_ALLOW_EMPTY ?= fakeram.*
MESH_PLATFORM := $(FLOW_HOME)/platforms/asap7
MESH_KIT_GDS := $(foreach vt,L R SL,$(MESH_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
MESH_LEFS := $(MESH_PLATFORM)/lef/asap7_tech_1x_201209.lef \
             $(foreach vt,L R SL,$(MESH_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
             $(MESH_XP_VIEWS_DIR)/xp.lef

# LEF paths in the .lyt count from the DEF's folder.
$(MESH_BUILD)/klayout.lyt: $(MESH_PLATFORM)/KLayout/asap7.lyt $(MESH_XP_VIEWS_DIR)/xp.lef
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(MESH_LEFS) --reference-dir $(MESH_BUILD)

$(MESH_BUILD)/final.gds: $(MESH_BUILD)/final.def $(MESH_BUILD)/klayout.lyt $(MESH_XP_GDS)
	GDS_ALLOW_EMPTY='$(MESH_GDS_ALLOW_EMPTY)' $(MESH_TIME) klayout -zz -rd design_name=mesh \
	  -rd in_def=$(MESH_BUILD)/final.def -rd in_files="$(MESH_KIT_GDS) $(MESH_XP_GDS)" \
	  -rd seal_file= -rd out_file=$(@:.gds=.part.gds) -rd tech_file=$(MESH_BUILD)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(MESH_BUILD)/logs/gds.log 2>&1 || \
	  (grep -E 'ERROR|Error' $(MESH_BUILD)/logs/gds.log | head -20; exit 1)
	mv $(@:.gds=.part.gds) $@

# Run-time copy of the kit's SRAM Liberty without power tables, for sign-off
MESH_SRAM_LIB := build/lib/fakeram7_64x256_nopower.lib
sram-lib: $(MESH_SRAM_LIB)

$(MESH_SRAM_LIB): $(MESH_PLATFORM)/lib/NLDM/fakeram7_64x256.lib $(MESH_FLOW)/lib_nopower.py
	mkdir -p $(@D)
	python3 $(MESH_FLOW)/lib_nopower.py $< $@

# Bump feed points of signoff/mesh.toml's [power] table. mesh-bumps writes
# them afresh from the floorplan and fails if the committed table differs.
MESH_POWER_TABLE ?= signoff/mesh.power.toml

mesh-bumps: $(MESH_BUILD)/floorplan.odb $(MESH_FLOW)/bumps.tcl
	MESH_POWER_TABLE=$(MESH_BUILD)/power.toml $(MESH_OPENROAD) $(MESH_FLOW)/bumps.tcl \
	  > $(MESH_BUILD)/logs/bumps.log 2>&1 || (tail -20 $(MESH_BUILD)/logs/bumps.log; exit 1)
	@cmp -s $(MESH_BUILD)/power.toml $(MESH_POWER_TABLE) || \
	  { echo "$(MESH_POWER_TABLE) differs from the floorplan's bumps in $(MESH_BUILD)/power.toml (make mesh-bumps-update)"; exit 1; }
	@echo "$(MESH_POWER_TABLE) matches the floorplan's bumps"

mesh-bumps-update: $(MESH_BUILD)/floorplan.odb $(MESH_FLOW)/bumps.tcl
	MESH_POWER_TABLE=$(MESH_POWER_TABLE) $(MESH_OPENROAD) $(MESH_FLOW)/bumps.tcl
