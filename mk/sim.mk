SIM_DIR := build/tb
SIM_KIT := $(FLOW_HOME)/platforms/asap7/verilog
SIM_RTL = $(wildcard rtl/common/*.sv) $(wildcard rtl/slice/*.sv) $(wildcard rtl/top/*.sv)
SIM_BENCH := tb/flr_ref_model.sv tb/pluvialis_flr_tb.sv
SIM_MODELS := models/fakeregfile_128x64.sv tb/models/ICGx1_ASAP7_75t_R.sv
SIM_RAMS := $(SIM_DIR)/rams/fakeram7_2048x39.v $(SIM_DIR)/rams/fakeram_256x128.v $(SIM_DIR)/rams/fakeram_256x64.v
SIM_PERIOD := 1.176
SIM_RUNS := workload:1 latency:2 scrub_load:3 hazard:4 retry:5 backpressure:6 one_slice:7 flr_repeat:8 resets:9 apb:10 mixed:11 order:12
SIM_FLAGS := --binary --timing -j 4 -Wno-fatal --timescale 1ns/1ps --x-initial unique --top-module pluvialis_flr_tb

.PHONY: sim sim-depth

# the kit models OR a write into the old word, so build a copy that replaces it
$(SIM_DIR)/rams/%.v: $(SIM_KIT)/%.v
	mkdir -p $(@D)
	sed 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' $< > $@
	grep -q 'mem\[addr_in\] <= wd_in;' $@

$(SIM_DIR)/obj/Vpluvialis_flr_tb: $(SIM_RTL) $(SIM_BENCH) $(SIM_MODELS) $(SIM_RAMS)
	verilator $(SIM_FLAGS) -Mdir $(SIM_DIR)/obj $(SIM_RTL) $(SIM_MODELS) $(SIM_RAMS) $(SIM_BENCH) > $(SIM_DIR)/build.log 2>&1 || (tail -40 $(SIM_DIR)/build.log; exit 1)

sim: $(SIM_DIR)/obj/Vpluvialis_flr_tb
	@failed=0; \
	for run in $(SIM_RUNS); do \
	  test=$${run%%:*}; seed=$${run##*:}; log=$(SIM_DIR)/$$test.log; \
	  start=$$(date +%s.%N); \
	  start_state=""; [ $$test = resets ] && start_state="+verilator+seed+$$seed +verilator+rand+reset+2"; \
	  $(SIM_DIR)/obj/Vpluvialis_flr_tb +test=$$test +seed=$$seed $$start_state +period_ns=$(SIM_PERIOD) > $$log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  result=$$(grep -v '^- ' $$log | tail -n 1); \
	  if [ "$$result" != "BENCH PASS" ] || grep -q -e 'BENCH FAIL' -e '%Error' $$log; then result="BENCH FAIL"; failed=1; fi; \
	  printf '%-14s seed %-3s %-11s %6.1f s  %s\n' $$test $$seed "$$result" $$seconds "$$(grep -h '^FIGURE' $$log | tr '\n' ' ')"; \
	done; \
	exit $$failed

# single-slice workload at the ends of the accepted live queue depth
$(SIM_DIR)/depth/pluvialis_flr_tb.sv: tb/pluvialis_flr_tb.sv
	mkdir -p $(@D)
	sed -e 's/^module pluvialis_flr_tb;/module pluvialis_flr_tb #(parameter int LIVE_QUEUE_DEPTH = 8);/' \
	    -e 's/^  pluvialis_flr dut (/  pluvialis_flr #(.LIVE_QUEUE_DEPTH(LIVE_QUEUE_DEPTH)) dut (/' $< > $@
	grep -q 'LIVE_QUEUE_DEPTH(LIVE_QUEUE_DEPTH)' $@

# the slice takes no override from the top, so each depth gets a copy with its own default
$(SIM_DIR)/depth%/ctx_slice.sv: rtl/slice/ctx_slice.sv
	mkdir -p $(@D)
	sed -e 's/parameter int LIVE_QUEUE_DEPTH = [0-9]*/parameter int LIVE_QUEUE_DEPTH = $*/' $< > $@
	grep -q 'LIVE_QUEUE_DEPTH = $*$$' $@

$(SIM_DIR)/depth%/Vpluvialis_flr_tb: $(SIM_RTL) $(SIM_MODELS) $(SIM_RAMS) $(SIM_DIR)/depth/pluvialis_flr_tb.sv $(SIM_DIR)/depth%/ctx_slice.sv
	mkdir -p $(@D)
	verilator $(SIM_FLAGS) -GLIVE_QUEUE_DEPTH=$* -Mdir $(@D) $(filter-out rtl/slice/ctx_slice.sv,$(SIM_RTL)) $(@D)/ctx_slice.sv $(SIM_MODELS) $(SIM_RAMS) \
	  tb/flr_ref_model.sv $(SIM_DIR)/depth/pluvialis_flr_tb.sv > $(@D)/build.log 2>&1 || (tail -40 $(@D)/build.log; exit 1)

sim-depth: $(SIM_DIR)/depth4/Vpluvialis_flr_tb $(SIM_DIR)/depth12/Vpluvialis_flr_tb
	@failed=0; \
	for depth in 4 12; do \
	  log=$(SIM_DIR)/depth$$depth/one_slice.log; \
	  $(SIM_DIR)/depth$$depth/Vpluvialis_flr_tb +test=one_slice +seed=7 +period_ns=$(SIM_PERIOD) > $$log 2>&1; \
	  result=$$(grep -v '^- ' $$log | tail -n 1); \
	  if [ "$$result" != "BENCH PASS" ] || grep -q -e 'BENCH FAIL' -e '%Error' $$log; then result="BENCH FAIL"; failed=1; fi; \
	  printf 'LIVE_QUEUE_DEPTH %-3s %-11s %s\n' $$depth "$$result" "$$(grep -h '^FIGURE' $$log | tr '\n' ' ')"; \
	done; \
	exit $$failed

.PRECIOUS: $(SIM_DIR)/depth%/ctx_slice.sv
