# LAYOUT MEASUREMENTS
# Every input is a variable, so that a placed database can stand in for a final one while the flow
# stops short of routing (MEASURE_PARTITION_DB=build/filter_partition/3_place.odb MEASURE_PARASITICS=placement).
MEASURE_DIR ?= $(BUILD)/measure
MEASURE_THREADS ?= 2
MEASURE_PARTITION_DB ?= $(BUILD)/$(PARTITION)/6_final.odb
MEASURE_TOP_DB ?= $(BUILD)/$(TOP)/6_final.odb
MEASURE_PARTITION_RUN ?= build/signoff/$(PARTITION)
MEASURE_TOP_RUN ?= build/signoff/$(TOP)
MEASURE_PARASITICS ?= spef
MEASURE_MODES ?= func shift
MEASURE_CORNERS ?= slow fast
TECH_LEF := $(PLATFORM)/lef/sg13g2_tech.lef

MEASURE_DB_$(PARTITION) = $(MEASURE_PARTITION_DB)
MEASURE_DB_$(TOP) = $(MEASURE_TOP_DB)
MEASURE_RUN_$(PARTITION) = $(MEASURE_PARTITION_RUN)
MEASURE_RUN_$(TOP) = $(MEASURE_TOP_RUN)

# The sign-off run names its extractions after the kit's corners.
MEASURE_SPEF_slow := slow_1p08V_125C
MEASURE_SPEF_fast := fast_1p32V_m40C

MEASURE_STEPS := measure-utilization measure-channels measure-fill-path measure-ir \
  $(addprefix measure-current-,$(PARTITION) $(TOP)) $(addprefix measure-clock-slew-,$(PARTITION) $(TOP))

.PHONY: measure measure-test measure-utilization measure-channels measure-fill-path measure-ir \
  $(addprefix measure-current-,$(PARTITION) $(TOP)) $(addprefix measure-clock-slew-,$(PARTITION) $(TOP))

# Reads a database or netlist into a facts file: script, level, input, output, name of the measurement.
define measure_facts
	@mkdir -p $(MEASURE_DIR)
	@rm -f $(4)
	@test -f $(3) || { echo "FAIL $(5): $(3) is missing"; exit 1; }
	@env DESIGN=$(2) BUILD_DIR=$(BUILD)/$(2) DATABASE=$(3) OUT=$(4) openroad -no_init -exit -threads $(MEASURE_THREADS) \
	  scripts/measure/$(1).tcl > $(4).log 2>&1 || { echo "FAIL $(5): $(1) stopped on $(3), see $(4).log"; exit 1; }
endef

measure:
	@failed=0; \
	for step in $(MEASURE_STEPS); do \
	    $(MAKE) --no-print-directory $$step || failed=$$((failed + 1)); \
	done; \
	echo "$$failed of $(words $(MEASURE_STEPS)) measurements failed"; \
	test $$failed -eq 0

# UTILIZATION AND CHANNELS
measure-utilization:
	$(call measure_facts,floorplan_facts,$(PARTITION),$(MEASURE_PARTITION_DB),$(MEASURE_DIR)/$(PARTITION).floorplan.json,utilization)
	scripts/measure/utilization.py $(MEASURE_DIR)/$(PARTITION).floorplan.json

measure-channels:
	$(call measure_facts,floorplan_facts,$(TOP),$(MEASURE_TOP_DB),$(MEASURE_DIR)/$(TOP).floorplan.json,channels)
	scripts/measure/channels.py $(MEASURE_DIR)/$(TOP).floorplan.json

# FILL PATH
# The registers are counted in the layouts' netlists, or in synthesized netlists (.v) where given.
MEASURE_PARTITION_NETLIST ?= $(MEASURE_PARTITION_DB)
MEASURE_TOP_NETLIST ?= $(MEASURE_TOP_DB)

measure-fill-path:
	$(call measure_facts,netlist_facts,$(PARTITION),$(MEASURE_PARTITION_NETLIST),$(MEASURE_DIR)/$(PARTITION).netlist.tsv,fill path)
	$(call measure_facts,netlist_facts,$(TOP),$(MEASURE_TOP_NETLIST),$(MEASURE_DIR)/$(TOP).netlist.tsv,fill path)
	scripts/measure/fill_path.py $(MEASURE_DIR)/$(TOP).netlist.tsv $(MEASURE_DIR)/$(PARTITION).netlist.tsv \
	  --liberty $(CELL_LIB)

# POWER GRID
measure-ir:
	scripts/measure/ir_drop.py --run $(MEASURE_PARTITION_RUN) $(MEASURE_PARTITION_DB) \
	  --run $(MEASURE_TOP_RUN) $(MEASURE_TOP_DB)

$(addprefix measure-current-,$(PARTITION) $(TOP)): measure-current-%:
	$(call measure_facts,grid_facts,$*,$(MEASURE_DB_$*),$(MEASURE_DIR)/$*.grid.tsv,current density $*)
	scripts/measure/current_density.py $(MEASURE_DIR)/$*.grid.tsv $(MEASURE_RUN_$*) --lef $(TECH_LEF) \
	  --database $(MEASURE_DB_$*)

# CLOCK SLEW
# One session per mode and corner, since a session with both corners times the fast corner with the
# slow views of the partition. A session that stops leaves no slews, and the judgement then fails.
measure_parasitics = $(if $(filter spef,$(MEASURE_PARASITICS)),$(MEASURE_RUN_$(1))/parasitics/$(MEASURE_SPEF_$(2)).spef,$(MEASURE_PARASITICS))

define measure_slews
	@rm -f $(MEASURE_DIR)/$(1).$(2).$(3).slew.tsv
	@env DESIGN=$(1) BUILD_DIR=$(BUILD)/$(1) CORNER=$(3) DATABASE=$(MEASURE_DB_$(1)) SDC=constraints/$(1).$(2).sdc \
	  PARASITICS=$(call measure_parasitics,$(1),$(3)) OUT=$(MEASURE_DIR)/$(1).$(2).$(3).slew.tsv \
	  openroad -no_init -exit -threads $(MEASURE_THREADS) scripts/measure/clock_slew.tcl \
	  > $(MEASURE_DIR)/$(1).$(2).$(3).slew.log 2>&1 || echo "  $(2) $(3) stopped, see $(MEASURE_DIR)/$(1).$(2).$(3).slew.log"

endef

$(addprefix measure-clock-slew-,$(PARTITION) $(TOP)): measure-clock-slew-%:
	@mkdir -p $(MEASURE_DIR)
	@test -f $(MEASURE_DB_$*) || { echo "FAIL clock slew $*: $(MEASURE_DB_$*) is missing"; exit 1; }
	$(foreach mode,$(MEASURE_MODES),$(foreach corner,$(MEASURE_CORNERS),$(call measure_slews,$*,$(mode),$(corner))))
	scripts/measure/clock_slew.py $* $(foreach mode,$(MEASURE_MODES),$(foreach corner,$(MEASURE_CORNERS),\
	  --run $(mode) $(corner) constraints/$*.$(mode).sdc $(MEASURE_DIR)/$*.$(mode).$(corner).slew.tsv))

# TESTS
# Each measurement must fail on a bad or missing input.
measure-test:
	python3 scripts/measure/test_measure.py
