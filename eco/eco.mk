ECO_DIR ?= build/eco
ECO_TREE = $(ECO_DIR)/tree
ECO_CONFIG = signoff/yucay_gemv_eco.toml
ECO_JOBS ?= 4

# patched copy of the tree
# The copy is refreshed from the work tree every time and the patches are applied to
# the fresh files, so a patch never lands twice and the frozen files stay untouched.
.PHONY: eco-tree
eco-tree:
	mkdir -p $(ECO_TREE)
	rsync -a --delete --exclude /build --exclude /.git ./ $(ECO_TREE)/
	cd $(ECO_TREE) && patch -p1 --quiet --no-backup-if-mismatch < eco/rtl.patch
	cd $(ECO_TREE) && patch -p1 --quiet --no-backup-if-mismatch < eco/tb.patch

# testbench on the patched RTL
.PHONY: eco-bench
eco-bench: eco-tree
	signoff run $(ECO_CONFIG) --only design,bench -j $(ECO_JOBS) --out $(ECO_DIR)/signoff/bench

# function checks of the eco design
.PHONY: eco-function
eco-function: eco-tree
	signoff run $(ECO_CONFIG) --only design,bench,coverage,mutants -j $(ECO_JOBS) --out $(ECO_DIR)/signoff/function
