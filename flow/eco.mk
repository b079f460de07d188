# ECO REVISION
# The ECO's RTL and bench are the frozen ones with the patches in eco/, applied to a copy,
# so that the base revision's files and databases stay as they are.
ECO_TREE := build/eco/tree
ECO_SOURCES := design.json $(sort $(wildcard rtl/*.sv tb/*.sv model/*.py eco/*.patch)) \
  $(sort $(shell find tests -type f -not -path '*/__pycache__/*')) scripts/tree_design

.PHONY: eco-tree eco-bench eco-mutants

eco-tree: $(ECO_TREE)/design.json

# The copy is made again only when the content of its sources changes, as for the base's stages.
build/stamps/eco_tree: FORCE
	@$(STAMP) $@ $(ECO_SOURCES)

$(ECO_TREE)/design.json: build/stamps/eco_tree
	rm -rf $(ECO_TREE)
	mkdir -p $(ECO_TREE)
	cp -r rtl tb tests model design.json $(ECO_TREE)/
	find $(ECO_TREE) -name __pycache__ -prune -exec rm -rf {} +
	patch -p1 --fuzz=0 --batch -d $(ECO_TREE) < eco/rtl.patch
	patch -p1 --fuzz=0 --batch -d $(ECO_TREE) < eco/tb.patch
	scripts/tree_design $(ECO_TREE)

eco-bench: $(ECO_TREE)/design.json
	signoff run signoff/$(DESIGN)_eco.toml --only lock,design,bench

eco-mutants: $(ECO_TREE)/design.json
	signoff run signoff/$(DESIGN)_eco.toml --only coverage,mutants -j 4 --out build/signoff/$(DESIGN)_eco.mutants
