# Static IR drop maps of both levels from the sign-off runs' voltage and
# current tables. Not part of CI: they read finished sign-off runs.

IR_XP_SIGNOFF   ?= build/signoff/xp
IR_MESH_SIGNOFF ?= build/signoff/mesh
IR_MESH_SOURCES ?= signoff/mesh.power.toml
IR_SRAM_LEF     ?= $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef
IR_XP_LEF       ?= build/mesh/views/xp.lef
IR_PYTHON       ?= python3
IR_IMAGES       := doc/images
IR_SELFTEST     := build/irmaps/selftest

IR_XP_ARGS = --level xp --title "xp partition" --straps M5 M6 \
  --lef $(IR_SRAM_LEF) --limits signoff/xp.limits.toml --macro-label SRAM \
  --blank-label "SRAM: no cell pins; the box gives the SRAM's own row of the table"
IR_MESH_ARGS = --level mesh --title "mesh top level" --straps M7 M8 M9 \
  --sources $(IR_MESH_SOURCES) --lef $(IR_XP_LEF) --limits signoff/mesh.limits.toml \
  --blank-label "partition: no top-level cell pins; the box gives the partition's own row of the table" \
  --width 1120 --bin 3 --tick 50

.PHONY: ir-maps ir-maps-selftest

ir-maps:
	$(IR_PYTHON) scripts/ir_map.py $(IR_XP_ARGS) --signoff $(IR_XP_SIGNOFF) --out-dir $(IR_IMAGES)
	$(IR_PYTHON) scripts/ir_map.py $(IR_MESH_ARGS) --signoff $(IR_MESH_SIGNOFF) --out-dir $(IR_IMAGES)

# Planted faults
# Each case links the partition's run into its own folder, replaces one
# table with a broken copy, and the maps must then fail with the case's line.
ir-maps-selftest:
	@good=$(abspath $(IR_XP_SIGNOFF)); \
	plant() { \
	  rm -rf $(IR_SELFTEST)/$$1; mkdir -p $(IR_SELFTEST)/$$1/ir; \
	  ln -s $$good/layout $(IR_SELFTEST)/$$1/layout; \
	  for table in $$good/ir/*.csv; do ln -s $$table $(IR_SELFTEST)/$$1/ir/; done; \
	  rm $(IR_SELFTEST)/$$1/ir/$$2; \
	}; \
	expect() { \
	  if $(IR_PYTHON) scripts/ir_map.py $(IR_XP_ARGS) --signoff $(IR_SELFTEST)/$$1 \
	      --out-dir $(IR_SELFTEST)/$$1 > $(IR_SELFTEST)/$$1.log 2>&1; then \
	    echo "$$1: the maps passed a broken table"; exit 1; \
	  fi; \
	  grep -qF -- "$$2" $(IR_SELFTEST)/$$1.log \
	    || { echo "$$1: the maps did not say '$$2'"; cat $(IR_SELFTEST)/$$1.log; exit 1; }; \
	  echo "$$1: $$(grep -F -- "$$2" $(IR_SELFTEST)/$$1.log)"; \
	}; \
	plant truncated VDD.voltage.csv; \
	head -n 1000 $$good/ir/VDD.voltage.csv > $(IR_SELFTEST)/truncated/ir/VDD.voltage.csv; \
	sed -n 1001p $$good/ir/VDD.voltage.csv | cut -d, -f1-3 | tr -d '\n' >> $(IR_SELFTEST)/truncated/ir/VDD.voltage.csv; \
	expect truncated "VDD.voltage.csv:1001: cannot parse"; \
	plant overvoltage VSS.voltage.csv; \
	sed '500s/,[^,]*$$/,0.712/' $$good/ir/VSS.voltage.csv > $(IR_SELFTEST)/overvoltage/ir/VSS.voltage.csv; \
	expect overvoltage "VSS.voltage.csv:500: 0.712 V is outside 0 to 0.7 V"; \
	plant empty VDD.voltage.csv; \
	head -n 1 $$good/ir/VDD.voltage.csv > $(IR_SELFTEST)/empty/ir/VDD.voltage.csv; \
	expect empty "VDD.voltage.csv: no rows under the header"; \
	plant missing VSS.voltage.csv; \
	expect missing "VSS.voltage.csv: no such file"; \
	plant current_truncated VSS.current.csv; \
	head -c 200000 $$good/ir/VSS.current.csv | head -n -1 > $(IR_SELFTEST)/current_truncated/ir/VSS.current.csv; \
	printf 'M1,1.1340' >> $(IR_SELFTEST)/current_truncated/ir/VSS.current.csv; \
	expect current_truncated "cannot parse 'M1,1.1340'"; \
	echo "ir-maps-selftest: every case failed as expected"
