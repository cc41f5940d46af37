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
