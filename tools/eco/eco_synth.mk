# PATCHED SYNTHESIS
# Release 1.2's RTL from the ECO tree, synthesized with the top's command, script, constraints and box, so that
# the change shows as gates. The files are read from the patched design file when the recipe runs, since the tree
# exists only after make eco-tree; every new tree writes that file again. This file is read before tools.mk, so
# its folder is named from BUILD rather than FLOW_BUILD.
ECO_SYNTH_BUILD := $(BUILD)/flow/pdec_eco/synth

$(ECO_SYNTH_BUILD)/pdec.v: $(BUILD)/eco/design.json constraints/pdec_func.sdc tools/synth.tcl
	@mkdir -p $(@D)
	files=$$($(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $<) \
	  && test -n "$$files" || { echo "eco-synth: no RTL files in $<"; exit 1; }; \
	$(GATESYN) tools/synth.tcl pdec constraints/pdec_func.sdc $(@D) pdec_core $$files > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }
	tools/check_log.sh $(@D)/synth.log

.PHONY: eco-synth
eco-synth: $(ECO_SYNTH_BUILD)/pdec.v $(ECO_SYNTH_BUILD)/change.txt
