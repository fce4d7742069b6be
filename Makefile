# Gumala-CIE build

SHELL := /bin/bash
LEVELS := cie_slice cie_tm cie_top
NUM_THREADS ?= 8
CI_OUT := build/ci

.PHONY: all help ci function early signoff

all: help

help:
	@echo "make ci             checks that run on every landing"
	@echo "make function       bench, coverage, mutants and faults of the sign-off command at every level"
	@echo "make slice-directed the slice bench's directed run on the RTL (run by the slice's sign-off faults)"
	@echo "make model          Murphi models of the release protocol and the slice pipeline"
	@echo "make <level>-place  one level through placement (cie_slice, cie_tm, cie_top)"
	@echo "make checks         the project's own checks on the final databases"
	@echo "make signoff        every level and both top revisions to GDS, the sign-off command on each, then the own checks"
	@echo "make handoff        views for chip integration from the final databases, under build/handoff"

-include formal/model.mk
-include flow/flow.mk
-include scripts/checks.mk
-include flow/handoff.mk

# Function checks of the sign-off command at every level: bench, coverage, mutants and planted faults, the levels side by side
FUNCTION_THREADS ?= 5
function:
	@mkdir -p $(CI_OUT)
	@for level in $(LEVELS); do \
	  echo "== signoff lock,design,bench,coverage,mutants,faults: $$level"; \
	  signoff run signoff/$$level.toml --only lock,design,bench,coverage,mutants,faults -j $(FUNCTION_THREADS) \
	    --out $(CI_OUT)/$$level-function > $(CI_OUT)/$$level-function.log 2>&1 & \
	done; \
	status=0; for level in $(LEVELS); do wait -n || status=1; done; \
	for level in $(LEVELS); do echo "== $$level"; grep -E "^(PASS|FAIL|OPEN|ERROR|N/A) |fail |SIGNOFF" $(CI_OUT)/$$level-function.log; done; \
	exit $$status

# Constraints and taps before routing: the slice on its placed database, the others on their netlists
early: build/cie_slice/global_place.odb build/cie_tm/synth/synth.v build/cie_top/synth/synth.v
	signoff run signoff/cie_slice.toml --early build/cie_slice/global_place.odb -j $(NUM_THREADS) --out $(CI_OUT)/cie_slice-early
	signoff run signoff/cie_tm.toml --early build/cie_tm/synth/synth.v -j $(NUM_THREADS) --out $(CI_OUT)/cie_tm-early
	signoff run signoff/cie_top.toml --early build/cie_top/synth/synth.v -j $(NUM_THREADS) --out $(CI_OUT)/cie_top-early

ci: function ci-flow early cie_slice-check check-floorplan-selftest
	@echo "== ci done"

# The slice bench's directed run, alone (the sign-off faults of the slice run it)
.PHONY: slice-directed
slice-directed:
	$(MAKE) -C tests/faults directed

# Variables of the top's sign-off configuration for the second revision
REV2_VARS := -D rev=rev2 -D top_build=build/cie_top_rev2 -D frozen_start=build/cie_top/final.v

# Every level from a clean checkout to GDS, then sign-off at every level and the own checks. Two
# builds go side by side, and a level's sign-off starts as soon as its GDS is there, so the
# partitions' runs overlap the tops' flows. The partitions' sign-off runs go where the top's check
# of the levels looks for them.
SIGNOFF_JOBS ?= 4
SIGNOFF_THREADS ?= 4
SIGNOFF_RUNS := signoff-cie_slice signoff-cie_tm signoff-cie_top signoff-cie_top_rev2

.PHONY: $(SIGNOFF_RUNS)

signoff:
	@status=0; $(MAKE) -k -j $(SIGNOFF_JOBS) NUM_THREADS=7 $(SIGNOFF_RUNS) || status=1; \
	$(MAKE) -k -j 2 checks checks-rev2 || status=1; exit $$status

# Release bars (nothing may be open) on what `make signoff` built, each level in a folder of its own
RELEASE_RUNS := release-cie_slice release-cie_tm release-cie_top release-cie_top_rev2
.PHONY: release $(RELEASE_RUNS)

release:
	@status=0; $(MAKE) -k -j $(SIGNOFF_JOBS) $(RELEASE_RUNS) || status=1; exit $$status

release-cie_slice release-cie_tm:
	signoff run signoff/$(@:release-%=%).toml --release -j $(SIGNOFF_THREADS) --out build/signoff/$@ \
		> build/$@.log 2>&1; status=$$?; tail -1 build/$@.log; exit $$status

release-cie_top:
	signoff run signoff/cie_top.toml --release -j $(SIGNOFF_THREADS) --out build/signoff/$@ \
		> build/$@.log 2>&1; status=$$?; tail -1 build/$@.log; exit $$status

release-cie_top_rev2:
	signoff run signoff/cie_top.toml $(REV2_VARS) --release -j $(SIGNOFF_THREADS) --out build/signoff/$@ \
		> build/$@.log 2>&1; status=$$?; tail -1 build/$@.log; exit $$status

signoff-cie_slice: cie_slice-gds cie_slice-views
	signoff run signoff/cie_slice.toml -j $(SIGNOFF_THREADS) --record --out build/signoff/cie_slice \
		> build/signoff-cie_slice.log 2>&1; status=$$?; tail -1 build/signoff-cie_slice.log; exit $$status

# After the slice's run, since each run with --record rewrites the record
signoff-cie_tm: cie_tm-gds cie_tm-views signoff-cie_slice
	signoff run signoff/cie_tm.toml -j $(SIGNOFF_THREADS) --record --out build/signoff/cie_tm \
		> build/signoff-cie_tm.log 2>&1; status=$$?; tail -1 build/signoff-cie_tm.log; exit $$status

signoff-cie_top: cie_top-gds signoff-cie_slice signoff-cie_tm
	$(MAKE) handoff-pins-cie_top-base
	signoff run signoff/cie_top.toml -j $(SIGNOFF_THREADS) --record --out build/signoff/cie_top \
		> build/signoff-cie_top.log 2>&1; status=$$?; tail -1 build/signoff-cie_top.log; exit $$status

signoff-cie_top_rev2: cie_top_rev2-gds cie_top-gds signoff-cie_slice signoff-cie_tm
	$(MAKE) handoff-pins-cie_top-rev2
	signoff run signoff/cie_top.toml $(REV2_VARS) -j $(SIGNOFF_THREADS) --record --out build/signoff/cie_top_rev2 \
		> build/signoff-cie_top_rev2.log 2>&1; status=$$?; tail -1 build/signoff-cie_top_rev2.log; exit $$status
