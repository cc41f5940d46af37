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
