# Metal revision 1 of design 0x0EFA01, included by the Makefile of commit 9ed691b.
# PATCHED SOURCES
# The frozen RTL and testbench stay as they are. They are copied to ECO_SRC, every patch in
# eco/ is applied to the copy in name order, and the copy's design file is pointed at the
# patched files. The copy is rebuilt only when a patch or a copied file changes.
ECO_SRC ?= build/eco_src
ECO_DIRS := rtl tb sim designs tests model
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_COPIED = $(sort $(shell find $(ECO_DIRS) -type f))

$(ECO_SRC).stamp: FORCE
	$(call stamp,$(ECO_PATCHES) $(ECO_COPIED),$(ECO_DIRS))

$(ECO_SRC)/.applied: $(ECO_SRC).stamp
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -R $(ECO_DIRS) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
		patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	sed -E -i 's#"(rtl|tb|sim|designs|tests|model)/#"$(ECO_SRC)/\1/#g' $(ECO_SRC)/designs/efa_top.json
	touch $@
