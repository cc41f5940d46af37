# RELEASE 1.2 ECO
# Release 1.2 is release 1.1's top with the patches of eco/ applied: the RTL
# and the bench are patched in a copy under build/eco/src, and the layout is
# changed on a copy of release 1.1's final top database in build/eco.
ECO := build/eco
ECO_SRC := $(ECO)/src
ECO_PATCHES := eco/rtl.patch $(wildcard eco/tb.patch)

# PATCHED SOURCES
$(eval $(call content,eco.sources,$(ECO_PATCHES) $(wildcard rtl/*.v) $(wildcard tb/*.sv)))
$(ECO_SRC)/patched: $(STAMPS)/eco.sources.sum
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	$(foreach patch,$(ECO_PATCHES),patch -d $(ECO_SRC) -p1 --quiet --no-backup-if-mismatch < $(patch);)
	cd $(ECO_SRC) && sha256sum rtl/* tb/* > patched
eco-sources: $(ECO_SRC)/patched
.PHONY: eco-sources

# PATCHED BENCH ON RELEASE 1.1
# The checks that the patch adds are run on release 1.1's RTL (rtl/ as it
# stands). Every row "fails" of eco/bench_fails.tsv must show up as that
# check's message, and no row "holds" may, since revision 1 behaves alike
# there. A run that passes or does not reach its end fails the target.
ECO_FAILS := $(ECO)/bench_fails
ECO_BENCH := $(ECO_SRC)/tb/lock_model.sv $(ECO_SRC)/tb/lock_coordinator_tb.sv

eco-bench-fails: $(ECO_SRC)/patched
	rm -rf $(ECO_FAILS)
	mkdir -p $(ECO_FAILS)
	for test in $$(cut -f 1 eco/bench_fails.tsv | sort -u); do \
	    if $(call sim_top_bench,$(SIM_RTL) $(ECO_BENCH),+test=$$test) > $(ECO_FAILS)/$$test.log 2>&1; then \
	        echo "eco-bench-fails: run $$test passed on release 1.1"; exit 1; \
	    fi; \
	    grep -q "^BENCH FAIL: [0-9]* failures in test $$test$$" $(ECO_FAILS)/$$test.log || \
	        { echo "eco-bench-fails: run $$test did not reach its end"; exit 1; }; \
	done
	status=0; \
	while IFS=$$'\t' read -r test verdict message; do \
	    if grep -qF -- ": check $$message" $(ECO_FAILS)/$$test.log; then found=fails; else found=holds; fi; \
	    if [ "$$found" = "$$verdict" ]; then \
	        echo "eco-bench-fails: $$test $$verdict as expected: $$message"; \
	    else \
	        echo "eco-bench-fails: $$test $$found, expected $$verdict: $$message"; status=1; \
	    fi; \
	done < eco/bench_fails.tsv; \
	exit $$status
	@echo "eco-bench-fails: every new check failed on release 1.1 with its own message"
.PHONY: eco-bench-fails

# SYNTHESIS
# The patched RTL is synthesized as release 1.1's was. The netlist is the
# target of the ECO and sign-off's synthesized netlist.
ECO_RTL := $(addprefix $(ECO_SRC)/,$(call rtl_of,lock_coordinator))
$(eval $(call content,eco.synth,build/kit/kit.tcl tools/synth.tcl tools/tools.mk $(wildcard constraints/lock_coordinator/*.sdc) \
    $(ECO_SRC)/patched $(VIEWS_lock_coordinator)))
$(ECO)/1_synth.v: $(STAMPS)/eco.synth.sum
	$(SYNTH) lock_coordinator constraints/lock_coordinator/func.sdc $(ECO) "$(BLOCKS_lock_coordinator)" $(ECO_RTL) 2>&1 | tee $(ECO)/1_synth.log
eco-synth: $(ECO)/1_synth.v
.PHONY: eco-synth

# SCAN LINKS AND TARGET
# The scan source of every scan flop and scan output of release 1.1's top,
# and the patched netlist with that scan, which the ECO takes on.
ECO_START := build/lock_coordinator/10_final.odb
$(eval $(call content,eco.links,eco/scan_links.tcl tools/eco_stage.tcl tools/eco.mk $(FLOW_COMMON) flow/lock_coordinator.tcl $(ECO_START)))
$(ECO)/scan_links.tsv: $(STAMPS)/eco.links.sum
	mkdir -p $(ECO)
	START=$(ECO_START) OUT=$@ $(call eco_pnr,scan_links,) 2>&1 | tee $(ECO)/scan_links.log

$(eval $(call content,eco.target,eco/target.tcl tools/eco_stage.tcl tools/eco.mk $(FLOW_COMMON) flow/lock_coordinator.tcl \
    $(ECO)/1_synth.v $(ECO)/scan_links.tsv))
$(ECO)/target.v: $(STAMPS)/eco.target.sum
	LINKS=$(ECO)/scan_links.tsv OUT=$@ $(call eco_pnr,target,) 2>&1 | tee $(ECO)/target.log

# ECO
# The patched netlist on release 1.1's routed top: new cells placed and
# legalised, changed nets routed again, new flops spliced into one scan
# link, and repair only where an end now fails.
$(eval $(call content,eco.edit,eco/eco.tcl tools/eco_stage.tcl tools/eco_hooks.tcl tools/eco.mk $(FLOW_COMMON) \
    flow/lock_coordinator.tcl $(wildcard constraints/lock_coordinator/*.sdc) $(ECO_START) $(ECO)/target.v $(VIEWS_lock_coordinator)))
$(ECO)/9_eco.odb: $(STAMPS)/eco.edit.sum
	START=$(ECO_START) $(call eco_pnr,eco,placement clocked timed routed route_violations,--run-record $(ECO)/9_eco.record.json) \
	    2>&1 | tee $(ECO)/9_eco.log
eco-edit: $(ECO)/9_eco.odb

# FILL, GDS AND PARASITICS
$(eval $(call content,eco.final,eco/final.tcl tools/eco_stage.tcl tools/eco.mk $(FLOW_COMMON) flow/lock_coordinator.tcl \
    $(wildcard constraints/lock_coordinator/*.sdc) $(ECO)/9_eco.odb $(VIEWS_lock_coordinator)))
$(ECO)/10_final.odb $(ECO)/lock_coordinator.gds &: $(STAMPS)/eco.final.sum
	$(call eco_pnr,final,placement routed) 2>&1 | tee $(ECO)/10_final.log
eco: $(ECO)/lock_coordinator.gds
.PHONY: eco eco-edit

# PICTURE
$(ECO)/lock_coordinator_routed.png: flow/picture.tcl $(ECO)/lock_coordinator.gds
	LEVEL_DIR=$(ECO) WIDTH=900 $(call picture,lock_coordinator,10_final,lock_coordinator_routed) > $(ECO)/routed_picture.log 2>&1
eco-picture: $(ECO)/lock_coordinator_routed.png
.PHONY: eco-picture

# CHECKS ON THE ECO'S LAYOUT
# The project's own checks of release 1.1, run on the ECO's top with the
# slice of release 1.1: flat timing and insertion in both modes at every
# corner, the chain walk and scan shift, hold buffers by class, the port
# registers' clock, the targets that sign-off does not measure, and the
# slack kept from release 1.1's tree stage to the ECO's sign-off.
ECO_SIGNOFF := $(SIGNOFF_OUT)/lock_coordinator_eco

eco-flat: $(ECO)/lock_coordinator.gds build/lock_slice/10_final.odb
	status=0; \
	for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	    LEVEL_DIR=$(ECO) $(call flat,lock_coordinator,$$mode,$$corner) > $(ECO)/flat_$${mode}_$$corner.log 2>&1 || status=1; \
	    grep '^FLAT' $(ECO)/flat_$${mode}_$$corner.log || { echo "FLAT FAIL: no result in $$mode at $$corner"; status=1; }; \
	done; done; exit $$status

$(ECO)/scan/lock_coordinator.chains $(ECO)/scan/lock_coordinator.order &: scripts/scan_chains.py $(ECO)/lock_coordinator.gds build/lock_slice/10_final.v
	mkdir -p $(ECO)/scan
	$(PYTHON) scripts/scan_chains.py lock_coordinator $(ECO)/scan/lock_coordinator.chains $(ECO)/10_final.v build/lock_slice/10_final.v \
	    --order $(ECO)/scan/lock_coordinator.order --models $(SCAN_MODELS) models/fakeregfile_128x64.v \
	    --synchronizers $(ECO)/1_synth.sync.txt 2>&1 | tee $(ECO)/scan/chains.log

eco-scan-shift: $(ECO)/scan/lock_coordinator.chains $(SCAN_CELLS)
	$(SCAN_SIM) $(ECO)/10_final.v build/lock_slice/10_final.v tb/scan_shift.sv --top scan_shift_tb -G 'LEVEL="lock_coordinator"' --seed 1 \
	    +chains=$(ECO)/scan/lock_coordinator.chains 2>&1 | tee $(ECO)/scan/shift.log
	tail -n 1 $(ECO)/scan/shift.log | grep -qx 'BENCH PASS'

eco-hold-buffers: $(ECO)/lock_coordinator.gds
	LEVEL=lock_coordinator LEVEL_DIR=$(ECO) OUT=$(ECO)/hold_buffers.tsv openroad -no_init -exit scripts/hold_buffers.tcl 2>&1 | tee $(ECO)/hold_buffers.log
	$(PYTHON) scripts/hold_classes.py $(ECO)/hold_buffers.tsv $(or $(HOLD_TIMING),$(ECO_SIGNOFF)/timing) --detail $(ECO)/hold_classes.tsv

eco-port-arrivals: $(ECO)/lock_coordinator.gds build/lock_slice/10_final.odb
	status=0; \
	for mode in $(PORT_MODES); do for corner in $(PORT_CORNERS); do \
	    LEVEL=lock_coordinator LEVEL_DIR=$(ECO) MODE=$$mode CORNER=$$corner $(PORT_ARRIVALS) > $(ECO)/port_arrivals_$${mode}_$$corner.log 2>&1 || status=1; \
	    grep -q '^ARRIVALS DONE' $(ECO)/port_arrivals_$${mode}_$$corner.log || { echo "ARRIVALS FAIL: no result in $$mode at $$corner"; status=1; }; \
	    cat $(ECO)/port_arrivals_$${mode}_$$corner.txt; \
	done; done; exit $$status

eco-targets: $(ECO)/lock_coordinator.gds
	LEVEL_DIR=$(ECO) $(call targets,lock_coordinator) 2>&1 | tee $(ECO)/targets.log

eco-correlation-slack: build/lock_coordinator/6_cts.odb
	$(PYTHON) scripts/slack_correlation.py build/lock_coordinator/6_cts.endpoints.txt $(ECO_SIGNOFF)/timing/func/SS/sta.tsv \
	    "$$(sed -n 's/^set flow(cts_setup_margin) \([0-9.]*\).*/\1/p' flow/lock_coordinator.tcl)"

# The spliced links' hold in shift mode at the fast corner, from sign-off's
# timing. A link under 0 and a link with no figure must each fail.
eco-splice: $(ECO)/9_eco.odb
	$(PYTHON) eco/splice_slack.py $(ECO)/9_eco.splice.txt $(ECO_SIGNOFF)/timing/shift/FF/sta.tsv

eco-splice-fails:
	mkdir -p $(ECO)
	! $(PYTHON) eco/splice_slack.py tests/cases/splice.txt tests/cases/splice_slacks.tsv > $(ECO)/splice_fails.log 2>&1
	grep -q 'new\[1\].* -3.0 ps: FAIL' $(ECO)/splice_fails.log
	grep -q 'no hold slack for u_b.next' $(ECO)/splice_fails.log
	@echo "splice check: the link under 0 and the link with no figure failed"

eco-checks:
	$(MAKE) -k eco-flat eco-scan-shift eco-hold-buffers eco-port-arrivals eco-targets eco-correlation-slack eco-splice eco-splice-fails
.PHONY: eco-flat eco-scan-shift eco-hold-buffers eco-port-arrivals eco-targets eco-correlation-slack eco-splice eco-splice-fails eco-checks
