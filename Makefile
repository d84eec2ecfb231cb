# ==========================================================================
# Makefile    Build of ouzel_dsch from the RTL through placement
# ==========================================================================

DESIGN    := ouzel_dsch
BUILD     := build
STAMPS    := $(BUILD)/stamps
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

include tools/tools.mk
.DEFAULT_GOAL := place

export BUILD_DIR := $(BUILD)

SYNTH_NETLIST := $(BUILD)/synth/$(DESIGN).v
FLOORPLAN_DB  := $(BUILD)/floorplan/$(DESIGN).odb
GRID_DB       := $(BUILD)/pdn/$(DESIGN).odb
SCAN_DB       := $(BUILD)/scan/$(DESIGN).odb
PLACED_DEF    := $(BUILD)/place/$(DESIGN).def
LAYOUT_INPUTS := flow/settings.tcl flow/load.tcl constraints/func.sdc
SIGNOFF       := signoff/$(DESIGN).toml
IMAGE         := doc/layout_placed.png

.DELETE_ON_ERROR:
.PHONY: synth floorplan grid scan place place-targets early equivalence floorplan-check image ci-flow ci clean FORCE

# --------------------------------------------------------------------------
# Content stamps
# --------------------------------------------------------------------------

# A stamp is rewritten only when the content of its inputs or the tool versions change, and each stage
# depends on its stamp alone, so a file that is touched but not changed starts nothing
define stamp
@mkdir -p $(STAMPS)
@{ sha256sum $(filter-out FORCE,$^); echo '$(TOOL_VERSIONS)'; } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Runs one stage with its log and time: $(1) name, $(2) command, $(3) log
define run
@mkdir -p $(@D)
@start=$$(date +%s); \
echo "$(1): started"; \
if $(2); then \
    echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
else \
    tail -25 $(3); echo "$(1): FAILED after $$(( $$(date +%s) - start )) s, log $(3)"; exit 1; \
fi
endef

# --------------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------------

$(STAMPS)/synth.sha256: $(RTL_FILES) tools/synth.tcl flow/settings.tcl constraints/func.sdc FORCE
	$(stamp)

$(SYNTH_NETLIST): $(STAMPS)/synth.sha256
	$(call run,synth,$(call SYNTHESIS,$(@D)/log.txt),$(@D)/log.txt)
	@grep -h "SYNTH cells\|FLOW-040" $(@D)/log.txt

synth: $(SYNTH_NETLIST)

# --------------------------------------------------------------------------
# Layout stages
# --------------------------------------------------------------------------

$(STAMPS)/floorplan.sha256: $(SYNTH_NETLIST) flow/floorplan.tcl $(LAYOUT_INPUTS) FORCE
	$(stamp)

$(FLOORPLAN_DB): $(STAMPS)/floorplan.sha256
	$(call run,floorplan,$(call LAYOUT,flow/floorplan.tcl,$(@D)/log.txt),$(@D)/log.txt)

$(STAMPS)/grid.sha256: $(FLOORPLAN_DB) flow/pdn.tcl $(LAYOUT_INPUTS) FORCE
	$(stamp)

$(GRID_DB): $(STAMPS)/grid.sha256
	$(call run,grid,$(call LAYOUT,flow/pdn.tcl,$(@D)/log.txt),$(@D)/log.txt)

$(STAMPS)/scan.sha256: $(GRID_DB) flow/scan_swap.tcl $(LAYOUT_INPUTS) FORCE
	$(stamp)

$(SCAN_DB): $(STAMPS)/scan.sha256
	$(call run,scan,$(call LAYOUT,flow/scan_swap.tcl,$(@D)/log.txt),$(@D)/log.txt)
	@grep -h "^SCAN" $(@D)/log.txt

$(STAMPS)/place.sha256: $(SCAN_DB) flow/place.tcl $(LAYOUT_INPUTS) FORCE
	$(stamp)

$(PLACED_DEF): $(STAMPS)/place.sha256
	$(call run,place,$(call LAYOUT,flow/place.tcl,$(@D)/log.txt),$(@D)/log.txt)
	@grep -h "^PLACE" $(@D)/log.txt

floorplan: $(FLOORPLAN_DB)
grid: $(GRID_DB)
scan: $(SCAN_DB)
place: $(PLACED_DEF)

# Placed slack and SLVT share against the specification's targets
place-targets: $(PLACED_DEF)
	@if [ -s $(BUILD)/place/misses.txt ]; then sed 's/^/place-targets: /' $(BUILD)/place/misses.txt; exit 1; fi
	@echo "place-targets: met"

# --------------------------------------------------------------------------
# Checks on the placed design
# --------------------------------------------------------------------------

$(STAMPS)/equivalence.sha256: $(PLACED_DEF) $(SYNTH_NETLIST) $(RTL_FILES) $(EQUIVALENCE_FILES) FORCE
	$(stamp)

$(STAMPS)/equivalence.pass: $(STAMPS)/equivalence.sha256
	$(call run,equivalence,$(call EQUIVALENCE,$(BUILD)/equivalence.log),$(BUILD)/equivalence.log)
	@touch $@

$(STAMPS)/early.sha256: $(PLACED_DEF) constraints/func.sdc constraints/shift.sdc $(wildcard signoff/*.toml) design.json FORCE
	$(stamp)

$(STAMPS)/early.pass: $(STAMPS)/early.sha256
	$(call run,early,signoff run $(SIGNOFF) --early $(PLACED_DEF) > $(BUILD)/early.log 2>&1,$(BUILD)/early.log)
	@grep -h "^PASS\|^FAIL\|^SIGNOFF" $(BUILD)/early.log
	@touch $@

$(STAMPS)/floorplan-check.sha256: $(PLACED_DEF) scripts/check_floorplan.tcl flow/settings.tcl FORCE
	$(stamp)

$(STAMPS)/floorplan-check.pass: $(STAMPS)/floorplan-check.sha256
	$(call run,floorplan-check,DEF=$(PLACED_DEF) openroad -exit scripts/check_floorplan.tcl > $(BUILD)/floorplan-check.log 2>&1,$(BUILD)/floorplan-check.log)
	@grep -h "^CHECK\|^MISS\|FLOORPLAN CHECK" $(BUILD)/floorplan-check.log
	@touch $@

equivalence: $(STAMPS)/equivalence.pass
early: $(STAMPS)/early.pass
floorplan-check: $(STAMPS)/floorplan-check.pass

# --------------------------------------------------------------------------
# Picture and CI
# --------------------------------------------------------------------------

image: $(PLACED_DEF)
	@QT_QPA_PLATFORM=offscreen IMAGE=$(IMAGE) openroad -exit flow/image.tcl > $(BUILD)/image.log 2>&1
	@echo "image: $(IMAGE)"

ci-flow: place equivalence early floorplan-check place-targets

# Every check of a landing, with one closing line of passes and failures
ci:
	bash scripts/ci.sh

clean:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/pdn $(BUILD)/scan $(BUILD)/place $(TOOL_OUTPUTS)
	rm -rf $(STAMPS) $(BUILD)/signoff/$(DESIGN).early
	rm -f $(BUILD)/equivalence.log $(BUILD)/early.log $(BUILD)/floorplan-check.log $(BUILD)/image.log
