# SKY130 REFERENCE
# The same RTL synthesized on sky130_fd_sc_hd with the sky130 wrappers. It is
# never placed, so only the typical corner is read.
SKY130_BUILD ?= build/sky130
SKY130 := $(PDK_ROOT)/sky130A/libs.ref
SKY130_CELL_LIB := $(SKY130)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
SKY130_SRAM := sky130_sram_1kbyte_1rw1r_32x256_8
SKY130_SRAM_LIB := $(SKY130)/sky130_sram_macros/lib/$(SKY130_SRAM)_TT_1p8V_25C.lib
SKY130_SRAM_MODEL := $(SKY130)/sky130_sram_macros/verilog/$(SKY130_SRAM).v

SKY130_SHARED := $(PACKAGE) $(filter-out $(PACKAGE),$(sort $(wildcard rtl/common/*.sv))) $(sort $(wildcard rtl/sky130/*.sv))
SKY130_PARTITION_RTL := $(SKY130_SHARED) $(sort $(wildcard rtl/partition/*.sv))
SKY130_TOP_RTL := $(SKY130_SHARED) $(sort $(wildcard rtl/top/*.sv))

.PHONY: sky130-synth sky130-timing port-map port-map-test port-sources port-compare-scan port-compare port-compare-test

# SYNTHESIS
SKY130_SYNTH = env DESIGN=$(1) OUT_DIR=$(SKY130_BUILD)/$(1) CELL_LIB=$(SKY130_CELL_LIB) CLOCK_PERIOD_NS=7.482 \
  MACRO_LIBS="$(SKY130_SRAM_LIB)" DEFINES="$(2)" BLACKBOXES="$(3)" RTL_FILES="$(4)" KEEP_MODULES="$(5)" \
  yosys -c flow/sky130/synth.tcl 2>&1 | tee $(SKY130_BUILD)/$(1)/logs/1_synth.log > /dev/null

$(SKY130_BUILD)/$(PARTITION)/synth.stamp: FORCE
	$(call stamp,$(SKY130_PARTITION_RTL) flow/sky130/synth.tcl $(SKY130_CELL_LIB) $(SKY130_SRAM_LIB),$(PARTITION) $(PARTITION_KEEP))

$(SKY130_BUILD)/$(PARTITION)/synth.v: $(SKY130_BUILD)/$(PARTITION)/synth.stamp
	$(call SKY130_SYNTH,$(PARTITION),,,$(SKY130_PARTITION_RTL),$(PARTITION_KEEP))
	grep -A3 'Chip area' $(SKY130_BUILD)/$(PARTITION)/reports/synth_stat.txt | head -1

$(SKY130_BUILD)/$(TOP)/synth.stamp: FORCE
	$(call stamp,$(SKY130_TOP_RTL) $(RTL_BLACKBOX) flow/sky130/synth.tcl $(SKY130_CELL_LIB) $(SKY130_SRAM_LIB),$(TOP) $(REORDER_DEPTH))

$(SKY130_BUILD)/$(TOP)/synth.v: $(SKY130_BUILD)/$(TOP)/synth.stamp
	$(call SKY130_SYNTH,$(TOP),JERBOA_REORDER_DEPTH=$(REORDER_DEPTH),$(PARTITION),$(SKY130_TOP_RTL) $(RTL_BLACKBOX))
	grep -A3 'Chip area' $(SKY130_BUILD)/$(TOP)/reports/synth_stat.txt | head -1

sky130-synth: $(SKY130_BUILD)/$(PARTITION)/synth.v $(SKY130_BUILD)/$(TOP)/synth.v

# TYPICAL TIMING
# Both levels are timed flat at the typical corner, the only one the SRAM has.
$(SKY130_BUILD)/$(TOP)/reports/timing_typical.txt: sky130-synth
	env CELL_LIB=$(SKY130_CELL_LIB) SRAM_LIB=$(SKY130_SRAM_LIB) SRAM=$(SKY130_SRAM) DESIGN=$(TOP) \
	  NETLISTS="$(SKY130_BUILD)/$(PARTITION)/synth.v $(SKY130_BUILD)/$(TOP)/synth.v" \
	  sta -no_init -exit -threads 1 flow/sky130/timing.tcl > $@ 2>&1
	grep -E '^(SRAMS|wns|tns)' $@
	@echo "estimates only: the sky130 SRAM has a typical view alone"

sky130-timing: $(SKY130_BUILD)/$(TOP)/reports/timing_typical.txt

# PORT MAP
# Every SRAM and clock gate of the sky130 netlists is paired with its IHP
# counterpart through the wrapper instance that holds it. Both port results
# read the routed IHP netlists unless these name others (a synthesized
# netlist, or a build folder of its own). No rule builds them, so neither
# result starts the flow, and a missing netlist fails.
PORT_NETLIST_PARTITION ?= $(PARTITION_DIR)/6_final.v
PORT_NETLIST_TOP ?= $(TOP_DIR)/6_final.v

port-map: sky130-synth
	$(call netsim_require,$(PORT_NETLIST_PARTITION) $(PORT_NETLIST_TOP))
	scripts/port_map.py --output runs/port_map.rst \
	  --level $(PARTITION) $(SKY130_BUILD)/$(PARTITION)/synth.v $(PORT_NETLIST_PARTITION) \
	  --level $(TOP) $(SKY130_BUILD)/$(TOP)/synth.v $(PORT_NETLIST_TOP)

port-map-test:
	python3 scripts/test_port_map.py

# NETLIST COMPARISON
# The top bench runs on the sky130 reference netlists and on the IHP routed
# netlists, top and partition, with cell models read from each kit's Liberty. A
# monitor bound into jerboa_tfu prints a digest of every output port, and the
# two kits' digests must be equal.
COMPARE_DIR ?= $(SKY130_BUILD)/compare
COMPARE_RUNS ?= tb/runs.txt
COMPARE_BENCH := $(BENCH_FILES) tb/compare/port_trace_monitor.sv

COMPARE_LIB_sky130 := $(SKY130_CELL_LIB)
COMPARE_LIB_ihp := $(CELL_LIB)
COMPARE_MODELS_sky130 := $(COMPARE_DIR)/sky130/cells.v $(COMPARE_DIR)/sky130/sram_model.v tb/sky130_fd_sc_hd__sdlclkp_1.v
COMPARE_MODELS_ihp := $(COMPARE_DIR)/ihp/cells.v $(BENCH_MODELS)
COMPARE_NETLISTS_sky130 ?= $(SKY130_BUILD)/$(PARTITION)/synth.v $(SKY130_BUILD)/$(TOP)/synth.v
COMPARE_NETLISTS_ihp ?= $(PORT_NETLIST_PARTITION) $(PORT_NETLIST_TOP)

# Clock gates have no function in Liberty, so read_liberty leaves them out and
# the bench's own models take their place.
$(COMPARE_DIR)/%/cells.v:
	mkdir -p $(@D)
	yosys -q -p "read_liberty -ignore_miss_func -ignore_miss_dir $(COMPARE_LIB_$*); write_verilog -noattr $@"

# The kit's SRAM model prints every access unless VERBOSE is 0.
$(COMPARE_DIR)/sky130/sram_model.v: $(SKY130_SRAM_MODEL)
	mkdir -p $(@D)
	sed 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' $< > $@
	grep -q 'parameter VERBOSE = 0 ;' $@

# Rewritten only when the list of netlists changes, so that a build follows a
# switch to older netlists as well. A Verilator build whose C++ has not changed
# can leave the binary older than its inputs, so the rules touch it.
$(COMPARE_DIR)/%/netlists.txt: FORCE
	@mkdir -p $(@D)
	@echo '$(COMPARE_NETLISTS_$*)' | cmp -s - $@ || echo '$(COMPARE_NETLISTS_$*)' > $@

$(COMPARE_DIR)/sky130/obj/Vjerboa_tfu_tb: $(COMPARE_MODELS_sky130) $(COMPARE_NETLISTS_sky130) $(COMPARE_BENCH) $(COMPARE_DIR)/sky130/netlists.txt
	$(BENCH_VERILATOR) --Mdir $(@D) $(COMPARE_MODELS_sky130) $(COMPARE_NETLISTS_sky130) $(COMPARE_BENCH) \
	  > $(COMPARE_DIR)/sky130/build.log 2>&1
	touch $@

$(COMPARE_DIR)/ihp/obj/Vjerboa_tfu_tb: $(COMPARE_MODELS_ihp) $(COMPARE_NETLISTS_ihp) $(COMPARE_BENCH) $(COMPARE_DIR)/ihp/netlists.txt
	$(BENCH_VERILATOR) --Mdir $(@D) $(COMPARE_MODELS_ihp) $(COMPARE_NETLISTS_ihp) $(COMPARE_BENCH) \
	  > $(COMPARE_DIR)/ihp/build.log 2>&1
	touch $@

# KIT SOURCES
# Both kits must synthesize the same RTL files but the wrappers, which sit in
# rtl/ihp and rtl/sky130 under the same names and with the same ports. The IHP
# list must also be the one in design.json, which the bench and sign-off read.
# $(call kit_sources,level,IHP files,sky130 files)
define kit_sources
	@mkdir -p $(COMPARE_DIR)/sources
	@printf '%s\n' $2 | sort -u > $(COMPARE_DIR)/sources/$1.ihp
	@printf '%s\n' $3 | sort -u > $(COMPARE_DIR)/sources/$1.sky130
	@echo "$1: IHP files against sky130 files"
	@{ diff $(COMPARE_DIR)/sources/$1.ihp $(COMPARE_DIR)/sources/$1.sky130 || true; } | sed 's/^/  /'
	@! grep -q '^rtl/sky130/' $(COMPARE_DIR)/sources/$1.ihp || { echo "FAIL: $1 reads a sky130 file on IHP"; exit 1; }
	@! grep -q '^rtl/ihp/' $(COMPARE_DIR)/sources/$1.sky130 || { echo "FAIL: $1 reads an IHP file on sky130"; exit 1; }
	@diff <(sed 's#^rtl/ihp/#rtl/KIT/#' $(COMPARE_DIR)/sources/$1.ihp | sort) \
	  <(sed 's#^rtl/sky130/#rtl/KIT/#' $(COMPARE_DIR)/sources/$1.sky130 | sort) || \
	  { echo "FAIL: $1 differs between the kits in more than the wrappers"; exit 1; }
	@for wrapper in $$(sed -n 's#^rtl/ihp/##p' $(COMPARE_DIR)/sources/$1.ihp); do \
	  diff <(sed -n '/^module/,/);/p' rtl/ihp/$$wrapper) <(sed -n '/^module/,/);/p' rtl/sky130/$$wrapper) > /dev/null || \
	    { echo "FAIL: $$wrapper has other ports on sky130"; exit 1; }; \
	done
	@echo "$1: $$(grep -vc '^rtl/ihp/' $(COMPARE_DIR)/sources/$1.ihp) files shared, \
	  $$(grep -c '^rtl/ihp/' $(COMPARE_DIR)/sources/$1.ihp) wrappers per kit with equal ports"
endef

port-sources:
	$(call kit_sources,$(PARTITION),$(RTL_PARTITION),$(SKY130_PARTITION_RTL))
	$(call kit_sources,$(TOP),$(RTL_TOP) $(RTL_BLACKBOX),$(SKY130_TOP_RTL) $(RTL_BLACKBOX))
	@diff <(printf '%s\n' $(BENCH_RTL) | sort -u) $(COMPARE_DIR)/sources/$(TOP).ihp || \
	  { echo "FAIL: design.json does not list the IHP files of both levels"; exit 1; }
	@echo "design.json: the IHP files of both levels"

# SCAN IN THE COMPARISON
# Scan muxes pass their data input only because the bench ties scan_en low and
# every scan flop's enable comes from scan_en through buffers, which the chain
# trace checks on the IHP netlists. A synthesized netlist has no chains, so
# COMPARE_SCAN_LEVELS must leave out a level compared before scan insertion.
COMPARE_SCAN_LEVELS ?= $(PARTITION) $(TOP)
COMPARE_CHAINS_$(PARTITION) := 4
COMPARE_CHAINS_$(TOP) := 20
COMPARE_SCAN_NETLISTS_$(PARTITION) = $(PORT_NETLIST_PARTITION)
COMPARE_SCAN_NETLISTS_$(TOP) = $(PORT_NETLIST_TOP) $(PORT_NETLIST_PARTITION)

# $(call compare_scan,level)
compare_scan = $(NETSIM_SCRIPT)/scan_chains.py $(NETSIM_LIBERTY_ARGS) --top $1 \
  $(addprefix --netlist ,$(COMPARE_SCAN_NETLISTS_$1)) --chains $(COMPARE_CHAINS_$1) \
  --lengths $(COMPARE_DIR)/ihp/chains.$1.hex --report $(COMPARE_DIR)/ihp/chains.$1.txt \
  > $(COMPARE_DIR)/ihp/chains.$1.log || { cat $(COMPARE_DIR)/ihp/chains.$1.log; exit 1; }; \
  echo "$1: $$(tail -1 $(COMPARE_DIR)/ihp/chains.$1.log)";

port-compare-scan:
	$(call netsim_require,$(PORT_NETLIST_PARTITION) $(PORT_NETLIST_TOP) $(COMPARE_NETLISTS_ihp))
	@grep -qE '^\s*\.scan_en\s*\(1.b0\)' tb/jerboa_tfu_tb.sv || { echo "FAIL: the bench does not tie scan_en low"; exit 1; }
	@echo "bench: scan_en tied low"
	@mkdir -p $(COMPARE_DIR)/ihp
	@$(foreach level,$(COMPARE_SCAN_LEVELS),$(call compare_scan,$(level)))
	@echo "scan enables not traced: $(or $(filter-out $(COMPARE_SCAN_LEVELS),$(PARTITION) $(TOP)),none)"

# A run fails when its bench fails on either kit, when a kit prints no digest or
# reports a clk edge out of step, or when the digests differ in any window.
port-compare: port-compare-test port-sources port-compare-scan $(COMPARE_DIR)/sky130/obj/Vjerboa_tfu_tb $(COMPARE_DIR)/ihp/obj/Vjerboa_tfu_tb
	@failed=0; \
	while read -r arguments; do \
	  [ -n "$$arguments" ] || continue; \
	  run=$$(echo $$arguments | sed 's/+//g; s/ /,/g'); \
	  for kit in sky130 ihp; do \
	    log=$(COMPARE_DIR)/$$kit/run.$$run.log; \
	    start=$$(date +%s.%N); \
	    $(COMPARE_DIR)/$$kit/obj/Vjerboa_tfu_tb $$arguments +period_ns=$(BENCH_PERIOD) > $$log 2>&1 < /dev/null; \
	    seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	    grep '^PORT TRACE' $$log > $(COMPARE_DIR)/$$kit/trace.$$run.txt; \
	    bench=$$(grep -qx 'BENCH PASS' $$log && echo pass || echo FAIL); \
	    printf '%-6s %7.1f s  bench %-4s  %s\n' $$kit $$seconds $$bench "$$(tail -1 $(COMPARE_DIR)/$$kit/trace.$$run.txt)"; \
	    if [ $$bench != pass ] || ! grep -q '^PORT TRACE END' $$log; then failed=1; fi; \
	    if grep -m3 '^PORT TRACE ERROR' $$log; then failed=1; fi; \
	  done; \
	  if diff $(COMPARE_DIR)/sky130/trace.$$run.txt $(COMPARE_DIR)/ihp/trace.$$run.txt > $(COMPARE_DIR)/trace.$$run.diff; then \
	    echo "SAME    $$arguments"; \
	  else \
	    echo "DIFFER  $$arguments, first window: $$(grep -m1 '^<' $(COMPARE_DIR)/trace.$$run.diff)"; failed=1; \
	  fi; \
	done < $(COMPARE_RUNS); \
	if [ $$failed = 0 ]; then echo "PORT COMPARE PASS"; else echo "PORT COMPARE FAIL"; exit 1; fi

# The monitor must keep every clk sample where a bench process resumes in the
# falling-edge slot and waits for a rising edge, and must report a clock that
# skips an edge and a run without +period_ns.
MONITOR_TEST_DIR := $(COMPARE_DIR)/monitor_test
MONITOR_TEST := $(MONITOR_TEST_DIR)/obj/Vport_trace_monitor_test

$(MONITOR_TEST): tb/compare/port_trace_monitor.sv tb/compare/port_trace_monitor_test.sv
	mkdir -p $(MONITOR_TEST_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
	  --top-module port_trace_monitor_test --Mdir $(@D) $^ > $(MONITOR_TEST_DIR)/build.log 2>&1

port-compare-test: $(MONITOR_TEST)
	$(MONITOR_TEST) +period_ns=$(BENCH_PERIOD) > $(MONITOR_TEST_DIR)/steady.log 2>&1
	grep -E '^(falling edges|PORT TRACE (TEST|END|ERROR))' $(MONITOR_TEST_DIR)/steady.log
	grep -qx 'PORT TRACE TEST PASS' $(MONITOR_TEST_DIR)/steady.log
	! grep -q '^PORT TRACE ERROR' $(MONITOR_TEST_DIR)/steady.log
	$(MONITOR_TEST) +period_ns=$(BENCH_PERIOD) +skip_edge=40 > $(MONITOR_TEST_DIR)/skipped_edge.log 2>&1
	grep -m1 '^PORT TRACE ERROR' $(MONITOR_TEST_DIR)/skipped_edge.log
	$(MONITOR_TEST) > $(MONITOR_TEST_DIR)/no_period.log 2>&1
	grep -m1 '^PORT TRACE ERROR' $(MONITOR_TEST_DIR)/no_period.log
