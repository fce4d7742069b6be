# Reset from a random start state

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
PYTHON ?= python3
OUT ?= build/h_reset
# Start seeds beyond the sign-off gatesim's 1 to 3
SEEDS ?= 4-23
SIMS ?= rtl-verilator,gates-verilator,rtl-icarus,gates-icarus
THREADS ?= 3
# RTL files that stand in for those of the same name, to try a fix
REPLACE ?=
RUN = cd $(ROOT) && $(PYTHON) tests/reset/run.py --out $(OUT) --seeds $(SEEDS) --threads $(THREADS) \
      $(if $(REPLACE),--replace $(REPLACE))

.PHONY: reset reset-rtl reset-gates

# Every simulation of both resets held low from a random start
reset:
	$(RUN) --sims $(SIMS)

reset-rtl:
	$(RUN) --sims rtl-verilator,rtl-icarus

reset-gates:
	$(RUN) --sims gates-verilator,gates-icarus
