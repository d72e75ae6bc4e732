# METAL-ONLY ECO OF THE TOP
# laypnr runs flow/eco.tcl on release 1.1's routed top, with the used spare cells that eco/spares.tsv lists, and
# writes the top's final files into the ECO's own folder. The stage runs in the top's settings and constraints,
# which the overrides give in place of flow_env's for pdec_eco, with both corners loaded and the thread count of
# every stage. This file is read before tools.mk, so its folders are named from BUILD rather than FLOW_BUILD.
ECO_START := $(BUILD)/flow/pdec/layout/10_final
ECO_LAYOUT := $(BUILD)/flow/pdec_eco/layout
eco_env = FLOW_SETTINGS=flow/pdec.tcl FLOW_SDC=constraints/pdec_func.sdc \
  FLOW_START=$(ECO_START) FLOW_SPARES=eco/spares.tsv $(BOTH_CORNERS)

$(ECO_LAYOUT)/10_final.odb: $(ECO_START).odb flow/eco.tcl eco/spares.tsv flow/pdec.tcl flow/read_views.tcl \
  flow/checks.tcl flow/reports.tcl constraints/pdec_func.sdc
	$(call flow_stage,pdec_eco,eco,,$(eco_env))

# The same session writes the DEF, netlist and parasitics beside the database.
$(ECO_LAYOUT)/10_final.def $(ECO_LAYOUT)/10_final.v $(ECO_LAYOUT)/10_final.spef: $(ECO_LAYOUT)/10_final.odb

# GDS
# The physical flow's rule for a level's final GDS (flow.mk), which gives the ECO's folder the top's design name,
# views and partition; the partition's GDS must stand first.
$(ECO_LAYOUT)/10_final.gds: $(BUILD)/flow/pdec_core/layout/10_final.gds

.PHONY: eco-top
eco-top: $(ECO_LAYOUT)/10_final.gds
