# HAND-OFF VIEWS
# The top as a hard block, with the partition's views beside it, under $(VIEWS): GDS, netlists with and without
# physical cells, SPEF at SS and FF, SDC of each mode and the UPF of both levels; the top's abstract and one
# timing model a corner. The layout tool's sessions are in the tools' include; each view is then read back. The
# top's views come from the routed top and sign-off run that mk/top_inputs.mk names, and the partition's from its
# own routed layout and run.
views_runs = $(if $(filter pdec,$(1)),$(TOP_SIGNOFF),$(SIGNOFF_BUILD)/$(1))

# The rules of each level's views, made once mk/top_inputs.mk has named the top's layout folder.
$(foreach level,$(VIEWS_LEVELS),$(eval $(call level_views,$(level),$(call level_layout,$(level)))))
$(eval $(call top_views,$(TOP_LAYOUT)))
VIEWS_SPEF_CORNERS := SS FF
VIEWS_SLACK_TOLERANCE := 3
VIEWS_ARC_TOLERANCE := 2
ASAP7_LIBS := $(KIT)/lib/NLDM
CELL_LIBS_SS := $(foreach flavour,RVT LVT SLVT,$(wildcard $(ASAP7_LIBS)/asap7sc7p5t_*_$(flavour)_SS_nldm_2*.lib*))
MEMORY_LIBS := $(foreach macro,fakeram7_64x256 fakeram7_256x32 fakeram7_128x64 fakeregfile_64x64,$(ASAP7_LIBS)/$(macro).lib)

TOP_VIEWS := $(addprefix $(VIEWS)/pdec/pdec,.gds .lef .upf .v _physical.v $(VIEWS_SPEF_CORNERS:%=_%.spef) \
  $(VIEWS_MODES:%=_%.sdc) $(VIEWS_ROLES:%=_%.lib))
CORE_VIEWS := $(addprefix $(VIEWS)/pdec_core/pdec_core,.gds .lef .v _physical.v $(VIEWS_SPEF_CORNERS:%=_%.spef) \
  $(VIEWS_MODES:%=_%.sdc) $(VIEWS_ROLES:%=_%.lib))

# PARASITICS
# The layout tool's extractor gave the top's worst setup at SS as +38.0 ps on the routes that sign-off's
# extraction gives +46.9 ps, so the views take OpenROAD's extractor, which reads the DEF as sign-off does.
define level_parasitics
$(addprefix $(VIEWS)/$(1)/$(1)_,$(VIEWS_SPEF_CORNERS:%=%.spef)) &: $(call level_layout,$(1))/10_final.def \
  flow/views_parasitics.tcl flow/read_views.tcl
	@mkdir -p $(VIEWS)/$(1) $(VIEWS_WORK)
	$(call level_env,$(1)) FLOW_VIEWS=$(VIEWS)/$(1) FLOW_SPEF_CORNERS="$(VIEWS_SPEF_CORNERS)" \
	  openroad -no_splash -threads $(VIEWS_THREADS) -exit flow/views_parasitics.tcl \
	  > $(VIEWS_WORK)/parasitics_$(1).log 2>&1 || { tail -20 $(VIEWS_WORK)/parasitics_$(1).log; exit 1; }
	@! grep -E '^\[ERROR|^Error' $(VIEWS_WORK)/parasitics_$(1).log
endef
$(foreach level,$(VIEWS_LEVELS),$(eval $(call level_parasitics,$(level))))

# COPIES
# The merged GDS as sign-off judged it, the power intent, and the partition's abstract and timing models as the
# top was built with them.
$(VIEWS)/pdec/pdec.gds: $(TOP_LAYOUT)/10_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/pdec_core/pdec_core.gds: $(FLOW_BUILD)/pdec_core/layout/10_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/pdec/pdec.upf: upf/pdec.upf
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/pdec_core/pdec_core.lef: $(FLOW_BUILD)/pdec_core/views/pdec_core.lef
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/pdec_core/pdec_core_%.lib: $(FLOW_BUILD)/pdec_core/views/pdec_core.lef
	@mkdir -p $(@D)
	cp $(<D)/$(@F) $@

# STATIC TIMING OF THE NETLISTS
# Each level's netlist with its SPEF and the written constraints of each mode at SS, held to the sign-off's worst
# slack of the same layout; the top links the partition's slow model.
VIEWS_STA_LIBS_pdec := $(CELL_LIBS_SS) $(MEMORY_LIBS) $(VIEWS)/pdec_core/pdec_core_slow.lib
VIEWS_STA_LIBS_pdec_core := $(CELL_LIBS_SS) $(MEMORY_LIBS)

views_sta = VIEWS_THREADS=$(VIEWS_THREADS) VIEWS_LIBERTY="$(VIEWS_STA_LIBS_$(1))" VIEWS_NETLIST=$(VIEWS)/$(1)/$(1).v \
  VIEWS_TOP=$(1) VIEWS_SPEF=$(VIEWS)/$(1)/$(1)_SS.spef VIEWS_SDC=$(2) VIEWS_FACTS=$(3) VIEWS_REPORT=$(3:.tsv=) \
  VIEWS_PORTS=$(4) sta -no_splash -threads $(VIEWS_THREADS) -exit scripts/views/timing.tcl > $(3:.tsv=.log) 2>&1 \
  || { grep -v 'Warning 1212' $(3:.tsv=.log) | tail -20; exit 1; }

define level_timing
$(VIEWS_WORK)/sta_$(1)_%.tsv: $(VIEWS)/$(1)/$(1).v $(VIEWS)/$(1)/$(1)_SS.spef $(VIEWS)/$(1)/$(1)_%.sdc \
  $(VIEWS_STA_LIBS_$(1)) scripts/views/timing.tcl
	@mkdir -p $$(@D)
	$$(call views_sta,$(1),$(VIEWS)/$(1)/$(1)_$$*.sdc,$$@,0)

$(VIEWS_WORK)/slack_$(1)_%.txt: $(VIEWS_WORK)/sta_$(1)_%.tsv scripts/views/check_slack.py
	$(PYTHON) scripts/views/check_slack.py --facts $$< --level $(1) --mode $$* --runs $(call views_runs,$(1)) \
	  --def $(call level_layout,$(1))/10_final.def --flow-report $(call level_layout,$(1))/10_final.timing.rpt \
	  --tolerance $(VIEWS_SLACK_TOLERANCE) --report $$@
endef
$(foreach level,$(VIEWS_LEVELS),$(eval $(call level_timing,$(level))))

# THE TIMING MODEL AGAINST THE NETLIST
# Setup, hold and clock-to-output of every port at SS, from the constraints that the slow model was written
# with, against the model's arcs; and the clock arrival at the registers behind the ports.
$(VIEWS_WORK)/sta_pdec_ports.tsv: $(VIEWS)/pdec/pdec.v $(VIEWS)/pdec/pdec_SS.spef $(VIEWS)/pdec/pdec_slow.lib \
  $(VIEWS_STA_LIBS_pdec) scripts/views/timing.tcl
	@mkdir -p $(@D)
	$(call views_sta,pdec,$(VIEWS_WORK)/pdec_model_SS_written.sdc,$@,1)

$(VIEWS_WORK)/arcs.txt: $(VIEWS_WORK)/sta_pdec_ports.tsv $(VIEWS)/pdec/pdec_slow.lib scripts/views/compare_arcs.py \
  scripts/views/liberty.py
	$(PYTHON) scripts/views/compare_arcs.py --liberty $(VIEWS)/pdec/pdec_slow.lib --facts $< \
	  --sdc $(VIEWS_WORK)/pdec_model_SS_written.sdc --tolerance $(VIEWS_ARC_TOLERANCE) --report $@

$(VIEWS_WORK)/port_clocks.txt: $(VIEWS_WORK)/sta_pdec_ports.tsv scripts/views/port_clocks.py
	$(PYTHON) scripts/views/port_clocks.py --facts $< --report $@

# ABSTRACT AND MODELS
# The layout tool's read-back of each, held together: pins, sides, layers, obstructions, the bumps that sign-off
# feeds, and each model's pins, supplies and arcs.
VIEWS_READ := $(VIEWS_WORK)/read_pdec.lef.tsv $(VIEWS_ROLES:%=$(VIEWS_WORK)/read_pdec_%.lib.tsv) \
  $(VIEWS_WORK)/read_pdec.upf.tsv

$(VIEWS_WORK)/views.txt: $(VIEWS_READ) scripts/views/check_views.py scripts/views/liberty.py $(TOP_CONFIG)
	$(PYTHON) scripts/views/check_views.py --lef-facts $(VIEWS_WORK)/read_pdec.lef.tsv \
	  --lib-facts $(VIEWS_ROLES:%=$(VIEWS_WORK)/read_pdec_%.lib.tsv) --liberty $(VIEWS_ROLES:%=$(VIEWS)/pdec/pdec_%.lib) \
	  --upf-facts $(VIEWS_WORK)/read_pdec.upf.tsv --sources $(TOP_CONFIG) --report $@

# The merged GDS, read by KLayout: one top cell on the abstract's outline, with the partition placed once.
$(VIEWS_WORK)/gds.txt: $(VIEWS)/pdec/pdec.gds $(VIEWS_WORK)/read_pdec.lef.tsv scripts/views/check_gds.py
	$(PYTHON) scripts/views/check_gds.py --gds $< --top pdec --lef-facts $(VIEWS_WORK)/read_pdec.lef.tsv \
	  --block pdec_core --report $@

# Every view, and the read-back of each, summed up in one file.
VIEWS_CHECKS := $(VIEWS_WORK)/views.txt $(VIEWS_WORK)/gds.txt $(foreach level,$(VIEWS_LEVELS),$(VIEWS_MODES:%=$(VIEWS_WORK)/slack_$(level)_%.txt)) \
  $(VIEWS_WORK)/arcs.txt $(VIEWS_WORK)/port_clocks.txt

$(VIEWS)/readback.txt: $(TOP_VIEWS) $(CORE_VIEWS) $(VIEWS_CHECKS)
	{ echo "# generated by make views (mk/views.mk)"; \
	  for check in $(VIEWS_CHECKS); do echo; cat $$check; done; \
	  echo; cd $(VIEWS) && ls -l $(patsubst $(VIEWS)/%,%,$(TOP_VIEWS) $(CORE_VIEWS)); } > $@
	@echo "views in $(VIEWS), read-back in $@"

# The facts behind each check stay for inspection.
.SECONDARY: $(VIEWS_READ) $(foreach level,$(VIEWS_LEVELS),$(VIEWS_MODES:%=$(VIEWS_WORK)/sta_$(level)_%.tsv))

.PHONY: views
views: $(VIEWS)/readback.txt

# BROKEN CASES
# Each check of the read-back must fail on a copy with one planted fault, and name it.
VIEWS_CASE := $(VIEWS)/case
.PHONY: views-case
views-case: $(VIEWS)/readback.txt
	@mkdir -p $(VIEWS_CASE)
	$(PYTHON) scripts/views/break_views.py --fault bump --input $(VIEWS_WORK)/read_pdec.lef.tsv --out $(VIEWS_CASE)/bump.tsv
	$(PYTHON) scripts/views/break_views.py --fault side --input $(VIEWS_WORK)/read_pdec.lef.tsv --out $(VIEWS_CASE)/side.tsv
	$(PYTHON) scripts/views/break_views.py --fault arc --input $(VIEWS)/pdec/pdec_slow.lib --out $(VIEWS_CASE)/arc.lib
	$(PYTHON) scripts/views/break_views.py --fault slack --input $(VIEWS_WORK)/sta_pdec_func.tsv --out $(VIEWS_CASE)/slack.tsv
	@for fault in bump side; do \
	  if $(PYTHON) scripts/views/check_views.py --lef-facts $(VIEWS_CASE)/$$fault.tsv \
	    --lib-facts $(VIEWS_WORK)/read_pdec_slow.lib.tsv --liberty $(VIEWS)/pdec/pdec_slow.lib \
	    --sources $(TOP_CONFIG) --report $(VIEWS_CASE)/$$fault.txt > /dev/null; then \
	    echo "check_views passed the $$fault case"; exit 1; fi; \
	done
	@grep -q "^FAULT sign-off's VDD_DEC feed at M9 .* lies on no pin of VDD_DEC" $(VIEWS_CASE)/bump.txt \
	  || { echo "check_views missed the lost VDD_DEC bump pins"; exit 1; }
	@grep -q "^FAULT signal pin llr_valid lies east, the specification wants west" $(VIEWS_CASE)/side.txt \
	  || { echo "check_views missed the moved llr_valid"; exit 1; }
	@if $(PYTHON) scripts/views/compare_arcs.py --liberty $(VIEWS_CASE)/arc.lib --facts $(VIEWS_WORK)/sta_pdec_ports.tsv \
	  --sdc $(VIEWS_WORK)/pdec_model_SS_written.sdc --tolerance $(VIEWS_ARC_TOLERANCE) --report $(VIEWS_CASE)/arc.txt \
	  > /dev/null; then echo "compare_arcs passed the optimistic model"; exit 1; fi
	@grep -q "^MISS setup, llr_valid" $(VIEWS_CASE)/arc.txt || { echo "compare_arcs missed llr_valid"; exit 1; }
	@if $(PYTHON) scripts/views/check_slack.py --facts $(VIEWS_CASE)/slack.tsv --level pdec --mode func \
	  --runs $(TOP_SIGNOFF) --def $(TOP_LAYOUT)/10_final.def --tolerance $(VIEWS_SLACK_TOLERANCE) \
	  --report $(VIEWS_CASE)/slack.txt > /dev/null; then echo "check_slack passed a 10 ps shift"; exit 1; fi
	@grep -q "^FAULT setup slack of the views differs from sign-off's by +10.0 ps" $(VIEWS_CASE)/slack.txt \
	  || { echo "check_slack missed the shifted slack"; exit 1; }
	@echo "the views' checks fail on a lost bump pin, a moved pin, an optimistic arc and a shifted slack, as they must"

# WINDOW WRITE RATE
# The bench's HARQ run with a monitor bound to the AHB slave, which times each run of back-to-back window writes;
# a full reload of the schedule and bit-type maps is 512 words at the measured rate.
RELOAD_BUILD := $(BUILD)/tb/reload
.PHONY: reload-rate
reload-rate: design.json $(TB_RTL) $(TB_MODELS) $(TB_FILES) $(TB_INCLUDES) scripts/sim/reload_monitor.sv
	@$(if $(value sim_bench),true,echo "sim_bench is not defined in tools/"; exit 1)
	@mkdir -p $(RELOAD_BUILD)
	@printf '%s\n' +incdir+tb $(addprefix '-v ',$(TB_CELLS)) $(TB_RTL) $(TB_MODELS) $(TB_FILES) \
	  scripts/sim/reload_monitor.sv > $(RELOAD_BUILD)/files.f
	@$(call sim_bench,$(RELOAD_BUILD)/files.f,$(TB_TOP),$(TB_SEED),+test=harq +period_ns=$(TB_PERIOD_NS)) \
	  > $(RELOAD_BUILD)/harq.log 2>&1 || { tail -20 $(RELOAD_BUILD)/harq.log; exit 1; }
	@grep -q '^BENCH PASS' $(RELOAD_BUILD)/harq.log || { echo "the HARQ run failed"; exit 1; }
	@grep '^FIGURE window_write_run' $(RELOAD_BUILD)/harq.log | sort -k4 -n | tail -1 | awk '{ \
	  printf "longest run %d words in %d hclk cycles, %.2f a word; 512 words take %.1f us at 400 MHz\n", \
	  $$4, $$6, $$8, (511 * $$8 + 1) * 2.5e-3 }' | grep . || { echo "no window write run in the HARQ run"; exit 1; }
