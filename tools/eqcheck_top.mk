# TOP EQUIVALENCE
# The routed top against its RTL in functional mode, as for the partition: scan_en held at 0, the scan outputs
# taken off both sides. The partition is a box compared at its pins, as the SRAMs are. Both clocks run, and both
# resets are held for 16 clocks, since the decoder reset reaches its last register after 11 (synchroniser and
# stretch). This file is read before tools.mk, so its rules name only the Makefile's own folders.
EQ_TOP_DIR := $(BUILD)/flow/pdec/eqcheck
EQ_TOP_LIBS = $(EQ_LIBS) $(foreach macro,fakeram7_256x32 fakeram7_128x64,$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)

# Folder, netlist, design file, hints folder or nothing, more options of the job writer.
define equiv_top_job
	rm -rf $(1) && mkdir -p $(1)/in
	$(GATESYN) ref --top pdec --blackbox pdec_core $(foreach lib,$(EQ_TOP_LIBS),--lib $(lib)) \
	  --remove-port scan_out -o $(1)/in/ref.v --findings $(1)/in/findings.txt \
	  $$($(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(3)) > $(1)/ref.log 2>&1 \
	  || { tail -20 $(1)/ref.log; exit 1; }
	$(PYTHON) tools/eqcheck_job.py --netlist $(2) --top pdec --folder $(1) --libs "$(EQ_TOP_LIBS)" --port scan_out \
	  --reset rst_dec_n --reset hresetn --reset-cycles 16 --clock clk_dec --clock hclk \
	  $(if $(4),--hints $(4)) --findings $(1)/in/findings.txt $(5)
endef

# Only exit 0 passes; an undecided point gives exit 2. The seconds and the count of compare points go to result.txt.
define equiv_top_run
	cd $$(realpath $(1)) && start=$$(date +%s); $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  verdict=$$(grep -o 'Verdict: [A-Z -]* (exit [0-9]*)' eqcheck.log | tail -1); \
	  compared=$$(grep -o '"compare_points_compared":[0-9]*' report.json 2> /dev/null | cut -d: -f2); \
	  comparable=$$(grep -o '"compare_points_comparable":[0-9]*' report.json 2> /dev/null | cut -d: -f2); \
	  echo "$(2): $${verdict:-no verdict (exit $$status)}, $${compared:-no} of $${comparable:-no} compare points decided, $$seconds s" \
	    | tee result.txt; \
	  if [ $$status -ne $(3) ]; then tail -30 eqcheck.log; echo "$(2): exit $$status, not $(3)"; exit 1; fi; \
	  if [ $(3) -eq 0 ] && grep -Eo '"(open|broken)":[0-9]+' report.json | grep -qv ':0$$'; then \
	    echo "open or broken compare points in $(1)/report.json"; exit 1; fi
endef

# ROUTED TOP
# The synthesis stages guide the search.
$(EQ_TOP_DIR)/routed/pass: $(BUILD)/flow/pdec/layout/10_final.odb design.json $(wildcard rtl/*.sv rtl/*/*.sv) \
  tools/eqcheck_job.py
	$(call equiv_top_job,$(EQ_TOP_DIR)/routed,$(BUILD)/flow/pdec/layout/10_final.v,design.json,$(BUILD)/flow/pdec/synth/stages)
	$(call equiv_top_run,$(EQ_TOP_DIR)/routed,equiv-top,0)
	touch $@

# FAILING CASE
# The release netlist with two inputs of the gate before hrdata[0] swapped must be found unequal (exit 1).
.PHONY: equiv-top equiv-top-case
equiv-top: $(EQ_TOP_DIR)/routed/pass

equiv-top-case: $(BUILD)/flow/pdec/layout/10_final.odb tools/eqcheck_job.py
	$(call equiv_top_job,$(EQ_TOP_DIR)/case,$(BUILD)/flow/pdec/layout/10_final.v,design.json,$(BUILD)/flow/pdec/synth/stages,\
	  --swap-before 'hrdata[0]')
	@cat $(EQ_TOP_DIR)/case/swapped.txt
	$(call equiv_top_run,$(EQ_TOP_DIR)/case,equiv-top-case,1)
	@grep -F 'Found difference for PO: hrdata[0]' $(EQ_TOP_DIR)/case/eqcheck.log || { echo "no difference at hrdata[0]"; exit 1; }
	@echo "eqcheck finds the swapped gate, as it must"
