VARIANT ?= base
THREADS ?= 4
BUILD ?= build/$(VARIANT)
KIT ?= build/kit
SDC ?= constraints/vfe.sdc
PYTHON ?= python3
# Python with the klayout module, for the layout tech file
PYTHON_EXE ?= $(PYTHON)

# The final revision has its own design file, which names the RTL that the
# quality gate changes.
DESIGN ?= $(if $(filter base,$(VARIANT)),design.json,design-$(VARIANT).json)
RTL_FILES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["files"]))')

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.PHONY: kit synth floorplan gplace place stitch cts groute droute route eco final views handoff signoff ci function clean FORCE

export VFE_VARIANT := $(VARIANT)
export VFE_BUILD := $(BUILD)
export VFE_KIT := $(KIT)
export VFE_THREADS := $(THREADS)
export VFE_SDC := $(SDC)
export VFE_RTL_FILES := $(RTL_FILES)
export TMPDIR := /tmp
export QT_QPA_PLATFORM := offscreen

OPENROAD := openroad -exit -no_init -threads $(THREADS)
SRAM := sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_SOURCE := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
KIT_VIEWS := $(KIT)/$(SRAM).lef $(KIT)/$(SRAM)_TT_1p8V_25C.lib
SETTINGS := flow/vfe/config.tcl flow/common/setup.tcl $(FLOW_HOME)/platforms/sky130hd/config.mk
STAGE_COMMON := $(SETTINGS) $(KIT_VIEWS) $(SDC)

# A stage reruns only when the content of its inputs changes. Its signature
# file holds a hash of the inputs, the scripts and the settings, and is
# rewritten only when that hash differs, so its date moves with the content.
# Usage: $(call signature,files,settings)
define signature
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@ changed"; fi
endef

# Stage times go to $(BUILD)/times.txt.
# Usage: $(call timed,name,command)
define timed
	@start=$$(date +%s); $(2); echo "$(1) $$(( $$(date +%s) - start )) s" >> $(BUILD)/times.txt
endef

YOSYS_VERSION := $(shell yosys -V)
OPENROAD_VERSION := $(shell openroad -version)

kit: $(KIT_VIEWS)
synth: $(BUILD)/synth/vfe.v
floorplan: $(BUILD)/floorplan/vfe.odb
gplace: $(BUILD)/gplace/vfe.odb
place: $(BUILD)/place/vfe.odb
stitch: $(BUILD)/stitch/vfe.odb
cts: $(BUILD)/cts/vfe.odb
groute: $(BUILD)/groute/vfe.odb
droute: $(BUILD)/droute/vfe.odb
route: $(BUILD)/route/vfe.odb
eco: $(BUILD)/eco/vfe.odb
final: $(BUILD)/final/vfe.odb $(BUILD)/final/vfe.gds

# Run-time SRAM views
$(KIT)/signature: FORCE
	$(call signature,flow/common/kit_views.py $(SRAM_SOURCE)/lef/$(SRAM).lef $(SRAM_SOURCE)/lib/$(SRAM)_TT_1p8V_25C.lib)

$(KIT_VIEWS) &: $(KIT)/signature
	$(PYTHON) flow/common/kit_views.py --out $(KIT)

# Synthesis
$(BUILD)/synth/signature: FORCE $(KIT)/$(SRAM)_TT_1p8V_25C.lib
	$(call signature,$(RTL_FILES) flow/vfe/synth.tcl $(SETTINGS) $(KIT)/$(SRAM)_TT_1p8V_25C.lib,$(RTL_FILES) $(YOSYS_VERSION))

$(BUILD)/synth/vfe.v: $(BUILD)/synth/signature
	$(call timed,synth,yosys -q -l $(@D)/synth.log -c flow/vfe/synth.tcl)

# Floorplan, pins and power grid
$(BUILD)/floorplan/signature: FORCE $(BUILD)/synth/vfe.v
	$(call signature,$(BUILD)/synth/vfe.v flow/vfe/floorplan.tcl flow/vfe/pdn.tcl $(STAGE_COMMON),$(OPENROAD_VERSION))

$(BUILD)/floorplan/vfe.odb: $(BUILD)/floorplan/signature
	$(call timed,floorplan,$(OPENROAD) flow/vfe/floorplan.tcl 2>&1 | tee $(@D)/floorplan.log)

# Scan swap and global placement
$(BUILD)/gplace/signature: FORCE $(BUILD)/floorplan/vfe.odb
	$(call signature,$(BUILD)/floorplan/vfe.odb flow/vfe/gplace.tcl flow/vfe/scan.tcl flow/common/reports.tcl $(STAGE_COMMON),$(OPENROAD_VERSION))

$(BUILD)/gplace/vfe.odb: $(BUILD)/gplace/signature
	$(call timed,gplace,$(OPENROAD) flow/vfe/gplace.tcl 2>&1 | tee $(@D)/gplace.log)

# Design repair and legalization
$(BUILD)/place/signature: FORCE $(BUILD)/gplace/vfe.odb
	$(call signature,$(BUILD)/gplace/vfe.odb flow/vfe/place.tcl flow/common/reports.tcl $(STAGE_COMMON),$(OPENROAD_VERSION))

$(BUILD)/place/vfe.odb: $(BUILD)/place/signature
	$(call timed,place,$(OPENROAD) flow/vfe/place.tcl 2>&1 | tee $(@D)/place.log)

# Scan chains by location
$(BUILD)/stitch/signature: FORCE $(BUILD)/place/vfe.odb
	$(call signature,$(BUILD)/place/vfe.odb flow/vfe/stitch.tcl flow/vfe/scan_chains.tcl $(STAGE_COMMON),$(OPENROAD_VERSION))

$(BUILD)/stitch/vfe.odb: $(BUILD)/stitch/signature
	$(call timed,stitch,$(OPENROAD) flow/vfe/stitch.tcl 2>&1 | tee $(@D)/stitch.log)

# Clock trees and repair
$(BUILD)/cts/signature: FORCE $(BUILD)/stitch/vfe.odb
	$(call signature,$(BUILD)/stitch/vfe.odb flow/vfe/cts.tcl flow/vfe/clock_taps.tcl flow/common/reports.tcl flow/common/sram_clocks.tcl $(STAGE_COMMON),$(OPENROAD_VERSION))

$(BUILD)/cts/vfe.odb: $(BUILD)/cts/signature
	$(call timed,cts,$(OPENROAD) flow/vfe/cts.tcl 2>&1 | tee $(@D)/cts.log)

# Global routing, repair and antennas
$(BUILD)/groute/signature: FORCE $(BUILD)/cts/vfe.odb
	$(call signature,$(BUILD)/cts/vfe.odb flow/vfe/groute.tcl flow/common/reports.tcl flow/common/congestion_map.py $(STAGE_COMMON),$(OPENROAD_VERSION))

$(BUILD)/groute/vfe.odb: $(BUILD)/groute/signature
	$(call timed,groute,$(OPENROAD) flow/vfe/groute.tcl 2>&1 | tee $(@D)/groute.log)

# Main detailed route
$(BUILD)/droute/signature: FORCE $(BUILD)/groute/vfe.odb
	$(call signature,$(BUILD)/groute/vfe.odb flow/vfe/droute.tcl flow/vfe/route_config.tcl $(STAGE_COMMON),$(OPENROAD_VERSION))

ROUTE_STALL_PASSES := $(shell sed -n 's/^set route_stall_passes \([0-9]*\).*/\1/p' flow/vfe/config.tcl)
# A route whose lowest violation count is at most this many runs to the
# router's pass limit (flow/vfe/route_watch.sh). The watch decides only
# whether a route is stopped, not what it writes, so it is not among the
# stage's inputs.
ROUTE_STALL_FLOOR := 100

$(BUILD)/droute/vfe.odb: $(BUILD)/droute/signature
	$(call timed,droute,bash flow/vfe/route_watch.sh $(@D)/droute.log $(ROUTE_STALL_PASSES) $(ROUTE_STALL_FLOOR) $(OPENROAD) flow/vfe/droute.tcl)

# Antenna rounds and filler, a stage of their own so that a change to them
# does not repeat the main route
$(BUILD)/route/signature: FORCE $(BUILD)/droute/vfe.odb
	$(call signature,$(BUILD)/droute/vfe.odb flow/vfe/route.tcl flow/vfe/reroute.tcl flow/vfe/route_config.tcl $(STAGE_COMMON),$(OPENROAD_VERSION))

$(BUILD)/route/vfe.odb: $(BUILD)/route/signature
	$(call timed,route,bash flow/vfe/route_watch.sh $(@D)/route.log $(ROUTE_STALL_PASSES) $(ROUTE_STALL_FLOOR) $(OPENROAD) flow/vfe/route.tcl)

# ECO on the routed database
$(BUILD)/eco/signature: FORCE $(BUILD)/route/vfe.odb
	$(call signature,$(BUILD)/route/vfe.odb flow/vfe/eco.sh flow/vfe/eco_extract.tcl flow/vfe/eco_clock.tcl flow/vfe/eco.tcl flow/vfe/eco_route.tcl flow/vfe/reroute.tcl flow/vfe/route_config.tcl flow/common/reports.tcl $(STAGE_COMMON),$(OPENROAD_VERSION))

$(BUILD)/eco/vfe.odb: $(BUILD)/eco/signature
	$(call timed,eco,bash flow/vfe/eco.sh $(OPENROAD))

# Extraction, views and GDS
CELL_GDS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
SRAM_GDS := $(SRAM_SOURCE)/gds/$(SRAM).gds
PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd

$(BUILD)/final/signature: FORCE $(BUILD)/eco/vfe.odb
	$(call signature,$(BUILD)/eco/vfe.odb flow/vfe/finish.tcl $(STAGE_COMMON),$(OPENROAD_VERSION))

$(BUILD)/final/vfe.odb: $(BUILD)/final/signature
	$(call timed,finish,$(OPENROAD) flow/vfe/finish.tcl 2>&1 | tee $(@D)/finish.log)

# The layout tech file names its LEF views relative to the DEF's folder, so it
# is written there; streamed from elsewhere the GDS would lose its vias.
$(BUILD)/final/vfe.gds: $(BUILD)/final/vfe.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(PLATFORM_DIR)/sky130hd.lyt --output $(@D)/klayout.lyt \
	  --lef-files $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(KIT)/$(SRAM).lef \
	  --reference-dir $(@D)
	$(call timed,gds,klayout -zz -rd design_name=vfe -rd in_def=$(@D)/vfe.def \
	  -rd in_files="$(CELL_GDS) $(SRAM_GDS)" -rd seal_file="" -rd out_file=$@ \
	  -rd tech_file=$(@D)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(@D)/gds.log)

# Hand-off views from the routed database: abstract, Liberty at three corners
# and the SDC of each mode; with the netlist, DEF and SPEFs of the finish
# stage they make the hand-off set (below).
VIEWS := lef ss tt ff func shift
VIEW_FILES := $(BUILD)/views/vfe.lef $(foreach corner,ss tt ff,$(BUILD)/views/vfe_$(corner).lib) \
  $(foreach mode,func shift,$(BUILD)/views/vfe_$(mode).sdc)

views: $(VIEW_FILES)

$(VIEW_FILES) &: $(BUILD)/final/vfe.odb flow/vfe/views.tcl
	mkdir -p $(BUILD)/views
	for view in $(VIEWS); do \
	  VFE_VIEW=$$view $(OPENROAD) flow/vfe/views.tcl 2>&1 | tee $(BUILD)/views/$$view.log || exit 1; \
	done

# The hand-off set is built in $(BUILD)/handoff and copied by make handoff
# into handoff/VARIANT/, which is committed; sign-off's rebuilt check
# compares the two. The netlist, DEF and SPEFs are compressed without a name
# or date (gzip -n), and the SPEFs' *DATE line is emptied, so that a build
# of the same database gives the same bytes. The GDS holds the kit's SRAM
# layouts and is not committed: its SHA-256 goes with the set.
HANDOFF := handoff/$(VARIANT)
HANDOFF_BUILD := $(BUILD)/handoff
HANDOFF_FILES := $(patsubst $(BUILD)/views/%,$(HANDOFF_BUILD)/%,$(VIEW_FILES)) \
  $(foreach file,vfe.v vfe.def vfe_slow.spef vfe_typical.spef vfe_fast.spef,$(HANDOFF_BUILD)/$(file).gz) \
  $(HANDOFF_BUILD)/gds.sha256

$(HANDOFF_FILES) &: $(VIEW_FILES) $(BUILD)/final/vfe.odb $(BUILD)/final/vfe.gds
	rm -rf $(HANDOFF_BUILD)
	mkdir -p $(HANDOFF_BUILD)
	cp $(VIEW_FILES) $(HANDOFF_BUILD)/
	for file in vfe.v vfe.def; do \
	  gzip -n -9 -c $(BUILD)/final/$$file > $(HANDOFF_BUILD)/$$file.gz; \
	done
	for corner in slow typical fast; do \
	  sed '1,10s/^\*DATE .*/*DATE ""/' $(BUILD)/final/vfe_$$corner.spef | gzip -n -9 > $(HANDOFF_BUILD)/vfe_$$corner.spef.gz; \
	done
	sha256sum $(BUILD)/final/vfe.gds | sed 's| .*| vfe.gds|' > $(HANDOFF_BUILD)/gds.sha256

handoff: $(HANDOFF_FILES)
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	cp $(HANDOFF_FILES) $(HANDOFF)/

# Landing checks: function, the flow through global placement, the early
# sign-off run on the placed database and the floorplan check
CHECKS := build/checks

function:
	signoff run signoff/vfe.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(CHECKS)/function
	$(PYTHON) model/gen_cases.py --check
	$(PYTHON) model/gen_cases.py --variant final --check
	bash scripts/check_xprop.sh
	signoff run signoff/vfe-final.toml --only design,bench,coverage,mutants -j $(THREADS) --out $(CHECKS)/function-final
	bash scripts/check_xprop.sh design-final.json

ci: function $(BUILD)/gplace/vfe.odb
	signoff run signoff/vfe.toml --early $(BUILD)/gplace/vfe.odb -j $(THREADS) --out $(CHECKS)/early
	VFE_ODB=$(BUILD)/gplace/vfe.odb openroad -exit -no_init scripts/check_floorplan.tcl 2>&1 | tee $(CHECKS)/floorplan.txt
	VFE_ODB=$(BUILD)/gplace/vfe.odb openroad -exit -no_init scripts/check_read_reset.tcl 2>&1 | tee $(CHECKS)/read_reset.txt

# Sign-off: the command on the routed database, then the project's own checks.
# Every check runs, and the target fails if any of them failed.
SIGNOFF_CONFIG := signoff/$(if $(filter base,$(VARIANT)),vfe,vfe-$(VARIANT)).toml
EXTRACTED := VFE_SPEF=$(BUILD)/final/vfe_slow.spef VFE_SPEF_FAST=$(BUILD)/final/vfe_fast.spef

# The final revision's sign-off keeps its pins, pin order and outline against
# the base's routed database ([frozen] in signoff/vfe-final.toml). Its start
# is the base's committed hand-off DEF, written from that database and tied
# to it by the base's rebuilt check, so the final needs no build of the base.
FROZEN_START := $(if $(filter final,$(VARIANT)),build/frozen/base.def)

build/frozen/base.def: handoff/base/vfe.def.gz
	mkdir -p $(@D)
	gunzip -c $< > $@

signoff: $(BUILD)/final/vfe.odb $(BUILD)/final/vfe.gds $(HANDOFF_FILES) $(FROZEN_START)
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --out $(CHECKS)/signoff-$(VARIANT) || status=1; \
	bash scripts/scan_shift.sh $(BUILD)/final/vfe.v 2>&1 | tee $(CHECKS)/scan_shift-$(VARIANT).txt || status=1; \
	bash scripts/check_xprop.sh $(DESIGN) || status=1; \
	VFE_ODB=$(BUILD)/final/vfe.odb $(EXTRACTED) openroad -exit -no_init \
	  scripts/check_capture_clock.tcl 2>&1 | tee $(CHECKS)/capture_clock-$(VARIANT).txt || status=1; \
	VFE_ODB=$(BUILD)/final/vfe.odb $(EXTRACTED) openroad -exit -no_init \
	  scripts/check_clock_tree.tcl 2>&1 | tee $(CHECKS)/clock_tree-$(VARIANT).txt || status=1; \
	VFE_ODB=$(BUILD)/final/vfe.odb VFE_SCAN=stitched VFE_VARIANT=$(VARIANT) openroad -exit -no_init \
	  scripts/check_floorplan.tcl 2>&1 | tee $(CHECKS)/floorplan_final-$(VARIANT).txt || status=1; \
	VFE_ODB=$(BUILD)/final/vfe.odb openroad -exit -no_init \
	  scripts/check_read_reset.tcl 2>&1 | tee $(CHECKS)/read_reset-$(VARIANT).txt || status=1; \
	if [ $(VARIANT) = final ]; then \
	  VFE_ODB=$(BUILD)/final/vfe.odb VFE_SPEF=$(BUILD)/final/vfe_slow.spef openroad -exit -no_init \
	    scripts/report_floor_paths.tcl 2>&1 | tee $(CHECKS)/floor_paths-$(VARIANT).txt || status=1; \
	fi; \
	exit $$status

clean:
	rm -rf $(BUILD)
