SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

include tools/tools.mk
include tools/handoff.mk
include tools/checks.mk
include tools/eco.mk

LEVELS := lock_slice lock_coordinator
PYTHON ?= python3
SIGNOFF_OUT ?= build/signoff
DESIGN_lock_slice := designs/lock_slice.json
DESIGN_lock_coordinator := design.json
rtl_of = $(or $(RTL),$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_$(1))))
STAMPS := build/flow/stamps
FLOW_COMMON := flow/setup.tcl flow/layer_rc.tcl tools/pnr_stage.tcl tools/pnr_hooks.tcl tools/tools.mk
BLOCKS_lock_slice :=
BLOCKS_lock_coordinator := lock_slice
VIEWS_lock_slice :=
VIEWS_lock_coordinator := build/lock_slice/lock_slice.lef $(foreach corner,slow typical fast,build/lock_slice/lock_slice_$(corner).lib)
LATENCY_lock_slice :=
LATENCY_lock_coordinator := $(foreach corner,slow typical fast,build/lock_slice/lock_slice_$(corner).latency)

.PHONY: help kit flow check-floorplan check-floorplan-fails check-spares-fails ci-flow FORCE
FORCE:

help:
	@echo "make kit                          kit set-up in build/kit"
	@echo "make synth-LEVEL, floorplan-LEVEL, pdn-LEVEL, global_place-LEVEL, spares-LEVEL, detail_place-LEVEL"
	@echo "make views-lock_slice             abstract and timing views of the routed slice"
	@echo "make picture-LEVEL                layout picture of the placed level"
	@echo "make flow                         both levels through detailed placement, with pictures"
	@echo "make equivalence-lock_slice       placed netlist against the RTL"
	@echo "make equivalence-fails            the same proof on a copy with one gate changed, which must fail"
	@echo "make early-LEVEL                  signoff --early on the placed or synthesized level"
	@echo "make clock_tree-LEVEL, global_route-LEVEL, detail_route-LEVEL, eco-LEVEL, final-LEVEL (fill and GDS)"
	@echo "make flat-LEVEL, targets-LEVEL    flat timing and insertion delay, targets that sign-off does not measure"
	@echo "make hold-buffers-LEVEL           hold buffers of the routed level by path class"
	@echo "make port-arrivals                the top's port registers' clock arrival against the port budgets' reference"
	@echo "make ir-spread                    static drop of the top with the slices' current along their pins"
	@echo "make feed-points                  rewrite the top's feed points in its sign-off configuration from its grid"
	@echo "make feed-points-check            fail where those feed points are stale"
	@echo "make scan-shift-LEVEL             chain walk and scan shift simulation of the routed level"
	@echo "make signoff                      both levels to GDS, sign-off and the project's own checks"
	@echo "make check-floorplan              floorplan, spare and scan targets on both placed levels"
	@echo "make check-spares-fails           the spare and scan input checks on a damaged slice, each of which must fail"
	@echo "make kit-check, kit-check-fails   the kit set-up against the installed platform, and its failing cases"
	@echo "make instances                    synthesized cells, flops and placed instances of each level and the block"
	@echo "make handoff                      hand-off views of both levels in build/handoff, manifest in handoff/"
	@echo "make handoff-check                the views as an integrator takes them: load, pins, Liberty against flat timing, both modes"
	@echo "make ci-flow                      the flow's part of CI"
	@echo "make revision2-fails              revision 2's new bench checks on release 1.1's RTL, each of which must fail"
	@echo "LEVEL is one of: $(LEVELS)"

# CONTENT STAMPS
# $(STAMPS)/NAME.sum is rewritten only when the contents of its files change,
# so a stage is redone when what it reads changes, not when a date moves.
define content
$(STAMPS)/$(1).sum: $(2) FORCE | $(STAMPS)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(STAMPS):
	mkdir -p $@

# KIT
$(eval $(call content,kit,kit/setup.tcl))
build/kit/kit.tcl: $(STAMPS)/kit.sum
	tclsh kit/setup.tcl build/kit
kit: build/kit/kit.tcl

# Every file of the kit a copy of the installed platform's, every cell, layer
# and value the platform's or stricter, and nothing added.
kit-check: build/kit/kit.tcl
	tclsh scripts/kit_check.tcl build/kit

# Fresh run-time copies of the set-up: the clean one must pass, and each with
# a fault of tests/cases/kit_faults.tcl must fail with its own finding.
KIT_FAULTS_DIR ?= build/kit_faults
kit-check-fails:
	rm -rf $(KIT_FAULTS_DIR)
	mkdir -p $(KIT_FAULTS_DIR)
	tclsh kit/setup.tcl $(KIT_FAULTS_DIR)/clean > /dev/null
	tclsh scripts/kit_check.tcl $(KIT_FAULTS_DIR)/clean > $(KIT_FAULTS_DIR)/clean.log
	for fault in cell layers dont_use unparsed missing; do \
	    tclsh kit/setup.tcl $(KIT_FAULTS_DIR)/$$fault > /dev/null; \
	    tclsh tests/cases/kit_faults.tcl $$fault $(KIT_FAULTS_DIR)/$$fault; \
	    if tclsh scripts/kit_check.tcl $(KIT_FAULTS_DIR)/$$fault > $(KIT_FAULTS_DIR)/$$fault.log; then echo "kit check: the $$fault fault passed"; exit 1; fi; \
	done
	grep -q '^KIT file:lef/asap7sc7p5t_28_L_1x_220121a.lef: FAIL .*adds cell BUFx16_ASAP7_75t_L' $(KIT_FAULTS_DIR)/cell.log
	grep -q '^KIT clock_buffers: FAIL BUFx16_ASAP7_75t_L is not a cell of the platform' $(KIT_FAULTS_DIR)/cell.log
	grep -q '^KIT signal_layers,lock_coordinator: FAIL M2 to M8' $(KIT_FAULTS_DIR)/layers.log
	grep -q "^KIT dont_use: FAIL drops the platform's SDF\*" $(KIT_FAULTS_DIR)/dont_use.log
	grep -q '^KIT FAIL: kit.tcl line [0-9]* not understood' $(KIT_FAULTS_DIR)/unparsed.log
	grep -q '^KIT FAIL: kit(libs,slow) names .*, which is missing' $(KIT_FAULTS_DIR)/missing.log
	@echo "kit check: the added cell, the loosened layer and don't-use list, the unread line and the missing file all failed"
.PHONY: kit-check kit-check-fails

# STAGES
# Each stage of a level reads its own scripts and settings and the previous
# stage's database, and saves a database, a DEF and a netlist.
define level
$(call content,$(1).synth,build/kit/kit.tcl tools/synth.tcl tools/tools.mk $(wildcard constraints/$(1)/*.sdc) $(call rtl_of,$(1)) $(VIEWS_$(1)))
build/$(1)/1_synth.v: $(STAMPS)/$(1).synth.sum
	mkdir -p build/$(1)
	$(SYNTH) $(1) constraints/$(1)/func.sdc build/$(1) "$(BLOCKS_$(1))" $(call rtl_of,$(1)) 2>&1 | tee build/$(1)/1_synth.log
synth-$(1): build/$(1)/1_synth.v

$(call content,$(1).floorplan,$(FLOW_COMMON) flow/$(1).tcl flow/floorplan.tcl flow/scan_swap.tcl $(wildcard constraints/$(1)/*.sdc) $(wildcard constraints/$(1)/pins.tcl) build/$(1)/1_synth.v $(VIEWS_$(1)))
build/$(1)/2_floorplan.odb: $(STAMPS)/$(1).floorplan.sum
	$(call pnr,$(1),floorplan) 2>&1 | tee build/$(1)/2_floorplan.log
floorplan-$(1): build/$(1)/2_floorplan.odb

$(call content,$(1).pdn,$(FLOW_COMMON) flow/$(1).tcl flow/pdn.tcl build/$(1)/2_floorplan.odb)
build/$(1)/3_pdn.odb: $(STAMPS)/$(1).pdn.sum
	$(call pnr,$(1),pdn) 2>&1 | tee build/$(1)/3_pdn.log
pdn-$(1): build/$(1)/3_pdn.odb

$(call content,$(1).global_place,$(FLOW_COMMON) flow/$(1).tcl flow/global_place.tcl flow/scan_stitch.tcl $(wildcard constraints/$(1)/*.sdc) build/$(1)/3_pdn.odb)
build/$(1)/4_gplace.odb: $(STAMPS)/$(1).global_place.sum
	$(call pnr,$(1),global_place) 2>&1 | tee build/$(1)/4_gplace.log
global_place-$(1): build/$(1)/4_gplace.odb

$(call content,$(1).spares,$(FLOW_COMMON) flow/$(1).tcl flow/spares.tcl $(wildcard constraints/$(1)/*.sdc) build/$(1)/4_gplace.odb)
build/$(1)/4_spares.odb: $(STAMPS)/$(1).spares.sum
	$(call pnr,$(1),spares) 2>&1 | tee build/$(1)/4_spares.log
spares-$(1): build/$(1)/4_spares.odb

$(call content,$(1).detail_place,$(FLOW_COMMON) flow/$(1).tcl flow/detail_place.tcl $(wildcard constraints/$(1)/*.sdc) build/$(1)/4_spares.odb)
build/$(1)/5_dplace.odb: $(STAMPS)/$(1).detail_place.sum
	$(call pnr,$(1),detail_place) 2>&1 | tee build/$(1)/5_dplace.log
detail_place-$(1): build/$(1)/5_dplace.odb

$(call content,$(1).clock_tree,$(FLOW_COMMON) flow/$(1).tcl flow/clock_tree.tcl flow/clock_procs.tcl flow/scan_order.tcl flow/scan_latches.tcl tools/sta_hooks.tcl $(wildcard constraints/$(1)/*.sdc) build/$(1)/5_dplace.odb $(LATENCY_$(1)))
build/$(1)/6_cts.odb: $(STAMPS)/$(1).clock_tree.sum
	$(call pnr,$(1),clock_tree) 2>&1 | tee build/$(1)/6_cts.log
clock_tree-$(1): build/$(1)/6_cts.odb

$(call content,$(1).global_route,$(FLOW_COMMON) flow/$(1).tcl flow/global_route.tcl flow/clock_procs.tcl tools/sta_hooks.tcl $(wildcard constraints/$(1)/*.sdc) build/$(1)/6_cts.odb)
build/$(1)/7_groute.odb: $(STAMPS)/$(1).global_route.sum
	$(call pnr,$(1),global_route) 2>&1 | tee build/$(1)/7_groute.log
global_route-$(1): build/$(1)/7_groute.odb

$(call content,$(1).detail_route,$(FLOW_COMMON) flow/$(1).tcl flow/detail_route.tcl $(wildcard constraints/$(1)/*.sdc) build/$(1)/7_groute.odb)
build/$(1)/8_route.odb: $(STAMPS)/$(1).detail_route.sum
	$(call pnr,$(1),detail_route) 2>&1 | tee build/$(1)/8_route.log
detail_route-$(1): build/$(1)/8_route.odb

$(call content,$(1).eco,$(FLOW_COMMON) flow/$(1).tcl flow/eco.tcl $(wildcard constraints/$(1)/*.sdc) build/$(1)/8_route.odb)
build/$(1)/9_eco.odb: $(STAMPS)/$(1).eco.sum
	$(call pnr,$(1),eco) 2>&1 | tee build/$(1)/9_eco.log
eco-$(1): build/$(1)/9_eco.odb

$(call content,$(1).final,$(FLOW_COMMON) flow/$(1).tcl flow/final.tcl build/$(1)/9_eco.odb)
build/$(1)/10_final.odb build/$(1)/$(1).gds &: $(STAMPS)/$(1).final.sum
	$(call pnr,$(1),final) 2>&1 | tee build/$(1)/10_final.log
final-$(1): build/$(1)/$(1).gds

$(call content,$(1).routed_picture,flow/picture.tcl flow/$(1).tcl build/$(1)/10_final.odb)
build/$(1)/$(1)_routed.png: $(STAMPS)/$(1).routed_picture.sum
	WIDTH=900 $(call picture,$(1),10_final,$(1)_routed) > build/$(1)/routed_picture.log 2>&1
routed_picture-$(1): build/$(1)/$(1)_routed.png

.PHONY: clock_tree-$(1) global_route-$(1) detail_route-$(1) eco-$(1) final-$(1) routed_picture-$(1)

$(call content,$(1).picture,flow/picture.tcl flow/$(1).tcl build/$(1)/5_dplace.odb)
build/$(1)/$(1).png: $(STAMPS)/$(1).picture.sum
	$(call picture,$(1),5_dplace) > build/$(1)/picture.log 2>&1
picture-$(1): build/$(1)/$(1).png

.PHONY: synth-$(1) floorplan-$(1) pdn-$(1) global_place-$(1) spares-$(1) detail_place-$(1) picture-$(1)
endef
$(foreach name,$(LEVELS),$(eval $(call level,$(name))))

# VIEWS
# The slice's abstract and timing views come from its routed layout, with
# its registers' mean clock latency at each corner for the top's tree.
$(eval $(call content,lock_slice.views,$(FLOW_COMMON) flow/lock_slice.tcl flow/views.tcl $(wildcard constraints/lock_slice/*.sdc) build/lock_slice/10_final.odb))
build/lock_slice/lock_slice.lef $(foreach corner,slow typical fast,build/lock_slice/lock_slice_$(corner).lib build/lock_slice/lock_slice_$(corner).latency) &: $(STAMPS)/lock_slice.views.sum
	for corner in slow typical fast; do \
	    CORNER=$$corner $(call pnr,lock_slice,views) 2>&1 | tee build/lock_slice/views_$$corner.log; \
	done
views-lock_slice: build/lock_slice/lock_slice.lef
.PHONY: views-lock_slice

flow: $(foreach name,$(LEVELS),picture-$(name))

# EQUIVALENCE
equivalence-lock_slice: build/lock_slice/4_gplace.odb
	$(EQUIVALENCE) lock_slice build/lock_slice/4_gplace.v build/lock_slice/1_synth.stages \
	    "$$(sed -n 's/^KIT_LIBS_SLOW := //p' build/kit/kit.mk)" $(call rtl_of,lock_slice)

# The same proof on a copy of the placed slice with one gate changed by
# tests/cases/gate_swap.awk must end in a difference. No answer, a refused
# input or a crash fails the target as well.
equivalence-fails: build/lock_slice/4_gplace.odb
	awk -f tests/cases/gate_swap.awk build/lock_slice/4_gplace.v > build/lock_slice/equivalence_fault.v
	! EQUIVALENCE_DIR=equivalence_fault $(EQUIVALENCE) lock_slice build/lock_slice/equivalence_fault.v build/lock_slice/1_synth.stages \
	    "$$(sed -n 's/^KIT_LIBS_SLOW := //p' build/kit/kit.mk)" $(call rtl_of,lock_slice) > build/lock_slice/equivalence_fault.log 2>&1
	grep '^EQUIVALENCE lock_slice: FAIL, differs at ' build/lock_slice/equivalence_fault.log
	@echo "equivalence: the slice with one gate changed failed the proof, as it must"

# EARLY SIGN-OFF
early-lock_slice: build/lock_slice/4_gplace.odb
	$(SIGNOFF) signoff/lock_slice.toml --early build/lock_slice/4_gplace.def
early-lock_coordinator: build/lock_coordinator/1_synth.v
	$(SIGNOFF) signoff/lock_coordinator.toml --early build/lock_coordinator/1_synth.v

# FLOORPLAN AND SCAN TARGETS
check-floorplan: check-floorplan-lock_slice check-floorplan-lock_coordinator
check-floorplan-%: build/%/5_dplace.odb
	$(call check_floorplan,$*,5_dplace) 2>&1 | tee build/$*/check_floorplan.log

# The top's floorplan alone, on its grid stage, for CI: its chains, spares
# and scan input buffers need detailed placement, which make signoff checks.
check-floorplan-early-%: build/%/3_pdn.odb
	$(call check_floorplan,$*,3_pdn) 2>&1 | tee build/$*/check_floorplan_early.log

# The same check on a placed slice with the faults of tests/cases applied:
# each fault must show as a failed check.
check-floorplan-fails: build/lock_slice/5_dplace.odb
	! $(call check_floorplan,lock_slice,5_dplace,tests/cases/floorplan_faults.tcl) > build/lock_slice/check_faults.log 2>&1
	for name in "macro_orient:.*u_row_ram2" pin_sides "chain:[0-9]*" chains_cover keep_out; do \
	    grep -q "^CHECK $$name.*: FAIL" build/lock_slice/check_faults.log || { echo "fault not found: $$name"; exit 1; }; \
	done
	@echo "floorplan check: every fault of tests/cases/floorplan_faults.tcl was found"

# The same on spare islands and scan input buffers damaged, with the faults
# of tests/cases/spare_faults.tcl.
check-spares-fails: build/lock_slice/5_dplace.odb
	! $(call check_floorplan,lock_slice,5_dplace,tests/cases/spare_faults.tcl) > build/lock_slice/check_spare_faults.log 2>&1
	for name in spare_islands "spare_mix:1" "spare_mix:3" "spare_mix:4" spare_free spare_spacing spare_capacity spare_chains scan_in_buffers; do \
	    grep -q "^CHECK $$name: FAIL" build/lock_slice/check_spare_faults.log || { echo "fault not found: $$name"; exit 1; }; \
	done
	@echo "floorplan check: every fault of tests/cases/spare_faults.tcl was found"

# PIN PLAN
# constraints/LEVEL/pins.tcl is written by scripts/pin_plan.py from release
# 1.2's final DEF of the level (make pin-plan-LEVEL PINS_FROM=that DEF), and
# pins-compare-LEVEL compares the final layout's ports, pin shapes, pin order
# and outline with a DEF of release 1.2 built from its own commit
# (PINS_FROM). pins-compare-fails moves one pin by one track on a copy of
# the slice's final DEF, which must fail.
pin-plan-%:
	test -f "$(PINS_FROM)"
	$(PYTHON) scripts/pin_plan.py write $(PINS_FROM) $* constraints/$*/pins.tcl

pins-compare-%: build/%/10_final.odb
	test -f "$(PINS_FROM)"
	$(PYTHON) scripts/pin_plan.py compare $(PINS_FROM) build/$*/10_final.def 2>&1 | tee build/$*/pins_compare.log

pins-compare-fails: build/lock_slice/10_final.odb
	sed '/^    - req_valid /,/;$$/s/+ PLACED ( \([0-9]*\) \([0-9]*\) ) N ;/+ PLACED ( \1 99999 ) N ;/' \
	    build/lock_slice/10_final.def > build/lock_slice/pins_moved.def
	! $(PYTHON) scripts/pin_plan.py compare build/lock_slice/10_final.def build/lock_slice/pins_moved.def > build/lock_slice/pins_fails.log 2>&1
	grep -q '^PINS shapes: FAIL' build/lock_slice/pins_fails.log
	@echo "pin comparison: the slice with req_valid moved failed, as it must"
.PHONY: pins-compare-fails

# PLANNED SIZE
# Synthesized cells and flops, and the placed instances of each level and of
# the whole block, from the netlists and final layouts in build/.
instances: $(foreach level,$(LEVELS),build/$(level)/10_final.odb)
	$(PYTHON) scripts/instances.py $(LEVELS)
.PHONY: instances

# FLAT TIMING AND INSERTION DELAY
# Both levels' routed netlists and parasitics, in every mode and corner, one
# corner a session.
FLAT_MODES := func shift
FLAT_CORNERS := slow typical fast
flat-%: build/%/10_final.odb
	status=0; \
	for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	    $(call flat,$*,$$mode,$$corner) > build/$*/flat_$${mode}_$$corner.log 2>&1 || status=1; \
	    grep '^FLAT' build/$*/flat_$${mode}_$$corner.log || { echo "FLAT FAIL: no result in $$mode at $$corner"; status=1; }; \
	done; done; exit $$status

# An overloaded clock root must fail the insertion limit.
flat-fails: build/lock_slice/10_final.odb
	! $(call flat,lock_slice,func,slow,tests/cases/flat_faults.tcl) > build/lock_slice/flat_faults.log 2>&1
	grep -q '^FLAT func slow insertion' build/lock_slice/flat_faults.log
	grep -q '^FLAT FAIL' build/lock_slice/flat_faults.log
	@echo "flat timing: the overloaded clock root was found"

# PORT REGISTERS' CLOCK
# The top's port registers by group, their clock arrival against the
# register that the port budgets count from, and each group's worst setup
# and hold, from both levels' routed netlists, one mode and corner a session.
PORT_MODES := func shift
PORT_CORNERS := slow fast
port-arrivals: build/lock_coordinator/10_final.odb build/lock_slice/10_final.odb
	status=0; \
	for mode in $(PORT_MODES); do for corner in $(PORT_CORNERS); do \
	    LEVEL=lock_coordinator MODE=$$mode CORNER=$$corner $(PORT_ARRIVALS) > build/lock_coordinator/port_arrivals_$${mode}_$$corner.log 2>&1 || status=1; \
	    grep -q '^ARRIVALS DONE' build/lock_coordinator/port_arrivals_$${mode}_$$corner.log || { echo "ARRIVALS FAIL: no result in $$mode at $$corner"; status=1; }; \
	    cat build/lock_coordinator/port_arrivals_$${mode}_$$corner.txt; \
	done; done; exit $$status
.PHONY: port-arrivals

# HOLD BUFFERS
# The routed level's hold buffers by the endpoint they serve, with the hold
# slack of that endpoint in each mode at the fast corner from a sign-off
# timing run of the same layout (HOLD_TIMING names the folder of a run with
# its own --out).
hold-buffers-%: build/%/10_final.odb
	LEVEL=$* OUT=build/$*/hold_buffers.tsv openroad -no_init -exit scripts/hold_buffers.tcl 2>&1 | tee build/$*/hold_buffers.log
	$(PYTHON) scripts/hold_classes.py build/$*/hold_buffers.tsv $(or $(HOLD_TIMING),$(SIGNOFF_OUT)/$*/timing) \
	    --detail build/$*/hold_classes.tsv

# TARGETS THAT SIGN-OFF DOES NOT MEASURE
targets-%: build/%/10_final.odb
	$(call targets,$*) 2>&1 | tee build/$*/targets.log

# SLVT cells and a widened channel must both fail, on the top after its
# clock tree.
targets-fails: build/lock_coordinator/6_cts.odb
	! $(call targets,lock_coordinator,tests/cases/target_faults.tcl,6_cts) > build/lock_coordinator/target_faults.log 2>&1
	for name in slvt channels; do \
	    grep -q "^TARGET $$name: FAIL" build/lock_coordinator/target_faults.log || { echo "fault not found: $$name"; exit 1; }; \
	done
	@echo "targets: every fault of tests/cases/target_faults.tcl was found"

# FEED POINTS
# The [power] sources of the top's sign-off configuration are generated from
# its power grid; feed-points-check fails when they are stale.
feed-points: build/lock_coordinator/3_pdn.odb
	OUT=build/lock_coordinator/feed_points.toml openroad -no_init -exit scripts/feed_points.tcl > build/lock_coordinator/feed_points.log 2>&1
	$(PYTHON) scripts/feed_points_splice.py signoff/lock_coordinator.toml build/lock_coordinator/feed_points.toml

feed-points-check: build/lock_coordinator/3_pdn.odb
	OUT=build/lock_coordinator/feed_points.toml openroad -no_init -exit scripts/feed_points.tcl > build/lock_coordinator/feed_points.log 2>&1
	$(PYTHON) scripts/feed_points_splice.py signoff/lock_coordinator.toml build/lock_coordinator/feed_points.toml --check

# One feed point moved by a micron must be found.
feed-points-check-fails: build/lock_coordinator/3_pdn.odb
	OUT=build/lock_coordinator/feed_points.toml openroad -no_init -exit scripts/feed_points.tcl > build/lock_coordinator/feed_points.log 2>&1
	sed '0,/\["M9", [0-9.]*, \([0-9.]*\)\]/s//["M9", 1.000, \1]/' build/lock_coordinator/feed_points.toml > build/lock_coordinator/feed_points_moved.toml
	! $(PYTHON) scripts/feed_points_splice.py signoff/lock_coordinator.toml build/lock_coordinator/feed_points_moved.toml --check
	@echo "feed points: a moved point was found"
.PHONY: feed-points feed-points-check feed-points-check-fails

# STATIC DROP AT THE TOP
# Sign-off takes each slice's current in at the middle of each supply pin
# piece. This drop analysis of the routed top takes it in along the pieces,
# in segments of one M8 pitch, and reads sign-off's power report; it is the
# cross-check of sign-off's figure.
ir-spread: build/lock_coordinator/10_final.odb
	$(call ir_spread) 2>&1 | tee build/lock_coordinator/ir_spread.log

# Fed only from the bumps over the ingress zone, the drop must fail.
ir-spread-fails: build/lock_coordinator/10_final.odb
	! FEED_WEST_OF=60 $(call ir_spread) > build/lock_coordinator/ir_spread_faults.log 2>&1
	grep -q '^IR VDD: FAIL' build/lock_coordinator/ir_spread_faults.log
	@echo "static drop: the grid fed from the west end alone fails"
.PHONY: ir-spread ir-spread-fails

# CORRELATION
# Layer R and C of the estimates against OpenRCX on the routed slice, and the
# setup slack that each level lost between its clock tree stage and its last
# sign-off run, which must be within that stage's margin.
correlation-rc: build/lock_slice/10_final.odb
	$(call rcx_extract,lock_slice) > build/lock_slice/rcx_extract.log 2>&1
	$(PYTHON) scripts/rc_correlation.py build/lock_slice/10_final.def build/lock_slice/10_final.rcx.spef build/kit/setRC.tcl flow/layer_rc.tcl

# The platform's layer values alone must fail.
correlation-rc-fails: build/lock_slice/10_final.odb
	$(call rcx_extract,lock_slice) > build/lock_slice/rcx_extract.log 2>&1
	! $(PYTHON) scripts/rc_correlation.py build/lock_slice/10_final.def build/lock_slice/10_final.rcx.spef build/kit/setRC.tcl > build/lock_slice/rc_faults.log 2>&1
	grep -q '^RC M[2-5] FAIL' build/lock_slice/rc_faults.log
	@echo "layer correlation: the platform's values were found off"
.PHONY: correlation-rc-fails

# The measured layer values that the flow estimates with, from the routed
# slice; flow/layer_rc.tcl is committed with its generator.
layer-rc: build/lock_slice/10_final.odb
	$(call rcx_extract,lock_slice) > build/lock_slice/rcx_extract.log 2>&1
	$(PYTHON) scripts/rc_correlation.py --write flow/layer_rc.tcl build/lock_slice/10_final.def build/lock_slice/10_final.rcx.spef build/kit/setRC.tcl
.PHONY: layer-rc

correlation-slack-%: build/%/6_cts.odb
	$(PYTHON) scripts/slack_correlation.py build/$*/6_cts.endpoints.txt $(SIGNOFF_OUT)/$*/timing/func/SS/sta.tsv \
	    "$$(sed -n 's/^set flow(cts_setup_margin) \([0-9.]*\).*/\1/p' flow/$*.tcl)"

# Twenty endpoints of which five lose 30 ps must fail.
correlation-fails:
	mkdir -p build/flow
	! $(PYTHON) scripts/slack_correlation.py tests/cases/stage_endpoints.txt tests/cases/signoff_slacks.tsv 10 20 > build/flow/correlation_faults.log 2>&1
	grep -q '^SLACK FAIL' build/flow/correlation_faults.log
	@echo "slack correlation: the case of tests/cases was found"

# HAND-OFF VIEWS
# The views of both levels in build/handoff/LEVEL, from the final databases
# and sign-off's reports, with their manifest in handoff/. Tool banners are
# taken out of every copy (handoff/assemble.py), so that the same layout
# gives the same files. Each recipe keeps to three threads; run make without -j.
HANDOFF := build/handoff
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift
# What each level is handed off from: the folder of its final database, DEF
# and GDS (10_final.odb, 10_final.def, LEVEL.gds), the folder of its scan
# chains (LEVEL.chains, LEVEL.order) and the folder of the sign-off run whose
# report read that layout.
HANDOFF_SOURCE_lock_slice := build/lock_slice
HANDOFF_SOURCE_lock_coordinator := build/lock_coordinator
HANDOFF_SCAN_lock_slice := build/scan
HANDOFF_SCAN_lock_coordinator := build/scan
HANDOFF_SIGNOFF_lock_slice := $(SIGNOFF_OUT)/lock_slice
HANDOFF_SIGNOFF_lock_coordinator := $(SIGNOFF_OUT)/lock_coordinator
HANDOFF_BLOCKS_lock_slice :=
HANDOFF_BLOCKS_lock_coordinator := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/lock_slice/lock_slice_$(corner).lib)
HANDOFF_SHIFT_BLOCKS_lock_slice :=
HANDOFF_SHIFT_BLOCKS_lock_coordinator := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/lock_slice/lock_slice_shift_$(corner).lib)
HANDOFF_EXTRA_lock_coordinator := _feed_points.csv
handoff_files = $(addprefix $(HANDOFF)/$(1)/$(1),.gds .def .lef .v _supply.v .spef \
    $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _shift_$(corner).lib) $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc) \
    _scan.txt _spares.txt _power.txt $(HANDOFF_EXTRA_$(1)))
HANDOFF_INPUTS := handoff/assemble.py tools/handoff.mk
handoff_session = $(HANDOFF_INPUTS) flow/setup.tcl flow/$(1).tcl build/kit/kit.tcl \
    $(wildcard constraints/$(1)/*.sdc) $(HANDOFF_SOURCE_$(1))/10_final.odb $(HANDOFF)/$(1)/$(1).spef

define handoff_level
# Parasitics from OpenRCX with the platform's rules, as the flow extracts.
# ASAP7 has one set of rules, so one SPEF serves every corner.
$(call content,$(1).handoff_spef,handoff/extract.tcl $(HANDOFF_INPUTS) build/kit/kit.tcl flow/$(1).tcl $(HANDOFF_SOURCE_$(1))/10_final.def $(VIEWS_$(1)))
$(HANDOFF)/$(1)/$(1).spef: $(STAMPS)/$(1).handoff_spef.sum
	mkdir -p $(HANDOFF)/$(1) $(HANDOFF)/work/$(1)
	LEVEL=$(1) SOURCE=$(HANDOFF_SOURCE_$(1)) OUT=$(HANDOFF)/work/$(1)/$(1).spef openroad -no_init -threads 1 -exit handoff/extract.tcl \
	    > $(HANDOFF)/work/$(1)/extract.log 2>&1
	$(PYTHON) handoff/assemble.py text $(HANDOFF)/work/$(1)/$(1).spef $$@

# The timing model of each corner, one session a corner, from an SDC copy
# without drivers and with the SPEF above, and the abstract.
$(call content,$(1).handoff_views,handoff/views.tcl $(call handoff_session,$(1)) $(HANDOFF_BLOCKS_$(1)))
$(HANDOFF)/$(1)/$(1).lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).lib) &: $(STAMPS)/$(1).handoff_views.sum
	mkdir -p $(HANDOFF)/$(1) $(HANDOFF)/work/$(1)/views
	$(foreach sdc,$(wildcard constraints/$(1)/*.sdc),sed '/^\s*set_driving_cell/d' $(sdc) > $(HANDOFF)/work/$(1)/views/$(notdir $(sdc));)
	printf '%s\n' $(HANDOFF_CORNERS) | xargs -P 3 -I @ sh -c '$(call handoff_views,$(1),@) > $(HANDOFF)/work/$(1)/views_@.log 2>&1' \
	    || { tail -n 3 $(HANDOFF)/work/$(1)/views_*.log; exit 1; }
	$(foreach file,$(1).lef $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib),$(PYTHON) handoff/assemble.py text $(HANDOFF)/work/$(1)/$(file) $(HANDOFF)/$(1)/$(file);)

# The shift mode's timing model of each corner, LEVEL_shift_CORNER.lib with
# the library LEVEL_shift_CORNER and the cell LEVEL, written the same way
# from the shift SDC. The top reads the slices' shift views, since its
# scan_in[0] to scan_in[7] end at the first slice's scan pins.
$(call content,$(1).handoff_shift_views,handoff/views.tcl $(call handoff_session,$(1)) $(HANDOFF_SHIFT_BLOCKS_$(1)))
$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_shift_$(corner).lib) &: $(STAMPS)/$(1).handoff_shift_views.sum
	mkdir -p $(HANDOFF)/$(1) $(HANDOFF)/work/$(1)/views
	$(foreach sdc,$(wildcard constraints/$(1)/*.sdc),sed '/^\s*set_driving_cell/d' $(sdc) > $(HANDOFF)/work/$(1)/views/$(notdir $(sdc));)
	printf '%s\n' $(HANDOFF_CORNERS) | xargs -P 3 -I @ sh -c '$(call handoff_views,$(1),@,shift) > $(HANDOFF)/work/$(1)/views_shift_@.log 2>&1' \
	    || { tail -n 3 $(HANDOFF)/work/$(1)/views_shift_*.log; exit 1; }
	$(foreach corner,$(HANDOFF_CORNERS),$(PYTHON) handoff/assemble.py text $(HANDOFF)/work/$(1)/$(1)_shift_$(corner).lib $(HANDOFF)/$(1)/$(1)_shift_$(corner).lib;)

# Both netlists and the SDC of each mode, with the reference pins of its
# port budgets written out.
$(call content,$(1).handoff_design,handoff/design.tcl $(call handoff_session,$(1)) $(HANDOFF_BLOCKS_$(1)))
$(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1)_supply.v $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(1)/$(1)_$(mode).sdc) &: $(STAMPS)/$(1).handoff_design.sum
	mkdir -p $(HANDOFF)/$(1) $(HANDOFF)/work/$(1)
	printf '%s\n' $(HANDOFF_MODES) | xargs -P 2 -I @ sh -c '$(call handoff_design,$(1),@) > $(HANDOFF)/work/$(1)/design_@.log 2>&1' \
	    || { tail -n 3 $(HANDOFF)/work/$(1)/design_*.log; exit 1; }
	$(PYTHON) handoff/assemble.py text $(HANDOFF)/work/$(1)/$(1).v $(HANDOFF)/$(1)/$(1).v
	$(PYTHON) handoff/assemble.py text $(HANDOFF)/work/$(1)/$(1)_supply.v $(HANDOFF)/$(1)/$(1)_supply.v
	$(foreach mode,$(HANDOFF_MODES),$(PYTHON) handoff/assemble.py sdc constraints/$(1)/$(mode).sdc $(HANDOFF)/$(1)/$(1)_$(mode).sdc \
	    --references $(HANDOFF)/work/$(1)/reference_$(mode).txt;)

# Layout, scan chains and power, as the flow and sign-off wrote them.
$(call content,$(1).handoff_files,$(HANDOFF_INPUTS) $(HANDOFF_SOURCE_$(1))/$(1).gds $(HANDOFF_SOURCE_$(1))/10_final.def \
    $(HANDOFF_SCAN_$(1))/$(1).chains $(HANDOFF_SCAN_$(1))/$(1).order $(HANDOFF_SIGNOFF_$(1))/report.json $(HANDOFF_SIGNOFF_$(1))/power/instances.tsv)
$(addprefix $(HANDOFF)/$(1)/$(1),.gds .def _scan.txt _power.txt) &: $(STAMPS)/$(1).handoff_files.sum
	mkdir -p $(HANDOFF)/$(1)
	$(PYTHON) handoff/assemble.py gds $(HANDOFF_SOURCE_$(1))/$(1).gds $(HANDOFF)/$(1)/$(1).gds $(1)
	$(PYTHON) handoff/assemble.py text $(HANDOFF_SOURCE_$(1))/10_final.def $(HANDOFF)/$(1)/$(1).def
	$(PYTHON) handoff/assemble.py scan $(HANDOFF_SCAN_$(1))/$(1).chains $(HANDOFF_SCAN_$(1))/$(1).order $(HANDOFF)/$(1)/$(1)_scan.txt
	$(PYTHON) handoff/assemble.py power $(HANDOFF_SIGNOFF_$(1))/report.json $(HANDOFF_SIGNOFF_$(1))/power/instances.tsv \
	    $(HANDOFF)/$(1)/$(1)_power.txt --layout $(HANDOFF_SOURCE_$(1))/10_final.def $(HANDOFF_SOURCE_$(1))/$(1).gds
endef
$(foreach name,$(LEVELS),$(eval $(call handoff_level,$(name))))

# SPARE LISTS
define handoff_spares
$(call content,$(1).handoff_spares,$(HANDOFF_INPUTS) flow/$(1).tcl $(HANDOFF_SOURCE_$(1))/10_final.def $(HANDOFF_SOURCE_$(1))/4_spares.islands.txt)
$(HANDOFF)/$(1)/$(1)_spares.txt: $(STAMPS)/$(1).handoff_spares.sum
	mkdir -p $(HANDOFF)/$(1)
	$(PYTHON) handoff/assemble.py spares $(HANDOFF_SOURCE_$(1))/10_final.def $(HANDOFF_SOURCE_$(1))/4_spares.islands.txt $(1) \
	    "$$$$(sed -n 's/^set flow(spare_prefix) \(.*\)/\1/p' flow/$(1).tcl)" $$@
endef
$(foreach name,$(LEVELS),$(eval $(call handoff_spares,$(name))))

# An islands file that names a spare missing from the layout must fail.
handoff-spares-fails: build/lock_slice/10_final.odb
	sed '1s/eco_spare_0_00,/eco_spare_0_99,/' build/lock_slice/4_spares.islands.txt > build/lock_slice/islands_fault.txt
	! $(PYTHON) handoff/assemble.py spares build/lock_slice/10_final.def build/lock_slice/islands_fault.txt lock_slice eco_spare_ \
	    build/lock_slice/spares_fault.txt > build/lock_slice/spares_fault.log 2>&1
	grep -q 'spare eco_spare_0_99 of island 0 is not in' build/lock_slice/spares_fault.log
	@echo "spare list: an island naming a missing spare failed, as it must"
.PHONY: handoff-spares-fails

# The feed points that sign-off analyses the top's drop with, which must be
# those that the feed point script finds on the final grid.
$(eval $(call content,lock_coordinator.handoff_feed,$(HANDOFF_INPUTS) scripts/feed_points.tcl flow/lock_coordinator.tcl \
    signoff/lock_coordinator.toml $(HANDOFF_SOURCE_lock_coordinator)/10_final.def))
$(HANDOFF)/lock_coordinator/lock_coordinator_feed_points.csv: $(STAMPS)/lock_coordinator.handoff_feed.sum
	mkdir -p $(HANDOFF)/lock_coordinator $(HANDOFF)/work/lock_coordinator
	SOURCE=$(HANDOFF_SOURCE_lock_coordinator) STAGE=10_final OUT=$(HANDOFF)/work/lock_coordinator/feed_points.toml openroad -no_init -exit scripts/feed_points.tcl \
	    > $(HANDOFF)/work/lock_coordinator/feed_points.log 2>&1
	$(PYTHON) handoff/assemble.py feed signoff/lock_coordinator.toml $(HANDOFF)/work/lock_coordinator/feed_points.toml $@

# The manifest is written again only when a hash or the commit changes.
handoff/manifest.sha256: $(foreach level,$(LEVELS),$(call handoff_files,$(level))) FORCE
	$(PYTHON) handoff/assemble.py manifest $@ $(HANDOFF) $(filter-out FORCE,$^)
handoff: handoff/manifest.sha256
	@echo "hand-off views in $(HANDOFF), manifest in handoff/manifest.sha256"

# INTEGRATION CHECK
# Each level as a chip integrator takes it: its LEF and Liberty loaded into
# OpenROAD with the level placed as a macro in a shell design and timed
# through it, its pins against the specification's plan, and the Liberty's
# port timing in OpenSTA against flat timing of the delivered netlists and
# SPEF at every corner. The budgets count from the clock port's edge in both,
# since the shell has no register to take a mean arrival from.
HANDOFF_PORTS_lock_slice := req_* gnt_*
HANDOFF_PORTS_lock_coordinator := hdr_* rsp_*
# Shift mode compares every port that its SDC times. scan_en and test_mode
# are held by case analysis, so they must have no path on either side. The
# top's rst_n and ts_rst_n are left out: their bound ignores clock latency,
# which the model folds into its setup arcs.
HANDOFF_SHIFT_PORTS_lock_slice := scan_in* scan_out* scan_en test_mode rst_n req_* gnt_*
HANDOFF_SHIFT_PORTS_lock_coordinator := scan_in* scan_out* scan_en test_mode ts_value* hdr_* rsp_*
handoff_ports = $(if $(filter shift,$(2)),$(HANDOFF_SHIFT_PORTS_$(1)),$(HANDOFF_PORTS_$(1)))
handoff_suffix = $(if $(filter-out func,$(1)),_$(1))
# $(call handoff_load,LEVEL,LEF,LIBERTY,FOLDER[,MODE]) and
# $(call handoff_shell,LEVEL,CORNER,LIBERTY,FOLDER,OUT[,MODE])
handoff_load = LEVEL=$(1) LEF=$(2) LIBERTY=$(3) SHELL=$(4)/shell.v SDC=$(4)/shell$(call handoff_suffix,$(5)).sdc MODE=$(or $(5),func) \
	openroad -no_init -exit handoff/check_views.tcl
handoff_shell = LEVEL=$(1) CORNER=$(2) LIBERTY=$(3) SHELL=$(4)/shell.v SDC=$(4)/shell$(call handoff_suffix,$(6)).sdc OUT=$(5) \
	PORTS="$(call handoff_ports,$(1),$(6))" sta -no_init -exit handoff/shell_ports.tcl

# $(call handoff_check_mode,LEVEL,MODE): the views of one mode loaded and
# their port slacks against flat timing at every corner, in the shell
# recipe's status
define handoff_check_mode
$(PYTHON) handoff/assemble.py sdc constraints/$(1)/$(2).sdc $(HANDOFF)/check/$(1)/flat$(call handoff_suffix,$(2)).sdc --port-edge; \
	$(PYTHON) handoff/assemble.py sdc constraints/$(1)/$(2).sdc $(HANDOFF)/check/$(1)/shell$(call handoff_suffix,$(2)).sdc --port-edge --drop-lib-cells; \
	$(call handoff_load,$(1),$(HANDOFF)/$(1)/$(1).lef,$(HANDOFF)/$(1)/$(1)$(call handoff_suffix,$(2))_@.lib,$(HANDOFF)/check/$(1),$(2)) \
	    > $(HANDOFF)/check/$(1)/views$(call handoff_suffix,$(2)).log 2>&1 || status=1; \
	grep '^HANDOFF' $(HANDOFF)/check/$(1)/views$(call handoff_suffix,$(2)).log \
	    || { echo "HANDOFF FAIL: no result in $(HANDOFF)/check/$(1)/views$(call handoff_suffix,$(2)).log"; status=1; }; \
	printf '%s\n' $(HANDOFF_CORNERS) | xargs -P 3 -I @ sh -c '$(call handoff_flat,$(1),@,$(HANDOFF)/check/$(1)/flat$(call handoff_suffix,$(2)).sdc,$(HANDOFF)/check/$(1)/flat$(call handoff_suffix,$(2))_@.txt,$(2)) \
	    > $(HANDOFF)/check/$(1)/flat$(call handoff_suffix,$(2))_@.log 2>&1' || status=1; \
	printf '%s\n' $(HANDOFF_CORNERS) | xargs -P 3 -I @ sh -c '$(call handoff_shell,$(1),@,$(HANDOFF)/$(1)/$(1)$(call handoff_suffix,$(2))_@.lib,$(HANDOFF)/check/$(1),$(HANDOFF)/check/$(1)/shell$(call handoff_suffix,$(2))_@.txt,$(2)) \
	    > $(HANDOFF)/check/$(1)/shell$(call handoff_suffix,$(2))_@.log 2>&1' || status=1; \
	for corner in $(HANDOFF_CORNERS); do \
	    grep '^HANDOFF' $(HANDOFF)/check/$(1)/flat$(call handoff_suffix,$(2))_$$corner.log \
	        || { echo "HANDOFF FAIL: no result in flat$(call handoff_suffix,$(2))_$$corner.log"; status=1; }; \
	    $(PYTHON) handoff/check.py compare $(1) $$corner --mode $(2) $(HANDOFF)/check/$(1)/flat$(call handoff_suffix,$(2))_$$corner.txt \
	        $(HANDOFF)/check/$(1)/shell$(call handoff_suffix,$(2))_$$corner.txt $(foreach group,$(call handoff_ports,$(1),$(2)),'$(group)') || status=1; \
	done
endef

# Both modes are checked, each with its own SDC and views, and the target
# fails at the end if either failed.
handoff-check: $(foreach level,$(LEVELS),handoff-check-$(level))
handoff-check-%: handoff/manifest.sha256
	mkdir -p $(HANDOFF)/check/$*
	$(PYTHON) handoff/check.py shell $* $(HANDOFF)/$*/$*.lef $(HANDOFF)/check/$*/shell.v
	status=0; \
	$(call handoff_check_mode,$*,func); \
	$(call handoff_check_mode,$*,shift); \
	exit $$status

# Damaged copies of the top's views must each fail their comparison: the slow
# Liberty with 40 ps more setup at hdr_data[7] and 40 ps more clock to output
# at rsp_valid, the fast shift Liberty with 40 ps more hold at scan_in[8] and
# 40 ps more clock to output at scan_out[5], a LEF with hdr_valid on the north
# edge and rsp_data[3] on M5, and a LEF without rsp_ready. The top's own check
# is run for its flat slacks and shell files, and its verdict is left to
# handoff-check, so that a fault is judged by the port that each line names
# whatever the rest of the comparison gives.
handoff-check-fails: handoff/manifest.sha256
	mkdir -p $(HANDOFF)/faults
	$(MAKE) handoff-check-lock_coordinator > $(HANDOFF)/faults/check.log 2>&1 \
	    || echo "integration check: the top's own check failed, see $(HANDOFF)/faults/check.log"
	$(PYTHON) tests/cases/view_faults.py $(HANDOFF) $(HANDOFF)/faults
	$(call handoff_shell,lock_coordinator,slow,$(HANDOFF)/faults/timing/lock_coordinator_slow.lib,$(HANDOFF)/check/lock_coordinator,$(HANDOFF)/faults/timing/shell_slow.txt) \
	    > $(HANDOFF)/faults/timing/shell_slow.log 2>&1
	! $(PYTHON) handoff/check.py compare lock_coordinator slow $(HANDOFF)/check/lock_coordinator/flat_slow.txt \
	    $(HANDOFF)/faults/timing/shell_slow.txt 'hdr_*' 'rsp_*' > $(HANDOFF)/faults/timing.log 2>&1
	grep -q "^HANDOFF lock_coordinator slow hdr_\* setup: FAIL.*at hdr_data\[7\]" $(HANDOFF)/faults/timing.log
	grep -q "^HANDOFF lock_coordinator slow rsp_\* setup: FAIL.*at rsp_valid" $(HANDOFF)/faults/timing.log
	$(call handoff_shell,lock_coordinator,fast,$(HANDOFF)/faults/timing/lock_coordinator_shift_fast.lib,$(HANDOFF)/check/lock_coordinator,$(HANDOFF)/faults/timing/shell_shift_fast.txt,shift) \
	    > $(HANDOFF)/faults/timing/shell_shift_fast.log 2>&1
	! $(PYTHON) handoff/check.py compare lock_coordinator fast --mode shift $(HANDOFF)/check/lock_coordinator/flat_shift_fast.txt \
	    $(HANDOFF)/faults/timing/shell_shift_fast.txt 'scan_in*' 'scan_out*' > $(HANDOFF)/faults/shift_timing.log 2>&1
	grep -q "^HANDOFF lock_coordinator shift fast scan_in\* hold: FAIL.*at scan_in\[8\]" $(HANDOFF)/faults/shift_timing.log
	grep -q "^HANDOFF lock_coordinator shift fast scan_out\* setup: FAIL.*at scan_out\[5\]" $(HANDOFF)/faults/shift_timing.log
	$(PYTHON) handoff/check.py shell lock_coordinator $(HANDOFF)/faults/pins/lock_coordinator.lef $(HANDOFF)/faults/pins/shell.v
	cp $(HANDOFF)/check/lock_coordinator/shell.sdc $(HANDOFF)/faults/pins/
	! $(call handoff_load,lock_coordinator,$(HANDOFF)/faults/pins/lock_coordinator.lef,$(HANDOFF)/lock_coordinator/lock_coordinator_@.lib,$(HANDOFF)/faults/pins) \
	    > $(HANDOFF)/faults/pins.log 2>&1
	grep -q "^HANDOFF lock_coordinator pins hdr_valid .*: FAIL.*hdr_valid off the west edge" $(HANDOFF)/faults/pins.log
	grep -q "^HANDOFF lock_coordinator pins rsp_valid .*: FAIL.*rsp_data\[3\] on M5" $(HANDOFF)/faults/pins.log
	$(PYTHON) handoff/check.py shell lock_coordinator $(HANDOFF)/faults/agreement/lock_coordinator.lef $(HANDOFF)/faults/agreement/shell.v
	cp $(HANDOFF)/check/lock_coordinator/shell.sdc $(HANDOFF)/faults/agreement/
	! $(call handoff_load,lock_coordinator,$(HANDOFF)/faults/agreement/lock_coordinator.lef,$(HANDOFF)/lock_coordinator/lock_coordinator_@.lib,$(HANDOFF)/faults/agreement) \
	    > $(HANDOFF)/faults/agreement.log 2>&1
	grep -q "^HANDOFF lock_coordinator agreement slow: FAIL.*rsp_ready" $(HANDOFF)/faults/agreement.log
	@echo "integration check: the damaged Liberty of each mode, pins and abstract each failed"
.PHONY: handoff handoff-check handoff-check-fails

# SIGN-OFF
# Every level from its sources to GDS and its sign-off, the slice first, then
# the project's own checks. Each step runs even where an earlier one failed,
# and the target fails if any of them failed.
signoff:
	status=0; \
	$(MAKE) final-lock_slice views-lock_slice routed_picture-lock_slice || status=1; \
	$(SIGNOFF) signoff/lock_slice.toml || status=1; \
	$(MAKE) final-lock_coordinator routed_picture-lock_coordinator feed-points-check || status=1; \
	$(SIGNOFF) signoff/lock_coordinator.toml || status=1; \
	for level in $(LEVELS); do $(MAKE) -k flat-$$level targets-$$level scan-shift-$$level hold-buffers-$$level || status=1; done; \
	$(MAKE) -k port-arrivals ir-spread kit-check check-floorplan || status=1; \
	$(MAKE) -k flat-fails targets-fails correlation-fails correlation-rc-fails scan-shift-fails ir-spread-fails feed-points-check-fails kit-check-fails \
	    pins-compare-fails handoff-spares-fails || status=1; \
	$(MAKE) -k correlation-rc $(foreach level,$(LEVELS),correlation-slack-$(level)) || status=1; \
	$(MAKE) instances || status=1; \
	exit $$status
.PHONY: signoff flat-fails targets-fails correlation-rc correlation-fails

# CI
ci-flow:
	time $(MAKE) global_place-lock_slice
	time $(MAKE) equivalence-lock_slice
	time $(MAKE) equivalence-fails
	time $(MAKE) early-lock_slice
	time $(MAKE) views-lock_slice
	time $(MAKE) early-lock_coordinator
	time $(MAKE) check-floorplan-lock_slice check-floorplan-fails check-spares-fails
	time $(MAKE) check-floorplan-early-lock_coordinator

.PHONY: equivalence-lock_slice equivalence-fails early-lock_slice early-lock_coordinator

# SCAN CHAINS
# Each chain of a routed level walked from scan_out back to scan_in, through
# the slices at the top. Every scan flop must be on one chain, and a plain
# flop only in a synchronizer; the lengths are what the shift must measure.
SCAN_MODELS := $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/,asap7sc7p5t_AO_RVT_TT_201020.v \
    asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v \
    asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)
SCAN_NETLISTS_lock_slice := build/lock_slice/10_final.v
SCAN_NETLISTS_lock_coordinator := build/lock_coordinator/10_final.v build/lock_slice/10_final.v
build/scan/lock_slice.chains: $(SCAN_NETLISTS_lock_slice)
build/scan/lock_coordinator.chains: $(SCAN_NETLISTS_lock_coordinator)
build/scan/%.chains build/scan/%.order: scripts/scan_chains.py build/%/1_synth.sync.txt
	mkdir -p build/scan
	$(PYTHON) scripts/scan_chains.py $* build/scan/$*.chains $(SCAN_NETLISTS_$*) --order build/scan/$*.order \
	    --models $(SCAN_MODELS) models/fakeregfile_128x64.v --synchronizers build/$*/1_synth.sync.txt \
	    2>&1 | tee build/scan/$*.chains.log

# SIMULATION CHECKS
include tools/sim.mk

# PROTOCOL MODELS
# make model runs the Murphi models; it needs the rumur package and stays out of CI.
include model/model.mk

# REVISION 2 AGAINST RELEASE 1.1
include eco/eco.mk

# CONTINUOUS INTEGRATION
# The kit check, benches, coverage and mutants of both levels, revision 2's
# new bench checks failing on release 1.1's RTL, the slice's flow through
# global placement with its equivalence and early sign-off, and the
# four-state check.
# The two function runs are independent of each other and of the flow, so
# they run side by side with it, each with its own log, and the target fails
# at the end if any part failed.
CI_FUNCTION := lock_slice lock_coordinator
ci:
	mkdir -p build/ci
	$(MAKE) kit-check kit-check-fails
	$(MAKE) revision2-fails
	status=0; pids=""; \
	for name in $(CI_FUNCTION); do \
	    $(SIGNOFF) signoff/$$name.toml --only lock,design,bench,coverage,mutants --out build/ci/$$name > build/ci/$$name.log 2>&1 & \
	    pids="$$pids $$!"; \
	done; \
	$(MAKE) ci-flow > build/ci/flow.log 2>&1 || status=1; \
	$(MAKE) xcheck xcheck-fails > build/ci/xcheck.log 2>&1 || status=1; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for name in $(CI_FUNCTION) flow xcheck; do cat build/ci/$$name.log; done; \
	exit $$status
.PHONY: ci
