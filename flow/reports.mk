# Timing and layout reports of both levels: flat timing, clocks, SLVT share,
# utilisation, hop latency and M7 share

REPORT_BUILD   := $(or $(BUILD),build)
REPORT_THREADS := 2
REPORT_SIGNOFF := $(or $(SIGNOFF),signoff)

# Inputs
# The reports read the final databases, netlists and signoff's SPEF. Until
# those exist, REPORT_INPUTS=standin reads the placed databases and writes
# netlists from them. Flat timing then runs without parasitics and with
# ideal clocks, and the clock report with placement estimates.
REPORT_INPUTS ?= final
ifeq ($(REPORT_INPUTS),standin)
REPORT_DIR          := $(REPORT_BUILD)/reports/standin
REPORT_XP_DB        := $(REPORT_BUILD)/xp/3_place.odb
REPORT_MESH_DB      := $(REPORT_BUILD)/mesh/place.odb
REPORT_XP_NETLIST   := $(REPORT_DIR)/xp.v
REPORT_MESH_NETLIST := $(REPORT_DIR)/mesh.v
REPORT_NETLISTS     := $(REPORT_XP_NETLIST) $(REPORT_MESH_NETLIST)
REPORT_SPEF         := 0
REPORT_FLAT_CLOCKS  := ideal
else
REPORT_DIR          := $(REPORT_BUILD)/reports
REPORT_XP_DB        ?= $(REPORT_BUILD)/xp/final.odb
REPORT_MESH_DB      ?= $(REPORT_BUILD)/mesh/final.odb
REPORT_XP_NETLIST   ?= $(REPORT_BUILD)/xp/final.v
REPORT_MESH_NETLIST ?= $(REPORT_BUILD)/mesh/final.v
REPORT_NETLISTS     :=
REPORT_SPEF         := 1
REPORT_FLAT_CLOCKS  := propagated
endif
# A session's netlists; empty once the caller has written them
REPORT_NETLIST_DEPS ?= $(REPORT_NETLISTS)
REPORT_XP_SPEF_DIR   ?= $(REPORT_BUILD)/signoff/xp/parasitics
REPORT_MESH_SPEF_DIR ?= $(REPORT_BUILD)/signoff/mesh/parasitics
REPORT_XP_VIEWS      ?= $(REPORT_BUILD)/mesh/views
REPORT_BENCH_OUT     ?= $(REPORT_BUILD)/signoff/rep-bench

# signoff names its SPEF after the kit's corner
REPORT_KIT_slow := SS
REPORT_KIT_fast := FF
report_spef = $(if $(filter 1,$(REPORT_SPEF)),$(1)/$(REPORT_KIT_$(2)).spef)

REPORT_OPENROAD := openroad -no_splash -threads 1 -exit
# make signoff starts each flat session through scripts/mem_gate.py
REPORT_GATE     ?=
REPORT_STA      := $(REPORT_GATE) sta -no_splash -exit
REPORT_MAKE     := $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

REPORT_CORNERS := slow fast
REPORT_MODES   := func shift bist
FLAT_SECTIONS  := $(foreach mode,$(REPORT_MODES),$(foreach corner,$(REPORT_CORNERS),$(REPORT_DIR)/flat/$(mode)_$(corner).txt))
CLOCK_SECTIONS := $(foreach level,xp mesh flat,$(foreach corner,$(REPORT_CORNERS),$(REPORT_DIR)/clock/$(level)_$(corner).txt))

REPORT_TARGETS := flat-timing clock-report slvt-share utilisation hop-latency m7-share

.PHONY: reports reports-standin reports-selftest report-sections $(REPORT_TARGETS)

# Every report runs, side by side, each into its own log, and the target
# fails if any of them does.
# Stand-in netlists are written once, before the reports that read them.
reports: $(REPORT_NETLISTS)
	@mkdir -p $(REPORT_DIR)/make; rm -f $(REPORT_DIR)/make/*.status; \
	for target in $(REPORT_TARGETS); do \
	  ( $(REPORT_MAKE) $$target REPORT_NETLIST_DEPS= > $(REPORT_DIR)/make/$$target.log 2>&1; \
	    echo $$? > $(REPORT_DIR)/make/$$target.status ) & \
	done; wait; \
	failed=""; \
	for target in $(REPORT_TARGETS); do \
	  status=$$(cat $(REPORT_DIR)/make/$$target.status 2>/dev/null || echo missing); \
	  echo "$$target: exit $$status ($(REPORT_DIR)/make/$$target.log)"; \
	  if [ "$$status" != 0 ]; then failed="$$failed $$target"; tail -5 $(REPORT_DIR)/make/$$target.log; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "reports ($(REPORT_INPUTS)): FAIL in$$failed"; exit 1; fi; \
	echo "reports ($(REPORT_INPUTS)): PASS"

reports-standin:
	$(REPORT_MAKE) reports REPORT_INPUTS=standin

# Stand-in netlists, without taps and fill
# They are written afresh on every run and name no database as a
# prerequisite, so that no report ever starts a flow stage of either level.
$(REPORT_DIR)/xp.v $(REPORT_DIR)/mesh.v: $(REPORT_DIR)/%.v: FORCE
	@mkdir -p $(@D)
	DATABASE=$(if $(filter xp,$*),$(REPORT_XP_DB),$(REPORT_MESH_DB)) NETLIST=$@ \
	  $(REPORT_OPENROAD) scripts/write_netlist.tcl > $@.log 2>&1 || { tail -5 $@.log; exit 1; }

# Sessions
# Each session writes its own section, and a failed or crashed session
# leaves a failing or missing section for the collector to find.
report-sections: $(SECTIONS)

FLAT_ENV = FLAT_CORNER=$(2) FLAT_MODE=$(1) FLAT_CLOCKS=$(3) \
  FLAT_MESH_NETLIST=$(REPORT_MESH_NETLIST) FLAT_XP_NETLIST=$(REPORT_XP_NETLIST) \
  FLAT_MESH_SPEF=$(call report_spef,$(REPORT_MESH_SPEF_DIR),$(2)) \
  FLAT_XP_SPEF=$(call report_spef,$(REPORT_XP_SPEF_DIR),$(2)) \
  FLAT_REQUIRE_SPEF=$(REPORT_SPEF)

$(REPORT_DIR)/flat/%.txt: $(REPORT_NETLIST_DEPS) FORCE
	@mkdir -p $(@D); rm -f $@
	-$(call FLAT_ENV,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$(REPORT_FLAT_CLOCKS)) \
	  FLAT_REPORT=$@ $(REPORT_STA) scripts/flat_timing.tcl > $(@:.txt=.log) 2>&1

$(REPORT_DIR)/clock/flat_%.txt: $(REPORT_NETLIST_DEPS) FORCE
	@mkdir -p $(@D); rm -f $@
	-$(call FLAT_ENV,func,$*,propagated) \
	  FLAT_REPORT=$@ $(REPORT_STA) scripts/clock_flat.tcl > $(@:.txt=.log) 2>&1

$(REPORT_DIR)/clock/xp_%.txt: FORCE
	@mkdir -p $(@D); rm -f $@
	-CLOCK_LEVEL=xp CLOCK_CORNER=$* CLOCK_DB=$(REPORT_XP_DB) CLOCK_XP_VIEW= \
	  CLOCK_SPEF=$(call report_spef,$(REPORT_XP_SPEF_DIR),$*) CLOCK_REQUIRE_SPEF=$(REPORT_SPEF) \
	  REPORT=$@ $(REPORT_OPENROAD) scripts/clock_level.tcl > $(@:.txt=.log) 2>&1

$(REPORT_DIR)/clock/mesh_%.txt: FORCE
	@mkdir -p $(@D); rm -f $@
	-CLOCK_LEVEL=mesh CLOCK_CORNER=$* CLOCK_DB=$(REPORT_MESH_DB) CLOCK_XP_VIEW=$(REPORT_XP_VIEWS)/xp_$*.lib \
	  CLOCK_SPEF=$(call report_spef,$(REPORT_MESH_SPEF_DIR),$*) CLOCK_REQUIRE_SPEF=$(REPORT_SPEF) \
	  REPORT=$@ $(REPORT_OPENROAD) scripts/clock_level.tcl > $(@:.txt=.log) 2>&1

FORCE:

# Reports
flat-timing:
	$(REPORT_MAKE) -j$(REPORT_THREADS) report-sections SECTIONS="$(FLAT_SECTIONS)"
	python3 scripts/collect_reports.py --title "Flat timing of mesh ($(REPORT_INPUTS) inputs)" \
	  --report $(REPORT_DIR)/flat_timing.txt $(FLAT_SECTIONS)

clock-report:
	$(REPORT_MAKE) -j$(REPORT_THREADS) report-sections SECTIONS="$(CLOCK_SECTIONS)"
	python3 scripts/collect_reports.py --title "Clock clk at both levels and flat ($(REPORT_INPUTS) inputs)" \
	  --report $(REPORT_DIR)/clock_report.txt $(CLOCK_SECTIONS)

slvt-share:
	mkdir -p $(REPORT_DIR)
	XP_DB=$(REPORT_XP_DB) MESH_DB=$(REPORT_MESH_DB) REPORT=$(REPORT_DIR)/slvt_share.txt \
	  $(REPORT_OPENROAD) scripts/slvt_share.tcl > $(REPORT_DIR)/slvt_share.log 2>&1; \
	  status=$$?; tail -5 $(REPORT_DIR)/slvt_share.log; exit $$status

utilisation:
	mkdir -p $(REPORT_DIR)
	XP_DB=$(REPORT_XP_DB) MESH_DB=$(REPORT_MESH_DB) REPORT=$(REPORT_DIR)/utilisation.txt \
	  $(REPORT_OPENROAD) scripts/utilisation.tcl > $(REPORT_DIR)/utilisation.log 2>&1; \
	  status=$$?; grep -E '^(FIGURE|FAIL|PASS)' $(REPORT_DIR)/utilisation.log; exit $$status

m7-share:
	mkdir -p $(REPORT_DIR)
	MESH_DB=$(REPORT_MESH_DB) REPORT=$(REPORT_DIR)/m7_share.txt \
	  $(REPORT_OPENROAD) scripts/m7_share.tcl > $(REPORT_DIR)/m7_share.log 2>&1; \
	  status=$$?; grep -E '^(FIGURE|FAIL|PASS)' $(REPORT_DIR)/m7_share.log; exit $$status

# The bench runs on the RTL, so stand-in and final inputs share it.
hop-latency:
	mkdir -p $(REPORT_DIR)
	-$(REPORT_SIGNOFF) run signoff/mesh.toml --only lock,design,bench -j $(REPORT_THREADS) \
	  --out $(REPORT_BENCH_OUT) > $(REPORT_DIR)/bench.log 2>&1
	python3 scripts/hop_latency.py "$(REPORT_BENCH_OUT)/bench/run.test=latency.log" \
	  --report $(REPORT_DIR)/hop_latency.txt

# Planted faults
# Each case breaks one input in a copy, and its report must then fail with
# the line that the case names after "expect:".
REPORT_SELFTEST := $(REPORT_DIR)/selftest

# A case and its report: case, command, name, clean report, target that writes it.
# The clean report must not already carry the case's line, or the case shows
# nothing. Stand-in inputs without a tree or routing can fail that way, which
# is noted, and final inputs must not.
define report_case
	@expect=$$(sed -n 's/^# expect: //p' $(1)); \
	test -n "$$expect" || { echo "$(1): no expect line"; exit 1; }; \
	test -f $(4) || $(REPORT_MAKE) $(5) > /dev/null 2>&1 || true; \
	test -f $(4) || { echo "$(3): no clean report $(4)"; exit 1; }; \
	if grep '^FAIL ' $(4) | grep -qF -- "$$expect"; then \
	  if [ "$(REPORT_INPUTS)" = final ]; then echo "$(3): the clean input already says '$$expect'"; exit 1; fi; \
	  echo "$(3): note: the clean input already says '$$expect', so the case shows nothing on $(REPORT_INPUTS) inputs"; \
	fi; \
	if $(2) > $(REPORT_SELFTEST)/$(3).log 2>&1; then \
	  echo "$(3): the report passed a broken input"; exit 1; \
	fi; \
	grep '^FAIL ' $(REPORT_SELFTEST)/$(3).log | grep -qF -- "$$expect" \
	  || { echo "$(3): the report did not say '$$expect'"; exit 1; }; \
	echo "$(3): $$expect"
endef

CASE_M7_RUN = MESH_DB=$(REPORT_SELFTEST)/m7_wire_in_reserve.odb REPORT=$(REPORT_SELFTEST)/m7_wire_in_reserve.txt \
  $(REPORT_OPENROAD) scripts/m7_share.tcl
CASE_SLVT_RUN = XP_DB=$(REPORT_SELFTEST)/slvt_swapped.odb MESH_DB=$(REPORT_MESH_DB) \
  REPORT=$(REPORT_SELFTEST)/slvt_swapped.txt $(REPORT_OPENROAD) scripts/slvt_share.tcl
CASE_CHANNEL_RUN = XP_DB=$(REPORT_XP_DB) MESH_DB=$(REPORT_SELFTEST)/channel_wide.odb \
  REPORT=$(REPORT_SELFTEST)/channel_wide.txt $(REPORT_OPENROAD) scripts/utilisation.tcl
CASE_CLOCK_RUN = CLOCK_LEVEL=mesh CLOCK_CORNER=slow CLOCK_DB=$(REPORT_SELFTEST)/clock_pin_late.odb \
  CLOCK_XP_VIEW=$(REPORT_XP_VIEWS)/xp_slow.lib CLOCK_SPEF=$(call report_spef,$(REPORT_MESH_SPEF_DIR),slow) \
  CLOCK_REQUIRE_SPEF=$(REPORT_SPEF) REPORT=$(REPORT_SELFTEST)/clock_pin_late.txt \
  $(REPORT_OPENROAD) scripts/clock_level.tcl
CASE_LATENCY_RUN = python3 scripts/hop_latency.py $(REPORT_SELFTEST)/latency_data_slow.bench.log \
  --report $(REPORT_SELFTEST)/latency_data_slow.txt
CASE_FLAT_RUN = $(call FLAT_ENV,func,fast,$(REPORT_FLAT_CLOCKS)) \
  FLAT_CASE=tests/cases/reports_flat_late_partition.tcl \
  FLAT_REPORT=$(REPORT_SELFTEST)/flat_late_partition.txt $(REPORT_STA) scripts/flat_timing.tcl
# The FLAT_MESH_SPEF after FLAT_ENV wins, so the broken copy replaces only the top's SPEF.
CASE_FLAT_DRIVER_RUN = $(call FLAT_ENV,func,fast,$(REPORT_FLAT_CLOCKS)) \
  FLAT_MESH_SPEF=$(REPORT_SELFTEST)/flat_unannotated_driver.spef \
  FLAT_REPORT=$(REPORT_SELFTEST)/flat_unannotated_driver.txt $(REPORT_STA) scripts/flat_timing.tcl
REPORT_LATENCY_LOG = $(REPORT_BENCH_OUT)/bench/run.test=latency.log

# A case script that breaks its copy: case, input, output
define report_break
	CASE_INPUT="$(2)" CASE_OUTPUT=$(REPORT_SELFTEST)/$(3) $(4) tests/cases/reports_$(1).tcl \
	  > $(REPORT_SELFTEST)/$(1).case.log 2>&1 || { tail -5 $(REPORT_SELFTEST)/$(1).case.log; exit 1; }
endef

# Every case runs, the two flat sessions side by side with the rest, and
# the target fails if any case does.
REPORT_SELFTEST_CASES := selftest-m7 selftest-slvt selftest-channel selftest-clock selftest-latency \
                         selftest-flat-late selftest-flat-driver
.PHONY: $(REPORT_SELFTEST_CASES) selftest-flat-clean

reports-selftest: $(REPORT_NETLISTS)
	mkdir -p $(REPORT_SELFTEST)
	$(REPORT_MAKE) -k -j$(REPORT_THREADS) $(REPORT_SELFTEST_CASES) REPORT_NETLIST_DEPS=
	@echo "reports-selftest ($(REPORT_INPUTS) inputs): every case failed as expected"

selftest-m7:
	$(call report_break,m7_wire_in_reserve,$(REPORT_MESH_DB),m7_wire_in_reserve.odb,$(REPORT_OPENROAD))
	$(call report_case,tests/cases/reports_m7_wire_in_reserve.tcl,$(CASE_M7_RUN),m7_wire_in_reserve,$(REPORT_DIR)/m7_share.txt,m7-share)

selftest-slvt:
	$(call report_break,slvt_swapped,$(REPORT_XP_DB),slvt_swapped.odb,$(REPORT_OPENROAD))
	$(call report_case,tests/cases/reports_slvt_swapped.tcl,$(CASE_SLVT_RUN),slvt_swapped,$(REPORT_DIR)/slvt_share.txt,slvt-share)

selftest-channel:
	$(call report_break,channel_wide,$(REPORT_MESH_DB),channel_wide.odb,$(REPORT_OPENROAD))
	$(call report_case,tests/cases/reports_channel_wide.tcl,$(CASE_CHANNEL_RUN),channel_wide,$(REPORT_DIR)/utilisation.txt,utilisation)

selftest-clock:
	$(call report_break,clock_pin_late,$(REPORT_MESH_DB),clock_pin_late.odb,$(REPORT_OPENROAD))
	$(call report_case,tests/cases/reports_clock_pin_late.tcl,$(CASE_CLOCK_RUN),clock_pin_late,$(REPORT_DIR)/clock/mesh_slow.txt,$(REPORT_DIR)/clock/mesh_slow.txt)

selftest-latency:
	test -f "$(REPORT_LATENCY_LOG)" || $(REPORT_MAKE) hop-latency || true
	$(call report_break,latency_data_slow,$(REPORT_LATENCY_LOG),latency_data_slow.bench.log,tclsh)
	$(call report_case,tests/cases/reports_latency_data_slow.tcl,$(CASE_LATENCY_RUN),latency_data_slow,$(REPORT_DIR)/hop_latency.txt,hop-latency)

# The flat cases compare with the clean func_fast report, made once for both.
selftest-flat-clean:
	test -f $(REPORT_DIR)/flat/func_fast.txt || $(REPORT_MAKE) $(REPORT_DIR)/flat/func_fast.txt

selftest-flat-late: selftest-flat-clean
	$(call report_case,tests/cases/reports_flat_late_partition.tcl,$(CASE_FLAT_RUN),flat_late_partition,$(REPORT_DIR)/flat/func_fast.txt,$(REPORT_DIR)/flat/func_fast.txt)

selftest-flat-driver: selftest-flat-clean
ifeq ($(REPORT_SPEF),1)
	$(call report_break,flat_unannotated_driver,$(call report_spef,$(REPORT_MESH_SPEF_DIR),fast),flat_unannotated_driver.spef,tclsh)
	$(call report_case,tests/cases/reports_flat_unannotated_driver.tcl,$(CASE_FLAT_DRIVER_RUN),flat_unannotated_driver,$(REPORT_DIR)/flat/func_fast.txt,$(REPORT_DIR)/flat/func_fast.txt)
else
	@echo "flat_unannotated_driver: note: $(REPORT_INPUTS) inputs read no SPEF, so the case does not run"
endif
