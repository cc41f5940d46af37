# REVISION 2 AGAINST RELEASE 1.1
# Revision 2 (interface, Revisions) is in rtl/ and tb/ since release 1.3.
# eco/rtl.patch and eco/tb.patch are the patches that release 1.2 applied to
# release 1.1's RTL and to release 1.0's bench. eco/timestamp.patch is the
# timestamp unit's change after release 1.3 (specification, RTL freeze),
# which `make timestamp-patch` writes from the repository's history. Release
# 1.1's RTL, as frozen at 2cc050a, is made again from rtl/ by reversing
# eco/timestamp.patch and then eco/rtl.patch, and checked against
# eco/release-1.1-rtl.sha256, which `make release-1.1-sums` writes from the
# repository's history at 2cc050a.
R11 := build/r11
R11_RTL := $(addprefix $(R11)/,$(call rtl_of,lock_coordinator))

$(eval $(call content,r11.sources,eco/timestamp.patch eco/rtl.patch eco/release-1.1-rtl.sha256 $(call rtl_of,lock_coordinator)))
$(R11)/reversed: $(STAMPS)/r11.sources.sum
	rm -rf $(R11)
	mkdir -p $(R11)
	cp -r rtl $(R11)/
	patch -d $(R11) -R -p1 --quiet --no-backup-if-mismatch < eco/timestamp.patch
	patch -d $(R11) -R -p1 --quiet --no-backup-if-mismatch < eco/rtl.patch
	cd $(R11) && sha256sum --quiet -c $(CURDIR)/eco/release-1.1-rtl.sha256
	touch $@
release-1.1-rtl: $(R11)/reversed

timestamp-patch:
	{ echo 'Written by make timestamp-patch: git diff f024704 e0f97e2 -- rtl/lock_timestamp.v'; \
	  git diff f024704 e0f97e2 -- rtl/lock_timestamp.v; } > eco/timestamp.patch

release-1.1-sums:
	for file in $(call rtl_of,lock_coordinator); do \
	    printf '%s  %s\n' "$$(git show 2cc050a:$$file | sha256sum | cut -d ' ' -f 1)" $$file; \
	done > eco/release-1.1-rtl.sha256
.PHONY: release-1.1-rtl release-1.1-sums timestamp-patch

# REVISION 2'S CHECKS ON RELEASE 1.1
# The checks that revision 2 added to the bench are run on release 1.1's
# RTL. Every row "fails" of eco/bench_fails.tsv must show up as that check's
# message, and no row "holds" may, since revision 1 behaves alike there. A
# run that passes or does not reach its end fails the target.
R11_FAILS := $(R11)/bench_fails
revision2-fails: $(R11)/reversed
	rm -rf $(R11_FAILS)
	mkdir -p $(R11_FAILS)
	for test in $$(cut -f 1 eco/bench_fails.tsv | sort -u); do \
	    if $(call sim_top_bench,$(R11_RTL) tb/lock_model.sv tb/lock_coordinator_tb.sv,+test=$$test) > $(R11_FAILS)/$$test.log 2>&1; then \
	        echo "revision2-fails: run $$test passed on release 1.1"; exit 1; \
	    fi; \
	    grep -q "^BENCH FAIL: [0-9]* failures in test $$test$$" $(R11_FAILS)/$$test.log || \
	        { echo "revision2-fails: run $$test did not reach its end"; exit 1; }; \
	done
	status=0; \
	while IFS=$$'\t' read -r test verdict message; do \
	    if grep -qF -- ": check $$message" $(R11_FAILS)/$$test.log; then found=fails; else found=holds; fi; \
	    if [ "$$found" = "$$verdict" ]; then \
	        echo "revision2-fails: $$test $$verdict as expected: $$message"; \
	    else \
	        echo "revision2-fails: $$test $$found, expected $$verdict: $$message"; status=1; \
	    fi; \
	done < eco/bench_fails.tsv; \
	exit $$status
	@echo "revision2-fails: every check of revision 2 failed on release 1.1 with its own message"
.PHONY: revision2-fails
