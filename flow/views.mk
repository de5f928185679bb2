# Hand-off views of mesh and its partition, from both levels' final databases

VIEWS := $(BUILD)/views
# The layout's results are read under their absolute names, which no flow
# rule matches, so that a view never starts a flow stage of either level: a
# missing input stops make instead.
VIEWS_IN := $(abspath $(BUILD))
VIEWS_MESH_DB := $(VIEWS_IN)/mesh/final.odb
VIEWS_XP_DB := $(VIEWS_IN)/xp/final.odb

VIEWS_MODES := func shift bist
VIEWS_CORNERS := slow typical fast
# Data input slews of the views' setup and hold tables (ps)
VIEWS_SLEWS := 5 10 20 40 80 160 320
# Slew that the SDC's BUFx2 gives a port of the routed top (ps), which the
# check puts on every data input
VIEWS_SLEW_slow := 11
VIEWS_SLEW_typical := 7
VIEWS_SLEW_fast := 5

# Every session is single-threaded, and at most four run at once.
VIEWS_JOBS := 4
VIEWS_TIME = /usr/bin/time -f '$@: %e s, peak %M KB' -a -o $(VIEWS)/run_times.txt
VIEWS_OPENROAD := nice -n 10 openroad -no_init -no_splash -threads 1 -exit
VIEWS_STA := nice -n 10 sta -no_splash -exit
VIEWS_KLAYOUT := nice -n 10 klayout -b
VIEWS_MAKE := $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

views_mode = $(firstword $(subst _, ,$(1)))
views_corner = $(lastword $(subst _, ,$(1)))
views_log = $(VIEWS)/logs/$(1).log
# Run a session into its log, and show the log's end if it fails
views_run = $(2) > $(call views_log,$(1)) 2>&1 || { tail -20 $(call views_log,$(1)); exit 1; }

VIEWS_CASES := $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(mode)_$(corner)))
VIEWS_MESH_LIBS := $(foreach case,$(VIEWS_CASES),$(VIEWS)/lib/mesh_$(case).lib)
VIEWS_MESH_EARLY := $(VIEWS_MESH_LIBS:.lib=_early.lib)
VIEWS_XP_LIBS := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/xp/xp_$(corner).lib)
VIEWS_XP_EARLY := $(VIEWS_XP_LIBS:.lib=_early.lib)
VIEWS_SPEF := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/mesh_$(corner).spef $(VIEWS)/xp/xp_$(corner).spef)
VIEWS_SDC := $(foreach name,func shift bist common,$(VIEWS)/sdc/$(name).sdc)
VIEWS_FILES := $(VIEWS)/mesh.gds $(VIEWS)/mesh.lef $(VIEWS)/mesh.v \
               $(VIEWS)/xp/xp.gds $(VIEWS)/xp/xp.lef $(VIEWS)/xp/xp.v \
               $(VIEWS_MESH_LIBS) $(VIEWS_MESH_EARLY) $(VIEWS_XP_LIBS) $(VIEWS_XP_EARLY) \
               $(VIEWS_SPEF) $(VIEWS_SDC)

.PHONY: views views-files views-check views-check-sections views-check-selftest views-force

views:
	@mkdir -p $(VIEWS)/logs
	@/usr/bin/time -f 'views: %e s, peak %M KB in one session' -a -o $(VIEWS)/run_times.txt \
	  $(VIEWS_MAKE) -j $(VIEWS_JOBS) views-files; status=$$?; tail -1 $(VIEWS)/run_times.txt; exit $$status

views-files: $(VIEWS_FILES)

# Layout
# The top's GDS already holds the partition's layout, which is checked
# before the copy.
$(VIEWS)/mesh.gds: $(VIEWS_IN)/mesh/final.gds $(VIEWS_IN)/xp/final.gds flow/handoff/gds.py
	@mkdir -p $(@D)/logs
	$(call views_run,gds,$(VIEWS_TIME) $(VIEWS_KLAYOUT) -r flow/handoff/gds.py -rd mesh_gds=$< -rd xp_gds=$(word 2,$^))
	cp $< $@

$(VIEWS)/xp/xp.gds: $(VIEWS_IN)/xp/final.gds
	@mkdir -p $(@D)
	cp $< $@

# Abstract, boundary geometry and parasitics of the top
$(VIEWS)/work/mesh_raw.lef $(VIEWS)/work/mesh_geometry.txt $(VIEWS)/mesh.spef &: $(VIEWS_MESH_DB) \
    flow/handoff/layout.tcl flow/handoff/geometry.tcl
	@mkdir -p $(VIEWS)/logs
	$(call views_run,layout,VIEW_DB=$< VIEW_DIR=$(VIEWS) $(VIEWS_TIME) $(VIEWS_OPENROAD) flow/handoff/layout.tcl)

$(VIEWS)/mesh.lef: $(VIEWS)/work/mesh_raw.lef $(VIEWS)/work/mesh_geometry.txt flow/handoff/abstract.py
	python3 flow/handoff/abstract.py $(VIEWS)/work/mesh_raw.lef $(VIEWS)/work/mesh_geometry.txt $@

$(VIEWS)/mesh.v: $(VIEWS_IN)/mesh/final.v
	cp $< $@

# Abstract, netlist and parasitics of the partition
$(VIEWS)/xp/xp.lef $(VIEWS)/xp/xp.v $(VIEWS)/xp/xp.spef &: $(VIEWS_XP_DB) flow/handoff/partition.tcl
	@mkdir -p $(VIEWS)/xp $(VIEWS)/logs
	$(call views_run,partition,VIEW_DB=$< VIEW_DIR=$(VIEWS) $(VIEWS_TIME) $(VIEWS_OPENROAD) flow/handoff/partition.tcl)

# One extraction serves every corner, so the corners' SPEF are links to it.
$(VIEWS)/mesh_%.spef: $(VIEWS)/mesh.spef
	ln -f $< $@

$(VIEWS)/xp/xp_%.spef: $(VIEWS)/xp/xp.spef
	ln -f $< $@

# Timing views, one session a corner: the partition's first, then the
# top's for each mode. Each session writes a view for every data input
# slew, which are merged into one, and each view gets an early copy for hold.
views_slew_views = $(foreach slew,$(VIEWS_SLEWS),$(VIEWS)/work/$(1)_slew$(slew).lib)
views_merge = python3 flow/handoff/slew_table.py --slews $(VIEWS_SLEWS) --output $@ $(call views_slew_views,$(1))

# The partition's boundary nets then go into its view (flow/handoff/boundary.py),
# with the top's input buffer as the reference driver of its data inputs and
# the top's clock buffer, at the slew that the top gives its clock pins, for
# its clock (flow/handoff/clock_slew.tcl, on the top with the partition views
# that its flow closed against).
VIEWS_KIT_slow := SS
VIEWS_KIT_typical := TT
VIEWS_KIT_fast := FF
views_kit_libs = $(foreach vt,RVT LVT SLVT,$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_$(VIEWS_KIT_$(1))_nldm_220122.lib.gz)
VIEWS_FLOW_XP_VIEWS := $(VIEWS_IN)/mesh/views

$(VIEWS)/work/xp_clock_%.txt: $(VIEWS)/mesh.v $(VIEWS)/mesh.spef $(VIEWS_FLOW_XP_VIEWS)/xp_%.lib \
    flow/handoff/clock_slew.tcl flow/mesh/func.sdc flow/mesh/common.sdc scripts/asap7_corner.tcl
	@mkdir -p $(@D)
	$(call views_run,clock_$*,VIEW_CORNER=$* VIEW_XP_LIB=$(VIEWS_FLOW_XP_VIEWS)/xp_$*.lib VIEW_MESH_NETLIST=$(VIEWS)/mesh.v \
	  VIEW_MESH_SPEF=$(VIEWS)/mesh.spef VIEW_CLOCK_FILE=$@ $(VIEWS_TIME) $(VIEWS_STA) flow/handoff/clock_slew.tcl)

.SECONDARY: $(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/work/xp_clock_$(corner).txt)

$(VIEWS_XP_LIBS): $(VIEWS)/xp/xp_%.lib: $(VIEWS)/xp/xp.v $(VIEWS)/xp/xp.spef $(VIEWS)/work/xp_clock_%.txt \
    flow/handoff/liberty.tcl flow/handoff/slew_table.py flow/handoff/boundary.py scripts/asap7_corner.tcl \
    flow/xp/views.sdc flow/xp/common.sdc
	$(call views_run,xp_$*,VIEW_LEVEL=xp VIEW_CORNER=$* VIEW_INPUT_SLEWS='$(VIEWS_SLEWS)' VIEW_DIR=$(VIEWS) \
	  VIEW_REFERENCE_SLEW=$(VIEWS_SLEW_$*) VIEW_CLOCK_FILE=$(VIEWS)/work/xp_clock_$*.txt \
	  $(VIEWS_TIME) $(VIEWS_STA) flow/handoff/liberty.tcl)
	python3 flow/handoff/slew_table.py --slews $(VIEWS_SLEWS) --output $(VIEWS)/work/xp_$*_merged.lib \
	  $(call views_slew_views,xp_$*)
	python3 flow/handoff/boundary.py $(VIEWS)/work/xp_$*_merged.lib $(@:.lib=_boundary.txt) $@ \
	  $(foreach lib,$(call views_kit_libs,$*),--kit-liberty $(lib))

$(VIEWS_XP_EARLY): $(VIEWS)/xp/xp_%_early.lib: $(VIEWS)/xp/xp_%.lib flow/handoff/early.py
	python3 flow/handoff/early.py $< $(<:.lib=_spread.txt) $@

$(VIEWS_MESH_LIBS): $(VIEWS)/lib/mesh_%.lib: $(VIEWS)/mesh.v $(VIEWS)/mesh.spef $(VIEWS_XP_LIBS) $(VIEWS_XP_EARLY) \
    flow/handoff/liberty.tcl flow/handoff/slew_table.py scripts/asap7_corner.tcl flow/mesh/func.sdc \
    flow/mesh/shift.sdc flow/mesh/bist.sdc flow/mesh/common.sdc
	$(call views_run,mesh_$*,VIEW_LEVEL=mesh VIEW_MODE=$(call views_mode,$*) VIEW_CORNER=$(call views_corner,$*) \
	  VIEW_INPUT_SLEWS='$(VIEWS_SLEWS)' VIEW_DIR=$(VIEWS) $(VIEWS_TIME) $(VIEWS_STA) flow/handoff/liberty.tcl)
	$(call views_merge,mesh_$*)

$(VIEWS_MESH_EARLY): $(VIEWS)/lib/mesh_%_early.lib: $(VIEWS)/lib/mesh_%.lib flow/handoff/early.py
	python3 flow/handoff/early.py $< $(<:.lib=_spread.txt) $@

# Constraints as written, beside the resolved copies of the Liberty sessions
$(VIEWS_SDC): $(VIEWS)/sdc/%.sdc: flow/mesh/%.sdc
	@mkdir -p $(@D)
	cp $< $@

# Read-back
# Sections: ports of both levels in every view, the GDS merge, the M7
# reserve, and port timing through the Liberty against flat timing. Each
# section writes a report that ends in PASS or FAIL, and every section runs.
VIEWS_CHECK := $(VIEWS)/check
VIEWS_CHECK_CASES := func_slow func_fast shift_slow shift_fast bist_slow bist_fast
# Flat sessions take 6.5 GB each, so two run at once; make signoff starts
# them through scripts/mem_gate.py (VIEWS_GATE) and lets three run.
VIEWS_CHECK_JOBS := 2
VIEWS_GATE ?=
# Slack through the Liberty against flat slack, at agent and memory-link ports
VIEWS_TOLERANCE := 5
VIEWS_CHECK_LEF ?= $(VIEWS)/mesh.lef
VIEWS_CHECK_SECTIONS := $(VIEWS_CHECK)/ports_mesh.txt $(VIEWS_CHECK)/ports_xp.txt $(VIEWS_CHECK)/gds.txt \
                        $(VIEWS_CHECK)/m7_share.txt $(foreach case,$(VIEWS_CHECK_CASES),$(VIEWS_CHECK)/timing_$(case).txt)

views-check:
	@mkdir -p $(VIEWS_CHECK)
	@/usr/bin/time -f 'views-check: %e s, peak %M KB in one session' -a -o $(VIEWS)/run_times.txt \
	  $(VIEWS_MAKE) -j $(VIEWS_CHECK_JOBS) views-check-sections; tail -1 $(VIEWS)/run_times.txt
	@failed=""; \
	for report in $(VIEWS_CHECK_SECTIONS); do \
	  if [ "$$(tail -1 $$report 2>/dev/null)" = PASS ]; then echo "PASS $$report"; \
	  else echo "FAIL $$report"; grep '^FAIL ' $$report 2>/dev/null | head -5 | sed 's/^/  /'; failed="$$failed $$report"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "views-check: FAIL"; exit 1; fi; \
	echo "views-check: PASS"

views-check-sections: $(VIEWS_CHECK_SECTIONS)

views-force:

$(VIEWS_CHECK)/chip.v $(VIEWS_CHECK)/mesh_ports.txt &: $(VIEWS)/mesh.v flow/handoff/wrapper.py
	@mkdir -p $(@D)
	python3 flow/handoff/wrapper.py $< --wrapper $(VIEWS_CHECK)/chip.v --ports $(VIEWS_CHECK)/mesh_ports.txt

$(VIEWS_CHECK)/xp_ports.txt: $(VIEWS)/xp/xp.v flow/handoff/wrapper.py
	@mkdir -p $(@D)
	python3 flow/handoff/wrapper.py $< --module xp --ports $@

# Ports: a level's database, abstract (LEF, LEF dump, netlist ports, Liberty files, extra options)
define views_ports
	rm -f $@
	-VIEW_DB=$(1) GEOMETRY=$(@:.txt=_db.txt) $(VIEWS_OPENROAD) flow/handoff/db_dump.tcl > $(@:.txt=_db.log) 2>&1 && \
	  LEF_FILE=$(2) LEF_MACRO=$(if $(filter --mesh,$(5)),mesh,xp) LEF_DUMP=$(@:.txt=_lef.txt) \
	  $(VIEWS_OPENROAD) flow/handoff/lef_dump.tcl > $(@:.txt=_lef.log) 2>&1 && \
	  python3 flow/handoff/ports.py --db $(@:.txt=_db.txt) --lef $(@:.txt=_lef.txt) --netlist $(3) \
	    --liberty $(4) $(5) --label $(notdir $(@:.txt=)) --report $@ > $(@:.txt=.log) 2>&1
endef

$(VIEWS_CHECK)/ports_mesh.txt: $(VIEWS_CHECK)/mesh_ports.txt views-force
	$(call views_ports,$(VIEWS_MESH_DB),$(VIEWS_CHECK_LEF),$<,$(VIEWS_MESH_LIBS) $(VIEWS_MESH_EARLY),--mesh)

$(VIEWS_CHECK)/ports_xp.txt: $(VIEWS_CHECK)/xp_ports.txt views-force
	$(call views_ports,$(VIEWS_XP_DB),$(VIEWS)/xp/xp.lef,$<,$(VIEWS_XP_LIBS) $(VIEWS_XP_EARLY),)

$(VIEWS_CHECK)/gds.txt: views-force
	@mkdir -p $(@D)
	-$(VIEWS_KLAYOUT) -r flow/handoff/gds.py -rd mesh_gds=$(VIEWS)/mesh.gds -rd xp_gds=$(VIEWS)/xp/xp.gds > $@ 2>&1

$(VIEWS_CHECK)/m7_share.txt: views-force
	@mkdir -p $(@D)
	-MESH_DB=$(VIEWS_MESH_DB) REPORT=$@ $(VIEWS_OPENROAD) scripts/m7_share.tcl > $(@:.txt=.log) 2>&1

# Timing: flat (both netlists, both SPEF) and through the Liberty with its
# early copy, then the comparison
VIEWS_PORT_ENV = PORT_MODE=$(call views_mode,$(1)) PORT_CORNER=$(call views_corner,$(1)) \
  PORT_INPUT_SLEW=$(VIEWS_SLEW_$(call views_corner,$(1)))

$(VIEWS_CHECK)/flat_%.ports: $(VIEWS)/mesh.v $(VIEWS)/xp/xp.v $(VIEWS)/mesh.spef $(VIEWS)/xp/xp.spef \
    flow/handoff/port_timing.tcl scripts/flat_design.tcl scripts/spef_port_caps.py
	@mkdir -p $(@D)
	$(call VIEWS_PORT_ENV,$*) PORT_LEVEL=flat PORT_REPORT=$(@:.ports=.txt) PORT_TABLE=$@.part \
	  FLAT_MESH_NETLIST=$(VIEWS)/mesh.v FLAT_XP_NETLIST=$(VIEWS)/xp/xp.v \
	  FLAT_MESH_SPEF=$(VIEWS)/mesh.spef FLAT_XP_SPEF=$(VIEWS)/xp/xp.spef \
	  $(VIEWS_TIME) $(VIEWS_GATE) $(VIEWS_STA) flow/handoff/port_timing.tcl > $(@:.ports=.log) 2>&1 || { tail -5 $(@:.ports=.log); exit 1; }
	mv $@.part $@

# The flat tables are kept between runs, since each takes four minutes.
.SECONDARY: $(foreach case,$(VIEWS_CHECK_CASES),$(VIEWS_CHECK)/flat_$(case).ports)

VIEWS_CHECK_LIB ?= $(VIEWS)/lib/mesh_$(1).lib
$(VIEWS_CHECK)/timing_%.txt: $(VIEWS_CHECK)/flat_%.ports $(VIEWS_CHECK)/chip.v views-force
	rm -f $@
	-$(call VIEWS_PORT_ENV,$*) PORT_LEVEL=model PORT_REPORT=$(VIEWS_CHECK)/model_$*.txt \
	  PORT_TABLE=$(VIEWS_CHECK)/model_$*.ports PORT_LIB=$(call VIEWS_CHECK_LIB,$*) \
	  PORT_EARLY_LIB=$(patsubst %.lib,%_early.lib,$(call VIEWS_CHECK_LIB,$*)) PORT_WRAPPER=$(VIEWS_CHECK)/chip.v \
	  $(VIEWS_STA) flow/handoff/port_timing.tcl > $(VIEWS_CHECK)/model_$*.log 2>&1 && \
	  python3 flow/handoff/compare.py --flat $< --model $(VIEWS_CHECK)/model_$*.ports \
	    --liberty $(call VIEWS_CHECK_LIB,$*) --label $* --tolerance $(VIEWS_TOLERANCE) \
	    --slew $(VIEWS_SLEW_$(call views_corner,$*)) --report $@ > /dev/null

# Planted faults
# Each case breaks one view in a copy, and its check must then fail on the
# line that the case names.
VIEWS_SELFTEST := $(VIEWS)/selftest
VIEWS_PLANTED_PIN := agent5_rx_req_flit[7]
VIEWS_PLANTED_INPUT := mem1_rx_rsp_flit[3]

views-check-selftest: $(VIEWS_CHECK)/mesh_ports.txt $(VIEWS_CHECK)/chip.v $(VIEWS_CHECK)/flat_func_slow.ports
	@rm -rf $(VIEWS_SELFTEST); mkdir -p $(VIEWS_SELFTEST)
	python3 flow/handoff/plant.py rename $(VIEWS)/mesh.lef '$(VIEWS_PLANTED_PIN)' $(VIEWS_SELFTEST)/renamed.lef
	python3 flow/handoff/plant.py layer $(VIEWS)/mesh.lef '$(VIEWS_PLANTED_PIN)' $(VIEWS_SELFTEST)/layer.lef
	python3 flow/handoff/plant.py setup $(VIEWS)/lib/mesh_func_slow.lib '$(VIEWS_PLANTED_INPUT)' $(VIEWS_SELFTEST)/mesh_func_slow.lib
	cp $(VIEWS)/lib/mesh_func_slow_early.lib $(VIEWS_SELFTEST)/mesh_func_slow_early.lib
	@status=0; \
	for case in renamed layer; do \
	  if $(VIEWS_MAKE) $(VIEWS_SELFTEST)/$$case/ports_mesh.txt VIEWS_CHECK=$(VIEWS_SELFTEST)/$$case \
	       VIEWS_CHECK_LEF=$(VIEWS_SELFTEST)/$$case.lef > $(VIEWS_SELFTEST)/$$case.log 2>&1 \
	     && [ "$$(tail -1 $(VIEWS_SELFTEST)/$$case/ports_mesh.txt)" = PASS ]; then \
	    echo "$$case: the check passed a broken abstract"; status=1; \
	  elif grep '^FAIL ' $(VIEWS_SELFTEST)/$$case/ports_mesh.txt | grep -qF '$(VIEWS_PLANTED_PIN)'; then \
	    echo "$$case: $$(grep '^FAIL ' $(VIEWS_SELFTEST)/$$case/ports_mesh.txt | grep -F '$(VIEWS_PLANTED_PIN)' | head -1)"; \
	  else echo "$$case: the check did not name $(VIEWS_PLANTED_PIN)"; status=1; fi; \
	done; \
	mkdir -p $(VIEWS_SELFTEST)/setup; cp $(VIEWS_CHECK)/mesh_ports.txt $(VIEWS_CHECK)/chip.v $(VIEWS_CHECK)/flat_func_slow.ports $(VIEWS_SELFTEST)/setup/; \
	$(VIEWS_MAKE) $(VIEWS_SELFTEST)/setup/timing_func_slow.txt VIEWS_CHECK=$(VIEWS_SELFTEST)/setup \
	  'VIEWS_CHECK_LIB=$(VIEWS_SELFTEST)/mesh_$$(1).lib' > $(VIEWS_SELFTEST)/setup.log 2>&1; \
	if grep -qF 'OUTSIDE $(VIEWS_PLANTED_INPUT) setup' $(VIEWS_SELFTEST)/setup/timing_func_slow.txt \
	   && [ "$$(tail -1 $(VIEWS_SELFTEST)/setup/timing_func_slow.txt)" = FAIL ]; then \
	  echo "setup: $$(grep -F 'OUTSIDE $(VIEWS_PLANTED_INPUT) setup' $(VIEWS_SELFTEST)/setup/timing_func_slow.txt)"; \
	else echo "setup: the check did not name $(VIEWS_PLANTED_INPUT)"; status=1; fi; \
	exit $$status
