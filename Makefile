# Gumala-CIE build

SHELL := /bin/bash
LEVELS := cie_slice cie_tm cie_top
NUM_THREADS ?= 8
CI_OUT := build/ci

.PHONY: all ci model signoff bench early help

all: help

help:
	@echo "make ci        checks that run on every landing"
	@echo "make model     Murphi models of the release protocol and the slice pipeline"
	@echo "make signoff   every level from RTL to GDS, then the sign-off runs"

-include formal/model.mk
-include flow/flow.mk

# Sign-off runs of the function checks at every level
bench:
	@for level in $(LEVELS); do \
	  echo "== signoff lock,design,bench: $$level"; \
	  signoff run signoff/$$level.toml --only lock,design,bench -j $(NUM_THREADS) --out $(CI_OUT)/$$level-bench || exit 1; \
	done

ci: bench
	@echo "== ci done"
