# FLAT TIMING
# A % in a SPEF path stands for the corner's name in the kit (slow_1p08V_125C).
# Recursive, since this file is read before the one that sets BUILD.
FLAT_DIR = $(BUILD)/flat
FLAT_RUN ?= final
FLAT_RUN_DIR = $(FLAT_DIR)/$(FLAT_RUN)
FLAT_MODES ?= func shift
FLAT_CORNERS ?= slow typical fast
FLAT_INSTANCES := u_partition_nw u_partition_ne u_partition_sw u_partition_se
FLAT_PARTITION_CLOCK := clk
FLAT_PATHS ?= 10
FLAT_PARTITION_NETLIST ?= build/signoff/filter_partition/layout/final.v
FLAT_TOP_NETLIST ?= build/signoff/jerboa_tfu/layout/final.v
FLAT_PARTITION_SPEF ?= build/signoff/filter_partition/parasitics/%.spef
FLAT_TOP_SPEF ?= build/signoff/jerboa_tfu/parasitics/%.spef
NO_SPEF ?= 0

# Clock budget of the specification
FLAT_PARTITION_INSERTION_NS := 2.7
FLAT_TOP_INSERTION_NS := 5.1
FLAT_SKEW_NS := 0.7

# CORNERS
FLAT_CELL_LIBS := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
FLAT_SRAM_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
FLAT_MEMORIES := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
FLAT_CELLS_slow := slow_1p08V_125C
FLAT_CELLS_typical := typ_1p20V_25C
FLAT_CELLS_fast := fast_1p32V_m40C
FLAT_SRAMS_slow := slow_1p08V_125C
FLAT_SRAMS_typical := typ_1p20V_25C
FLAT_SRAMS_fast := fast_1p32V_m55C
flat_liberty = $(FLAT_CELL_LIBS)/sg13g2_stdcell_$(FLAT_CELLS_$1).lib \
  $(foreach memory,$(FLAT_MEMORIES),$(FLAT_SRAM_LIBS)/$(memory)_$(FLAT_SRAMS_$1).lib)

FLAT_SESSIONS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),flat-session-$(mode).$(corner)))

.PHONY: flat-timing flat-summary flat-netlists flat-timing-placed flat-timing-test

# Every run starts from an empty folder, so that no session of an earlier
# run is judged.
flat-timing:
	@if [ "$(NO_SPEF)" = 1 ]; then echo "NO_SPEF=1: parasitics were not read"; fi
	rm -rf $(FLAT_RUN_DIR)
	mkdir -p $(FLAT_RUN_DIR)
	$(MAKE) --no-print-directory $(FLAT_SESSIONS)
	$(MAKE) --no-print-directory flat-summary

flat-summary:
	python3 scripts/flat/summarize.py $(FLAT_RUN_DIR) --top $(TOP) --modes $(FLAT_MODES) --corners $(FLAT_CORNERS) \
	  --instances $(FLAT_INSTANCES) --partition-insertion $(FLAT_PARTITION_INSERTION_NS) \
	  --top-insertion $(FLAT_TOP_INSERTION_NS) --skew $(FLAT_SKEW_NS)

# A session records its exit status and leaves the verdict to the summary,
# so that one failed session still lets the others run.
flat-session-%:
	mkdir -p $(FLAT_RUN_DIR)/$*
	env FLAT_MODE=$(basename $*) FLAT_CORNER=$(subst .,,$(suffix $*)) FLAT_OUT=$(FLAT_RUN_DIR)/$* \
	  FLAT_SDC=constraints/$(TOP).$(basename $*).sdc FLAT_LIBERTY="$(call flat_liberty,$(subst .,,$(suffix $*)))" \
	  FLAT_TOP=$(TOP) FLAT_PARTITION=$(PARTITION) FLAT_INSTANCES="$(FLAT_INSTANCES)" FLAT_PATHS=$(FLAT_PATHS) \
	  FLAT_PARTITION_CLOCK=$(FLAT_PARTITION_CLOCK) \
	  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) \
	  FLAT_TOP_SPEF=$(subst %,$(FLAT_CELLS_$(subst .,,$(suffix $*))),$(FLAT_TOP_SPEF)) \
	  FLAT_PARTITION_SPEF=$(subst %,$(FLAT_CELLS_$(subst .,,$(suffix $*))),$(FLAT_PARTITION_SPEF)) \
	  FLAT_NO_SPEF=$(NO_SPEF) sta -no_init -no_splash -threads 1 -exit scripts/flat/flat_timing.tcl \
	  > $(FLAT_RUN_DIR)/$*/sta.log 2>&1; echo $$? > $(FLAT_RUN_DIR)/$*/status

# DEVELOPMENT INPUTS
# Netlists written from the placed databases stand in for the final ones
# until routing exists. They carry no clock tree and no parasitics, so a run
# on them fails every clock budget and cannot sign anything off.
FLAT_PARTITION_DATABASE ?= $(PARTITION_DIR)/3_place.odb
FLAT_TOP_DATABASE ?= $(TOP_DIR)/3_place.odb
FLAT_NETLISTS = $(FLAT_DIR)/netlists

# $(call flat_export,database,memory,block LEFs,netlist,estimated SPEF or nothing)
flat_export = env DATABASE=$1 SRAM_MASTERS=$2 BLOCK_LEFS="$3" NETLIST=$4 SPEF=$5 \
  openroad -no_init -exit -threads 2 scripts/flat/write_netlist.tcl > $(basename $4).log 2>&1

flat-netlists:
	mkdir -p $(FLAT_NETLISTS)
	$(call flat_export,$(FLAT_PARTITION_DATABASE),RM_IHPSG13_2P_256x32_c2_bm_bist,,$(FLAT_NETLISTS)/$(PARTITION).v,)
	$(call flat_export,$(FLAT_TOP_DATABASE),RM_IHPSG13_1P_256x64_c2_bm_bist,$(PARTITION_DIR)/$(PARTITION).lef,$(FLAT_NETLISTS)/$(TOP).v,)

flat-timing-placed: flat-netlists
	$(MAKE) --no-print-directory flat-timing FLAT_RUN=placed NO_SPEF=1 \
	  FLAT_PARTITION_NETLIST=$(FLAT_NETLISTS)/$(PARTITION).v FLAT_TOP_NETLIST=$(FLAT_NETLISTS)/$(TOP).v

# BAD INPUTS
# The test works on the placed databases, with parasitics estimated from
# placement, since it needs a netlist and SPEF of every level that it can
# damage.
FLAT_TEST = $(FLAT_DIR)/test

flat-timing-test:
	rm -rf $(FLAT_TEST)
	mkdir -p $(FLAT_TEST)/inputs
	$(call flat_export,$(FLAT_PARTITION_DATABASE),RM_IHPSG13_2P_256x32_c2_bm_bist,,$(FLAT_TEST)/inputs/$(PARTITION).v,$(FLAT_TEST)/inputs/$(PARTITION).spef)
	$(call flat_export,$(FLAT_TOP_DATABASE),RM_IHPSG13_1P_256x64_c2_bm_bist,$(PARTITION_DIR)/$(PARTITION).lef,$(FLAT_TEST)/inputs/$(TOP).v,$(FLAT_TEST)/inputs/$(TOP).spef)
	python3 scripts/flat/test_flat_timing.py $(FLAT_TEST) --make "$(MAKE)" --top $(TOP) --partition $(PARTITION) \
	  --instances $(FLAT_INSTANCES)

# BOUNDARY TIMING
# The top timed on the partition's Liberty view against flat timing, pin by
# pin at the partition boundary. In BOUNDARY_LIBERTY a % stands for the
# corner as the views name it (slow, typ, fast).
BOUNDARY_RUN ?= final
BOUNDARY_RUN_DIR = $(FLAT_DIR)/boundary/$(BOUNDARY_RUN)
BOUNDARY_MODE := func
BOUNDARY_CORNERS ?= slow fast
BOUNDARY_LIBERTY ?= $(PARTITION_DIR)/$(PARTITION)_%.lib
BOUNDARY_VIEWS_slow := slow
BOUNDARY_VIEWS_typical := typ
BOUNDARY_VIEWS_fast := fast
BOUNDARY_SUPPLIES := VDD VSS
BOUNDARY_TRACE ?= 2
BOUNDARY_WORST ?= 3

BOUNDARY_SESSIONS := $(foreach corner,$(BOUNDARY_CORNERS),boundary-session-top.$(corner) boundary-session-flat.$(corner))

.PHONY: boundary-timing boundary-summary boundary-timing-test

boundary-timing:
	rm -rf $(BOUNDARY_RUN_DIR)
	mkdir -p $(BOUNDARY_RUN_DIR)
	$(MAKE) --no-print-directory $(BOUNDARY_SESSIONS)
	$(MAKE) --no-print-directory boundary-summary

boundary-summary:
	python3 scripts/flat/boundary.py $(BOUNDARY_RUN_DIR) --corners $(BOUNDARY_CORNERS) \
	  --instances $(FLAT_INSTANCES) --worst $(BOUNDARY_WORST)

boundary-session-%:
	mkdir -p $(BOUNDARY_RUN_DIR)/$*
	env BOUNDARY_VIEW=$(basename $*) FLAT_MODE=$(BOUNDARY_MODE) FLAT_CORNER=$(subst .,,$(suffix $*)) \
	  FLAT_OUT=$(BOUNDARY_RUN_DIR)/$* FLAT_SDC=constraints/$(TOP).$(BOUNDARY_MODE).sdc \
	  FLAT_LIBERTY="$(call flat_liberty,$(subst .,,$(suffix $*)))" \
	  BOUNDARY_LIBERTY=$(subst %,$(BOUNDARY_VIEWS_$(subst .,,$(suffix $*))),$(BOUNDARY_LIBERTY)) \
	  FLAT_TOP=$(TOP) FLAT_PARTITION=$(PARTITION) FLAT_INSTANCES="$(FLAT_INSTANCES)" \
	  FLAT_PARTITION_CLOCK=$(FLAT_PARTITION_CLOCK) BOUNDARY_SUPPLIES="$(BOUNDARY_SUPPLIES)" BOUNDARY_TRACE=$(BOUNDARY_TRACE) \
	  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) \
	  FLAT_TOP_SPEF=$(subst %,$(FLAT_CELLS_$(subst .,,$(suffix $*))),$(FLAT_TOP_SPEF)) \
	  FLAT_PARTITION_SPEF=$(subst %,$(FLAT_CELLS_$(subst .,,$(suffix $*))),$(FLAT_PARTITION_SPEF)) \
	  sta -no_init -no_splash -threads 1 -exit scripts/flat/boundary_timing.tcl \
	  > $(BOUNDARY_RUN_DIR)/$*/sta.log 2>&1; echo $$? > $(BOUNDARY_RUN_DIR)/$*/status

boundary-timing-test:
	python3 scripts/flat/test_boundary.py $(FLAT_DIR)/boundary/test
