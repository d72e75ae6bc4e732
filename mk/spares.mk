# SPARE CELLS
# The spare sets of each level's routed layout, held to its settings: every set complete, none in a macro or
# keep-out, and every row point within the spare reach of a set. At the top (mk/top_inputs.mk) the cells that a
# change in the metal layers lists as used must have joined the logic instead, and the reach counts only the sets
# that it left whole. The case must fail on a layout with too few sets and one set short of its flop, on one with
# a listed spare still on its tie net and on one with a spare rewired that is not listed.
SPARES_CASE := tests/cases/spares

$(FLOW_BUILD)/pdec_core/layout/4_stitch.odb $(FLOW_BUILD)/pdec/layout/4_stitch.odb: flow/spares.tcl

.PHONY: check-spares-core check-spares-top check-spares-case
check-spares-core: $(FLOW_BUILD)/pdec_core/layout/10_final.odb
	$(PYTHON) scripts/check_spares.py --def $(FLOW_BUILD)/pdec_core/layout/10_final.def --settings flow/pdec_core.tcl \
	  --report $(FLOW_BUILD)/pdec_core/layout/check_spares.txt

check-spares-top:
	@mkdir -p $(TOP_CHECKS)
	FLOW_OUT=$(TOP_LAYOUT) $(PYTHON) scripts/check_spares.py --def $(TOP_LAYOUT)/10_final.def --settings flow/pdec.tcl \
	  $(addprefix --used ,$(TOP_USED_SPARES)) --report $(TOP_CHECKS)/check_spares.txt

check-spares-case:
	@mkdir -p $(CHECKS_BUILD)/spares
	@if $(PYTHON) scripts/check_spares.py --def $(SPARES_CASE)/far_sets.def --settings $(SPARES_CASE)/far_sets.tcl \
	  > $(CHECKS_BUILD)/spares/far_sets.txt; then echo "check_spares passed the broken case"; exit 1; fi
	@for item in reach set/1; do \
	  grep -q "^FAIL  $$item:" $(CHECKS_BUILD)/spares/far_sets.txt || { echo "check_spares missed $$item"; exit 1; }; \
	done
	@grep -E "^FAIL" $(CHECKS_BUILD)/spares/far_sets.txt
	@$(PYTHON) scripts/check_spares.py --def $(SPARES_CASE)/used_sets.def --settings $(SPARES_CASE)/used_sets.tcl \
	  --used $(SPARES_CASE)/used_sets.tsv > $(CHECKS_BUILD)/spares/used_sets.txt \
	  || { cat $(CHECKS_BUILD)/spares/used_sets.txt; echo "check_spares failed the change as listed"; exit 1; }
	@for layout in used_tied unlisted_rewired; do \
	  if $(PYTHON) scripts/check_spares.py --def $(SPARES_CASE)/$$layout.def --settings $(SPARES_CASE)/used_sets.tcl \
	    --used $(SPARES_CASE)/used_sets.tsv > $(CHECKS_BUILD)/spares/$$layout.txt; then echo "check_spares passed $$layout"; exit 1; fi; \
	done
	@grep -q "^FAIL  set/1: .*spare_1_nand0/A still on spare_1_low" $(CHECKS_BUILD)/spares/used_tied.txt \
	  || { echo "check_spares missed the listed NAND2 on its tie net"; exit 1; }
	@grep -q "^FAIL  set/0: spare_0_inv0/A on in_a, not spare_0_low, and the cell is not listed as used" \
	  $(CHECKS_BUILD)/spares/unlisted_rewired.txt || { echo "check_spares missed the rewired inverter"; exit 1; }
	@grep -h -E "^FAIL" $(CHECKS_BUILD)/spares/used_tied.txt $(CHECKS_BUILD)/spares/unlisted_rewired.txt
	@echo "check_spares fails on the broken cases, as it must"
