# Back-end stages, hand-off views and the project's own checks
# Included after the top Makefile, whose OUT, TECH, SDC files, OPENROAD and stamp it uses.

ifeq ($(shell test $(THREADS) -gt 8 && echo over),over)
$(error THREADS is $(THREADS); the back end runs on 8 threads at most)
endif

SCRATCH ?= build/backend
FLOW_HOME ?= /opt/orfs/flow
VIEW_CORNERS := SS TT FF

# The layout that sign-off and the own checks judge: the finished layout after the third scripted ECO round.
# FINAL_STEM=6_final, 7_eco or 8_eco judges a layout before it.
FINAL_STEM ?= 9_eco

# Setup repair effort after the tree and after global routing; skip leaves it out
SETUP_REPAIR ?= -repair_tns 100
export SCRATCH_DIR := $(SCRATCH)
export SDC_SHIFT FLOW_HOME SETUP_REPAIR

BACKEND_COMMON := flow/load.tcl flow/stages.tcl flow/route_layers.tcl flow/margins.tcl flow/layer_rc.tcl scripts/rc_density.tcl scripts/rc_density.py $(TECH)/cells.tcl $(TECH)/rc.tcl $(SDC_FUNC) $(SDC_SHIFT)

# Run one OpenROAD script with its log, run time and peak memory
# $(1): script, $(2): log name, $(3): environment settings
define run_openroad
@mkdir -p $(OUT)/logs $(SCRATCH)
$(3) /usr/bin/time -f "$(2): elapsed %e s, peak memory %M kB" -o $(OUT)/logs/$(2).time \
    $(OPENROAD) -threads $(THREADS) $(1) 2>&1 | tee $(OUT)/logs/$(2).log
@cat $(OUT)/logs/$(2).time
endef

# Clock tree
cts: $(OUT)/5_cts.odb
$(OUT)/.cts.stamp: flow/cts.tcl flow/scan_order.tcl scripts/clock_balance.tcl $(BACKEND_COMMON) $(OUT)/4_place.odb FORCE
	$(call stamp,$(SETUP_REPAIR))
$(OUT)/5_cts.odb: $(OUT)/.cts.stamp
	$(call run_openroad,flow/cts.tcl,5_cts)

# Shift-mode hold repair after the tree, in a session of its own, then func timed again
$(OUT)/.cts_shift.stamp: flow/shift_repair.tcl $(BACKEND_COMMON) $(OUT)/5_cts.odb FORCE
	$(call stamp,)
$(OUT)/5_cts_shift.odb: $(OUT)/.cts_shift.stamp
	$(call run_openroad,flow/shift_repair.tcl,5_cts_shift,SHIFT_STAGE=5_cts SHIFT_PART=repair)
	$(call run_openroad,flow/shift_repair.tcl,5_cts_shift_func,SHIFT_STAGE=5_cts SHIFT_PART=check)

# Global route
groute: $(OUT)/6_1_grt.odb
$(OUT)/.grt.stamp: flow/global_route.tcl $(BACKEND_COMMON) $(OUT)/5_cts_shift.odb FORCE
	$(call stamp,$(SETUP_REPAIR))
$(OUT)/6_1_grt.odb: $(OUT)/.grt.stamp
	$(call run_openroad,flow/global_route.tcl,6_1_grt)

# Shift-mode hold repair after global routing, then func timed again
$(OUT)/.grt_shift.stamp: flow/shift_repair.tcl $(BACKEND_COMMON) $(OUT)/6_1_grt.odb FORCE
	$(call stamp,)
$(OUT)/6_1_grt_shift.odb: $(OUT)/.grt_shift.stamp
	$(call run_openroad,flow/shift_repair.tcl,6_1_grt_shift,SHIFT_STAGE=6_1_grt SHIFT_PART=repair)
	$(call run_openroad,flow/shift_repair.tcl,6_1_grt_shift_func,SHIFT_STAGE=6_1_grt SHIFT_PART=check)

# Detailed route
droute: $(OUT)/6_2_drt.odb
$(OUT)/.drt.stamp: flow/detail_route.tcl flow/load.tcl $(OUT)/6_1_grt_shift.odb FORCE
	$(call stamp,)
$(OUT)/6_2_drt.odb: $(OUT)/.drt.stamp
	$(call run_openroad,flow/detail_route.tcl,6_2_drt)

# Fill, final database, DEF, netlist, abstract and constraint copies
$(OUT)/.final.stamp: flow/finish.tcl flow/load.tcl $(OUT)/6_2_drt.odb FORCE
	$(call stamp,)
$(OUT)/6_final.odb: $(OUT)/.final.stamp
	$(call run_openroad,flow/finish.tcl,6_final,FINISH_INPUT=6_2_drt FINISH_OUTPUT=6_final)

# Scripted ECO rounds: a change list from the extracted layout, a second hold and slew repair with that list applied to a fresh load,
# a check of the whole list on another fresh load, then its replay and routing on a fresh load.
# Its detailed routing loads the whole layout (25 GB), so run make eco alone or under the heavy lock.
HOLD_REPAIR ?=
export HOLD_REPAIR
ECO_SCRIPTS := flow/eco_plan.tcl flow/eco_fix.tcl flow/eco_shift.tcl flow/eco_lib.tcl flow/eco_apply.tcl scripts/eco_check.tcl

# The replay, whose own script follows a stamp of its own, so that a change to it leaves the plan alone.
# ECO_REROUTE=all routes every net again on the kept global routes; ECO_REROUTE=changed routes only the changed nets.
# The router can stop on a pin without an access point (DRT-1231) on a cell that the list left alone;
# the pin then goes on the round's extra_pins list, whose cells' nets lose their wires too on the next try, up to ECO_ROUTE_TRIES.
ECO_ROUTE_TRIES ?= 4

# One round: $(1) the layout that it starts from, $(2) the stem of its stages, $(3) its finished layout,
# $(4) the tag of its stamps, logs and new names, $(5) how much the replay routes again, $(6) settings of its stages
define eco_round
$(OUT)/.$(4).stamp: $(ECO_SCRIPTS) $(BACKEND_COMMON) $(OUT)/$(1).odb $(OUT)/$(1).SS.spef $(OUT)/$(1).FF.spef FORCE
	$$(call stamp,$(SETUP_REPAIR) $(HOLD_REPAIR) $(6))
$(OUT)/$(2)_plan.changes: $(OUT)/.$(4).stamp
	rm -f $(OUT)/$(2).extra_pins
	$$(call run_openroad,flow/eco_plan.tcl,$(2)_plan,ECO_BASE=$(1) ECO_STEM=$(2) ECO_NAME=$(4) $(6))
$(OUT)/$(2)_fix.changes: $(OUT)/$(2)_plan.changes
	$$(call run_openroad,flow/eco_fix.tcl,$(2)_fix,ECO_BASE=$(1) ECO_STEM=$(2) ECO_NAME=$(4) $(6))
$(OUT)/$(2).changes: $(OUT)/$(2)_fix.changes
	$$(call run_openroad,flow/eco_shift.tcl,$(2)_shift,ECO_BASE=$(1) ECO_STEM=$(2) ECO_NAME=$(4) $(6))

# The check fails on any hold miss or slew violation in either mode, and the replay waits for it
$(OUT)/$(2).checked: $(OUT)/$(2).changes
	$$(call run_openroad,scripts/eco_check.tcl,$(4)_check,ECO_BASE=$(1) ECO_STEM=$(2) ECO_NAME=$(4) $(6) ECO_CHECK_MODE=func)
	$$(call run_openroad,scripts/eco_check.tcl,$(4)_check_shift,ECO_BASE=$(1) ECO_STEM=$(2) ECO_NAME=$(4) $(6) ECO_CHECK_MODE=shift)
	touch $$@
$(OUT)/.$(4)_replay.stamp: flow/eco.tcl flow/eco_lib.tcl flow/load.tcl flow/route_layers.tcl $(OUT)/$(2).checked FORCE
	$$(call stamp,$(5))
$(OUT)/$(2).odb: $(OUT)/.$(4)_replay.stamp
	@mkdir -p $(OUT)/logs $(SCRATCH)
	@for try in $$$$(seq $(ECO_ROUTE_TRIES)); do \
	    if ECO_BASE=$(1) ECO_STEM=$(2) ECO_NAME=$(4) ECO_REROUTE=$(5) /usr/bin/time -f "$(2): elapsed %e s, peak memory %M kB" -o $(OUT)/logs/$(2).time \
	        $(OPENROAD) -threads $(THREADS) flow/eco.tcl 2>&1 | tee $(OUT)/logs/$(2).log; then \
	        cat $(OUT)/logs/$(2).time; exit 0; \
	    fi; \
	    pin=$$$$(sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $(OUT)/logs/$(2).log | head -1); \
	    if [ -z "$$$$pin" ]; then echo "eco: the replay failed, and not on a pin without an access point"; exit 1; fi; \
	    cp $(OUT)/logs/$(2).log $(OUT)/logs/$(2).try$$$$try.log; \
	    echo "$$$$pin" >> $(OUT)/$(2).extra_pins; \
	    echo "eco: try $$$$try stopped at $$$$pin, which had no access point; its cell's nets lose their wires on the next try"; \
	done; \
	echo "eco: no route after $(ECO_ROUTE_TRIES) tries"; exit 1
$(OUT)/.$(4)_final.stamp: flow/finish.tcl flow/load.tcl $(OUT)/$(2).odb FORCE
	$$(call stamp,)
$(OUT)/$(3).odb: $(OUT)/.$(4)_final.stamp
	$$(call run_openroad,flow/finish.tcl,$(3),FINISH_INPUT=$(2) FINISH_OUTPUT=$(3))
endef

# The first round starts from 6_final. The second starts from its result, planned on that layout's own extraction.
# Both route every net again, since routing only the changed nets stopped on pins without access points in all four
# of run r17's tries in the first round and in the first try of the second (r17-eco2).
# The second round repairs slew to 5% under the limit rather than 15%, to keep its changes few; see doc/flow_guide.rst.
# It also brings the port registers within 45 ps of the mean clock arrival, 13.8 ps inside the specification's 58.8 ps.
ECO_REROUTE ?= all
ECO2_REROUTE ?= all
$(eval $(call eco_round,6_final,7_1_eco,7_eco,eco,$(ECO_REROUTE)))
$(eval $(call eco_round,7_eco,8_1_eco,8_eco,eco2,$(ECO2_REROUTE),ECO_PORT_REACH=45 ECO_SLEW_MARGIN=5))
eco-check: $(OUT)/9_1_eco.checked

# The third round swaps threshold-voltage flavours alone, on 8_eco's extraction at each corner, so its replay keeps every wire.
# It swaps the drivers of clock nets over the clock slew target at TT and of data nets over the slew target at SS, then cells on paths under the setup target.
# Its check times the whole list on fresh loads in both modes. Clock slew at TT is judged on the final layout by the own script clock-slew.
SWAP_SETTINGS := ECO_BASE=8_eco ECO_STEM=9_1_eco ECO_NAME=eco3 ECO_SLEW_MARGIN=5
$(OUT)/.eco3.stamp: flow/eco_swap.tcl flow/eco_lib.tcl flow/eco_apply.tcl scripts/eco_check.tcl $(BACKEND_COMMON) $(foreach corner,$(VIEW_CORNERS),$(OUT)/8_eco.$(corner).spef) $(OUT)/8_eco.odb FORCE
	$(call stamp,$(SWAP_SETTINGS))
$(OUT)/9_1_eco_clock.changes: $(OUT)/.eco3.stamp
	$(call run_openroad,flow/eco_swap.tcl,9_1_eco_clock,$(SWAP_SETTINGS) ECO_SWAP_PART=clock)
$(OUT)/9_1_eco.changes: $(OUT)/9_1_eco_clock.changes
	$(call run_openroad,flow/eco_swap.tcl,9_1_eco_data,$(SWAP_SETTINGS) ECO_SWAP_PART=data)
$(OUT)/9_1_eco.checked: $(OUT)/9_1_eco.changes
	$(call run_openroad,scripts/eco_check.tcl,eco3_check,$(SWAP_SETTINGS) ECO_CHECK_MODE=func)
	$(call run_openroad,scripts/eco_check.tcl,eco3_check_shift,$(SWAP_SETTINGS) ECO_CHECK_MODE=shift)
	touch $@
$(OUT)/9_1_eco.odb: $(OUT)/9_1_eco.checked
	$(call run_openroad,flow/eco_swap.tcl,9_1_eco,$(SWAP_SETTINGS) ECO_SWAP_PART=replay)
$(OUT)/.eco3_final.stamp: flow/finish.tcl flow/load.tcl $(OUT)/9_1_eco.odb FORCE
	$(call stamp,)
$(OUT)/9_eco.odb: $(OUT)/.eco3_final.stamp
	$(call run_openroad,flow/finish.tcl,9_eco,FINISH_INPUT=9_1_eco FINISH_OUTPUT=9_eco)

# GDS from the DEF with the platform's layer map, cells kept as instances.
# The GDS and the views below follow a stamp of their inputs' content, like the stages, so that a fresh
# checkout with a kept build folder does not write them again: a new SPEF carries a new date line, and
# the ECO stage, which hashes the SPEF of 6_final, would then run again.
.PRECIOUS: $(OUT)/.%.gds.stamp
$(OUT)/.%.gds.stamp: $(OUT)/%.odb flow/stream.py FORCE
	$(call stamp,)
$(OUT)/%.gds: $(OUT)/.%.gds.stamp
	klayout -b -r flow/stream.py -rd def_file=$(OUT)/$*.def \
	    -rd layout_files=$(OUT)/$*.layout_files -rd gds_file=$@.part 2>&1 | tee $(OUT)/logs/$*.stream.log
	mv $@.part $@

# SPEF and timing report of one corner, then its Liberty model, each corner in sessions of its own
define corner_view
.PRECIOUS: $(OUT)/.%.$(1).view.stamp
$(OUT)/.%.$(1).view.stamp: $(OUT)/%.odb flow/views.tcl flow/load.tcl $(SDC_FUNC) FORCE
	$$(call stamp,)
$(OUT)/%.$(1).spef: $(OUT)/.%.$(1).view.stamp
	$$(call run_openroad,flow/views.tcl,$$*.$(1).report,VIEW_STEM=$$* VIEW_CORNER=$(1) VIEW_PART=report)
$(OUT)/%.$(1).lib: $(OUT)/%.$(1).spef
	$$(call run_openroad,flow/views.tcl,$$*.$(1).model,VIEW_STEM=$$* VIEW_CORNER=$(1) VIEW_PART=model)
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call corner_view,$(corner))))

# The project's own sign-off scripts
scan-shift: $(OUT)/$(FINAL_STEM).odb
	scripts/scan_shift_sim.sh $(OUT)/$(FINAL_STEM).v $(OUT)/5_cts.chains $(SCRATCH)/scan_shift 2>&1 | tee $(OUT)/logs/scan_shift.log
rc-correlation: $(OUT)/6_final.odb
	$(OPENROAD) -threads $(THREADS) scripts/rc_correlation.tcl 2>&1 | tee $(OUT)/logs/rc_correlation.log
margin-check: $(OUT)/4_place.odb $(OUT)/5_cts.odb $(OUT)/6_1_grt.odb
	scripts/margin_check.tcl $(OUT) flow/margins.tcl 2>&1 | tee $(OUT)/logs/margin_check.log
slvt-share: $(OUT)/$(FINAL_STEM).odb
	scripts/slvt_share.tcl $(OUT)/$(FINAL_STEM).v 2>&1 | tee $(OUT)/logs/slvt_share.log
clock-slew: $(OUT)/$(FINAL_STEM).TT.spef
	CLOCK_SLEW_STEM=$(FINAL_STEM) $(OPENROAD) -threads $(THREADS) scripts/clock_slew.tcl 2>&1 | tee $(OUT)/logs/clock_slew.log
sram-hold: $(OUT)/$(FINAL_STEM).odb
	HOLD_STEM=$(FINAL_STEM) $(OPENROAD) scripts/sram_hold_cells.tcl 2>&1 | tee $(OUT)/logs/sram_hold.log
scan-hold: $(OUT)/$(FINAL_STEM).odb
	HOLD_STEM=$(FINAL_STEM) $(OPENROAD) scripts/scan_hold_cells.tcl 2>&1 | tee $(OUT)/logs/scan_hold.log
reset-x:
	tests/reset_x/run.sh 2>&1 | tee $(OUT)/logs/reset_x.log
formal:
	cd formal && sby -f --prefix $(abspath $(SCRATCH))/assigner_latency assigner_latency.sby 2>&1 | tee $(abspath $(OUT))/logs/formal.log

# Whole sign-off: every check of the command on the final layout, and beside it the project's own scripts.
# The RC correlation and the margin check stay on the layout before the ECO, whose global route and extraction they compare.
# The command's output goes to its own log, printed whole once both are done, so that the two do not interleave.
# Every part runs even after a failure, the last line names the own scripts that failed, and the target fails if any part failed.
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv, as a closing run needs.
OWN_CHECKS := scan-shift rc-correlation margin-check clock-slew slvt-share sram-hold reset-x formal check
SIGNOFF_OUT ?= build/signoff/$(DESIGN)
SIGNOFF_FLAGS ?=
signoff: final
	@mkdir -p $(OUT)/logs; status=0; \
	signoff run signoff/$(DESIGN).toml -D final=$(FINAL_STEM) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS) \
	    > $(OUT)/logs/signoff_run.log 2>&1 & command=$$!; \
	failed=""; \
	for check in $(OWN_CHECKS); do $(MAKE) $$check || failed="$$failed $$check"; done; \
	wait $$command || status=1; \
	cat $(OUT)/logs/signoff_run.log; \
	if [ -n "$$failed" ]; then echo "signoff: own scripts failed:$$failed"; status=1; else echo "signoff: own scripts passed"; fi; \
	exit $$status

.PHONY: cts groute droute finish final views eco eco-check backend backend-checks scan-shift rc-correlation margin-check clock-slew slvt-share sram-hold scan-hold reset-x formal signoff
finish: $(OUT)/6_final.odb $(OUT)/6_final.gds
views: finish $(foreach corner,$(VIEW_CORNERS),$(OUT)/6_final.$(corner).lib)
final: $(OUT)/$(FINAL_STEM).odb $(OUT)/$(FINAL_STEM).gds
eco: $(OUT)/9_eco.odb $(OUT)/9_eco.gds $(foreach corner,$(VIEW_CORNERS),$(OUT)/9_eco.$(corner).lib)
backend: views
backend-checks: $(OWN_CHECKS)
