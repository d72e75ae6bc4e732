# ECO
# The ECO's routed top against the patched copy of the RTL, whose design file make eco-tree writes. Its spare flops
# pair with the new registers without hints. The release's synthesis stages are left out: they follow the
# unpatched RTL, and with them the search stalled.
EQ_ECO_DESIGN := $(BUILD)/eco/design.json
EQ_ECO_NETLIST := $(BUILD)/flow/pdec_eco/layout/10_final.v
EQ_ECO_DIR := $(BUILD)/flow/pdec_eco/eqcheck

$(EQ_ECO_DIR)/routed/pass: $(EQ_ECO_NETLIST) $(EQ_ECO_DESIGN) tools/eqcheck_job.py
	$(call equiv_top_job,$(EQ_ECO_DIR)/routed,$(EQ_ECO_NETLIST),$(EQ_ECO_DESIGN))
	$(call equiv_top_run,$(EQ_ECO_DIR)/routed,equiv-eco,0)
	touch $@

.PHONY: equiv-eco
equiv-eco: $(EQ_ECO_DIR)/routed/pass
