# RELEASE 1.2 ECO
# The change is one patch, applied to a copy of the RTL and the bench, so that the checkout still builds release
# 1.1's databases, which the ECO starts from. The patched design file names the copy; bench data stays where it is.
ECO_BUILD := $(BUILD)/eco
ECO_TREE := $(ECO_BUILD)/tree
ECO_DESIGN := $(ECO_BUILD)/design.json
ECO_PATCH := eco/release-1.2.patch
eco_tree = $(PYTHON) scripts/eco_tree.py --patch $(ECO_PATCH)
ECO_SOURCES := $(shell $(eco_tree) sources)

.PHONY: eco-tree eco-bench-sim eco-bench

# PATCHED TREE
# A hunk that needs fuzz or lands at an offset fails like a rejected one, since the patch is made against exactly
# these sources. The design file is written last, so that a failed step leaves none behind.
$(ECO_DESIGN): $(ECO_PATCH) $(ECO_SOURCES) scripts/eco_tree.py
	rm -rf $(ECO_TREE) $(ECO_DESIGN)
	mkdir -p $(ECO_TREE)
	$(eco_tree) sources | xargs cp --parents -t $(ECO_TREE)
	patch -p1 --forward --fuzz=0 --batch --no-backup-if-mismatch -d $(ECO_TREE) -i $(abspath $(ECO_PATCH)) \
	  > $(ECO_BUILD)/patch.log 2>&1 || { cat $(ECO_BUILD)/patch.log; exit 1; }
	@if grep -E 'fuzz|offset' $(ECO_BUILD)/patch.log; then echo "eco-tree: the patch does not apply exactly"; exit 1; fi
	$(eco_tree) design --tree $(ECO_TREE) --out $@

eco-tree: $(ECO_DESIGN)

# PATCHED BENCH
# Every run of the patched design in the simulator, as bench-sim runs the frozen one, and sign-off's own bench.
eco-bench-sim: $(ECO_DESIGN)
	$(MAKE) --no-print-directory bench-sim TB_DESIGN=$(ECO_DESIGN) TB_BUILD=$(ECO_BUILD)/tb

eco-bench: $(ECO_DESIGN)
	signoff run signoff/pdec_eco.toml --only lock,design,bench -j $(THREADS) --out $(BUILD)/signoff/pdec_eco.bench

# CHANGE AS GATES
# Release 1.1's synthesized top against the patched one: registers by name, the registers, macro pins and ports
# whose logic changed, the gates that compute it, and cells by type. Cell functions come from the slow Liberty
# that synthesis maps to; the macros and the partition are boxes.
ECO_CHANGE_LIBS = $(foreach vt,RVT LVT SLVT,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))

$(FLOW_BUILD)/pdec_eco/synth/change.txt: $(FLOW_BUILD)/pdec/synth/pdec.v $(FLOW_BUILD)/pdec_eco/synth/pdec.v \
  scripts/netlist_change.py
	$(PYTHON) scripts/netlist_change.py --top pdec --before $(FLOW_BUILD)/pdec/synth/pdec.v \
	  --after $(FLOW_BUILD)/pdec_eco/synth/pdec.v --liberty $(ECO_CHANGE_LIBS) \
	  --boxes fakeram7_64x256 fakeram7_256x32 fakeram7_128x64 pdec_core > $@.new
	mv $@.new $@
	@tail -n 1 $@
