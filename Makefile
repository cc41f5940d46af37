SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

include tools/tools.mk

LEVELS := lock_slice lock_coordinator
DESIGN_lock_slice := designs/lock_slice.json
DESIGN_lock_coordinator := design.json
rtl_of = $(or $(RTL),$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_$(1))))
STAMPS := build/flow/stamps
FLOW_COMMON := flow/setup.tcl tools/pnr_stage.tcl tools/tools.mk
BLOCKS_lock_slice :=
BLOCKS_lock_coordinator := lock_slice
VIEWS_lock_slice :=
VIEWS_lock_coordinator := build/lock_slice/lock_slice.lef $(foreach corner,slow typical fast,build/lock_slice/lock_slice_$(corner).lib)

.PHONY: help kit flow check-floorplan check-floorplan-fails ci-flow FORCE
FORCE:

help:
	@echo "make kit                          kit set-up in build/kit"
	@echo "make synth-LEVEL, floorplan-LEVEL, pdn-LEVEL, global_place-LEVEL, detail_place-LEVEL"
	@echo "make views-lock_slice             abstract and timing views of the placed slice"
	@echo "make picture-LEVEL                layout picture of the placed level"
	@echo "make flow                         both levels through detailed placement, with pictures"
	@echo "make equivalence-lock_slice       placed netlist against the RTL"
	@echo "make early-LEVEL                  signoff --early on the placed or synthesized level"
	@echo "make check-floorplan              floorplan and scan targets on both placed levels"
	@echo "make ci-flow                      the flow's part of CI"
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

# STAGES
# Each stage of a level reads its own scripts and settings and the previous
# stage's database, and saves a database, a DEF and a netlist.
define level
$(call content,$(1).synth,build/kit/kit.tcl tools/synth.tcl tools/tools.mk $(wildcard constraints/$(1)/*.sdc) $(call rtl_of,$(1)) $(VIEWS_$(1)))
build/$(1)/1_synth.v: $(STAMPS)/$(1).synth.sum
	mkdir -p build/$(1)
	$(SYNTH) $(1) constraints/$(1)/func.sdc build/$(1) "$(BLOCKS_$(1))" $(call rtl_of,$(1)) 2>&1 | tee build/$(1)/1_synth.log
synth-$(1): build/$(1)/1_synth.v

$(call content,$(1).floorplan,$(FLOW_COMMON) flow/$(1).tcl flow/floorplan.tcl flow/scan_swap.tcl $(wildcard constraints/$(1)/*.sdc) build/$(1)/1_synth.v $(VIEWS_$(1)))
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

$(call content,$(1).detail_place,$(FLOW_COMMON) flow/$(1).tcl flow/detail_place.tcl $(wildcard constraints/$(1)/*.sdc) build/$(1)/4_gplace.odb)
build/$(1)/5_dplace.odb: $(STAMPS)/$(1).detail_place.sum
	$(call pnr,$(1),detail_place) 2>&1 | tee build/$(1)/5_dplace.log
detail_place-$(1): build/$(1)/5_dplace.odb

$(call content,$(1).picture,flow/picture.tcl flow/$(1).tcl build/$(1)/5_dplace.odb)
build/$(1)/$(1).png: $(STAMPS)/$(1).picture.sum
	$(call picture,$(1),5_dplace) > build/$(1)/picture.log 2>&1
picture-$(1): build/$(1)/$(1).png

.PHONY: synth-$(1) floorplan-$(1) pdn-$(1) global_place-$(1) detail_place-$(1) picture-$(1)
endef
$(foreach name,$(LEVELS),$(eval $(call level,$(name))))

# VIEWS
# The slice's first abstract and timing view come from its placement.
$(eval $(call content,lock_slice.views,$(FLOW_COMMON) flow/lock_slice.tcl flow/views.tcl $(wildcard constraints/lock_slice/*.sdc) build/lock_slice/5_dplace.odb))
build/lock_slice/lock_slice.lef build/lock_slice/lock_slice_slow.lib build/lock_slice/lock_slice_typical.lib build/lock_slice/lock_slice_fast.lib &: $(STAMPS)/lock_slice.views.sum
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

# EARLY SIGN-OFF
early-lock_slice: build/lock_slice/4_gplace.odb
	$(SIGNOFF) signoff/lock_slice.toml --early build/lock_slice/4_gplace.def
early-lock_coordinator: build/lock_coordinator/1_synth.v
	$(SIGNOFF) signoff/lock_coordinator.toml --early build/lock_coordinator/1_synth.v

# FLOORPLAN AND SCAN TARGETS
check-floorplan: check-floorplan-lock_slice check-floorplan-lock_coordinator
check-floorplan-%: build/%/5_dplace.odb
	$(call check_floorplan,$*,5_dplace) 2>&1 | tee build/$*/check_floorplan.log

# The same check on a placed slice with the faults of tests/cases applied:
# each fault must show as a failed check.
check-floorplan-fails: build/lock_slice/5_dplace.odb
	! $(call check_floorplan,lock_slice,5_dplace,tests/cases/floorplan_faults.tcl) > build/lock_slice/check_faults.log 2>&1
	for name in "macro_orient:.*u_row_ram2" pin_sides "chain:[0-9]*" chains_cover keep_out; do \
	    grep -q "^CHECK $$name.*: FAIL" build/lock_slice/check_faults.log || { echo "fault not found: $$name"; exit 1; }; \
	done
	@echo "floorplan check: every fault of tests/cases/floorplan_faults.tcl was found"

# CI
ci-flow:
	time $(MAKE) global_place-lock_slice
	time $(MAKE) equivalence-lock_slice
	time $(MAKE) early-lock_slice
	time $(MAKE) views-lock_slice
	time $(MAKE) early-lock_coordinator
	time $(MAKE) check-floorplan-lock_slice check-floorplan-fails

.PHONY: equivalence-lock_slice early-lock_slice early-lock_coordinator
