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
	touch $@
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
