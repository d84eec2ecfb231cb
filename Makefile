# ==========================================================================
# Makefile    Build of ouzel_dsch from the RTL to the routed design
# ==========================================================================

DESIGN    := ouzel_dsch
BUILD     := build
STAMPS    := $(BUILD)/stamps

# The base revision, or the final one on the base's floorplan (REVISION=final, which the final-rev-
# targets set for a make of their own in the final revision's build folder)
REVISION    ?= base
DESIGN_FILE := $(if $(filter final,$(REVISION)),design_final.json,design.json)
RTL_FILES   ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["files"]))')

include tools/tools.mk
.DEFAULT_GOAL := place

export BUILD_DIR := $(BUILD)

SYNTH_NETLIST := $(BUILD)/synth/$(DESIGN).v
FLOORPLAN_DB  := $(BUILD)/floorplan/$(DESIGN).odb
GRID_DB       := $(BUILD)/pdn/$(DESIGN).odb
SCAN_DB       := $(BUILD)/scan/$(DESIGN).odb
PLACED_DEF    := $(BUILD)/place/$(DESIGN).def
STITCH_DEF    := $(BUILD)/stitch/$(DESIGN).def
CTS_DEF       := $(BUILD)/cts/$(DESIGN).def
SHIFT_DEF     := $(BUILD)/shift/$(DESIGN).def
GROUTE_DEF    := $(BUILD)/groute/$(DESIGN).def
ROUTED_DEF    := $(BUILD)/route/$(DESIGN).def
LAYOUT_INPUTS := flow/settings.tcl flow/load.tcl constraints/func.sdc
SIGNOFF       := signoff/$(DESIGN)$(if $(filter final,$(REVISION)),_final).toml
IMAGE         := doc/layout_placed.png

.DELETE_ON_ERROR:
.PHONY: synth floorplan grid scan place stitch cts shift groute route scan-shift place-targets early equivalence floorplan-check image image-routed four-state long-bench ci-flow ci clean FORCE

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
# Final revision
# --------------------------------------------------------------------------

# The final revision's RTL, unit benches and bench are the base's with the patches in eco/ applied to
# a copy in its build folder, so that rtl/ and tb/ stay the base revision and make rebuilds it as it
# was. Its stages run in a make of their own on that folder: final-rev-TARGET makes TARGET there, such
# as final-rev-place or final-rev-gds. An empty patch leaves the base's files as they are.
FINAL_REV_BUILD    := build/final_rev
ECO_PATCHES        ?= eco/final_rtl.patch eco/final_tb.patch
FINAL_SIGNOFF_ARGS ?=
FINAL_REV           = $(MAKE) --no-print-directory REVISION=final BUILD=$(FINAL_REV_BUILD) BASE_BUILD_DIR=$(BUILD) \
                      SIGNOFF_ARGS="$(FINAL_SIGNOFF_ARGS)"

.PHONY: signoff-revision final-rev-source final-rev-synth

ifneq ($(REVISION),final)

# From the floorplan on, the final revision reads the base's grid database
final-rev-source final-rev-synth: FORCE
	@$(FINAL_REV) $(patsubst final-rev-%,%,$@)

final-rev-%: $(BUILD)/pdn/$(DESIGN).odb FORCE
	@$(FINAL_REV) $*

else

BASE_BUILD_DIR ?= build
SOURCE_DIR     := $(BUILD)/src
SOURCE_DONE    := $(SOURCE_DIR)/.patched
SOURCE_COPIED  := rtl tb models tests/unit
BENCH_FILES    := $(shell python3 -c 'import json; d = json.load(open("$(DESIGN_FILE)")); print(" ".join(d["bench"]["files"] + [d["model"]]))')

.PHONY: source

$(STAMPS)/source.sha256: $(shell find $(SOURCE_COPIED) -type f | sort) $(ECO_PATCHES) $(DESIGN_FILE) signoff/$(DESIGN).toml $(SIGNOFF) FORCE
	$(stamp)

$(SOURCE_DONE): $(STAMPS)/source.sha256
	@rm -rf $(SOURCE_DIR)
	@mkdir -p $(SOURCE_DIR)/tests
	@cp -r rtl tb models $(SOURCE_DIR)/
	@cp -r tests/unit $(SOURCE_DIR)/tests/
	@for patch in $(ECO_PATCHES); do \
	    patch -p1 -s --fuzz=0 --no-backup-if-mismatch -d $(SOURCE_DIR) < $$patch || { echo "source: $$patch does not apply"; exit 1; }; \
	done
	@for file in $(RTL_FILES) $(BENCH_FILES); do \
	    test -f $$file || { echo "source: $$file of $(DESIGN_FILE) is not in the patched copy"; exit 1; }; \
	done
	@python3 -c "$$SIGNOFF_TABLES_EQUAL" signoff/$(DESIGN).toml $(SIGNOFF)
	@touch $@
	@echo "source: $(SOURCE_DIR) with $(words $(ECO_PATCHES)) patches, $$(cat $(ECO_PATCHES) | grep -c '^+++ ') files changed"

# The final revision's sign-off configuration differs from the base's only in its design file, build
# folders, files and frozen table
define SIGNOFF_TABLES_EQUAL
import sys, tomllib
own = ("design", "vars", "files", "frozen")
base, final = (tomllib.load(open(name, "rb")) for name in sys.argv[1:3])
differ = sorted(key for key in set(base) | set(final) if key not in own and base.get(key) != final.get(key))
if differ:
    sys.exit("source: " + sys.argv[2] + " differs from " + sys.argv[1] + " in " + ", ".join(differ))
endef
export SIGNOFF_TABLES_EQUAL

source: $(SOURCE_DONE)

$(sort $(RTL_FILES) $(BENCH_FILES)): $(SOURCE_DONE) ;

endif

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

ifneq ($(REVISION),final)

$(STAMPS)/floorplan.sha256: $(SYNTH_NETLIST) flow/floorplan.tcl $(LAYOUT_INPUTS) FORCE
	$(stamp)

$(FLOORPLAN_DB): $(STAMPS)/floorplan.sha256
	$(call run,floorplan,$(call LAYOUT,flow/floorplan.tcl,$(@D)/log.txt),$(@D)/log.txt)

$(STAMPS)/grid.sha256: $(FLOORPLAN_DB) flow/pdn.tcl $(LAYOUT_INPUTS) FORCE
	$(stamp)

$(GRID_DB): $(STAMPS)/grid.sha256
	$(call run,grid,$(call LAYOUT,flow/pdn.tcl,$(@D)/log.txt),$(@D)/log.txt)

else

# The final revision takes the base's floorplan and grid as they stand: the base's grid database
# without its netlist, then the new netlist read into it with a check of every pin, macro and tap
FLOORPLAN_DB := $(BUILD)/floorplan/base.def

$(STAMPS)/floorplan.sha256: $(BASE_BUILD_DIR)/pdn/$(DESIGN).odb flow/floorplan_base.tcl flow/settings.tcl FORCE
	$(stamp)

$(FLOORPLAN_DB): $(STAMPS)/floorplan.sha256
	$(call run,floorplan,BASE_BUILD_DIR=$(BASE_BUILD_DIR) $(call LAYOUT,flow/floorplan_base.tcl,$(@D)/log.txt),$(@D)/log.txt)
	@grep -h "^FLOORPLAN" $(@D)/log.txt

$(STAMPS)/grid.sha256: $(SYNTH_NETLIST) $(FLOORPLAN_DB) flow/floorplan_reuse.tcl $(LAYOUT_INPUTS) FORCE
	$(stamp)

$(GRID_DB): $(STAMPS)/grid.sha256
	$(call run,grid,$(call LAYOUT,flow/floorplan_reuse.tcl,$(@D)/log.txt),$(@D)/log.txt)
	@grep -h "^FLOORPLAN" $(@D)/log.txt

endif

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

# --------------------------------------------------------------------------
# Chains, clock tree and routing
# --------------------------------------------------------------------------

# Outside ci-flow until the routed design is signed off

$(STAMPS)/stitch.sha256: $(PLACED_DEF) flow/stitch.tcl flow/shift_check.tcl constraints/shift.sdc $(LAYOUT_INPUTS) FORCE
	$(stamp)

$(STITCH_DEF): $(STAMPS)/stitch.sha256
	$(call run,stitch,$(call LAYOUT,flow/stitch.tcl,$(@D)/log.txt),$(@D)/log.txt)
	$(call run,shift-check,$(call LAYOUT,flow/shift_check.tcl,$(@D)/shift.log),$(@D)/shift.log)
	@grep -h "^STITCH\|^SHIFT" $(@D)/log.txt $(@D)/shift.log

$(STAMPS)/cts.sha256: $(STITCH_DEF) flow/cts.tcl $(LAYOUT_INPUTS) FORCE
	$(stamp)

$(CTS_DEF): $(STAMPS)/cts.sha256
	$(call run,cts,$(call LAYOUT,flow/cts.tcl,$(@D)/log.txt),$(@D)/log.txt)
	@grep -h "^CTS" $(@D)/log.txt

$(STAMPS)/shift.sha256: $(CTS_DEF) flow/shift_repair.tcl constraints/shift.sdc $(LAYOUT_INPUTS) FORCE
	$(stamp)

$(SHIFT_DEF): $(STAMPS)/shift.sha256
	$(call run,shift,$(call LAYOUT,flow/shift_repair.tcl,$(@D)/log.txt),$(@D)/log.txt)
	@grep -h "^SHIFT" $(@D)/log.txt

$(STAMPS)/groute.sha256: $(SHIFT_DEF) flow/route.tcl $(LAYOUT_INPUTS) FORCE
	$(stamp)

$(GROUTE_DEF): $(STAMPS)/groute.sha256
	$(call run,groute,ROUTE_STEP=global $(call LAYOUT,flow/route.tcl,$(@D)/log.txt),$(@D)/log.txt)
	@grep -h "^GROUTE" $(@D)/log.txt

$(STAMPS)/route.sha256: $(GROUTE_DEF) flow/route.tcl $(LAYOUT_INPUTS) FORCE
	$(stamp)

$(ROUTED_DEF): $(STAMPS)/route.sha256
	$(call run,route,ROUTE_STEP=detailed $(call LAYOUT,flow/route.tcl,$(@D)/log.txt),$(@D)/log.txt)
	$(call run,shift-check,SHIFT_STAGE=route $(call LAYOUT,flow/shift_check.tcl,$(@D)/shift.log),$(@D)/shift.log)
	@grep -h "^ROUTE\|^SHIFT" $(@D)/log.txt $(@D)/shift.log

stitch: $(STITCH_DEF)
cts: $(CTS_DEF)
shift: $(SHIFT_DEF)
groute: $(GROUTE_DEF)
route: $(ROUTED_DEF)

# Shift of a pattern through every chain of the stitched netlist
$(STAMPS)/scan-shift.sha256: $(STITCH_DEF) scripts/scan_shift.tcl scripts/scan_shift_tb.sv FORCE
	$(stamp)

$(STAMPS)/scan-shift.pass: $(STAMPS)/scan-shift.sha256
	$(call run,scan-shift,tclsh scripts/scan_shift.tcl $(BUILD)/stitch/$(DESIGN).v $(BUILD)/stitch/chains.txt $(BUILD)/scan-shift > $(BUILD)/scan-shift.log 2>&1,$(BUILD)/scan-shift.log)
	@grep -h "^SHIFT" $(BUILD)/scan-shift.log
	@touch $@

scan-shift: $(STAMPS)/scan-shift.pass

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

$(STAMPS)/early.sha256: $(PLACED_DEF) constraints/func.sdc constraints/shift.sdc $(wildcard signoff/*.toml) $(DESIGN_FILE) FORCE
	$(stamp)

$(STAMPS)/early.pass: $(STAMPS)/early.sha256
	$(call run,early,signoff run $(SIGNOFF) --early $(PLACED_DEF) > $(BUILD)/early.log 2>&1,$(BUILD)/early.log)
	@grep -h "^PASS\|^FAIL\|^SIGNOFF" $(BUILD)/early.log
	@touch $@

$(STAMPS)/floorplan-check.sha256: $(PLACED_DEF) scripts/check_floorplan.tcl flow/settings.tcl FORCE
	$(stamp)

# A utilization over the flow's limit that signoff/pending lists as REVISION-utilization is a known
# miss: a check that fails on it alone passes with a note, and one that no longer fails asks for the
# row to go. $(1) is the check's log and $(2) the start of its fault lines.
utilization_row = grep -q "^$(REVISION)-utilization[[:space:]]" signoff/pending
utilization_listed = if $(utilization_row); then echo "$(REVISION) utilization is within the limit: remove $(REVISION)-utilization from signoff/pending"; false; fi
utilization_known = $(utilization_row) && grep -q "^$(2) utilization" $(1) && ! grep "^$(2)" $(1) | grep -qv "^$(2) utilization" && echo "$(REVISION) utilization over the limit, a miss listed in signoff/pending as $(REVISION)-utilization"

$(STAMPS)/floorplan-check.pass: $(STAMPS)/floorplan-check.sha256
	$(call run,floorplan-check,if DEF=$(PLACED_DEF) openroad -exit scripts/check_floorplan.tcl > $(BUILD)/floorplan-check.log 2>&1; \
	then $(utilization_listed); else $(call utilization_known,$(BUILD)/floorplan-check.log,MISS); fi,$(BUILD)/floorplan-check.log)
	@grep -h "^CHECK\|^MISS\|FLOORPLAN CHECK" $(BUILD)/floorplan-check.log
	@touch $@

equivalence: $(STAMPS)/equivalence.pass
early: $(STAMPS)/early.pass
floorplan-check: $(STAMPS)/floorplan-check.pass

# --------------------------------------------------------------------------
# Picture and CI
# --------------------------------------------------------------------------

# Picture of the placed cells and macros; OpenROAD's offscreen picture leaves the cells out
MACRO_MASTERS := fakeram_256x64 fakeregfile_32x46 fakeregfile_64x64 fakeregfile_128x64

image: $(PLACED_DEF)
	@$${PYTHON_EXE:-python3} scripts/layout_image.py $(PLACED_DEF) $(IMAGE) $(MACRO_MASTERS) > $(BUILD)/image.log 2>&1
	@echo "image: $(IMAGE)"

# The bench's files.f names its files from the folder that holds rtl/ and tb/: the checkout, or for
# the final revision its patched copy, which the bench commands then run in
ifeq ($(REVISION),final)
BENCH_DIR     := $(SOURCE_DIR)
BENCH_SOURCES := $(SOURCE_DONE)
BENCH_LOGS    := $(CURDIR)/$(BUILD)
else
BENCH_DIR     := .
BENCH_SOURCES :=
BENCH_LOGS    := $(BUILD)
endif

# Four-state simulation of the reset sweep: every run checks that no handshake output is unknown after reset
four-state: $(BENCH_SOURCES)
	@mkdir -p $(BUILD)/four_state
	$(call run,four-state,cd $(BENCH_DIR) && $(call FOUR_STATE,+test=reset_sweep,$(BENCH_LOGS)/four_state/reset_sweep.log),$(BENCH_LOGS)/four_state/reset_sweep.log)
	@tail -1 $(BUILD)/four_state/reset_sweep.log | grep -qx "BENCH PASS"

# Runs of the testbench outside the sign-off list, which allows twelve: repeated protection (6.2 million
# cycles, about 4.5 minutes), the late INSERTs of a full opening buffer behind a stalled port, and the
# nested windows of stale_key's forms 5 to 7 (review rows 31 and 33), the random run with six ONUs
# whose windows of up to 150 ticks nest, edge_intake's form b, descriptors offered a tick before
# their windows open at 225 M/s, and closed_claim's every form, a closed buffer entry behind a held
# port with its ONU's next windows staged first. A run
# listed in signoff/pending under long-bench-NAME is a known miss that must still fail. The rows are the
# base's, so in the final revision a listed run may pass. The final revision's list of twelve holds its
# release run in place of the random run, which runs here, beside the release run's burst with five
# windows reached a tick for 16 ticks, over the rate that the block is specified for, and its case 16, a
# descriptor that arrives between a window's reaching grant and its release edge.
LONG_BENCH := $(BENCH_LOGS)/long_bench
LONG_RUNS  := key_wrap:+test=key_wrap short_hold:+test=heap_order+short_hold second_nested:+test=stale_key+form=5+release=6
LONG_RUNS  += rekey_after_head:+test=stale_key+form=6+release=0 rekey_places:+test=stale_key+form=7
LONG_RUNS  += keys_moved:+test=random+seed=1+nested=1 lookup_wait:+test=lookup_wait edge_intake_b:+test=edge_intake+form=b
LONG_RUNS  += closed_claim:+test=closed_claim random_settle:+test=random+seed=98 random_insert:+test=random+seed=69
LONG_RUNS  += random_seed7:+test=random+seed=7 random_seed105:+test=random+seed=105 random_seed168:+test=random+seed=168
LONG_RUNS  += last_place:+test=last_place keys_moved_31:+test=random+seed=31+nested=1 keys_moved_39:+test=random+seed=39+nested=1
LONG_RUNS  += random_seed123:+test=random+seed=123 random_seed142:+test=random+seed=142 rival_close:+test=rival_close rival_edge:+test=rival_edge cover_tie:+test=cover_tie
LONG_RUNS  += close_pair:+test=close_pair late_release:+test=late_release
LONG_RUNS  += held_port:+test=random+seed=1+hold=1 held_port_7:+test=random+seed=7+hold=1 held_port_24:+test=random+seed=24+hold=1
LONG_RUNS  += held_port_42:+test=random+seed=42+hold=1 held_port_52:+test=random+seed=52+hold=1
LONG_RUNS  += close_pair_drawn:+test=close_pair+drawn=150 late_release_drawn:+test=late_release+drawn=150 close_pair_idle:+test=close_pair+idle=1
LONG_RUNS  += $(if $(filter final,$(REVISION)),random:+test=random+seed=19 release_five:+test=release+case=15+five=16 release_insert:+test=release+case=16 release_after:+test=release+case=18 release_rival:+test=release+case=19)
LONG_KEEP  := $(if $(filter final,$(REVISION)),,1)

long-bench: $(BENCH_SOURCES)
	@mkdir -p $(LONG_BENCH)
	$(call run,long-bench-build,cd $(BENCH_DIR) && verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module ouzel_dsch_tb -Mdir $(LONG_BENCH)/obj -o sim -f tb/files.f > $(LONG_BENCH)/build.log 2>&1,$(LONG_BENCH)/build.log)
	@status=0; \
	for entry in $(LONG_RUNS); do \
	    name=$${entry%%:*}; \
	    args=$$(echo $${entry#*:} | tr '+' ' ' | sed 's/\([^ ]*\)/+\1/g'); \
	    $(LONG_BENCH)/obj/sim $$args +period_ns=1.111 > $(LONG_BENCH)/$$name.log 2>&1; \
	    listed=$$(grep -c "^long-bench-$$name[[:space:]]" signoff/pending); \
	    if grep -qx "BENCH PASS" $(LONG_BENCH)/$$name.log && ! grep -q "BENCH FAIL" $(LONG_BENCH)/$$name.log; then \
	        echo "long-bench $$name: BENCH PASS"; \
	        if [ $$listed -ne 0 ] && [ -n "$(LONG_KEEP)" ]; then echo "long-bench $$name passes: remove its row from signoff/pending"; status=1; fi; \
	    else \
	        echo "long-bench $$name: $$(grep -m1 'BENCH FAIL' $(LONG_BENCH)/$$name.log || echo 'no verdict')"; \
	        if [ $$listed -ne 0 ]; then echo "long-bench $$name fails as listed in signoff/pending"; else status=1; fi; \
	    fi; \
	done; \
	exit $$status

ci-flow: place equivalence early floorplan-check place-targets

# Every check of a landing, with one closing line of passes and failures
ci:
	bash scripts/ci.sh

clean:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/pdn $(BUILD)/scan $(BUILD)/place $(TOOL_OUTPUTS)
	rm -rf $(BUILD)/stitch $(BUILD)/cts $(BUILD)/shift $(BUILD)/groute $(BUILD)/route $(BUILD)/scan-shift $(BUILD)/scan-shift.log
	rm -rf $(STAMPS) $(BUILD)/signoff/$(DESIGN).early
	rm -f $(BUILD)/equivalence.log $(BUILD)/early.log $(BUILD)/floorplan-check.log $(BUILD)/image.log $(BUILD)/image-final.log
	rm -rf $(BUILD)/eco_shift $(BUILD)/eco_func $(BUILD)/final $(BUILD)/clocks $(BUILD)/review $(BUILD)/final-scan-shift $(BUILD)/final-scan-shift.log
	rm -rf $(BUILD)/signoff/$(DESIGN) $(BUILD)/signoff/$(DESIGN).log $(BUILD)/signoff/$(DESIGN).exit
	rm -rf $(FINAL_REV_BUILD) $(BUILD)/signoff/$(DESIGN)_final.early $(BUILD)/signoff/verdicts.txt $(BUILD)/compare.log

# --------------------------------------------------------------------------
# Hand-off views and layout compare
# --------------------------------------------------------------------------

# Views of the final layout of one build folder, written into its handoff/ folder; another revision's
# folder is named by HANDOFF_BUILD and taken as it stands
HANDOFF_BUILD   ?= $(BUILD)
HANDOFF_DIR     := $(HANDOFF_BUILD)/handoff
HANDOFF_LOGS    := $(HANDOFF_DIR)/log
HANDOFF_FINAL   := $(HANDOFF_BUILD)/final/$(DESIGN)
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES   := func shift
HANDOFF_VIEWS   := $(HANDOFF_DIR)/$(DESIGN).gds \
                   $(HANDOFF_DIR)/$(DESIGN).lef $(HANDOFF_DIR)/$(DESIGN).v $(HANDOFF_DIR)/$(DESIGN)_physical.v \
                   $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/$(DESIGN)_%.lib) \
                   $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/$(DESIGN)_%.spef) \
                   $(HANDOFF_MODES:%=$(HANDOFF_DIR)/$(DESIGN)_%.sdc)

.PHONY: handoff compare

$(HANDOFF_DIR)/$(DESIGN).gds: $(HANDOFF_FINAL).gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(DESIGN).lef $(HANDOFF_DIR)/$(DESIGN).v $(HANDOFF_DIR)/$(DESIGN)_physical.v &: $(HANDOFF_FINAL).def flow/handoff.tcl flow/settings.tcl
	@mkdir -p $(HANDOFF_LOGS)
	$(call run,handoff-views,BUILD_DIR=$(HANDOFF_BUILD) $(call LAYOUT,flow/handoff.tcl,$(HANDOFF_LOGS)/views.log),$(HANDOFF_LOGS)/views.log)

# The timing views come from the functional constraints without their set_driving_cell line, since the
# level above drives the pins with its own cells
$(HANDOFF_LOGS)/func_view.sdc: constraints/func.sdc
	@mkdir -p $(@D)
	grep -v '^[[:space:]]*set_driving_cell' $< > $@

# One session a corner, with only that corner's libraries loaded
$(HANDOFF_DIR)/$(DESIGN)_%.lib $(HANDOFF_DIR)/$(DESIGN)_%.spef: $(HANDOFF_FINAL).def $(HANDOFF_LOGS)/func_view.sdc flow/handoff_corner.tcl flow/settings.tcl
	$(call run,handoff-$*,HANDOFF_CORNER=$* HANDOFF_SDC=$(HANDOFF_LOGS)/func_view.sdc BUILD_DIR=$(HANDOFF_BUILD) $(call LAYOUT,flow/handoff_corner.tcl,$(HANDOFF_LOGS)/$*.log),$(HANDOFF_LOGS)/$*.log)

$(HANDOFF_DIR)/$(DESIGN)_%.sdc: $(HANDOFF_FINAL).def constraints/%.sdc flow/handoff_mode.tcl flow/settings.tcl
	@mkdir -p $(HANDOFF_LOGS)
	$(call run,handoff-$*,HANDOFF_MODE=$* BUILD_DIR=$(HANDOFF_BUILD) $(call LAYOUT,flow/handoff_mode.tcl,$(HANDOFF_LOGS)/$*.log),$(HANDOFF_LOGS)/$*.log)

handoff: $(HANDOFF_VIEWS) flow/handoff_check.tcl
	$(call run,handoff-check,BUILD_DIR=$(HANDOFF_BUILD) openroad -exit flow/handoff_check.tcl > $(HANDOFF_LOGS)/check.log 2>&1,$(HANDOFF_LOGS)/check.log)
	@grep -h "^HANDOFF" $(HANDOFF_LOGS)/check.log

# Die, pins and macros of the base and the final revision, from the final DEF of each build folder
BASE_BUILD  ?= $(BUILD)
FINAL_BUILD ?= $(FINAL_REV_BUILD)

ifneq ($(filter compare,$(MAKECMDGOALS)),)
ifeq ($(FINAL_BUILD),)
$(error compare needs FINAL_BUILD, the build folder of the final revision)
endif
endif

compare: $(BASE_BUILD)/final/$(DESIGN).def $(FINAL_BUILD)/final/$(DESIGN).def scripts/compare_layouts.tcl
	@mkdir -p $(BUILD)
	@BASE_DEF=$(BASE_BUILD)/final/$(DESIGN).def FINAL_DEF=$(FINAL_BUILD)/final/$(DESIGN).def \
	openroad -exit scripts/compare_layouts.tcl > $(BUILD)/compare.log 2>&1; \
	status=$$?; \
	grep -h "^COMPARE" $(BUILD)/compare.log || tail -25 $(BUILD)/compare.log; \
	exit $$status

# --------------------------------------------------------------------------
# Final stage and sign-off
# --------------------------------------------------------------------------

FINAL_DEF     := $(BUILD)/final/$(DESIGN).def
FINAL_NETLIST := $(BUILD)/final/$(DESIGN).v
FINAL_GDS     := $(BUILD)/final/$(DESIGN).gds
CLOCK_CASES   := func_ss func_tt func_ff shift_ss shift_tt shift_ff
OWN_CHECKS    := final-scan-shift four-state long-bench cell-share clock-report routed-margin image-final
PYTHON_EXE    ?= python3

# The kit's LEF and cell layouts are read where they are installed
KIT_DIR       := $(FLOW_HOME)/platforms/asap7
KIT_LEFS      := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef \
                 $(foreach tag,R L SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
                 $(MACRO_MASTERS:%=$(KIT_DIR)/lef/%.lef)
KIT_GDS       := $(foreach tag,R L SL,$(KIT_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)

.PHONY: eco final gds clock-report heap-paths routed-margin cell-share final-scan-shift image-final signoff

# Fill, the final database, DEF, netlist and parasitics
# Hold repair on the routed database, shift mode then func, each with its incremental route
ECO_SHIFT_DEF := $(BUILD)/eco_shift/$(DESIGN).def
ECO_FUNC_DEF  := $(BUILD)/eco_func/$(DESIGN).def

$(STAMPS)/eco_shift.sha256: $(ROUTED_DEF) flow/eco.tcl constraints/shift.sdc $(LAYOUT_INPUTS) FORCE
	$(stamp)

$(ECO_SHIFT_DEF): $(STAMPS)/eco_shift.sha256
	$(call run,eco-shift,ECO_MODE=shift $(call LAYOUT,flow/eco.tcl,$(@D)/log.txt),$(@D)/log.txt)
	@grep -h "^ECO" $(@D)/log.txt

$(STAMPS)/eco_func.sha256: $(ECO_SHIFT_DEF) flow/eco.tcl $(LAYOUT_INPUTS) FORCE
	$(stamp)

$(ECO_FUNC_DEF): $(STAMPS)/eco_func.sha256
	$(call run,eco-func,ECO_MODE=func $(call LAYOUT,flow/eco.tcl,$(@D)/log.txt),$(@D)/log.txt)
	@grep -h "^ECO" $(@D)/log.txt

eco: $(ECO_FUNC_DEF)

$(STAMPS)/final.sha256: $(ECO_FUNC_DEF) flow/final.tcl $(LAYOUT_INPUTS) FORCE
	$(stamp)

$(FINAL_DEF): $(STAMPS)/final.sha256
	$(call run,final,$(call LAYOUT,flow/final.tcl,$(@D)/log.txt),$(@D)/log.txt)
	@grep -h "^FINAL" $(@D)/log.txt

# GDS of the final DEF with the kit's cells, in which the macros stay black boxes
$(STAMPS)/gds.sha256: $(FINAL_DEF) scripts/gds_merge.py FORCE
	$(stamp)

$(FINAL_GDS): $(STAMPS)/gds.sha256
	$(call run,gds,$(PYTHON_EXE) scripts/gds_merge.py $(FINAL_DEF) $@ --tech $(KIT_DIR)/KLayout/asap7.lyt --lef $(KIT_LEFS) --cells $(KIT_GDS) --black-box $(MACRO_MASTERS) > $(@D)/gds.log 2>&1,$(@D)/gds.log)
	@grep -h "^GDS" $(@D)/gds.log

final: $(FINAL_DEF)
gds: $(FINAL_GDS)

# Insertion and skew at the registers and macro clock pins, one session for each mode and corner
$(STAMPS)/clock-report.sha256: $(FINAL_DEF) scripts/clock_report.tcl constraints/func.sdc constraints/shift.sdc flow/settings.tcl FORCE
	$(stamp)

$(STAMPS)/clock-%.pass: $(STAMPS)/clock-report.sha256
	@mkdir -p $(BUILD)/clocks
	$(call run,clock-$*,CLOCK_MODE=$(word 1,$(subst _, ,$*)) CLOCK_CORNER=$(word 2,$(subst _, ,$*)) $(call LAYOUT,scripts/clock_report.tcl,$(BUILD)/clocks/$*.log),$(BUILD)/clocks/$*.log)
	@grep -h "^CLOCKS" $(BUILD)/clocks/$*.log
	@touch $@

clock-report: $(CLOCK_CASES:%=$(STAMPS)/clock-%.pass)

# Picture of the final layout: cell and macro outlines, the M7 wires and the M8 and M9 grid
ROUTED_IMAGE := doc/layout_routed.png

image-routed: $(FINAL_DEF)
	@LAYERS=OUTLINE,M7,M8,M9 $${PYTHON_EXE:-python3} scripts/layout_image.py $(FINAL_DEF) $(ROUTED_IMAGE) $(MACRO_MASTERS) > $(BUILD)/image-routed.log 2>&1
	@echo "image-routed: $(ROUTED_IMAGE)"

# Picture of the final layout: macros by group, cells, burst stages and pins, with a legend
FINAL_IMAGE := doc/layout_final$(if $(filter final,$(REVISION)),_rev).png

image-final: $(FINAL_DEF)
	$(call run,image-final,$(PYTHON_EXE) scripts/layout_final.py $(FINAL_DEF) $(FINAL_IMAGE) $(MACRO_MASTERS) > $(BUILD)/image-final.log 2>&1,$(BUILD)/image-final.log)
	@echo "image-final: $(FINAL_IMAGE)"

# Setup slack of the heap's compare paths at levels 0 and 6 and of the eligibility and grant registers,
# on the final DEF with sign-off's SS parasitics; under the final revision's margin in either group
# the target fails
SIGNOFF_SS_SPEF := $(BUILD)/signoff/$(DESIGN)/parasitics/SS.spef

routed-margin: $(FINAL_DEF)
	@mkdir -p $(BUILD)/review
	$(call run,routed-margin,HEAP_STAGE=final SIGNOFF_SPEF=$(SIGNOFF_SS_SPEF) $(call LAYOUT,scripts/heap_paths.tcl,$(BUILD)/review/final.log),$(BUILD)/review/final.log)
	@grep -h "^HEAP\|^MARGIN" $(BUILD)/review/final.log

# The same paths placed and final, for the review table
heap-paths: $(FINAL_DEF)
	@mkdir -p $(BUILD)/review
	$(call run,heap-paths-place,HEAP_STAGE=place $(call LAYOUT,scripts/heap_paths.tcl,$(BUILD)/review/place.log),$(BUILD)/review/place.log)
	@grep -h "^HEAP\|^MARGIN" $(BUILD)/review/place.log
	@$(MAKE) --no-print-directory routed-margin

# The specification's SLVT share and the utilization outside the macros
$(STAMPS)/cell-share.sha256: $(FINAL_DEF) scripts/cell_share.tcl flow/settings.tcl FORCE
	$(stamp)

$(STAMPS)/cell-share.pass: $(STAMPS)/cell-share.sha256
	$(call run,cell-share,if DEF=$(FINAL_DEF) openroad -exit scripts/cell_share.tcl > $(BUILD)/final/cell_share.log 2>&1; \
	then $(utilization_listed); else $(call utilization_known,$(BUILD)/final/cell_share.log,CELLS FAULT); fi,$(BUILD)/final/cell_share.log)
	@grep -h "^CELLS" $(BUILD)/final/cell_share.log
	@touch $@

cell-share: $(STAMPS)/cell-share.pass

# Shift of a pattern through every chain of the final netlist
$(STAMPS)/final-scan-shift.sha256: $(FINAL_DEF) $(STITCH_DEF) scripts/scan_shift.tcl scripts/scan_shift_tb.sv FORCE
	$(stamp)

$(STAMPS)/final-scan-shift.pass: $(STAMPS)/final-scan-shift.sha256
	$(call run,final-scan-shift,tclsh scripts/scan_shift.tcl $(FINAL_NETLIST) $(BUILD)/stitch/chains.txt $(BUILD)/final-scan-shift > $(BUILD)/final-scan-shift.log 2>&1,$(BUILD)/final-scan-shift.log)
	@grep -h "^SHIFT" $(BUILD)/final-scan-shift.log
	@touch $@

final-scan-shift: $(STAMPS)/final-scan-shift.pass

# Extra options of the sign-off command, such as --record
SIGNOFF_ARGS ?=

# Every stage to GDS of one revision, the sign-off command on it and each of the project's own scripts,
# with one verdict line each in signoff/verdicts.txt of its build folder; any failure fails the target
signoff-revision: $(FINAL_GDS)
	@mkdir -p $(BUILD)/signoff
	@signoff run $(SIGNOFF) -D build=$(BUILD) $(if $(filter final,$(REVISION)),-D base_build=$(BASE_BUILD_DIR)) $(SIGNOFF_ARGS) \
	    --out $(BUILD)/signoff/$(DESIGN) > $(BUILD)/signoff/$(DESIGN).log 2>&1; \
	echo $$? > $(BUILD)/signoff/$(DESIGN).exit
	@status=$$(cat $(BUILD)/signoff/$(DESIGN).exit 2> /dev/null || echo 1); \
	verdict=$$(grep -h "^SIGNOFF" $(BUILD)/signoff/$(DESIGN).log 2> /dev/null | tail -1); \
	lines=""; \
	for check in $(OWN_CHECKS); do \
	    if $(MAKE) --no-print-directory $$check; then \
	        lines="$$lines$$(printf '%-6s %-18s PASS' $(REVISION) $$check)\n"; \
	    else \
	        lines="$$lines$$(printf '%-6s %-18s FAIL' $(REVISION) $$check)\n"; \
	        status=1; \
	    fi; \
	done; \
	{ printf '%-6s %-18s %s\n' $(REVISION) signoff-run "$${verdict:-no verdict, log $(BUILD)/signoff/$(DESIGN).log}"; \
	  printf "$$lines"; } > $(BUILD)/signoff/verdicts.txt; \
	cat $(BUILD)/signoff/verdicts.txt; \
	test "$$status" -eq 0

ifneq ($(REVISION),final)

# Both revisions: the base to GDS, then the sign-off of the base beside the final revision's layout on
# the base's floorplan and its sign-off, each into a log of its own, then the compare of their final
# layouts. SIGNOFF_ARGS is the base's, and FINAL_SIGNOFF_ARGS the final revision's.
signoff:
	@status=0; \
	rm -f $(BUILD)/signoff/verdicts.txt $(FINAL_REV_BUILD)/signoff/verdicts.txt; \
	mkdir -p $(BUILD)/signoff $(FINAL_REV_BUILD)/signoff; \
	$(MAKE) --no-print-directory gds || status=1; \
	$(MAKE) --no-print-directory signoff-revision > $(BUILD)/signoff/make.log 2>&1 & \
	base_job=$$!; \
	$(FINAL_REV) signoff-revision > $(FINAL_REV_BUILD)/signoff/make.log 2>&1 || status=1; \
	wait $$base_job || status=1; \
	cat $(BUILD)/signoff/make.log $(FINAL_REV_BUILD)/signoff/make.log; \
	if $(MAKE) --no-print-directory compare BASE_BUILD=$(BUILD) FINAL_BUILD=$(FINAL_REV_BUILD); then \
	    compare=PASS; \
	else \
	    compare=FAIL; \
	    status=1; \
	fi; \
	echo "=== verdicts"; \
	cat $(BUILD)/signoff/verdicts.txt 2> /dev/null || printf '%-6s %-18s %s\n' base signoff-run "no verdict"; \
	cat $(FINAL_REV_BUILD)/signoff/verdicts.txt 2> /dev/null || printf '%-6s %-18s %s\n' final signoff-run "no verdict"; \
	printf '%-6s %-18s %s\n' both compare $$compare; \
	test "$$status" -eq 0

else

signoff: signoff-revision

endif
