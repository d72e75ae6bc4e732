# POWER INTENT OF THE ECO'S TOP
# As for release 1.1's routed top (tools.mk): the routed database of the metal-only ECO read with the design's UPF,
# for make check-isolation.
$(FLOW_BUILD)/pdec_eco/layout/10_final.crossings.txt: $(FLOW_BUILD)/pdec_eco/layout/10_final.odb tools/isolation.tcl upf/pdec.upf
	$(subst $(FLOW_BUILD)/pdec/layout,$(@D),$(call flow_env,pdec)) FLOW_STAGE=10_final FLOW_UPF=upf/pdec.upf $(LAYPNR) -threads $(FLOW_THREADS) \
	  -exit tools/isolation.tcl > $(@D)/isolation.log 2>&1 || { tail -20 $(@D)/isolation.log; exit 1; }
	tools/check_log.sh $(@D)/isolation.log
