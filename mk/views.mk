# HAND-OFF VIEWS
# Every view of a level is copied into build/views/LEVEL: the routed GDS, the
# LEF abstract, Liberty and SPEF at each corner, the routed netlist and the
# constraints of each mode. The SPEF corners are side outputs of the final and
# abstract sessions, so no rule names them. A level fails unless every view
# exists and is not empty, and every view written by the flow is no older than
# the level's final database.
VIEWS_DIR := $(BUILD)/views
VIEW_CORNERS := slow typ fast
VIEW_MODES := func shift

built_views = $(BUILD)/$1/6_final.gds $(BUILD)/$1/$1.lef $(BUILD)/$1/6_final.v \
  $(foreach corner,$(VIEW_CORNERS),$(BUILD)/$1/$1_$(corner).lib $(BUILD)/$1/6_final_$(corner).spef)
level_views = $(call built_views,$1) $(foreach mode,$(VIEW_MODES),constraints/$1.$(mode).sdc)

# $(call copy_views,level)
define copy_views
	@rm -rf $(VIEWS_DIR)/$1
	@missing=0; \
	for file in $(call level_views,$1); do \
	  [ -s $$file ] || { echo "FAIL: $$file is missing or empty"; missing=1; }; \
	done; \
	for file in $(call built_views,$1); do \
	  [ ! -e $$file ] || [ ! $$file -ot $(BUILD)/$1/6_final.odb ] || { echo "FAIL: $$file is older than $(BUILD)/$1/6_final.odb"; missing=1; }; \
	done; \
	exit $$missing
	@mkdir -p $(VIEWS_DIR)/$1
	cp $(call level_views,$1) $(VIEWS_DIR)/$1/
	@ls -l $(VIEWS_DIR)/$1 | awk 'NR > 1 {printf "%-40s %12d\n", $$9, $$5}'
endef

.PHONY: views $(addprefix views-,$(PARTITION) $(TOP))

views: views-$(PARTITION) views-$(TOP)

views-$(PARTITION): partition-views partition-gds
	$(call copy_views,$(PARTITION))

views-$(TOP): top-views top-gds
	$(call copy_views,$(TOP))
