# Implementation flow

FLOW_DIR := flow
BUILD_DIR ?= build
NUM_THREADS ?= 6
OPENROAD ?= openroad
YOSYS ?= yosys
KLAYOUT ?= klayout
PYTHON ?= python3
CLOCK_PERIOD_PS := 1176

LEVELS := cie_slice cie_tm cie_top
PARTITIONS := cie_slice cie_tm

# The top's second revision builds in a folder of its own from the same netlist and constraints
REVISIONS := cie_top_rev2
base_level = $(if $(filter $(REVISIONS),$(1)),cie_top,$(1))

# Stage that the partitions' views come from: the routed partitions
VIEW_STAGE ?= final

# Content stamps. A stamp is rewritten only when the content of its file changes,
# so a stage reruns when its inputs change and not when they are merely touched.
STAMP_DIR := $(BUILD_DIR)/stamps
stamps = $(addprefix $(STAMP_DIR)/,$(addsuffix .sha,$(1)))

$(STAMP_DIR)/%.sha: % FORCE
	@mkdir -p $(@D)
	@sha256sum $< | cut -c1-64 > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

FORCE:

.PRECIOUS: $(STAMP_DIR)/%.sha
# A view's latency file comes with its Liberty from one pattern rule and is named elsewhere only through
# its stamp, so make takes it for an intermediate file and deletes it at the end of the run that wrote it
# (run pass-15: the tree manager's SS file, which the own clock-skew check then missed). A pattern in
# .PRECIOUS keeps only the files of a rule with that very target pattern, so the files are named here.
LATENCY_VIEWS := $(foreach p,$(PARTITIONS),$(foreach c,ss tt ff,$(BUILD_DIR)/$(p)/views/$(p)_$(c).latency))
.PRECIOUS: $(LATENCY_VIEWS)
.DELETE_ON_ERROR:

# RTL read by each level, found from its module instances
CLOCK_GATE_CELL := $(FLOW_DIR)/clock_gate_cell.v
RTL_cie_slice = $(shell $(PYTHON) $(FLOW_DIR)/rtl_files.py cie_slice --cells cie_clkgate)
RTL_cie_tm = $(shell $(PYTHON) $(FLOW_DIR)/rtl_files.py cie_tm --cells cie_clkgate)
RTL_cie_top = $(shell $(PYTHON) $(FLOW_DIR)/rtl_files.py cie_top --stop $(PARTITIONS) --cells cie_clkgate)
BLACKBOX_cie_top := rtl/cie_slice.v rtl/cie_tm.v

# Scripts shared by every OpenROAD stage
OPEN_SCRIPTS = $(FLOW_DIR)/open.tcl $(FLOW_DIR)/kit.tcl $(FLOW_DIR)/$(1).tcl \
	$(if $(filter $(REVISIONS),$(1)),$(FLOW_DIR)/$(call base_level,$(1)).tcl) \
	$(if $(filter cie_top,$(call base_level,$(1))),$(TOP_SCRIPTS))

# Scripts that the top's settings source, for the stages that they edit
TOP_SCRIPTS := $(FLOW_DIR)/edge_keepout.tcl

# Partition views that the top is placed with
TOP_VIEWS := $(foreach p,$(PARTITIONS),$(BUILD_DIR)/$(p)/views/$(p).lef \
	$(BUILD_DIR)/$(p)/views/$(p)_ss.lib $(BUILD_DIR)/$(p)/views/$(p)_ff.lib $(BUILD_DIR)/$(p)/views/$(p)_tt.lib)

# Mean clock arrival at the partitions' port registers at the slow corner, which the top's tree meets
TOP_LATENCY := $(foreach p,$(PARTITIONS),$(BUILD_DIR)/$(p)/views/$(p)_ss.latency)

# Levels whose routed database gets an ECO stage before fill, and the stage that fill starts from.
# The stage changes nothing where the routed database meets timing and slew. The tree manager's
# routed database read -4.1 ps of setup at SS (run pass-13, +35.2 ps at global route) on an input
# port path through two HB4xp67 hold cells, whose second drove its register at 118 ps of slew.
ECO_LEVELS := cie_top $(REVISIONS) cie_slice cie_tm
routed_stage = $(if $(filter $(1),$(ECO_LEVELS)),eco,detail_route)

# ECO levels whose stage also repairs hold in the shift mode, on the functional round's database. The
# second revision's routed database missed shift hold by 17.3 ps at SS (run pass-14, sign-off:
# u_status.u_alive_sync.data_in[0]_reg, clocked by clk_core, to its synchronizer's first stage on
# clk_fab), a pair that only the shift mode times, so that no stage after the shift-hold stage repairs it.
SHIFT_ECO_LEVELS := cie_slice cie_top_rev2

# Levels whose global-route stage ends with a fresh route of the repaired netlist
# (global_route_final.tcl says why; the first revision's clock routes need none)
FRESH_ROUTE_LEVELS := $(REVISIONS)

# The first revision's scan chains, which the second revision stitches in the same order
$(BUILD_DIR)/cie_top/reports/scan_chains.txt: $(BUILD_DIR)/cie_top/global_place.odb
	@test -f $@

# Run one OpenROAD stage of a level: level, script and, optionally, the constraints' mode (func by default)
define run_openroad
	@mkdir -p $(BUILD_DIR)/$(1)/logs
	@echo "== $(1): $(2)"
	LEVEL=$(1) OUT=$(BUILD_DIR)/$(1) BUILD=$(BUILD_DIR) NUM_THREADS=$(NUM_THREADS) QT_QPA_PLATFORM=offscreen \
	ROUTED_STAGE=$(call routed_stage,$(1)) \
	SYNTH=$(BUILD_DIR)/$(1)/synth/synth.v SYNC_FLOPS=$(BUILD_DIR)/$(1)/synth/sync_flops.txt \
	SDC=constraints/$(call base_level,$(1)).$(if $(3),$(3),func).sdc \
	$(OPENROAD) -no_init -no_splash -exit $(FLOW_DIR)/$(2).tcl > $(BUILD_DIR)/$(1)/logs/$(2).log 2>&1 \
		|| (tail -20 $(BUILD_DIR)/$(1)/logs/$(2).log; exit 1)
endef

# Synthesis of a level
define level_synth
$(BUILD_DIR)/$(1)/synth/synth.v: $$(call stamps,$$(RTL_$(1)) $(BLACKBOX_$(1)) $(CLOCK_GATE_CELL) \
		$(FLOW_DIR)/synth.tcl $(FLOW_DIR)/kit.tcl)
	@mkdir -p $$(@D)
	@echo "== $(1): synthesis"
	LEVEL=$(1) OUT=$$(@D) CLOCK_PERIOD=$(CLOCK_PERIOD_PS) \
	RTL_FILES="$$(RTL_$(1)) $(CLOCK_GATE_CELL)" BLACKBOX_FILES="$(BLACKBOX_$(1))" \
	$(YOSYS) -c $(FLOW_DIR)/synth.tcl > $$(@D)/synth.log 2>&1 || (tail -20 $$(@D)/synth.log; exit 1)
endef

# A revision takes its level's netlist, which is frozen
define revision_synth
$(BUILD_DIR)/$(1)/synth/synth.v: $(BUILD_DIR)/$(call base_level,$(1))/synth/synth.v
	@mkdir -p $$(@D)
	@echo "== $(1): netlist of $(call base_level,$(1))"
	cp $(BUILD_DIR)/$(call base_level,$(1))/synth/synth.v $(BUILD_DIR)/$(call base_level,$(1))/synth/sync_flops.txt $$(@D)/
endef

# Stages of one level
define level_rules

$(if $(filter $(REVISIONS),$(1)),$(call revision_synth,$(1)),$(call level_synth,$(1)))

$(BUILD_DIR)/$(1)/floorplan.odb: $$(call stamps,$(BUILD_DIR)/$(1)/synth/synth.v constraints/$(call base_level,$(1)).func.sdc \
		$(FLOW_DIR)/floorplan.tcl $(FLOW_DIR)/floorplan_$(call base_level,$(1)).tcl $(call OPEN_SCRIPTS,$(1)) \
		$(if $(filter cie_top,$(call base_level,$(1))),$(TOP_VIEWS)))
	$$(call run_openroad,$(1),floorplan)

$(BUILD_DIR)/$(1)/taps.odb: $$(call stamps,$(BUILD_DIR)/$(1)/floorplan.odb $(FLOW_DIR)/taps.tcl $(call OPEN_SCRIPTS,$(1)))
	$$(call run_openroad,$(1),taps)

$(BUILD_DIR)/$(1)/pdn.odb: $$(call stamps,$(BUILD_DIR)/$(1)/taps.odb $(FLOW_DIR)/pdn.tcl $(call OPEN_SCRIPTS,$(1)))
	$$(call run_openroad,$(1),pdn)

$(BUILD_DIR)/$(1)/scan.odb: $$(call stamps,$(BUILD_DIR)/$(1)/pdn.odb $(FLOW_DIR)/scan_swap.tcl $(call OPEN_SCRIPTS,$(1)))
	$$(call run_openroad,$(1),scan_swap)

$(BUILD_DIR)/$(1)/global_place.odb: $$(call stamps,$(BUILD_DIR)/$(1)/scan.odb $(FLOW_DIR)/global_place.tcl \
		$(FLOW_DIR)/scan_stitch.tcl $(call OPEN_SCRIPTS,$(1)) \
		$(if $(filter $(REVISIONS),$(1)),$(BUILD_DIR)/$(call base_level,$(1))/reports/scan_chains.txt))
	$$(call run_openroad,$(1),global_place)

$(BUILD_DIR)/$(1)/detail_place.odb: $$(call stamps,$(BUILD_DIR)/$(1)/global_place.odb $(FLOW_DIR)/detail_place.tcl \
		$(call OPEN_SCRIPTS,$(1)))
	$$(call run_openroad,$(1),detail_place)

$(BUILD_DIR)/$(1)/repair.odb: $$(call stamps,$(BUILD_DIR)/$(1)/detail_place.odb $(FLOW_DIR)/repair.tcl \
		$(FLOW_DIR)/reports.tcl $(call OPEN_SCRIPTS,$(1)))
	$$(call run_openroad,$(1),repair)

$(BUILD_DIR)/$(1)/cts.odb: $$(call stamps,$(BUILD_DIR)/$(1)/repair.odb $(FLOW_DIR)/cts.tcl $(FLOW_DIR)/clock_split.tcl \
		$(if $(filter cie_top,$(call base_level,$(1))),$(FLOW_DIR)/clock_balance.tcl $(TOP_LATENCY)) \
		$(FLOW_DIR)/reports.tcl $(call OPEN_SCRIPTS,$(1)))
	$$(call run_openroad,$(1),cts)

$(BUILD_DIR)/$(1)/shift_hold.odb: $$(call stamps,$(BUILD_DIR)/$(1)/cts.odb $(FLOW_DIR)/shift_hold.tcl \
		constraints/$(call base_level,$(1)).shift.sdc $(FLOW_DIR)/reports.tcl $(call OPEN_SCRIPTS,$(1)))
	$$(call run_openroad,$(1),shift_hold,shift)

$(BUILD_DIR)/$(1)/global_route.odb: $$(call stamps,$(BUILD_DIR)/$(1)/shift_hold.odb $(FLOW_DIR)/global_route.tcl \
		$(FLOW_DIR)/guides.tcl $(FLOW_DIR)/reports.tcl $(call OPEN_SCRIPTS,$(1)) \
		$(if $(filter $(1),$(FRESH_ROUTE_LEVELS)),$(FLOW_DIR)/global_route_final.tcl $(FLOW_DIR)/clock_balance.tcl))
	$$(call run_openroad,$(1),global_route)
	$(if $(filter $(1),$(FRESH_ROUTE_LEVELS)),$$(call run_openroad,$(1),global_route_final))

$(BUILD_DIR)/$(1)/detail_route.odb: $$(call stamps,$(BUILD_DIR)/$(1)/global_route.odb $(FLOW_DIR)/detail_route.tcl \
		$(call OPEN_SCRIPTS,$(1)))
	$$(call run_openroad,$(1),detail_route)

$(BUILD_DIR)/$(1)/eco.odb: $$(call stamps,$(BUILD_DIR)/$(1)/detail_route.odb $(FLOW_DIR)/extract.tcl \
		$(FLOW_DIR)/eco.tcl $(FLOW_DIR)/reports.tcl $(call OPEN_SCRIPTS,$(1)) \
		$(if $(filter $(1),$(SHIFT_ECO_LEVELS)),$(FLOW_DIR)/extract_eco.tcl $(FLOW_DIR)/eco_shift.tcl constraints/$(call base_level,$(1)).shift.sdc))
	$$(call run_openroad,$(1),extract)
	$$(call run_openroad,$(1),eco)
	$(if $(filter $(1),$(SHIFT_ECO_LEVELS)),$$(call run_openroad,$(1),extract_eco))
	$(if $(filter $(1),$(SHIFT_ECO_LEVELS)),$$(call run_openroad,$(1),eco_shift,shift))

$(BUILD_DIR)/$(1)/fill.odb: $$(call stamps,$(BUILD_DIR)/$(1)/$(call routed_stage,$(1)).odb $(FLOW_DIR)/fill.tcl \
		$(call OPEN_SCRIPTS,$(1)))
	$$(call run_openroad,$(1),fill)

$(BUILD_DIR)/$(1)/final.odb: $$(call stamps,$(BUILD_DIR)/$(1)/fill.odb $(FLOW_DIR)/final.tcl \
		$(FLOW_DIR)/reports.tcl $(call OPEN_SCRIPTS,$(1)))
	$$(call run_openroad,$(1),final)

$(BUILD_DIR)/$(1)/final.gds: $$(call stamps,$(BUILD_DIR)/$(1)/final.odb $(FLOW_DIR)/gds.py \
		$(if $(filter cie_top,$(call base_level,$(1))),$(foreach p,$(PARTITIONS),$(BUILD_DIR)/$(p)/final.gds)))
	@echo "== $(1): GDS"
	$(KLAYOUT) -zz -r $(FLOW_DIR)/gds.py -rd level=$(1) -rd build=$(BUILD_DIR) \
		-rd partitions="$(if $(filter cie_top,$(call base_level,$(1))),$(PARTITIONS))" \
		> $(BUILD_DIR)/$(1)/logs/gds.log 2>&1 || (tail -20 $(BUILD_DIR)/$(1)/logs/gds.log; exit 1)

$(BUILD_DIR)/$(1)/images/placed.png: $$(call stamps,$(BUILD_DIR)/$(1)/repair.odb $(FLOW_DIR)/image.tcl)
	$$(call run_openroad,$(1),image)

$(BUILD_DIR)/$(1)/images/routed.png: $$(call stamps,$(BUILD_DIR)/$(1)/final.odb $(FLOW_DIR)/image.tcl)
	@mkdir -p $(BUILD_DIR)/$(1)/images
	LEVEL=$(1) OUT=$(BUILD_DIR)/$(1) BUILD=$(BUILD_DIR) NUM_THREADS=$(NUM_THREADS) QT_QPA_PLATFORM=offscreen IMAGE_STAGE=final \
	$(OPENROAD) -no_init -no_splash -exit $(FLOW_DIR)/image.tcl > $(BUILD_DIR)/$(1)/logs/image_final.log 2>&1 \
		|| (tail -20 $(BUILD_DIR)/$(1)/logs/image_final.log; exit 1)

$(1)-synth: $(BUILD_DIR)/$(1)/synth/synth.v
$(1)-floorplan: $(BUILD_DIR)/$(1)/floorplan.odb
$(1)-pdn: $(BUILD_DIR)/$(1)/pdn.odb
$(1)-global-place: $(BUILD_DIR)/$(1)/global_place.odb
$(1)-place: $(BUILD_DIR)/$(1)/repair.odb
$(1)-cts: $(BUILD_DIR)/$(1)/cts.odb
$(1)-route: $(BUILD_DIR)/$(1)/detail_route.odb
$(1)-eco: $(BUILD_DIR)/$(1)/eco.odb
$(1)-final: $(BUILD_DIR)/$(1)/final.odb
$(1)-gds: $(BUILD_DIR)/$(1)/final.gds
$(1)-image: $(BUILD_DIR)/$(1)/images/placed.png $(BUILD_DIR)/$(1)/images/routed.png

.PHONY: $(1)-synth $(1)-floorplan $(1)-pdn $(1)-global-place $(1)-place $(1)-cts $(1)-route $(1)-eco $(1)-final $(1)-gds $(1)-image

endef

$(foreach level,$(LEVELS) $(REVISIONS),$(eval $(call level_rules,$(level))))

# Hand-off views of a partition, each corner's timing in a session of its own
define view_rules

$(BUILD_DIR)/$(1)/views/$(1).lef $(BUILD_DIR)/$(1)/views/$(1).v: $$(call stamps,$(BUILD_DIR)/$(1)/$(VIEW_STAGE).odb \
		$(FLOW_DIR)/views.tcl $(call OPEN_SCRIPTS,$(1)))
	@mkdir -p $(BUILD_DIR)/$(1)/views $(BUILD_DIR)/$(1)/logs
	@echo "== $(1): abstract and netlist"
	LEVEL=$(1) OUT=$(BUILD_DIR)/$(1) BUILD=$(BUILD_DIR) NUM_THREADS=$(NUM_THREADS) VIEW=abstract \
	VIEW_STAGE=$(VIEW_STAGE) SDC=constraints/$(1).func.sdc \
	$(OPENROAD) -no_init -no_splash -exit $(FLOW_DIR)/views.tcl > $(BUILD_DIR)/$(1)/logs/views_abstract.log 2>&1 \
		|| (tail -20 $(BUILD_DIR)/$(1)/logs/views_abstract.log; exit 1)

$(BUILD_DIR)/$(1)/views/$(1)_%.lib $(BUILD_DIR)/$(1)/views/$(1)_%.latency: $$(call stamps,$(BUILD_DIR)/$(1)/$(VIEW_STAGE).odb $(FLOW_DIR)/views.tcl \
		$(FLOW_DIR)/view_limits.tcl $(call OPEN_SCRIPTS,$(1)))
	@mkdir -p $(BUILD_DIR)/$(1)/views $(BUILD_DIR)/$(1)/logs
	@echo "== $(1): timing view $$*"
	LEVEL=$(1) OUT=$(BUILD_DIR)/$(1) BUILD=$(BUILD_DIR) NUM_THREADS=$(NUM_THREADS) VIEW=$$* \
	VIEW_STAGE=$(VIEW_STAGE) SDC=constraints/$(1).func.sdc \
	$(OPENROAD) -no_init -no_splash -exit $(FLOW_DIR)/views.tcl > $(BUILD_DIR)/$(1)/logs/views_$$*.log 2>&1 \
		|| (tail -20 $(BUILD_DIR)/$(1)/logs/views_$$*.log; exit 1)

$(1)-views: $(BUILD_DIR)/$(1)/views/$(1).lef $(BUILD_DIR)/$(1)/views/$(1)_ss.lib \
	$(BUILD_DIR)/$(1)/views/$(1)_ff.lib $(BUILD_DIR)/$(1)/views/$(1)_tt.lib

.PHONY: $(1)-views

endef

$(foreach level,$(LEVELS),$(eval $(call view_rules,$(level))))

# Floorplan and scan check on a placed database
$(BUILD_DIR)/%/reports/check_floorplan.txt: $(BUILD_DIR)/%/repair.odb $(FLOW_DIR)/check_floorplan.tcl $(FLOW_DIR)/%.tcl
	LEVEL=$* OUT=$(BUILD_DIR)/$* BUILD=$(BUILD_DIR) NUM_THREADS=$(NUM_THREADS) DB=$< \
	$(OPENROAD) -no_init -no_splash -exit $(FLOW_DIR)/check_floorplan.tcl > $@.log 2>&1 \
		|| (cat $@.log; exit 1)
	@mv $@.log $@
	@cat $@

%-check: $(BUILD_DIR)/%/reports/check_floorplan.txt
	@true

# The check must fail on a floorplan that breaks its targets
check-floorplan-selftest: $(BUILD_DIR)/cie_slice/repair.odb
	@mkdir -p $(BUILD_DIR)/cie_slice/selftest
	LEVEL=cie_slice OUT=$(BUILD_DIR)/cie_slice/selftest BUILD=$(BUILD_DIR) NUM_THREADS=$(NUM_THREADS) \
	DB=$< $(OPENROAD) -no_init -no_splash -exit $(FLOW_DIR)/spoil_floorplan.tcl \
		> $(BUILD_DIR)/cie_slice/selftest/spoil.log 2>&1 || (tail -20 $(BUILD_DIR)/cie_slice/selftest/spoil.log; exit 1)
	@if LEVEL=cie_slice OUT=$(BUILD_DIR)/cie_slice/selftest BUILD=$(BUILD_DIR) NUM_THREADS=$(NUM_THREADS) \
		DB=$(BUILD_DIR)/cie_slice/selftest/spoiled.odb \
		$(OPENROAD) -no_init -no_splash -exit $(FLOW_DIR)/check_floorplan.tcl \
		> $(BUILD_DIR)/cie_slice/selftest/check.log 2>&1; then \
		cat $(BUILD_DIR)/cie_slice/selftest/check.log; echo "FAIL: the check passed a spoiled floorplan"; exit 1; \
	else \
		grep MISS $(BUILD_DIR)/cie_slice/selftest/check.log; echo "PASS: the check rejected the spoiled floorplan"; \
	fi

# CI: the main partition through global placement, held to its constraints
ci-flow: $(BUILD_DIR)/cie_slice/global_place.odb
	LEVEL=cie_slice OUT=$(BUILD_DIR)/cie_slice BUILD=$(BUILD_DIR) NUM_THREADS=$(NUM_THREADS) \
	DB=$(BUILD_DIR)/cie_slice/global_place.odb SDC=constraints/cie_slice.func.sdc \
	$(OPENROAD) -no_init -no_splash -exit $(FLOW_DIR)/check_ci.tcl > $(BUILD_DIR)/cie_slice/reports/check_ci.txt 2>&1 \
		|| (cat $(BUILD_DIR)/cie_slice/reports/check_ci.txt; exit 1)
	@cat $(BUILD_DIR)/cie_slice/reports/check_ci.txt

.PHONY: FORCE check-floorplan-selftest ci-flow
