VARIANT ?= base
THREADS ?= 4
BUILD ?= build/$(VARIANT)
KIT ?= build/kit
SDC ?= constraints/vfe.sdc
PYTHON ?= python3

RTL_FILES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.PHONY: kit synth floorplan gplace place groute ci function clean FORCE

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

YOSYS_VERSION := $(shell yosys -V)
OPENROAD_VERSION := $(shell openroad -version)

kit: $(KIT_VIEWS)
synth: $(BUILD)/synth/vfe.v
floorplan: $(BUILD)/floorplan/vfe.odb
gplace: $(BUILD)/gplace/vfe.odb
place: $(BUILD)/place/vfe.odb
groute: $(BUILD)/groute/vfe.odb

# Run-time SRAM views
$(KIT)/signature: FORCE
	$(call signature,flow/common/kit_views.py $(SRAM_SOURCE)/lef/$(SRAM).lef $(SRAM_SOURCE)/lib/$(SRAM)_TT_1p8V_25C.lib)

$(KIT_VIEWS) &: $(KIT)/signature
	$(PYTHON) flow/common/kit_views.py --out $(KIT)

# Synthesis
$(BUILD)/synth/signature: FORCE $(KIT_VIEWS)
	$(call signature,$(RTL_FILES) flow/vfe/synth.tcl $(SETTINGS) $(KIT_VIEWS),$(RTL_FILES) $(YOSYS_VERSION))

$(BUILD)/synth/vfe.v: $(BUILD)/synth/signature
	yosys -q -l $(@D)/synth.log -c flow/vfe/synth.tcl

# Floorplan, pins and power grid
$(BUILD)/floorplan/signature: FORCE $(BUILD)/synth/vfe.v
	$(call signature,$(BUILD)/synth/vfe.v flow/vfe/floorplan.tcl flow/vfe/pdn.tcl $(STAGE_COMMON),$(OPENROAD_VERSION))

$(BUILD)/floorplan/vfe.odb: $(BUILD)/floorplan/signature
	$(OPENROAD) flow/vfe/floorplan.tcl 2>&1 | tee $(@D)/floorplan.log

# Scan swap and global placement
$(BUILD)/gplace/signature: FORCE $(BUILD)/floorplan/vfe.odb
	$(call signature,$(BUILD)/floorplan/vfe.odb flow/vfe/gplace.tcl flow/vfe/scan.tcl flow/common/reports.tcl $(STAGE_COMMON),$(OPENROAD_VERSION))

$(BUILD)/gplace/vfe.odb: $(BUILD)/gplace/signature
	$(OPENROAD) flow/vfe/gplace.tcl 2>&1 | tee $(@D)/gplace.log

# Design repair and legalization
$(BUILD)/place/signature: FORCE $(BUILD)/gplace/vfe.odb
	$(call signature,$(BUILD)/gplace/vfe.odb flow/vfe/place.tcl flow/common/reports.tcl $(STAGE_COMMON),$(OPENROAD_VERSION))

$(BUILD)/place/vfe.odb: $(BUILD)/place/signature
	$(OPENROAD) flow/vfe/place.tcl 2>&1 | tee $(@D)/place.log

# Global routing
$(BUILD)/groute/signature: FORCE $(BUILD)/place/vfe.odb
	$(call signature,$(BUILD)/place/vfe.odb flow/vfe/groute.tcl flow/common/reports.tcl flow/common/congestion_map.py $(STAGE_COMMON),$(OPENROAD_VERSION))

$(BUILD)/groute/vfe.odb: $(BUILD)/groute/signature
	$(OPENROAD) flow/vfe/groute.tcl 2>&1 | tee $(@D)/groute.log

# Landing checks: function, the flow through global placement, the early
# sign-off run on the placed database and the floorplan check
CHECKS := build/checks

function:
	signoff run signoff/vfe.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(CHECKS)/function
	$(PYTHON) model/gen_cases.py --check
	bash scripts/check_xprop.sh

ci: function $(BUILD)/gplace/vfe.odb
	signoff run signoff/vfe.toml --early $(BUILD)/gplace/vfe.odb -j $(THREADS) --out $(CHECKS)/early
	VFE_ODB=$(BUILD)/gplace/vfe.odb openroad -exit -no_init scripts/check_floorplan.tcl 2>&1 | tee $(CHECKS)/floorplan.txt

clean:
	rm -rf $(BUILD)
