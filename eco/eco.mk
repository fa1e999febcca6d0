# ECO revision: a copy of the checkout with the patches of eco/ applied. The
# base's RTL and scripts stay as they are, so that make rebuilds its database.
ECO_DIR := build/eco
ECO_TREE := $(ECO_DIR)/tree
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

# The copy is made afresh and then synced by content, so that files which the
# patches leave alone keep their dates and the stages' hashes stay the same
eco-tree: FORCE
	@rm -rf $(ECO_TREE).new
	@mkdir -p $(ECO_TREE).new
	@git ls-files -z --cached --others --exclude-standard | rsync -0 -a --files-from=- . $(ECO_TREE).new/
	@for patch_file in $(ECO_PATCHES); do \
	  patch -s -p1 -d $(ECO_TREE).new < $$patch_file || { echo "eco: $$patch_file does not apply"; exit 1; }; \
	done
	@rsync -a -c --delete --exclude /build $(ECO_TREE).new/ $(ECO_TREE)/
	@rm -rf $(ECO_TREE).new
	@echo "eco: $(ECO_TREE) holds the checkout with $(words $(ECO_PATCHES)) patches"

-include eco/bench.mk eco/layout.mk

.PHONY: eco-tree
