# Zoned write staging unit

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

DESIGN := zws_top
THREADS ?= 8
OUT ?= build/$(DESIGN)
TECH ?= build/tech
RTL_LIST ?= rtl/files.f
PYTHON_EXE ?= python3

# Set the flow's targets
CORE_PERIOD_PS ?= 1176
PLACE_DENSITY ?= 0.70
GLOBAL_TIMING_DRIVEN ?= 1

SDC_FUNC := constraints/$(DESIGN).func.sdc
SDC_SHIFT := constraints/$(DESIGN).shift.sdc
RTL_FILES = $(shell cat $(RTL_LIST))
OPENROAD := openroad -no_init -no_splash -exit

export OUT_DIR := $(OUT)
export TECH_DIR := $(TECH)
export THREADS RTL_LIST CORE_PERIOD_PS PLACE_DENSITY GLOBAL_TIMING_DRIVEN SDC_FUNC

.PHONY: all tech synth floorplan pdn global place check flow-ci early clean function model ci picture FORCE
all: flow-ci

# Rewrite a stamp only when the content of its inputs or its settings changes
define stamp
@mkdir -p $(@D) $(OUT)/logs
@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

# Generate the technology set-up
tech: $(TECH)/cells.tcl
$(TECH)/.stamp: flow/tech.py FORCE
	$(call stamp,$(FLOW_HOME))
$(TECH)/cells.tcl: $(TECH)/.stamp
	$(PYTHON_EXE) flow/tech.py $(TECH)
$(TECH)/rc.tcl: $(TECH)/cells.tcl
	@test -f $@

# Synthesize
synth: $(OUT)/1_synth.v
$(OUT)/.synth.stamp: flow/synth.tcl $(RTL_LIST) $(RTL_FILES) $(TECH)/cells.tcl FORCE
	$(call stamp,$(CORE_PERIOD_PS))
$(OUT)/1_synth.v: $(OUT)/.synth.stamp
	yosys -q -c flow/synth.tcl -l $(OUT)/logs/1_synth.log
	cat $(OUT)/1_synth.rpt

# Plan the floor and swap in scan flops
floorplan: $(OUT)/2_2_scan.odb
$(OUT)/.floorplan.stamp: flow/floorplan.tcl flow/load.tcl $(SDC_FUNC) $(OUT)/1_synth.v $(TECH)/cells.tcl $(TECH)/rc.tcl FORCE
	$(call stamp,)
$(OUT)/2_1_floorplan.odb: $(OUT)/.floorplan.stamp
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(OUT)/logs/2_1_floorplan.log
	cat $(OUT)/2_1_floorplan.rpt
$(OUT)/.scan.stamp: flow/scan_swap.tcl flow/load.tcl $(OUT)/2_1_floorplan.odb $(OUT)/1_synth.v FORCE
	$(call stamp,)
$(OUT)/2_2_scan.odb: $(OUT)/.scan.stamp
	$(OPENROAD) flow/scan_swap.tcl 2>&1 | tee $(OUT)/logs/2_2_scan.log

# Build the power grid
pdn: $(OUT)/3_pdn.odb
$(OUT)/.pdn.stamp: flow/pdn.tcl flow/load.tcl $(OUT)/2_2_scan.odb $(TECH)/rc.tcl FORCE
	$(call stamp,)
$(OUT)/3_pdn.odb: $(OUT)/.pdn.stamp
	$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(OUT)/logs/3_pdn.log

# Place globally and stitch the scan chains, which is as far as continuous integration goes
global: $(OUT)/4_1_global.odb
$(OUT)/.global.stamp: flow/global_place.tcl flow/place_setup.tcl flow/scan_chains.tcl flow/load.tcl $(SDC_FUNC) $(OUT)/3_pdn.odb $(TECH)/rc.tcl FORCE
	$(call stamp,$(PLACE_DENSITY) $(GLOBAL_TIMING_DRIVEN))
$(OUT)/4_1_global.odb: $(OUT)/.global.stamp
	$(OPENROAD) flow/global_place.tcl 2>&1 | tee $(OUT)/logs/4_1_global.log

# Buffer, repair and legalize
place: $(OUT)/4_place.odb
$(OUT)/.place.stamp: flow/place.tcl flow/place_setup.tcl flow/margins.tcl flow/load.tcl $(SDC_FUNC) $(OUT)/4_1_global.odb $(TECH)/rc.tcl FORCE
	$(call stamp,)
$(OUT)/4_place.odb: $(OUT)/.place.stamp
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(OUT)/logs/4_place.log
	cat $(OUT)/4_place.rpt

# Check the floorplan and scan targets on the placed database, or on the global placement with CHECK_STEM=4_1_global
CHECK_STEM ?= 4_place
check: $(OUT)/$(CHECK_STEM).odb
	CHECK_DB=$(OUT)/$(CHECK_STEM).odb $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(OUT)/logs/check_floorplan.log

flow-ci: $(OUT)/4_1_global.odb
	CHECK_GLOBAL=1 $(MAKE) check CHECK_STEM=4_1_global

# Check constraints and taps against the locked limits
early: $(OUT)/4_place.odb
	signoff run signoff/$(DESIGN).toml --early $(OUT)/4_place.odb

clean:
	rm -rf $(OUT)

# Function checks of sign-off: lock, design, testbench, coverage and mutants
SIGNOFF_FUNCTION ?= lock,design,bench,coverage,mutants,faults
function:
	signoff run signoff/$(DESIGN).toml --only $(SIGNOFF_FUNCTION) --out build/signoff/function

# Protocol models, outside continuous integration
model:
	$(MAKE) -C model

# Continuous integration: function checks beside the flow through global placement, then the early constraint check on that database
# Its global placement leaves out the timing weights, which take most of the stage's time and change no check that it makes.
ci:
	$(MAKE) -j2 function flow-ci GLOBAL_TIMING_DRIVEN=0
	signoff run signoff/$(DESIGN).toml --early $(OUT)/4_1_global.odb --out build/signoff/early

# Clock tree, routing, finishing, views, ECO and the project's own checks
include flow/backend.mk

# Hand-off views and the flow release
include flow/handoff.mk

# Layout picture for the README, of the finished design unless PICTURE_STEM names another stage, to PICTURE_FILE
PICTURE_STEM ?= $(FINAL_STEM)
PICTURE_FILE ?= doc/img/layout.png
picture: $(OUT)/$(PICTURE_STEM).odb
	test -f $(OUT)/$(PICTURE_STEM).def -a -f $(OUT)/$(PICTURE_STEM).v || PICTURE_STEM=$(PICTURE_STEM) $(OPENROAD) flow/write_def.tcl
	$(PYTHON_EXE) scripts/layout_picture.py $(OUT)/$(PICTURE_STEM).def $(PICTURE_FILE) $$(tclsh <<< 'source $(TECH)/cells.tcl; puts [join [concat $$tech_lef $$cell_lefs $$macro_lefs]]')
