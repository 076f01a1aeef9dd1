# NETLIST SIMULATION
NETSIM_DIR := $(BUILD)/netsim
NETSIM_RUN ?= $(NETSIM_DIR)
NETSIM_TIMEOUT ?= 900

# The default netlists are the flow's final ones. They are never prerequisites, so a
# check never starts the flow, and a missing netlist fails. NETLIST_STAGE=3_place (or
# any other stage) writes the netlists from that stage's databases instead.
NETLIST_STAGE ?= final
ifeq ($(NETLIST_STAGE),final)
PARTITION_NETLIST ?= build/filter_partition/6_final.v
TOP_NETLIST ?= build/jerboa_tfu/6_final.v
PARTITION_SOURCES :=
TOP_SOURCES :=
else
PARTITION_NETLIST ?= $(NETSIM_DIR)/$(NETLIST_STAGE)/filter_partition.v
TOP_NETLIST ?= $(NETSIM_DIR)/$(NETLIST_STAGE)/jerboa_tfu.v
PARTITION_SOURCES := $(NETSIM_DIR)/$(NETLIST_STAGE)/filter_partition.v
TOP_SOURCES := $(PARTITION_SOURCES) $(NETSIM_DIR)/$(NETLIST_STAGE)/jerboa_tfu.v
endif

NETSIM_LIBERTY = $(CELL_LIB) $(BANK_LIB) $(STAGING_LIB)
NETSIM_LIBERTY_ARGS = $(addprefix --liberty ,$(NETSIM_LIBERTY))
NETSIM_CELLS := $(NETSIM_DIR)/cells.v
NETSIM_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
NETSIM_MODELS = $(NETSIM_CELLS) \
  $(NETSIM_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v $(NETSIM_SRAM)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $(NETSIM_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(NETSIM_SRAM)/RM_IHPSG13_1P_256x64_c2_bm_bist.v
NETSIM_VERILATOR := verilator --binary --timing --timescale 1ns/1ps -j 2 --build-jobs 2 -DFUNCTIONAL \
  --x-assign unique --x-initial unique -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-MULTIDRIVEN
NETSIM_ICARUS := iverilog -g2012 -DFUNCTIONAL
NETSIM_SCRIPT := env PYTHONDONTWRITEBYTECODE=1 scripts/netlist
SCAN_LENGTHS ?=

.PHONY: netlists scan-sim scan-sim-partition scan-sim-top reset-sim reset-sim-partition reset-sim-top \
  scan-sim-test reset-sim-test

# NETLISTS FROM A DATABASE
# Until the routed netlists exist, a placed database gives a netlist with scan stitched.
netlists: $(TOP_SOURCES)

$(NETSIM_DIR)/$(NETLIST_STAGE)/%.v: FORCE
	@test -f build/$*/$(NETLIST_STAGE).odb || { echo "FAIL: build/$*/$(NETLIST_STAGE).odb is missing"; exit 1; }
	@mkdir -p $(@D)
	env DATABASE=build/$*/$(NETLIST_STAGE).odb NETLIST=$@.new \
	  openroad -no_init -exit -threads 2 scripts/netlist/write_netlist.tcl > $(@D)/$*.log 2>&1
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# CELL MODELS
$(NETSIM_CELLS): scripts/netlist/cell_models.py scripts/netlist/liberty.py $(CELL_LIB)
	@mkdir -p $(@D)
	$(NETSIM_SCRIPT)/cell_models.py $(CELL_LIB) $@

# Fails unless every file exists and is not empty.
netsim_require = @for file in $1; do test -s $$file || { echo "FAIL: $$file is missing"; exit 1; }; done

# Runs a build command only when the hash of its inputs has changed.
# $(call netsim_build,stamp,inputs,command,log)
netsim_build = hash=$$({ cat $2; echo '$3'; } | sha256sum); \
  if [ "$$hash" != "$$(cat $1 2>/dev/null)" ]; then \
    echo "building $(dir $1)"; \
    rm -f $1; \
    $3 > $4 2>&1 || { tail -20 $4; echo "FAIL: build failed, see $4"; exit 1; }; \
    echo "$$hash" > $1; \
  fi

scan_build = $(NETSIM_VERILATOR) --top-module $1 --Mdir $2/obj $(NETSIM_MODELS) $3 tb/netlist/scan_checker.sv tb/netlist/$1.sv
reset_build = $(NETSIM_ICARUS) -s $1 -o $2/sim.vvp $(NETSIM_MODELS) $3 tb/netlist/$1.sv

# SCAN SHIFT
# $(call scan_sim,directory,level,bench,chains,netlists)
# The chains are traced in the netlist first and give the bench its lengths. With
# SCAN_LENGTHS set, the shift still runs when the trace fails, against those lengths.
define scan_sim
	@mkdir -p $1
	@rm -f $1/trace.failed
	$(NETSIM_SCRIPT)/scan_chains.py $(NETSIM_LIBERTY_ARGS) $(addprefix --netlist ,$5) --top $2 --chains $4 \
	  --lengths $1/lengths.hex --report $1/chains.txt > $1/trace.log || touch $1/trace.failed
	@cat $1/trace.log
	@if [ -e $1/trace.failed ] && [ -z "$(SCAN_LENGTHS)" ]; then rm $1/trace.failed; exit 1; fi
	@$(call netsim_build,$1/obj.hash,$(NETSIM_MODELS) $5 tb/netlist/scan_checker.sv tb/netlist/$3.sv,$(call scan_build,$3,$1,$5),$1/build.log)
	@start=$$(date +%s); \
	timeout $(NETSIM_TIMEOUT) $1/obj/V$3 +lengths=$(or $(SCAN_LENGTHS),$1/lengths.hex) +verilator+rand+reset+2 \
	  > $1/scan.log 2>&1; status=$$?; \
	grep -E '^(chain|SCAN)' $1/scan.log; \
	echo "scan shift of $2 ran $$(( $$(date +%s) - start )) s, exit $$status"; \
	failed=0; \
	if [ -e $1/trace.failed ]; then rm $1/trace.failed; failed=1; fi; \
	if [ $$status -ne 0 ] || ! grep -q '^SCAN PASS' $1/scan.log || grep -q 'SCAN FAIL' $1/scan.log; then failed=1; fi; \
	exit $$failed
endef

scan-sim: scan-sim-partition scan-sim-top

scan-sim-partition: $(NETSIM_CELLS) $(PARTITION_SOURCES)
	$(call netsim_require,$(PARTITION_NETLIST))
	$(call scan_sim,$(NETSIM_RUN)/filter_partition,filter_partition,partition_scan_tb,4,$(PARTITION_NETLIST))

scan-sim-top: $(NETSIM_CELLS) $(TOP_SOURCES)
	$(call netsim_require,$(TOP_NETLIST) $(PARTITION_NETLIST))
	$(call scan_sim,$(NETSIM_RUN)/jerboa_tfu,jerboa_tfu,top_scan_tb,20,$(TOP_NETLIST) $(PARTITION_NETLIST))

# FOUR-STATE RESET
# $(call reset_sim,directory,level,bench,netlists)
# A failing run is repeated with a dump, from which the X of each unknown output is
# followed back to the registers where it starts.
define reset_sim
	@mkdir -p $1
	@$(call netsim_build,$1/vvp.hash,$(NETSIM_MODELS) $4 tb/netlist/$3.sv,$(call reset_build,$3,$1,$4),$1/build.log)
	@start=$$(date +%s); \
	timeout $(NETSIM_TIMEOUT) vvp -n $1/sim.vvp > $1/reset.log 2>&1; status=$$?; \
	grep -vE '^(VCD info|.*\$$finish called)' $1/reset.log; \
	echo "four-state reset run of $2 ran $$(( $$(date +%s) - start )) s, exit $$status"; \
	if [ $$status -eq 0 ] && grep -q '^RESET PASS' $1/reset.log && ! grep -q 'RESET FAIL' $1/reset.log; then exit 0; fi; \
	grep -q 'UNKNOWN in' $1/reset.log || exit 1; \
	echo "repeating the run with a dump to find where the X comes from"; \
	timeout $(NETSIM_TIMEOUT) vvp -n $1/sim.vvp +dump=$1/reset.vcd > $1/reset_dump.log 2>&1; \
	$(NETSIM_SCRIPT)/unknown_origin.py $(NETSIM_LIBERTY_ARGS) $(addprefix --netlist ,$4) --top $2 \
	  --vcd $1/reset.vcd --scope $3.dut --log $1/reset.log --period-ps 7482 | tee $1/origin.txt; \
	exit 1
endef

reset-sim: reset-sim-partition reset-sim-top

reset-sim-partition: $(NETSIM_CELLS) $(PARTITION_SOURCES)
	$(call netsim_require,$(PARTITION_NETLIST))
	$(call reset_sim,$(NETSIM_RUN)/filter_partition,filter_partition,partition_reset_tb,$(PARTITION_NETLIST))

reset-sim-top: $(NETSIM_CELLS) $(TOP_SOURCES)
	$(call netsim_require,$(TOP_NETLIST) $(PARTITION_NETLIST))
	$(call reset_sim,$(NETSIM_RUN)/jerboa_tfu,jerboa_tfu,top_reset_tb,$(TOP_NETLIST) $(PARTITION_NETLIST))

# TESTS OF THE CHECKS
# Each check must fail on a netlist with a known fault. The faults are made in copies
# of the level's netlist, and each case expects its own failure lines.
NETSIM_FAULTS := $(NETSIM_DIR)/faults
NETSIM_FAULT = $(NETSIM_SCRIPT)/bad_netlists.py $(NETSIM_LIBERTY_ARGS) --top $1 --fault $2 --output $(NETSIM_FAULTS)/$2.v

# $(call expect_failure,target,case,variables)
define expect_failure
	@if $(MAKE) --no-print-directory $1 NETSIM_RUN=$(NETSIM_FAULTS)/$2 $3; then \
	  echo "FAIL: $1 passed the $2 fault"; exit 1; \
	fi
endef

# $(call expect_line,file,pattern)
define expect_line
	@grep -qE '$2' $1 || { echo "FAIL: $1 lacks '$2'"; exit 1; }
endef

scan-sim-test: $(NETSIM_CELLS) $(TOP_SOURCES)
	$(call netsim_require,$(PARTITION_NETLIST) $(TOP_NETLIST))
	@mkdir -p $(NETSIM_FAULTS)
	$(NETSIM_SCRIPT)/scan_chains.py $(NETSIM_LIBERTY_ARGS) --netlist $(PARTITION_NETLIST) --top filter_partition --chains 4 \
	  --lengths $(NETSIM_FAULTS)/good.hex --report $(NETSIM_FAULTS)/good.txt
	$(call NETSIM_FAULT,filter_partition,chains) --netlist $(PARTITION_NETLIST)
	$(call NETSIM_FAULT,filter_partition,short-chain) --netlist $(PARTITION_NETLIST)
	$(call NETSIM_FAULT,filter_partition,clock-gate) --netlist $(PARTITION_NETLIST)
	$(call NETSIM_FAULT,jerboa_tfu,block-chains) --netlist $(TOP_NETLIST) --netlist $(PARTITION_NETLIST)

	# cut, inverted and crossed chains
	$(call expect_failure,scan-sim-partition,chains,PARTITION_NETLIST=$(NETSIM_FAULTS)/chains.v \
	  SCAN_LENGTHS=$(NETSIM_FAULTS)/good.hex)
	$(call expect_line,$(NETSIM_FAULTS)/chains/filter_partition/chains.txt,chain 0: broken after)
	$(call expect_line,$(NETSIM_FAULTS)/chains/filter_partition/chains.txt,chain 1: inverts the data)
	$(call expect_line,$(NETSIM_FAULTS)/chains/filter_partition/chains.txt,chain 2: ends at scan_out\[3\])
	$(call expect_line,$(NETSIM_FAULTS)/chains/filter_partition/scan.log,chain  0 .*FAIL)
	$(call expect_line,$(NETSIM_FAULTS)/chains/filter_partition/scan.log,chain  1 .*FAIL: data arrives inverted)
	$(call expect_line,$(NETSIM_FAULTS)/chains/filter_partition/scan.log,chain  2 .*FAIL: no shifted copy)
	$(call expect_line,$(NETSIM_FAULTS)/chains/filter_partition/scan.log,chain  3 .*FAIL: no shifted copy)

	# one flop bypassed
	$(call expect_failure,scan-sim-partition,short-chain,PARTITION_NETLIST=$(NETSIM_FAULTS)/short-chain.v \
	  SCAN_LENGTHS=$(NETSIM_FAULTS)/good.hex)
	$(call expect_line,$(NETSIM_FAULTS)/short-chain/filter_partition/chains.txt,1 scan flops on no chain)
	$(call expect_line,$(NETSIM_FAULTS)/short-chain/filter_partition/scan.log,chain  0 .*FAIL: measured [0-9]+ flops)

	# clock gate closed in shift, which only the simulation sees
	$(call expect_failure,scan-sim-partition,clock-gate,PARTITION_NETLIST=$(NETSIM_FAULTS)/clock-gate.v)
	$(call expect_line,$(NETSIM_FAULTS)/clock-gate/filter_partition/chains.txt,total .* flops on 4 chains)
	$(call expect_line,$(NETSIM_FAULTS)/clock-gate/filter_partition/scan.log,SCAN FAIL)

	# partition chains crossed at the top, traced only
	@if $(NETSIM_SCRIPT)/scan_chains.py $(NETSIM_LIBERTY_ARGS) --netlist $(NETSIM_FAULTS)/block-chains.v \
	  --netlist $(PARTITION_NETLIST) --top jerboa_tfu --chains 20 --lengths $(NETSIM_FAULTS)/block-chains.hex \
	  --report $(NETSIM_FAULTS)/block-chains.txt; then echo "FAIL: the trace passed the block-chains fault"; exit 1; fi
	$(call expect_line,$(NETSIM_FAULTS)/block-chains.txt,chain [0-9]+: ends at scan_out)
	@echo "PASS: the scan checks failed on every faulty netlist"

reset-sim-test: $(NETSIM_CELLS) $(PARTITION_SOURCES)
	$(call netsim_require,$(PARTITION_NETLIST))
	@mkdir -p $(NETSIM_FAULTS)
	$(call NETSIM_FAULT,filter_partition,reset) --netlist $(PARTITION_NETLIST) \
	  --outputs desc_ready res_valid fetch_done | tee $(NETSIM_FAULTS)/reset.txt
	$(call expect_failure,reset-sim-partition,reset,PARTITION_NETLIST=$(NETSIM_FAULTS)/reset.v)
	$(call expect_line,$(NETSIM_FAULTS)/reset/filter_partition/reset.log,UNKNOWN in)
	@register=$$(sed -n 's/^fault: \(\S*\) behind.*/\1/p' $(NETSIM_FAULTS)/reset.txt); \
	grep -qF "source $$register " $(NETSIM_FAULTS)/reset/filter_partition/origin.txt || \
	  { echo "FAIL: the origin search did not name $$register"; exit 1; }
	@echo "PASS: the reset check failed on the netlist without a reset and named its register"
