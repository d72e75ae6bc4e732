# TEAM TOOLS
# gatesyn synthesizes, laypnr places and routes, eqcheck proves equivalence, poppy simulates.
GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck
POPPY ?= poppy
FLOW_BUILD := $(BUILD)/flow
FLOW_THREADS := 8

design_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
CORE_FILES := $(call design_files,designs/pdec_core.json)
TOP_FILES := $(call design_files,design.json)

# Every team tool must be on the path; a missing one fails the run.
.PHONY: tools-present
tools-present:
	@for tool in $(GATESYN) $(LAYPNR) $(EQCHECK) $(POPPY); do \
	  command -v $$tool > /dev/null || { echo "$$tool is not installed"; exit 1; }; \
	done

# The simulator for the bench's four-state runs (tb.mk): file list, top, seed, plusargs.
sim_bench = $(POPPY) sim --threads $(THREADS) --build-threads $(THREADS) -f $(1) --top $(2) --seed $(3) $(4)

# SYNTHESIS
# Slow corner, registers kept by name and polarity; the hardened partition stays a box at the top.
# The RTL is copied first, and synthesis and the equivalence reference both read that copy.
$(FLOW_BUILD)/pdec_core/synth/pdec_core.v: designs/pdec_core.json $(CORE_FILES) constraints/pdec_core_func.sdc tools/synth.tcl
	@rm -rf $(@D)/rtl && mkdir -p $(@D)/rtl
	cp --parents $(CORE_FILES) $(@D)/rtl
	cd $(@D)/rtl && $(GATESYN) $(ROOT)/tools/synth.tcl pdec_core $(ROOT)/constraints/pdec_core_func.sdc $(@D) - $(CORE_FILES) \
	  > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }
	tools/check_log.sh $(@D)/synth.log

$(FLOW_BUILD)/pdec/synth/pdec.v: design.json $(TOP_FILES) constraints/pdec_func.sdc tools/synth.tcl
	@mkdir -p $(@D)
	$(GATESYN) tools/synth.tcl pdec constraints/pdec_func.sdc $(@D) pdec_core $(TOP_FILES) > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }
	tools/check_log.sh $(@D)/synth.log

.PHONY: synth-core synth-top
synth-core: $(FLOW_BUILD)/pdec_core/synth/pdec_core.v
synth-top: $(FLOW_BUILD)/pdec/synth/pdec.v

# LAYOUT STAGES
# One script a stage, each reading the last stage's database and writing its own, with a DEF beside it.
flow_env = FLOW_SETTINGS=flow/$(1).tcl FLOW_NETLIST=$(FLOW_BUILD)/$(1)/synth/$(1).v \
  FLOW_SDC=constraints/$(1)_func.sdc FLOW_OUT=$(FLOW_BUILD)/$(1)/layout

# Stages from timing repair on load the slow and the fast corner together.
define flow_stage
	@mkdir -p $(FLOW_BUILD)/$(1)/layout
	$(call flow_env,$(1)) FLOW_STAGE=$(3) $(4) $(LAYPNR) -threads $(FLOW_THREADS) -exit flow/$(2).tcl \
	  > $(FLOW_BUILD)/$(1)/layout/$(2).log 2>&1 || { tail -20 $(FLOW_BUILD)/$(1)/layout/$(2).log; exit 1; }
	tools/check_log.sh $(FLOW_BUILD)/$(1)/layout/$(2).log
endef

FLOW_SCRIPTS := flow/read_views.tcl flow/checks.tcl

define level_stages
$(FLOW_BUILD)/$(1)/layout/1_floorplan.odb: $(FLOW_BUILD)/$(1)/synth/$(1).v flow/floorplan.tcl flow/$(1).tcl flow/$(1)_grid.tcl \
  $(FLOW_SCRIPTS) constraints/$(1)_func.sdc $(if $(filter pdec,$(1)),$(FLOW_BUILD)/pdec_core/views/pdec_core.lef)
	$$(call flow_stage,$(1),floorplan)

$(FLOW_BUILD)/$(1)/layout/2_scan.odb: $(FLOW_BUILD)/$(1)/layout/1_floorplan.odb flow/scan_swap.tcl
	$$(call flow_stage,$(1),scan_swap)

$(FLOW_BUILD)/$(1)/layout/3_global.odb: $(FLOW_BUILD)/$(1)/layout/2_scan.odb flow/global_place.tcl
	$$(call flow_stage,$(1),global_place)

$(FLOW_BUILD)/$(1)/layout/4_stitch.odb: $(FLOW_BUILD)/$(1)/layout/3_global.odb flow/scan_stitch.tcl
	$$(call flow_stage,$(1),scan_stitch)

$(FLOW_BUILD)/$(1)/layout/5_detail.odb: $(FLOW_BUILD)/$(1)/layout/4_stitch.odb flow/detail_place.tcl
	$$(call flow_stage,$(1),detail_place)

$(FLOW_BUILD)/$(1)/layout/5_detail.timing.rpt: $(FLOW_BUILD)/$(1)/layout/5_detail.odb flow/report_timing.tcl
	$$(call flow_stage,$(1),report_timing,5_detail)

$(FLOW_BUILD)/$(1)/layout/6_cts.odb: $(FLOW_BUILD)/$(1)/layout/5_detail.odb flow/cts.tcl flow/reports.tcl
	$$(call flow_stage,$(1),cts)

$(FLOW_BUILD)/$(1)/layout/7_repair.odb: $(FLOW_BUILD)/$(1)/layout/6_cts.odb flow/repair.tcl
	$$(call flow_stage,$(1),repair,,$(BOTH_CORNERS))

$(FLOW_BUILD)/$(1)/layout/8_groute.odb: $(FLOW_BUILD)/$(1)/layout/7_repair.odb flow/global_route.tcl
	$$(call flow_stage,$(1),global_route,,$(BOTH_CORNERS))

$(FLOW_BUILD)/$(1)/layout/9_route.odb: $(FLOW_BUILD)/$(1)/layout/8_groute.odb flow/detail_route.tcl tools/routed_repair.tcl
	$$(call flow_stage,$(1),detail_route,,$(BOTH_CORNERS) FLOW_ROUTED_REPAIR=tools/routed_repair.tcl)

$(FLOW_BUILD)/$(1)/layout/10_final.odb: $(FLOW_BUILD)/$(1)/layout/9_route.odb flow/final.tcl
	$$(call flow_stage,$(1),final,,$(BOTH_CORNERS))
endef
BOTH_CORNERS := FLOW_CORNERS="SS FF"
$(foreach level,pdec_core pdec,$(eval $(call level_stages,$(level))))

# PARTITION VIEWS
# Abstract and one timing model a corner, each corner in a session of its own, from the routed partition once it
# exists and from its placement before (VIEW_STAGE=5_detail), so that the top can be placed early.
VIEW_STAGE ?= 10_final
$(FLOW_BUILD)/pdec_core/views/pdec_core.lef: $(FLOW_BUILD)/pdec_core/layout/$(VIEW_STAGE).odb flow/write_views.tcl
	@mkdir -p $(@D)
	for corner in SS TT FF; do \
	  $(call flow_env,pdec_core) FLOW_STAGE=$(VIEW_STAGE) FLOW_CORNER=$$corner $(LAYPNR) -threads $(FLOW_THREADS) \
	    -exit flow/write_views.tcl > $(@D)/views_$$corner.log 2>&1 || { tail -20 $(@D)/views_$$corner.log; exit 1; }; \
	  tools/check_log.sh $(@D)/views_$$corner.log || exit 1; \
	done

.PHONY: views-core floorplan-core place-core timing-core cts-core repair-core groute-core route-core final-core
.PHONY: floorplan-top place-top timing-top cts-top repair-top groute-top route-top final-top
views-core: $(FLOW_BUILD)/pdec_core/views/pdec_core.lef
floorplan-core: $(FLOW_BUILD)/pdec_core/layout/1_floorplan.odb
place-core: $(FLOW_BUILD)/pdec_core/layout/5_detail.odb
timing-core: $(FLOW_BUILD)/pdec_core/layout/5_detail.timing.rpt
cts-core: $(FLOW_BUILD)/pdec_core/layout/6_cts.odb
repair-core: $(FLOW_BUILD)/pdec_core/layout/7_repair.odb
groute-core: $(FLOW_BUILD)/pdec_core/layout/8_groute.odb
route-core: $(FLOW_BUILD)/pdec_core/layout/9_route.odb
final-core: $(FLOW_BUILD)/pdec_core/layout/10_final.odb
floorplan-top: $(FLOW_BUILD)/pdec/layout/1_floorplan.odb
place-top: $(FLOW_BUILD)/pdec/layout/5_detail.odb
timing-top: $(FLOW_BUILD)/pdec/layout/5_detail.timing.rpt
cts-top: $(FLOW_BUILD)/pdec/layout/6_cts.odb
repair-top: $(FLOW_BUILD)/pdec/layout/7_repair.odb
groute-top: $(FLOW_BUILD)/pdec/layout/8_groute.odb
route-top: $(FLOW_BUILD)/pdec/layout/9_route.odb
final-top: $(FLOW_BUILD)/pdec/layout/10_final.odb

# POWER INTENT ON THE LAYOUT
# The routed top read with the design's UPF; the supply crossings that it lists feed make check-isolation.
$(FLOW_BUILD)/pdec/layout/10_final.crossings.txt: $(FLOW_BUILD)/pdec/layout/10_final.odb tools/isolation.tcl upf/pdec.upf
	$(call flow_env,pdec) FLOW_STAGE=10_final FLOW_UPF=upf/pdec.upf $(LAYPNR) -threads $(FLOW_THREADS) -exit tools/isolation.tcl \
	  > $(FLOW_BUILD)/pdec/layout/isolation.log 2>&1 || { tail -20 $(FLOW_BUILD)/pdec/layout/isolation.log; exit 1; }
	tools/check_log.sh $(FLOW_BUILD)/pdec/layout/isolation.log

# EQUIVALENCE
# The placed netlist against the RTL, in functional mode: scan_en held at 0, the stitched scan outputs taken off
# both sides. eqcheck refuses inputs in its working folder and paths through links, so it runs in the real folder.
EQ_DIR := $(FLOW_BUILD)/pdec_core/eqcheck
EQ_LIBS := $(foreach vt,RVT LVT SLVT,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)) \
  $(foreach macro,fakeram7_64x256 fakeregfile_64x64,$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)

$(EQ_DIR)/pass: $(FLOW_BUILD)/pdec_core/layout/5_detail.odb tools/eqcheck_job.py
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	$(GATESYN) ref --top pdec_core $(foreach lib,$(EQ_LIBS),--lib $(lib)) --remove-port scan_out \
	  -o $(EQ_DIR)/in/ref.v --findings $(EQ_DIR)/in/findings.txt \
	  $(addprefix $(FLOW_BUILD)/pdec_core/synth/rtl/,$(CORE_FILES)) > $(EQ_DIR)/ref.log 2>&1 \
	  || { tail -20 $(EQ_DIR)/ref.log; exit 1; }
	$(PYTHON) tools/eqcheck_job.py --netlist $(FLOW_BUILD)/pdec_core/layout/5_detail.v --top pdec_core \
	  --folder $(EQ_DIR) --libs "$(EQ_LIBS)" --port scan_out --reset rst_n --hints $(FLOW_BUILD)/pdec_core/synth/stages \
	  --findings $(EQ_DIR)/in/findings.txt
	cd $$(realpath $(EQ_DIR)) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1 || { tail -30 eqcheck.log; exit 1; }
	touch $@

.PHONY: equiv-core
equiv-core: $(EQ_DIR)/pass
