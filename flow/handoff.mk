# Hand-off views, their checks and the flow release
# Included after flow/backend.mk, whose run_openroad it uses.

HANDOFF_STEM ?= $(FINAL_STEM)
HANDOFF_DIR ?= $(OUT)/handoff
HANDOFF_CORNERS := SS TT FF
HANDOFF_DAMAGE_PS ?= 40
RELEASE_DIR ?= build/flow_v1
RELEASE_RUN ?= $(OUT)
RELEASE_NAME ?= $(notdir $(RELEASE_RUN))
RELEASE_LAYER_RC ?= $(wildcard flow/layer_rc.tcl)

# Name the finished layout by its absolute path, so that make never reruns the finish stage for the hand-off.
# A missing database stops the build with make's own error.
handoff_source := $(abspath $(OUT))/$(HANDOFF_STEM)
handoff_name := $(HANDOFF_DIR)/$(DESIGN)
handoff_checks := scripts/model_compare.tcl scripts/handoff_top.tcl flow/load.tcl

# Layout and netlist as signed off
$(handoff_name).gds: $(handoff_source).gds
	@mkdir -p $(@D)
	cp $< $@.part
	mv $@.part $@
$(handoff_name).v: $(handoff_source).v
	@mkdir -p $(@D)
	cp $< $@

# Constraints of each mode, refused if they changed after the layout was finished
$(handoff_name).%.sdc: constraints/$(DESIGN).%.sdc $(handoff_source).odb
	@mkdir -p $(@D)
	cmp $< $(handoff_source).$*.sdc || { echo "handoff: $< differs from the copy taken when the layout was finished"; exit 1; }
	cp $< $@

# Abstract with supply pins on M8 and M9, and the pin count by edge and layer
# The abstract and each corner's parasitics follow a stamp of their inputs' content, like the stages.
# The stamp leaves out the file names, since the finished layout is named by its absolute path.
define handoff_stamp
@mkdir -p $(@D)
@{ for f in $(filter-out FORCE,$^); do sha256sum < $$f; done; echo '$(1)'; } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef
$(HANDOFF_DIR)/.abstract.stamp: $(handoff_source).odb flow/views.tcl flow/load.tcl FORCE
	$(call handoff_stamp,$(HANDOFF_STEM))
$(handoff_name).lef: $(HANDOFF_DIR)/.abstract.stamp
	@mkdir -p $(@D)
	$(call run_openroad,flow/views.tcl,handoff.abstract,VIEW_STEM=$(HANDOFF_STEM) VIEW_PART=abstract VIEW_OUT=$(handoff_name))

# Parasitics, timing report and Liberty model of one corner, each in a session of its own
define handoff_corner
$(HANDOFF_DIR)/.$(1).view.stamp: $(handoff_source).odb flow/views.tcl flow/load.tcl $(SDC_FUNC) FORCE
	$$(call handoff_stamp,$(HANDOFF_STEM))
$(handoff_name).$(1).spef: $(HANDOFF_DIR)/.$(1).view.stamp
	@mkdir -p $$(@D)
	$$(call run_openroad,flow/views.tcl,handoff.$(1).report,VIEW_STEM=$(HANDOFF_STEM) VIEW_CORNER=$(1) VIEW_PART=report VIEW_OUT=$(handoff_name))
$(handoff_name).$(1).lib: $(handoff_name).$(1).spef
	$$(call run_openroad,flow/views.tcl,handoff.$(1).model,VIEW_STEM=$(HANDOFF_STEM) VIEW_CORNER=$(1) VIEW_PART=model VIEW_OUT=$(handoff_name))

# Port timing of the block itself, then the same ports through the model
$(handoff_name).$(1).ports: $(handoff_name).$(1).spef $(handoff_checks) $(SDC_FUNC)
	$$(call run_openroad,scripts/model_compare.tcl,handoff.$(1).ports,COMPARE_PART=block COMPARE_CORNER=$(1) COMPARE_STEM=$(HANDOFF_STEM) COMPARE_PREFIX=$(handoff_name))
$(handoff_name).$(1).compare: $(handoff_name).$(1).ports $(handoff_name).$(1).lib $(handoff_name).lef $(handoff_name).v
	$$(call run_openroad,scripts/model_compare.tcl,handoff.$(1).compare,COMPARE_PART=model COMPARE_CORNER=$(1) COMPARE_PREFIX=$(handoff_name))
	cp $(OUT)/logs/handoff.$(1).compare.log $$@

# Link and time the abstract and model in an empty top
$(handoff_name).$(1).integrator: $(handoff_name).lef $(handoff_name).$(1).lib $(handoff_name).v scripts/integrator_check.tcl $(handoff_checks)
	$$(call run_openroad,scripts/integrator_check.tcl,handoff.$(1).integrator,CHECK_CORNER=$(1) CHECK_PREFIX=$(handoff_name))
	cp $(OUT)/logs/handoff.$(1).integrator.log $$@
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_corner,$(corner))))

# Show that the comparison fails on a model with one setup arc moved, and on nothing else
$(handoff_name).damaged: $(handoff_name).SS.compare
	$(call run_openroad,scripts/model_compare.tcl,handoff.damage,COMPARE_PART=damage COMPARE_CORNER=SS COMPARE_PREFIX=$(handoff_name) \
	    COMPARE_MODEL=$(SCRATCH)/$(DESIGN).SS.damaged.lib COMPARE_DAMAGE_PS=$(HANDOFF_DAMAGE_PS))
	if COMPARE_PART=model COMPARE_CORNER=SS COMPARE_PREFIX=$(handoff_name) COMPARE_MODEL=$(SCRATCH)/$(DESIGN).SS.damaged.lib \
	    $(OPENROAD) -threads $(THREADS) scripts/model_compare.tcl > $(OUT)/logs/handoff.damaged.log 2>&1; then \
	    echo "handoff: the comparison passed a damaged model"; exit 1; fi
	grep '^model_compare: FAIL: ' $(OUT)/logs/handoff.damaged.log > $@.part
	test "$$(grep -c ' setup block ' $@.part)" = 1 && test "$$(wc -l < $@.part)" = 2 \
	    || { echo "handoff: the damaged model failed on other values than its moved setup arc"; cat $@.part; exit 1; }
	mv $@.part $@
	cat $@

.PHONY: handoff handoff-views handoff-checks flow-release
handoff-views: $(foreach corner,$(HANDOFF_CORNERS),$(handoff_name).$(corner).lib) $(handoff_name).lef \
    $(handoff_name).gds $(handoff_name).v $(handoff_name).func.sdc $(handoff_name).shift.sdc
handoff-checks: $(foreach corner,$(HANDOFF_CORNERS),$(handoff_name).$(corner).compare $(handoff_name).$(corner).integrator) \
    $(handoff_name).damaged
handoff: handoff-views handoff-checks
	@echo "handoff: views and checks in $(HANDOFF_DIR)"

# Flow release: technology set-up, cell lists, layer RC and margin table of one finished run.
# It names no stage as a prerequisite, because it must release what the run used and rebuild nothing.
flow-release:
	$(PYTHON_EXE) flow/release.py --tech $(TECH) --margins flow/margins.tcl --run $(RELEASE_RUN) --name $(RELEASE_NAME) \
	    --out $(RELEASE_DIR) --layer-rc $(RELEASE_LAYER_RC)
