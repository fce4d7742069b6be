# Project checks beyond the sign-off command

BUILD_DIR ?= build
PYTHON ?= python3
OPENROAD ?= openroad
STA ?= sta
CHECK_OUT ?= $(BUILD_DIR)/h_checks
CHECK_THREADS ?= 4
CHECK_LEVELS := cie_slice cie_tm cie_top
CHECK_PARTITIONS := cie_slice cie_tm

# Build folder of the top's revision under check: cie_top, or cie_top_rev2 for the second revision
TOP_DIR ?= cie_top
level_dir = $(if $(filter cie_top,$(1)),$(TOP_DIR),$(1))

# Stage that the database checks read: final for sign-off, an earlier one while the flow runs
CHECK_STAGE ?= final

SLVT_LIMIT_PCT := 25
CHANNEL_LIMIT_UM := 12

# Start utilization: 52% within one point, the row step. A changed slice outline may reach 56%.
UTILIZATION_TARGET_PCT := 52
UTILIZATION_TOLERANCE_PCT := 1
UTILIZATION_CEILING_cie_slice ?= 53
UTILIZATION_CEILING_cie_tm ?= 53

# Flat timing inputs, as the flow writes them
FLAT_NETLIST = $(BUILD_DIR)/$(call level_dir,$(1))/final.v
FLAT_SPEF = $(BUILD_DIR)/$(call level_dir,$(1))/final.spef
FLAT_RUNS := func-ss func-ff shift-ss shift-ff

# Scan shift: the levels and their stitched netlists, the top's with the partitions' below it
SCAN_LEVELS ?= cie_slice cie_tm cie_top
SCAN_NETLIST = $(BUILD_DIR)/$(call level_dir,$(1))/final.v
SCAN_BELOW_cie_top = --partition $(call SCAN_NETLIST,cie_slice) $(call SCAN_NETLIST,cie_tm)

OPENROAD_CHECK = $(OPENROAD) -no_init -no_splash -threads $(CHECK_THREADS) -exit

.PHONY: checks checks-selftest xcheck xcheck-selftest slvt-share slvt-share-selftest \
	utilization utilization-selftest channels channels-selftest clock-path-slew clock-path-slew-selftest \
	flat-timing flat-timing-placed flat-timing-selftest scan-shift scan-shift-selftest \
	$(addprefix flat-timing-,$(FLAT_RUNS)) $(addprefix scan-shift-,$(CHECK_LEVELS))

checks: xcheck slvt-share utilization channels clock-path-slew flat-timing scan-shift clock-skew pin-match cell-classes

checks-selftest: xcheck-selftest slvt-share-selftest utilization-selftest channels-selftest \
	clock-path-slew-selftest flat-timing-selftest scan-shift-selftest clock-skew-selftest clock-skew-levels-selftest pin-match-selftest \
	cell-classes-selftest

# Four-state simulation of the top
xcheck:
	$(PYTHON) scripts/xcheck.py --out $(CHECK_OUT)/xcheck

xcheck-selftest:
	$(PYTHON) scripts/bad_inputs.py south-port rtl/cie_south_port.v $(CHECK_OUT)/selftest/xcheck/cie_south_port.v
	$(PYTHON) scripts/expect_failure.py --expect "UNKNOWN qa_valid" --log $(CHECK_OUT)/selftest/xcheck/check.log -- \
		$(PYTHON) scripts/xcheck.py --replace $(CHECK_OUT)/selftest/xcheck/cie_south_port.v \
		--out $(CHECK_OUT)/selftest/xcheck --cycles 600

# SLVT share of every level
slvt-share:
	@status=0; for folder in $(foreach level,$(CHECK_LEVELS),$(call level_dir,$(level))); do \
	  INPUT=$(BUILD_DIR)/$$folder/$(CHECK_STAGE).odb LIMIT=$(SLVT_LIMIT_PCT) \
	  $(OPENROAD_CHECK) scripts/slvt_share.tcl || status=1; \
	done; exit $$status

slvt-share-selftest:
	$(PYTHON) scripts/bad_inputs.py slvt-netlist $(CHECK_OUT)/selftest/slvt/slvt_heavy.v
	INPUT=$(CHECK_OUT)/selftest/slvt/slvt_heavy.v TOP=slvt_heavy LIMIT=$(SLVT_LIMIT_PCT) \
	$(PYTHON) scripts/expect_failure.py --expect "SLVT FAIL: 50.0%" --log $(CHECK_OUT)/selftest/slvt/check.log -- \
		$(OPENROAD_CHECK) scripts/slvt_share.tcl

# Partition utilization at the start
utilization:
	@status=0; for level in $(CHECK_PARTITIONS); do \
	  LEVEL=$$level START_DB=$(BUILD_DIR)/$$level/floorplan.odb STAGE_DB=$(BUILD_DIR)/$$level/$(CHECK_STAGE).odb \
	  TARGET=$(UTILIZATION_TARGET_PCT) TOLERANCE=$(UTILIZATION_TOLERANCE_PCT) \
	  CEILING=$$(if [ $$level = cie_slice ]; then echo $(UTILIZATION_CEILING_cie_slice); else echo $(UTILIZATION_CEILING_cie_tm); fi) \
	  $(OPENROAD_CHECK) scripts/utilization.tcl || status=1; \
	done; exit $$status

utilization-selftest:
	@mkdir -p $(CHECK_OUT)/selftest/utilization
	DB=$(BUILD_DIR)/cie_tm/floorplan.odb OUT_DB=$(CHECK_OUT)/selftest/utilization/spoiled.odb KIND=utilization \
		$(OPENROAD_CHECK) scripts/spoil_database.tcl > $(CHECK_OUT)/selftest/utilization/spoil.log 2>&1
	LEVEL=cie_tm START_DB=$(CHECK_OUT)/selftest/utilization/spoiled.odb TARGET=$(UTILIZATION_TARGET_PCT) \
	TOLERANCE=$(UTILIZATION_TOLERANCE_PCT) CEILING=$(UTILIZATION_CEILING_cie_tm) \
	$(PYTHON) scripts/expect_failure.py --expect "UTILIZATION FAIL: cie_tm starts at" \
		--log $(CHECK_OUT)/selftest/utilization/check.log -- $(OPENROAD_CHECK) scripts/utilization.tcl

# Channels between the top's partitions
channels:
	@DB=$(BUILD_DIR)/$(TOP_DIR)/$(CHECK_STAGE).odb LIMIT=$(CHANNEL_LIMIT_UM) \
	$(OPENROAD_CHECK) scripts/channels.tcl

channels-selftest:
	@mkdir -p $(CHECK_OUT)/selftest/channels
	DB=$(BUILD_DIR)/cie_top/$(CHECK_STAGE).odb OUT_DB=$(CHECK_OUT)/selftest/channels/spoiled.odb KIND=channels \
		$(OPENROAD_CHECK) scripts/spoil_database.tcl > $(CHECK_OUT)/selftest/channels/spoil.log 2>&1
	DB=$(CHECK_OUT)/selftest/channels/spoiled.odb LIMIT=$(CHANNEL_LIMIT_UM) \
	$(PYTHON) scripts/expect_failure.py --expect "CHANNELS FAIL: 1 of" --log $(CHECK_OUT)/selftest/channels/check.log -- \
		$(OPENROAD_CHECK) scripts/channels.tcl

# Clock-path slew limits, which would need a clock-tree measurement
clock-path-slew:
	$(PYTHON) scripts/clock_path_slew.py constraints/*.sdc

clock-path-slew-selftest:
	$(PYTHON) scripts/bad_inputs.py clock-slew-sdc $(CHECK_OUT)/selftest/clock_slew/limit.sdc
	$(PYTHON) scripts/expect_failure.py --expect "CLOCK SLEW FAIL: set_max_transition -clock_path" \
		--log $(CHECK_OUT)/selftest/clock_slew/check.log -- \
		$(PYTHON) scripts/clock_path_slew.py $(CHECK_OUT)/selftest/clock_slew/limit.sdc

# Flat timing of every mode and corner on the routed levels
define flat_timing_run
	@mkdir -p $(CHECK_OUT)/flat/$(2)
	MODE=$(word 1,$(subst -, ,$(1))) CORNER=$(word 2,$(subst -, ,$(1))) OUT=$(CHECK_OUT)/flat/$(2) PARASITICS=$(3) \
	NETLIST_cie_slice=$(4) NETLIST_cie_tm=$(5) NETLIST_cie_top=$(6) \
	SPEF_cie_slice=$(call FLAT_SPEF,cie_slice) SPEF_cie_tm=$(call FLAT_SPEF,cie_tm) SPEF_cie_top=$(call FLAT_SPEF,cie_top) \
	$(STA) -no_init -threads $(CHECK_THREADS) -exit scripts/flat_timing.tcl > $(CHECK_OUT)/flat/$(2)/$(1).log 2>&1; \
	status=$$?; grep -E "^FLAT TIMING" $(CHECK_OUT)/flat/$(2)/$(1).log; exit $$status
endef

flat-timing:
	@status=0; for run in $(FLAT_RUNS); do $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory flat-timing-$$run || status=1; done; exit $$status

$(addprefix flat-timing-,$(FLAT_RUNS)): flat-timing-%:
	$(call flat_timing_run,$*,routed,spef,$(call FLAT_NETLIST,cie_slice),$(call FLAT_NETLIST,cie_tm),$(call FLAT_NETLIST,cie_top))

# Test run on the placed netlists, without parasitics or clock trees. It never passes.
$(CHECK_OUT)/flat/placed/cie_top.v: $(BUILD_DIR)/cie_top/repair.odb
	@mkdir -p $(@D)
	echo "read_db $<; write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $@" > $(@D)/write_top.tcl
	$(OPENROAD_CHECK) $(@D)/write_top.tcl > $(@D)/write_top.log 2>&1

flat-timing-placed: $(CHECK_OUT)/flat/placed/cie_top.v
	@for run in $(FLAT_RUNS); do $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory flat-timing-placed-$$run || true; done
	@echo "FLAT TIMING: placed netlists without parasitics, a test of the script and no sign-off figure"; exit 1

$(addprefix flat-timing-placed-,$(FLAT_RUNS)): flat-timing-placed-%:
	$(call flat_timing_run,$*,placed,none,$(BUILD_DIR)/cie_slice/views/cie_slice.v,$(BUILD_DIR)/cie_tm/views/cie_tm.v,$(CHECK_OUT)/flat/placed/cie_top.v)

flat-timing-selftest: $(CHECK_OUT)/flat/placed/cie_top.v
	$(PYTHON) scripts/bad_inputs.py stub-netlist $(CHECK_OUT)/selftest/flat/cie_tm_missing.v
	MODE=func CORNER=ss OUT=$(CHECK_OUT)/selftest/flat PARASITICS=none \
	NETLIST_cie_slice=$(BUILD_DIR)/cie_slice/views/cie_slice.v NETLIST_cie_tm=$(CHECK_OUT)/selftest/flat/cie_tm_missing.v \
	NETLIST_cie_top=$(CHECK_OUT)/flat/placed/cie_top.v \
	$(PYTHON) scripts/expect_failure.py --expect "FLAT TIMING FAIL: the netlists do not link" \
		--log $(CHECK_OUT)/selftest/flat/check.log -- $(STA) -no_init -threads $(CHECK_THREADS) -exit scripts/flat_timing.tcl
	@mkdir -p $(CHECK_OUT)/selftest/flat/sdc
	sed 's/at_mean_arrival/mean_clock_arrival/g' constraints/cie_top.func.sdc > $(CHECK_OUT)/selftest/flat/sdc/cie_top.func.sdc
	MODE=func CORNER=ss OUT=$(CHECK_OUT)/selftest/flat/sdc PARASITICS=none SDC_DIR=$(CHECK_OUT)/selftest/flat/sdc \
	NETLIST_cie_slice=$(BUILD_DIR)/cie_slice/views/cie_slice.v NETLIST_cie_tm=$(BUILD_DIR)/cie_tm/views/cie_tm.v \
	NETLIST_cie_top=$(CHECK_OUT)/flat/placed/cie_top.v \
	$(PYTHON) scripts/expect_failure.py --expect "FLAT TIMING FAIL: could not set up func at ss: no at_mean_arrival" \
		--log $(CHECK_OUT)/selftest/flat/sdc/check.log -- $(STA) -no_init -threads $(CHECK_THREADS) -exit scripts/flat_timing.tcl

# Scan shift through every chain of each level's stitched netlist
scan-shift:
	@status=0; for level in $(SCAN_LEVELS); do \
	  $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory scan-shift-$$level || status=1; \
	done; exit $$status

$(addprefix scan-shift-,$(CHECK_LEVELS)): scan-shift-%:
	$(PYTHON) scripts/scan_shift.py --netlist $(call SCAN_NETLIST,$*) $(SCAN_BELOW_$*) --top $* --out $(CHECK_OUT)/scan/$*

scan-shift-selftest:
	$(PYTHON) scripts/bad_inputs.py scan-enable $(call SCAN_NETLIST,cie_slice) $(CHECK_OUT)/selftest/scan/cie_slice.v
	$(PYTHON) scripts/expect_failure.py --expect "BREAK" --log $(CHECK_OUT)/selftest/scan/check.log -- \
		$(PYTHON) scripts/scan_shift.py --netlist $(CHECK_OUT)/selftest/scan/cie_slice.v --top cie_slice \
		--out $(CHECK_OUT)/selftest/scan/run

# Clock arrival at the port registers of each level and corner, and across the levels at the top,
# against the rule for ASAP7 (5% of the period or 30 ps, the larger, as the sign-off command reads it)
SKEW_CORNERS := ss tt ff
SKEW_RUNS := $(foreach level,$(CHECK_LEVELS),$(addprefix $(level)-,$(SKEW_CORNERS)))
SKEW_LIMIT_PCT := 5
SKEW_LIMIT_PS := 30

.PHONY: clock-skew clock-skew-selftest clock-skew-levels-selftest $(addprefix clock-skew-,$(SKEW_RUNS))

# A partition's view is dated against the content stamp of its database where the flow keeps one,
# because a database rewritten with the same content leaves its views in place.
SKEW_DATABASE = $(firstword $(wildcard $(BUILD_DIR)/stamps/$(BUILD_DIR)/$(1)/final.odb.sha) $(BUILD_DIR)/$(1)/final.odb)

define clock_skew_run
	LEVEL=$(1) CORNER=$(2) OUT=$(3) NETLIST=$(BUILD_DIR)/$(call level_dir,$(1))/final.v SPEF=$(4) SDC=constraints/$(1).func.sdc \
	LIMIT_PCT=$(SKEW_LIMIT_PCT) LIMIT_PS=$(SKEW_LIMIT_PS) \
	$(foreach partition,$(CHECK_PARTITIONS),VIEW_$(partition)=$(BUILD_DIR)/$(partition)/views/$(partition)_$(2).lib \
	LATENCY_$(partition)=$(BUILD_DIR)/$(partition)/views/$(partition)_$(2).latency \
	DB_$(partition)=$(call SKEW_DATABASE,$(partition)))
endef

clock-skew:
	@status=0; for run in $(SKEW_RUNS); do $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory clock-skew-$$run || status=1; done; exit $$status

$(addprefix clock-skew-,$(SKEW_RUNS)): clock-skew-%:
	@mkdir -p $(CHECK_OUT)/skew
	@$(call clock_skew_run,$(firstword $(subst -, ,$*)),$(lastword $(subst -, ,$*)),$(CHECK_OUT)/skew,$(BUILD_DIR)/$(call level_dir,$(firstword $(subst -, ,$*)))/final.spef) \
	$(STA) -no_init -threads $(CHECK_THREADS) -exit scripts/clock_skew.tcl > $(CHECK_OUT)/skew/$*.log 2>&1; \
	status=$$?; grep -E "^CLOCK SKEW" $(CHECK_OUT)/skew/$*.log; exit $$status

clock-skew-selftest:
	$(PYTHON) scripts/bad_inputs.py port-clock-delay $(BUILD_DIR)/cie_tm/final.v $(BUILD_DIR)/cie_tm/final.spef \
		$(CHECK_OUT)/selftest/skew/cie_tm.spef
	$(call clock_skew_run,cie_tm,tt,$(CHECK_OUT)/selftest/skew,$(CHECK_OUT)/selftest/skew/cie_tm.spef) \
	$(PYTHON) scripts/expect_failure.py \
		--expect "CLOCK SKEW FAIL: cie_tm tt clk_core [0-9]+ of [0-9]+ port registers beyond .* at $$(cat $(CHECK_OUT)/selftest/skew/cie_tm.spef.register)/CLK" \
		--log $(CHECK_OUT)/selftest/skew/check.log -- $(STA) -no_init -threads $(CHECK_THREADS) -exit scripts/clock_skew.tcl

# The top's check across the levels, with the slice's published port-register arrival moved 100 ps late
clock-skew-levels-selftest:
	@mkdir -p $(CHECK_OUT)/selftest/skew_levels
	awk '$$1 == "mean_arrival_ps" { $$2 += 100 } { print }' $(BUILD_DIR)/cie_slice/views/cie_slice_ss.latency \
		> $(CHECK_OUT)/selftest/skew_levels/cie_slice_ss.latency
	$(call clock_skew_run,cie_top,ss,$(CHECK_OUT)/selftest/skew_levels,$(BUILD_DIR)/$(call level_dir,cie_top)/final.spef) \
	LATENCY_cie_slice=$(CHECK_OUT)/selftest/skew_levels/cie_slice_ss.latency \
	$(PYTHON) scripts/expect_failure.py --expect "CLOCK SKEW FAIL: cie_top ss u_slice[0-3] registers [0-9.]+ ps from the top registers" \
		--log $(CHECK_OUT)/selftest/skew_levels/check.log -- $(STA) -no_init -threads $(CHECK_THREADS) -exit scripts/clock_skew.tcl

# The checks on the second revision of the top, the partitions' again with it
checks-rev2:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory TOP_DIR=cie_top_rev2 CHECK_OUT=$(BUILD_DIR)/h_checks_rev2 \
		slvt-share channels flat-timing scan-shift clock-skew cell-classes

# Pin orders of both revisions of the top, written for the neighbors, and the second revision's pins
# held to the first: exact on every edge but the notch's east-facing one, which moves in order
PIN_BASE := cie_top
PIN_REVISION := cie_top_rev2
PIN_MOVED_EDGE := east 227.448 199.422
PIN_FILE = $(BUILD_DIR)/$(1)/views/pins.txt

.PHONY: checks-rev2 pin-order pin-match pin-match-selftest

pin-order:
	@status=0; for level in $(PIN_BASE) $(PIN_REVISION); do \
	  DB=$(BUILD_DIR)/$$level/$(CHECK_STAGE).odb OUT_FILE=$(BUILD_DIR)/$$level/views/pins.txt \
	  $(OPENROAD_CHECK) scripts/pin_order.tcl 2>&1 | grep -E "^PIN ORDER" || status=1; \
	  test -s $(BUILD_DIR)/$$level/views/pins.txt || status=1; \
	done; exit $$status

pin-match: pin-order
	$(PYTHON) scripts/pin_match.py --base $(call PIN_FILE,$(PIN_BASE)) --revision $(call PIN_FILE,$(PIN_REVISION)) \
		--moved $(PIN_MOVED_EDGE)

pin-match-selftest: pin-order
	$(PYTHON) scripts/bad_inputs.py moved-pin $(call PIN_FILE,$(PIN_REVISION)) $(CHECK_OUT)/selftest/pins/pins.txt
	$(PYTHON) scripts/expect_failure.py --expect "PIN MATCH FAIL: 1 misses" --log $(CHECK_OUT)/selftest/pins/check.log -- \
		$(PYTHON) scripts/pin_match.py --base $(call PIN_FILE,$(PIN_BASE)) \
		--revision $(CHECK_OUT)/selftest/pins/pins.txt --moved $(PIN_MOVED_EDGE)

# Placed cells of every level by class, and the chip's total with the top
.PHONY: cell-classes cell-classes-selftest

cell-classes:
	@mkdir -p $(CHECK_OUT)/cells
	@status=0; for level in $(CHECK_PARTITIONS); do \
	  DB=$(BUILD_DIR)/$$level/$(CHECK_STAGE).odb SYNTH=$(BUILD_DIR)/$$level/synth/synth.v \
	  OUT_FILE=$(CHECK_OUT)/cells/$$level.txt \
	  $(OPENROAD_CHECK) scripts/cell_classes.tcl > $(CHECK_OUT)/cells/$$level.log 2>&1 || status=1; \
	  grep -E "^(CELL CLASSES|  )" $(CHECK_OUT)/cells/$$level.log; \
	done; \
	DB=$(BUILD_DIR)/$(TOP_DIR)/$(CHECK_STAGE).odb SYNTH=$(BUILD_DIR)/$(TOP_DIR)/synth/synth.v \
	OUT_FILE=$(CHECK_OUT)/cells/$(TOP_DIR).txt \
	PARTITION_TABLES="$(foreach level,$(CHECK_PARTITIONS),$(CHECK_OUT)/cells/$(level).txt)" \
	$(OPENROAD_CHECK) scripts/cell_classes.tcl > $(CHECK_OUT)/cells/$(TOP_DIR).log 2>&1 || status=1; \
	grep -E "^(CELL CLASSES|  )" $(CHECK_OUT)/cells/$(TOP_DIR).log; exit $$status

# A placed cell that no stage names so, and a database that is not there
cell-classes-selftest:
	@mkdir -p $(CHECK_OUT)/selftest/cells
	echo 'read_db $(BUILD_DIR)/cie_tm/$(CHECK_STAGE).odb; set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] stray7]; $$inst setLocation 10800 10800; $$inst setPlacementStatus PLACED; write_db $(CHECK_OUT)/selftest/cells/stray.odb' \
		> $(CHECK_OUT)/selftest/cells/spoil.tcl
	$(OPENROAD_CHECK) $(CHECK_OUT)/selftest/cells/spoil.tcl > $(CHECK_OUT)/selftest/cells/spoil.log 2>&1
	DB=$(CHECK_OUT)/selftest/cells/stray.odb SYNTH=$(BUILD_DIR)/cie_tm/synth/synth.v \
	$(PYTHON) scripts/expect_failure.py --expect "CELL CLASSES FAIL: cie_tm: 1 cells of no class, first stray7" \
		--log $(CHECK_OUT)/selftest/cells/stray.log -- $(OPENROAD_CHECK) scripts/cell_classes.tcl
	DB=$(CHECK_OUT)/selftest/cells/missing.odb SYNTH=$(BUILD_DIR)/cie_tm/synth/synth.v \
	$(PYTHON) scripts/expect_failure.py --expect "CELL CLASSES FAIL: no database" \
		--log $(CHECK_OUT)/selftest/cells/missing.log -- $(OPENROAD_CHECK) scripts/cell_classes.tcl

# Where the top's hold buffers sit by path class, at FF on the final parasitics (about 15 minutes)
.PHONY: hold-paths
hold-paths:
	@mkdir -p $(CHECK_OUT)/cells
	DB=$(BUILD_DIR)/$(TOP_DIR)/$(CHECK_STAGE).odb SPEF=$(BUILD_DIR)/$(TOP_DIR)/$(CHECK_STAGE).spef \
	SDC=constraints/cie_top.func.sdc CORNER=ff \
	VIEWS="$(foreach level,$(CHECK_PARTITIONS),$(BUILD_DIR)/$(level)/views/$(level)_ff.lib)" \
	STAGES="$(foreach stage,cts shift_hold global_route detail_route $(CHECK_STAGE),$(BUILD_DIR)/$(TOP_DIR)/$(stage).odb)" \
	OUT_FILE=$(CHECK_OUT)/cells/$(TOP_DIR).hold_paths.txt \
	$(OPENROAD_CHECK) scripts/hold_paths.tcl > $(CHECK_OUT)/cells/$(TOP_DIR).hold_paths.log 2>&1 \
		|| (tail -20 $(CHECK_OUT)/cells/$(TOP_DIR).hold_paths.log; exit 1)
	@grep -E "^HOLD PATHS" $(CHECK_OUT)/cells/$(TOP_DIR).hold_paths.log
