# Hand-off views for chip integration

BUILD_DIR ?= build
FLOW_DIR ?= flow
OPENROAD ?= openroad
STA ?= sta

HANDOFF_DIR ?= $(BUILD_DIR)/handoff
HANDOFF_WORK = $(HANDOFF_DIR)/work
HANDOFF_THREADS ?= 2
HANDOFF_PIN_ROOT ?= $(BUILD_DIR)
PIN_DOC_DIR ?= doc/pins

HANDOFF_TOPS := cie_top-base cie_top-rev2
HANDOFF_PARTITIONS := cie_slice cie_tm
HANDOFF_NAMES := $(HANDOFF_TOPS) $(HANDOFF_PARTITIONS)
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift

# Build folder and design of each hand-off name
handoff_level_cie_top-base := cie_top
handoff_level_cie_top-rev2 := cie_top_rev2
handoff_level_cie_slice := cie_slice
handoff_level_cie_tm := cie_tm
handoff_design = $(if $(filter $(HANDOFF_TOPS),$(1)),cie_top,$(1))
handoff_is_top = $(filter $(HANDOFF_TOPS),$(1))

# Files that a name is made from: the level's final database and its outputs, the constraints,
# and for a top the partitions' timing views and netlists
handoff_final = $(addprefix $(BUILD_DIR)/$(handoff_level_$(1))/final.,odb gds spef v)
handoff_inputs = $(call handoff_final,$(1)) \
	$(foreach mode,$(HANDOFF_MODES),constraints/$(call handoff_design,$(1)).$(mode).sdc) \
	$(if $(call handoff_is_top,$(1)),$(foreach partition,$(HANDOFF_PARTITIONS),$(BUILD_DIR)/$(partition)/final.v \
		$(foreach corner,$(HANDOFF_CORNERS),$(BUILD_DIR)/$(partition)/views/$(partition)_$(corner).lib)))

# Pin order of a top revision, the file that sign-off compares with its copy in doc/pins
handoff_pin_file = $(HANDOFF_PIN_ROOT)/$(handoff_level_$(1))/views/pin_order.txt

# Fail with the names of the missing files
define handoff_require
	@status=0; for file in $(2); do \
	  if [ ! -s $$file ]; then echo "HANDOFF FAIL: $(1) needs $$file, which is missing or empty"; status=1; fi; \
	done; exit $$status
endef

# Run one OpenROAD session of flow/handoff.tcl: name, step and, where the step takes one, corner or mode
define handoff_session
	@echo "== handoff $(1): $(2) $(3)"
	STEP=$(2) CORNER=$(filter $(HANDOFF_CORNERS),$(3)) MODE=$(filter $(HANDOFF_MODES),$(3)) \
	LEVEL=$(handoff_level_$(1)) DESIGN=$(call handoff_design,$(1)) BUILD=$(BUILD_DIR) NUM_THREADS=$(HANDOFF_THREADS) \
	SDC=constraints/$(call handoff_design,$(1)).$(or $(filter $(HANDOFF_MODES),$(3)),func).sdc \
	OUT=$(HANDOFF_WORK)/$(1) VIEWS=$(HANDOFF_DIR)/$(1) QT_QPA_PLATFORM=offscreen \
	$(OPENROAD) -no_init -no_splash -exit $(FLOW_DIR)/handoff.tcl > $(HANDOFF_WORK)/$(1)/logs/$(2)$(3).log 2>&1 \
		|| (tail -20 $(HANDOFF_WORK)/$(1)/logs/$(2)$(3).log; echo "HANDOFF FAIL: $(1) $(2) $(3)"; exit 1)
endef

# Views of one name
define handoff_rules

handoff-$(1)-start:
	$$(call handoff_require,$(1),$$(call handoff_inputs,$(1)))
	@rm -rf $(HANDOFF_DIR)/$(1) $(HANDOFF_WORK)/$(1)
	@mkdir -p $(HANDOFF_DIR)/$(1) $(HANDOFF_WORK)/$(1)/logs

handoff-$(1)-copy: handoff-$(1)-start
	@echo "== handoff $(1): GDS, netlist and SPEF"
	cp $(BUILD_DIR)/$(handoff_level_$(1))/final.gds $(HANDOFF_DIR)/$(1)/$(call handoff_design,$(1)).gds
	cp $(BUILD_DIR)/$(handoff_level_$(1))/final.v $(HANDOFF_DIR)/$(1)/$(call handoff_design,$(1)).v
	$(foreach partition,$(if $(call handoff_is_top,$(1)),$(HANDOFF_PARTITIONS)),\
		cp $(BUILD_DIR)/$(partition)/final.v $(HANDOFF_DIR)/$(1)/$(partition).v;)
	$(foreach corner,$(HANDOFF_CORNERS),\
		cp $(BUILD_DIR)/$(handoff_level_$(1))/final.spef $(HANDOFF_DIR)/$(1)/$(call handoff_design,$(1))_$(corner).spef;)

handoff-$(1)-lef: handoff-$(1)-start
	$$(call handoff_session,$(1),abstract)

$(foreach mode,$(HANDOFF_MODES),
handoff-$(1)-sdc-$(mode): handoff-$(1)-start
	$$(call handoff_session,$(1),sdc,$(mode))
)

$(foreach corner,$(HANDOFF_CORNERS),
handoff-$(1)-liberty-$(corner): handoff-$(1)-start
	$$(call handoff_session,$(1),liberty,$(corner))

handoff-$(1)-block-$(corner): handoff-$(1)-start
	$$(call handoff_session,$(1),block,$(corner))

handoff-$(1)-check-$(corner): handoff-$(1)-liberty-$(corner) handoff-$(1)-block-$(corner)
	@echo "== handoff $(1): check of the $(corner) view"
	STEP=check CORNER=$(corner) DESIGN=$(call handoff_design,$(1)) OUT=$(HANDOFF_WORK)/$(1) VIEWS=$(HANDOFF_DIR)/$(1) \
	$(STA) -no_init -exit $(FLOW_DIR)/handoff_check.tcl > $(HANDOFF_WORK)/$(1)/logs/check$(corner).log 2>&1 \
		|| (tail -20 $(HANDOFF_WORK)/$(1)/logs/check$(corner).log; echo "HANDOFF FAIL: $(1) check $(corner)"; exit 1)
)

handoff-$(1)-check: $(foreach corner,$(HANDOFF_CORNERS),handoff-$(1)-check-$(corner))
	@{ echo "Liberty views of $(call handoff_design,$(1)) against the routed block, from $(BUILD_DIR)/$(handoff_level_$(1))/final.odb."; \
	  echo "Both runs read the func SDC without its set_driving_cell lines, as the views are written, and before"; \
	  echo "the clock tree is propagated, so the port delays count from the ideal clock edge and not from the mean"; \
	  echo "clock arrival of sign-off. The slacks are therefore no sign-off figures, and only the difference between"; \
	  echo "block and view matters. A positive difference means that the view is optimistic."; \
	  echo; \
	  cat $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/$(1)/$(call handoff_design,$(1))_$(corner).check.txt); \
	} > $(HANDOFF_DIR)/$(1)/liberty_check.txt

$(if $(call handoff_is_top,$(1)),
handoff-$(1)-pins: handoff-$(1)-start handoff-pins-$(1)
	cp $(call handoff_pin_file,$(1)) $(HANDOFF_DIR)/$(1)/pin_order.txt
)

handoff-$(1): handoff-$(1)-copy handoff-$(1)-lef $(foreach mode,$(HANDOFF_MODES),handoff-$(1)-sdc-$(mode)) \
		handoff-$(1)-check $(if $(call handoff_is_top,$(1)),handoff-$(1)-pins)
	@echo "== handoff $(1): files in $(HANDOFF_DIR)/$(1)"
	@cd $(HANDOFF_DIR)/$(1) && ls | sort | xargs stat -c "%12s  %n"

.PHONY: handoff-$(1)-start handoff-$(1)-copy handoff-$(1)-lef handoff-$(1)-check handoff-$(1)-pins handoff-$(1) \
	$(foreach mode,$(HANDOFF_MODES),handoff-$(1)-sdc-$(mode)) \
	$(foreach corner,$(HANDOFF_CORNERS),handoff-$(1)-liberty-$(corner) handoff-$(1)-block-$(corner) handoff-$(1)-check-$(corner))

endef

$(foreach name,$(HANDOFF_NAMES),$(eval $(call handoff_rules,$(name))))

# Pin order of one top revision, written into its build folder, with a header that names its source
define handoff_pin_rules

handoff-pins-$(1):
	$$(call handoff_require,$(1),$(BUILD_DIR)/$(handoff_level_$(1))/final.odb)
	@mkdir -p $(HANDOFF_WORK)/pins $(dir $(call handoff_pin_file,$(1)))
	@echo "== handoff $(1): pin order"
	DB=$(BUILD_DIR)/$(handoff_level_$(1))/final.odb OUT_FILE=$(HANDOFF_WORK)/pins/$(1).txt \
	$(OPENROAD) -no_init -no_splash -threads 1 -exit scripts/pin_order.tcl > $(HANDOFF_WORK)/pins/$(1).log 2>&1 \
		|| (tail -20 $(HANDOFF_WORK)/pins/$(1).log; echo "HANDOFF FAIL: $(1) pin order"; exit 1)
	@{ echo "# Generated by 'make handoff-pins' (scripts/pin_order.tcl) from $(BUILD_DIR)/$(handoff_level_$(1))/final.odb. Do not edit."; \
	  cat $(HANDOFF_WORK)/pins/$(1).txt; } > $(call handoff_pin_file,$(1))
	@echo "Wrote $(call handoff_pin_file,$(1))"

.PHONY: handoff-pins-$(1)

endef

$(foreach name,$(HANDOFF_TOPS),$(eval $(call handoff_pin_rules,$(name))))

# Hand-off views of both top revisions and both partitions, under build/handoff/NAME/ for the names
# cie_top-base, cie_top-rev2, cie_slice and cie_tm, from each level's final database:
#   NAME.gds                  the final GDS
#   NAME.lef                  abstract; a top's shows its L outline on the OVERLAP layer and obstructs only the L
#   NAME_ss|tt|ff.lib         timing view of each corner, written by write_timing_model on the routed block
#   NAME.v                    final netlist; a top's folder also holds the partitions' netlists
#   NAME_ss|tt|ff.spef        parasitics
#   NAME.func|shift.sdc       constraints of each mode, resolved by write_sdc on the routed block
#   liberty_check.txt         each timing view against the routed block
#   pin_order.txt             a top's pins by edge, as committed in doc/pins
# where NAME is the design (cie_top in both top folders). The kit has one set of extraction rules and
# the flow extracts once, so the three SPEF files of a level are one extraction under three corner
# names, and the timing views of every corner are computed on it.
handoff: $(addprefix handoff-,$(HANDOFF_NAMES))

# Pin orders of both top revisions, which sign-off compares with doc/pins
handoff-pins: $(addprefix handoff-pins-,$(HANDOFF_TOPS))

# Copy the pin orders into doc/pins, to be committed
handoff-pin-docs: handoff-pins
	@mkdir -p $(PIN_DOC_DIR)
	$(foreach name,$(HANDOFF_TOPS),cp $(call handoff_pin_file,$(name)) $(PIN_DOC_DIR)/$(name).txt;)

.PHONY: handoff handoff-pins handoff-pin-docs
