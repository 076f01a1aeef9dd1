THREADS ?= 8
REORDER_DEPTH ?= 2
BUILD ?= build
PYTHON_EXE ?= python3

PARTITION := filter_partition
TOP := jerboa_tfu
PARTITION_DIR := $(BUILD)/$(PARTITION)
TOP_DIR := $(BUILD)/$(TOP)

PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
CELL_LIB := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
BANK_LIB := $(SRAM)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
STAGING_LIB := $(SRAM)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
VIEWS := $(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef $(CELL_LIB) \
  $(PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(PLATFORM)/setRC.tcl \
  $(SRAM)/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef $(SRAM)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef

# SOURCES
PACKAGE := rtl/common/jerboa_pkg.sv
RTL_SHARED := $(PACKAGE) $(filter-out $(PACKAGE),$(sort $(wildcard rtl/common/*.sv))) $(sort $(wildcard rtl/ihp/*.sv))
RTL_PARTITION := $(RTL_SHARED) $(sort $(wildcard rtl/partition/*.sv))
RTL_TOP := $(RTL_SHARED) $(sort $(wildcard rtl/top/*.sv))
RTL_BLACKBOX := $(sort $(wildcard rtl/partition/*.sv))
FLOW_LIBRARY := $(sort $(wildcard flow/lib/*.tcl)) flow/scan.tcl
PARTITION_SDC ?= constraints/$(PARTITION).func.sdc
TOP_SDC ?= constraints/$(TOP).func.sdc

# A stage reruns when the content of its inputs changes. Each stage depends
# on a stamp holding the hash of its inputs and settings, and the stamp is
# rewritten only when that hash differs.
define stamp
	@mkdir -p $(@D)/reports $(@D)/logs
	@{ sha256sum $(sort $1) /dev/null; echo '$2'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@ changed"; fi
endef

OPENROAD = env DESIGN=$(1) BUILD_DIR=$(BUILD)/$(1) SDC=$(2) THREADS=$(THREADS) $(5) \
  openroad -no_init -exit $(3) 2>&1 | tee $(BUILD)/$(1)/logs/$(4).log

.PHONY: FORCE synth-partition synth-top partition-gpl partition-place partition-views top-views top-place floorplan-check floorplan-check-test pictures
FORCE:

# SYNTHESIS
SYNTH_SETTINGS = DESIGN=$(1) OUT_DIR=$(BUILD)/$(1) CELL_LIB=$(CELL_LIB) CLOCK_PERIOD_NS=7.482 \
  MACRO_LIBS="$(BANK_LIB) $(STAGING_LIB)" DEFINES="$(2)" BLACKBOXES="$(3)" RTL_FILES="$(4)" KEEP_MODULES="$(5)"
PARTITION_KEEP := bank_fetch

$(PARTITION_DIR)/synth.stamp: FORCE
	$(call stamp,$(RTL_PARTITION) flow/synth.tcl $(CELL_LIB) $(BANK_LIB),$(PARTITION) $(PARTITION_KEEP))

$(PARTITION_DIR)/synth.v: $(PARTITION_DIR)/synth.stamp
	env $(call SYNTH_SETTINGS,$(PARTITION),,,$(RTL_PARTITION),$(PARTITION_KEEP)) \
	  yosys -c flow/synth.tcl 2>&1 | tee $(PARTITION_DIR)/logs/1_synth.log > /dev/null
	scripts/count_cells.py $(PARTITION_DIR)/reports/synth_stat.txt | tee $(PARTITION_DIR)/reports/1_synth_cells.txt

$(TOP_DIR)/synth.stamp: FORCE
	$(call stamp,$(RTL_TOP) $(RTL_BLACKBOX) flow/synth.tcl $(CELL_LIB) $(STAGING_LIB),$(TOP) $(REORDER_DEPTH))

$(TOP_DIR)/synth.v: $(TOP_DIR)/synth.stamp
	env $(call SYNTH_SETTINGS,$(TOP),JERBOA_REORDER_DEPTH=$(REORDER_DEPTH),$(PARTITION),$(RTL_TOP) $(RTL_BLACKBOX)) \
	  yosys -c flow/synth.tcl 2>&1 | tee $(TOP_DIR)/logs/1_synth.log > /dev/null
	scripts/count_cells.py $(TOP_DIR)/reports/synth_stat.txt | tee $(TOP_DIR)/reports/1_synth_cells.txt

synth-partition: $(PARTITION_DIR)/synth.v
synth-top: $(TOP_DIR)/synth.v

# The floorplan stage reads its level's settings and floorplan file; the
# level's files for later stages are hashed by those stages alone.
FLOORPLAN_INPUTS_$(PARTITION) := flow/$(PARTITION)/setup.tcl flow/$(PARTITION)/floorplan.tcl
FLOORPLAN_INPUTS_$(TOP) := flow/$(TOP)/setup.tcl flow/$(TOP)/floorplan.tcl

# PARTITION
$(PARTITION_DIR)/2_floorplan.stamp: $(PARTITION_DIR)/synth.v FORCE
	$(call stamp,$< $(PARTITION_SDC) $(VIEWS) $(FLOW_LIBRARY) flow/floorplan.tcl $(FLOORPLAN_INPUTS_$(PARTITION)))

$(PARTITION_DIR)/2_floorplan.odb: $(PARTITION_DIR)/2_floorplan.stamp
	$(call OPENROAD,$(PARTITION),$(PARTITION_SDC),flow/floorplan.tcl,2_floorplan)

$(PARTITION_DIR)/3_place_gp.stamp: $(PARTITION_DIR)/2_floorplan.odb FORCE
	$(call stamp,$< $(PARTITION_SDC) $(VIEWS) $(FLOW_LIBRARY) flow/place_global.tcl flow/$(PARTITION)/setup.tcl)

$(PARTITION_DIR)/3_place_gp.odb: $(PARTITION_DIR)/3_place_gp.stamp
	$(call OPENROAD,$(PARTITION),$(PARTITION_SDC),flow/place_global.tcl,3_place_gp)

$(PARTITION_DIR)/3_place.stamp: $(PARTITION_DIR)/3_place_gp.odb FORCE
	$(call stamp,$< $(PARTITION_SDC) $(VIEWS) $(FLOW_LIBRARY) flow/place_detail.tcl flow/$(PARTITION)/setup.tcl)

$(PARTITION_DIR)/3_place.odb: $(PARTITION_DIR)/3_place.stamp
	$(call OPENROAD,$(PARTITION),$(PARTITION_SDC),flow/place_detail.tcl,3_place)

# The top reads the partition as a macro. Each timing view is written in a
# session of its own, since a session with several corners gives the fast view
# the slow clock-to-output. PARTITION_VIEW_STAGE = 4_cts lets the top start
# from the partition's clock tree, with estimated wires, before it is routed.
PARTITION_VIEW_STAGE ?= 6_final
VIEW_OPENROAD = $(call OPENROAD,$(PARTITION),$(PARTITION_SDC),flow/abstract.tcl,abstract_$(1),CORNER=$(1) VIEW_STAGE=$(PARTITION_VIEW_STAGE))

$(PARTITION_DIR)/views.stamp: $(PARTITION_DIR)/$(PARTITION_VIEW_STAGE).odb FORCE
	$(call stamp,$< $(wildcard $(PARTITION_DIR)/6_final.spef) $(PARTITION_SDC) $(VIEWS) $(FLOW_LIBRARY) flow/abstract.tcl flow/parasitics.tcl,$(PARTITION_VIEW_STAGE))

$(PARTITION_DIR)/$(PARTITION).lef: $(PARTITION_DIR)/views.stamp
	$(call VIEW_OPENROAD,slow)
	$(call VIEW_OPENROAD,typ)
	$(call VIEW_OPENROAD,fast)

# The top's hand-off views for chip integration, written the same way from its final layout.
TOP_VIEW_OPENROAD = $(call OPENROAD,$(TOP),$(TOP_SDC),flow/abstract.tcl,abstract_$(1),CORNER=$(1) VIEW_STAGE=6_final)

$(TOP_DIR)/views.stamp: $(TOP_DIR)/6_final.odb FORCE
	$(call stamp,$< $(wildcard $(TOP_DIR)/6_final*.spef) $(TOP_SDC) $(VIEWS) $(FLOW_LIBRARY) flow/abstract.tcl flow/parasitics.tcl,6_final)

$(TOP_DIR)/$(TOP).lef: $(TOP_DIR)/views.stamp
	$(call TOP_VIEW_OPENROAD,slow)
	$(call TOP_VIEW_OPENROAD,typ)
	$(call TOP_VIEW_OPENROAD,fast)

top-views: $(TOP_DIR)/$(TOP).lef

partition-gpl: $(PARTITION_DIR)/3_place_gp.odb
partition-place: $(PARTITION_DIR)/3_place.odb
partition-views: $(PARTITION_DIR)/$(PARTITION).lef

# TOP
$(TOP_DIR)/2_floorplan.stamp: $(TOP_DIR)/synth.v $(PARTITION_DIR)/$(PARTITION).lef FORCE
	$(call stamp,$(TOP_DIR)/synth.v $(PARTITION_DIR)/$(PARTITION).lef $(wildcard $(PARTITION_DIR)/$(PARTITION)_*.lib) \
	  $(TOP_SDC) $(VIEWS) $(FLOW_LIBRARY) flow/floorplan.tcl $(FLOORPLAN_INPUTS_$(TOP)))

$(TOP_DIR)/2_floorplan.odb: $(TOP_DIR)/2_floorplan.stamp
	$(call OPENROAD,$(TOP),$(TOP_SDC),flow/floorplan.tcl,2_floorplan)

$(TOP_DIR)/3_place_gp.stamp: $(TOP_DIR)/2_floorplan.odb FORCE
	$(call stamp,$< $(TOP_SDC) $(VIEWS) $(FLOW_LIBRARY) flow/place_global.tcl flow/$(TOP)/setup.tcl)

$(TOP_DIR)/3_place_gp.odb: $(TOP_DIR)/3_place_gp.stamp
	$(call OPENROAD,$(TOP),$(TOP_SDC),flow/place_global.tcl,3_place_gp)

$(TOP_DIR)/3_place.stamp: $(TOP_DIR)/3_place_gp.odb FORCE
	$(call stamp,$< $(TOP_SDC) $(VIEWS) $(FLOW_LIBRARY) flow/place_detail.tcl flow/$(TOP)/setup.tcl)

$(TOP_DIR)/3_place.odb: $(TOP_DIR)/3_place.stamp
	$(call OPENROAD,$(TOP),$(TOP_SDC),flow/place_detail.tcl,3_place)

top-place: $(TOP_DIR)/3_place.odb

# FLOORPLAN AND SCAN TARGETS
CHECK_STAGE ?= 3_place_gp
CHECK_LEVELS ?= $(PARTITION)

floorplan-check: $(foreach level,$(CHECK_LEVELS),$(BUILD)/$(level)/$(CHECK_STAGE).odb)
	for level in $(CHECK_LEVELS); do \
	  scripts/check_floorplan.py $(BUILD)/$$level/reports/$(CHECK_STAGE).json || exit 1; \
	done

floorplan-check-test:
	python3 scripts/test_check_floorplan.py

# LAYOUT PICTURES
# Small pictures for the README and the run records: both levels routed.
PICTURE_WIDTH ?= 720
PICTURE = env DATABASE=$(1) PICTURE=$(2) WIDTH=$(PICTURE_WIDTH) \
  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit scripts/layout_picture.tcl

pictures: $(PARTITION_DIR)/6_final.odb $(TOP_DIR)/6_final.odb
	$(call PICTURE,$(PARTITION_DIR)/6_final.odb,runs/pictures/filter_partition_route.png)
	$(call PICTURE,$(TOP_DIR)/6_final.odb,runs/pictures/jerboa_tfu_route.png)

# CLOCK TREE, ROUTING, ECO AND GDS
# The same stages serve both levels. Each reads the database of the stage
# before it and reruns when that database, the constraints or the scripts change.
# The ECO stage repairs the routed layout of each level on its extracted
# wires, with the level's own repairs, and routes again only what it touched.
# A stage reads its level's settings and, where the level has them, its own
# files for the stage.
STAGE_INPUTS_eco := flow/parasitics.tcl
STAGE_INPUTS_final := flow/parasitics.tcl
LEVEL_FILE_clock := clock_tree.tcl clock_balance.tcl
LEVEL_FILE_route_global := diodes.tcl
LEVEL_FILE_eco := eco.tcl clock_balance.tcl

define later_stage
$$(BUILD)/$(1)/$(2).stamp: $$(BUILD)/$(1)/$(3).odb FORCE
	$$(call stamp,$$< $$($(4)) $$(VIEWS) $$(FLOW_LIBRARY) flow/$(5).tcl $$(STAGE_INPUTS_$(5)) flow/$(1)/setup.tcl \
	  $$(wildcard $$(addprefix flow/$(1)/,$$(LEVEL_FILE_$(5)))))

$$(BUILD)/$(1)/$(2).odb: $$(BUILD)/$(1)/$(2).stamp
	$$(call STAGE_FIRST_$(5),$(1),$$($(4)),$$(BUILD)/$(1)/$(3).odb,$(2))
	$$(call OPENROAD,$(1),$$($(4)),flow/$(5).tcl,$(2),INPUT_DB=$$(BUILD)/$(1)/$(3).odb STAGE=$(2))
endef

# An ECO round reads the layout's extraction, made in a session before it.
STAGE_FIRST_eco = $(call OPENROAD,$1,$2,flow/eco.tcl,$4_extract,INPUT_DB=$3 STAGE=$4 ECO_EXTRACTION=1)

$(foreach level,PARTITION TOP,$(eval $(call later_stage,$($(level)),4_cts,3_place,$(level)_SDC,clock)))
$(foreach level,PARTITION TOP,$(eval $(call later_stage,$($(level)),5_1_grt,4_cts,$(level)_SDC,route_global)))
$(foreach level,PARTITION TOP,$(eval $(call later_stage,$($(level)),5_2_route,5_1_grt,$(level)_SDC,route_detail)))
$(foreach level,PARTITION TOP,$(eval $(call later_stage,$($(level)),5_3_eco,5_2_route,$(level)_SDC,eco)))
$(foreach level,PARTITION TOP,$(eval $(call later_stage,$($(level)),5_4_eco,5_3_eco,$(level)_SDC,eco)))
$(foreach level,PARTITION TOP,$(eval $(call later_stage,$($(level)),6_final,5_4_eco,$(level)_SDC,final)))

PARTITION_GDS := $(PLATFORM)/gds/sg13g2_stdcell.gds $(SRAM)/gds/RM_IHPSG13_2P_256x32_c2_bm_bist.gds
TOP_GDS := $(PLATFORM)/gds/sg13g2_stdcell.gds $(SRAM)/gds/RM_IHPSG13_1P_256x64_c2_bm_bist.gds $(PARTITION_DIR)/6_final.gds
PARTITION_LEFS := $(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef $(SRAM)/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
TOP_LEFS := $(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef $(SRAM)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef \
  $(SRAM)/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef $(PARTITION_DIR)/$(PARTITION).lef
# The SRAMs' bit-cell kit cells have no layout of their own.
GDS_ALLOW_EMPTY := RM_IHPSG13_[12]P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

define gds_rule
$$(BUILD)/$(1)/6_final.gds: $$(BUILD)/$(1)/6_final.odb scripts/def_to_gds.py $(3)
	$$(PYTHON_EXE) scripts/def_to_gds.py --def $$(BUILD)/$(1)/6_final.def --top $(1) \
	  --tech $$(PLATFORM)/sg13g2.lyt --map $$(PLATFORM)/sg13g2.map --lef $(2) --gds $(3) \
	  --allow-empty '$$(GDS_ALLOW_EMPTY)' --output $$@ 2>&1 | tee $$(BUILD)/$(1)/logs/6_gds.log
	test -s $$@
endef

$(eval $(call gds_rule,$(PARTITION),$(PARTITION_LEFS),$(PARTITION_GDS)))
$(eval $(call gds_rule,$(TOP),$(TOP_LEFS),$(TOP_GDS)))

.PHONY: partition-cts partition-route partition-eco partition-final partition-gds top-cts top-route top-eco top-final top-gds
partition-cts: $(PARTITION_DIR)/4_cts.odb
partition-route: $(PARTITION_DIR)/5_2_route.odb
partition-eco: $(PARTITION_DIR)/5_4_eco.odb
partition-final: $(PARTITION_DIR)/6_final.odb
partition-gds: $(PARTITION_DIR)/6_final.gds
top-cts: $(TOP_DIR)/4_cts.odb
top-route: $(TOP_DIR)/5_2_route.odb
top-eco: $(TOP_DIR)/5_4_eco.odb
top-final: $(TOP_DIR)/6_final.odb
top-gds: $(TOP_DIR)/6_final.gds
