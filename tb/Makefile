# Local Verilator build and runs of the zws_top testbench

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD := $(ROOT)/build/tb
THREADS ?= 4
TEST ?= workload
PERIOD ?= 1.176

# test=wrap takes about 4.3 million core cycles, far beyond the bench's time allowance,
# so it is left out of TESTS and design.json and is run alone with make run TEST=wrap.
TESTS := workload registers descriptor ecc capacity,capacity_carry spill pool,pool_retire \
         early_release spill_names,spill_reset rrb reset_beats resets
SEEDS ?= 1 2 3 4 5 6 7 8

BENCH := tb/zws_tb_pkg.sv tb/zws_tb_model.sv tb/zws_tb_dram.sv tb/zws_tb_flash.sv \
         tb/zws_tb_host.sv tb/zws_tb_regs.sv tb/zws_tb_cases.sv tb/zws_tb_resets.sv \
         tb/zws_tb_tests.sv tb/zws_tb.sv

MODELS := $(wildcard $(ROOT)/tb/models/*.sv)

# RTL list from rtl/files.f once it exists, else every RTL file
ifneq ($(wildcard $(ROOT)/rtl/files.f),)
RTL := $(shell grep -v '^\s*\#' $(ROOT)/rtl/files.f | grep -v '^\s*$$')
else
RTL := $(patsubst $(ROOT)/%,%,$(wildcard $(ROOT)/rtl/*.sv))
endif

.PHONY: build run all random-resets clean

build: $(BUILD)/Vzws_tb

$(BUILD)/Vzws_tb: $(addprefix $(ROOT)/,$(BENCH)) $(MODELS) $(addprefix $(ROOT)/,$(RTL))
	mkdir -p $(BUILD)
	cd $(ROOT) && verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style \
	    --timescale 1ns/1ps --top-module zws_tb -Mdir $(BUILD)/obj \
	    $(MODELS) $(RTL) $(BENCH) > $(BUILD)/build.log 2>&1 || (tail -40 $(BUILD)/build.log; exit 1)
	cp $(BUILD)/obj/Vzws_tb $@

run: build
	cd $(ROOT) && $(BUILD)/Vzws_tb +test=$(TEST) +period_ns=$(PERIOD) | tee $(BUILD)/$(TEST).log
	@grep '^BENCH' $(BUILD)/$(TEST).log | tail -1 | grep -qx 'BENCH PASS'

all: build
	@status=0; total=0; for test in $(TESTS); do \
	    start=$$(date +%s.%N); \
	    (cd $(ROOT) && $(BUILD)/Vzws_tb +test=$$test +period_ns=$(PERIOD) > $(BUILD)/$$test.log 2>&1); \
	    end=$$(date +%s.%N); \
	    result=$$(grep '^BENCH' $(BUILD)/$$test.log | tail -1); \
	    cycles=$$(grep -o '[0-9]* core cycles' $(BUILD)/$$test.log | tail -1); \
	    seconds=$$(echo "$$end - $$start" | bc); total=$$(echo "$$total + $$seconds" | bc); \
	    printf '%-14s %-12s %6.2f s  %s\n' $$test "$$result" $$seconds "$$cycles"; \
	    grep -q 'BENCH FAIL' $(BUILD)/$$test.log && status=1; \
	    [ "$$result" = "BENCH PASS" ] || status=1; \
	done; printf 'total %6.2f s\n' $$total; exit $$status

# test=resets from random start states, one run for each seed
random-resets:
	BUILD_DIR=$(BUILD)/reset_random THREADS=$(THREADS) $(ROOT)/tests/reset_random/run.sh -s "$(SEEDS)"

clean:
	rm -rf $(BUILD)
