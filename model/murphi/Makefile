# Murphi models: link protocol (five channels of link.m) and switch allocation (two classes)

BUILD   ?= ../../build/model
RUMUR   ?= rumur
CC      ?= gcc
THREADS ?= 2
LIMIT   ?= 7200

RUMUR_FLAGS := --threads $(THREADS) --deadlock-detection off --colour off --set-capacity 268435456
CFLAGS      := -O2 -mcx16 -std=gnu11

CHECKS := link_narrow link_data link_relay link_edge_narrow link_edge_data \
          alloc_narrow alloc_narrow_vc0 alloc_data alloc_data_vc0

# The allocator's drain property, apart: its liveness proof over about ten
# million states does not finish within the limit.
DRAIN_CHECKS := alloc_narrow_drain alloc_data_drain

CHANNEL_narrow := 0
CHANNEL_data   := 1
CHANNEL_relay  := 2
CHANNEL_edge_narrow := 3
CHANNEL_edge_data   := 4

.PHONY: all drain clean
.SECONDARY:
.NOTPARALLEL:

all: $(CHECKS:%=$(BUILD)/%.log)

drain: $(DRAIN_CHECKS:%=$(BUILD)/%.log)

$(BUILD):
	mkdir -p $@

$(BUILD)/link_%.m: link.m | $(BUILD)
	sed 's/^  CHANNEL: 0;/  CHANNEL: $(CHANNEL_$*);/' $< > $@
	grep -q '^  CHANNEL: $(CHANNEL_$*);' $@

# Allocation: the wait bound of one watched head of W (VC1, or VC0 with its
# adaptive pair and escape), without the liveness property, and the drain
# property without the watched head.
ALLOC_EDIT_alloc_narrow       := no_liveness
ALLOC_EDIT_alloc_narrow_vc0   := no_liveness watch_vc0
ALLOC_EDIT_alloc_data         := no_liveness data
ALLOC_EDIT_alloc_data_vc0     := no_liveness data watch_vc0
ALLOC_EDIT_alloc_narrow_drain := no_watch
ALLOC_EDIT_alloc_data_drain   := no_watch data

SED_no_liveness := -e '/^liveness "crosspoint drains"/,+1d'
SED_data        := -e 's/^  DATA: false;/  DATA: true;/'
SED_watch_vc0   := -e 's/^  WATCH_VC: 1;/  WATCH_VC: 0;/'
SED_no_watch    := -e 's/^  WATCH: true;/  WATCH: false;/'

CHECK_no_liveness = ! grep -q '^liveness' $@
CHECK_data = grep -q '^  DATA: true;' $@
CHECK_watch_vc0 = grep -q '^  WATCH_VC: 0;' $@
CHECK_no_watch = grep -q '^  WATCH: false;' $@

$(BUILD)/alloc_%.m: alloc.m | $(BUILD)
	sed $(foreach edit,$(ALLOC_EDIT_alloc_$*),$(SED_$(edit))) $< > $@
	$(foreach edit,$(ALLOC_EDIT_alloc_$*),$(CHECK_$(edit)) && ) true

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# A run that times out, finds an error or leaves a liveness property unproved fails.
$(BUILD)/%.log: $(BUILD)/%.bin
	@rm -f $@
	@echo "model $*"
	@status=0; /usr/bin/time -f 'elapsed %e s' -o $(BUILD)/$*.time \
	  timeout $(LIMIT) $< > $(BUILD)/$*.out 2>&1 || status=$$?; \
	cat $(BUILD)/$*.time >> $(BUILD)/$*.out; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(BUILD)/$*.out; then \
	  grep -v '^	 thread\|further liveness' $(BUILD)/$*.out | head -60; \
	  echo "model $* FAILED (status $$status, log $(BUILD)/$*.out)"; exit 1; \
	fi
	@grep -E 'states, .* rules fired|^elapsed' $(BUILD)/$*.out
	@mv $(BUILD)/$*.out $@

clean:
	rm -f $(foreach check,$(CHECKS) $(DRAIN_CHECKS),$(foreach ext,m c bin log out time,$(BUILD)/$(check).$(ext)))
