# The slice bench's directed run on the RTL as it stands in this checkout,
# built with Verilator. The sign-off configuration of the slice plants each
# of its faults (the patches here) in a copy of the project and runs this
# target there: it must pass on a clean copy and fail with the fault.

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
OUT ?= build/slice_directed
THREADS ?= 4

SLICE_RTL := cie_slice cie_slice_commands cie_slice_decide cie_slice_hash cie_slice_lookup \
             cie_slice_maintain cie_slice_pub cie_slice_reports cie_slice_scrub cie_slice_slots \
             cie_slice_table cie_slice_trees cie_slice_update cie_sram_256x64

VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
                   -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -O1 \
                   --top-module cie_slice_tb -o sim -j $(THREADS)

.PHONY: directed

# Passes when the run prints BENCH PASS and no BENCH FAIL; prints the run's errors
directed:
	@cd $(ROOT) && rm -rf $(OUT) && mkdir -p $(OUT)
	@cd $(ROOT) && verilator $(VERILATOR_FLAGS) --Mdir $(OUT)/obj rtl/macro/fakeram_256x64.v \
	  $(foreach f,$(SLICE_RTL),rtl/$f.v) tb/cie_slice_tb.sv > $(OUT)/build.log 2>&1 \
	  || { tail -20 $(OUT)/build.log; echo "DIRECTED FAIL: the bench did not build"; exit 1; }
	@cd $(ROOT) && { $(OUT)/obj/sim +test=directed +period_ns=1.176 > $(OUT)/run.log 2>&1; \
	  echo "directed run: exit code $$?"; }
	@cd $(ROOT) && grep -E "ERROR|BENCH|watchdog" $(OUT)/run.log | head -40
	@cd $(ROOT) && if grep -qx "BENCH PASS" $(OUT)/run.log && ! grep -q "BENCH FAIL" $(OUT)/run.log; then \
	  echo "DIRECTED PASS"; else echo "DIRECTED FAIL"; exit 1; fi
