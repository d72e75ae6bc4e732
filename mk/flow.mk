# PHYSICAL FLOW
# Synthesis, layout and equivalence targets come from the tools' include; these judge their results.
SIGNOFF_BUILD := $(BUILD)/signoff
FLOORPLAN_CASE := tests/cases/floorplan

.PHONY: flow-ci check-floorplan-core check-floorplan-top check-floorplan-case early-core early-top check-budgets-top \
  check-budgets-routed check-budgets-routed-case

# Placement rules and scan targets, held against the placed partition and the flow's settings.
check-floorplan-core: $(FLOW_BUILD)/pdec_core/layout/5_detail.odb
	$(PYTHON) scripts/check_floorplan.py --def $(FLOW_BUILD)/pdec_core/layout/5_detail.def \
	  --settings flow/pdec_core.tcl --report $(FLOW_BUILD)/pdec_core/layout/check_floorplan.txt

# The top is judged on its routed layout (mk/top_inputs.mk). Its utilization counts the partition's cells and macros from the partition's own placed layout.
check-floorplan-top: $(FLOW_BUILD)/pdec_core/layout/5_detail.odb
	@mkdir -p $(TOP_CHECKS)
	FLOW_OUT=$(TOP_LAYOUT) $(PYTHON) scripts/check_floorplan.py --def $(TOP_LAYOUT)/10_final.def \
	  --block-def pdec_core=$(FLOW_BUILD)/pdec_core/layout/5_detail.def \
	  --settings flow/pdec.tcl --report $(TOP_CHECKS)/check_floorplan.txt

# The same check must fail on the broken case, at each of the faults the case was built with.
check-floorplan-case:
	@mkdir -p $(FLOW_BUILD)
	@if $(PYTHON) scripts/check_floorplan.py --def $(FLOORPLAN_CASE)/bad_floorplan.def \
	  --settings $(FLOORPLAN_CASE)/bad_floorplan.tcl > $(FLOW_BUILD)/bad_floorplan.txt; then \
	  echo "check_floorplan passed the broken case"; exit 1; fi
	@for item in utilization macro/u_table.u_macro keepout/u_table.u_macro/pins pins/clk scan/flops 'scan/scan_in\[0\]'; do \
	  grep -q "^FAIL  $$item:" $(FLOW_BUILD)/bad_floorplan.txt || { echo "check_floorplan missed $$item"; exit 1; }; \
	done
	@echo "check_floorplan fails on the broken case, as it must"

# Constraints and taps on the placed partition, and on the top's synthesized netlist.
early-core: $(FLOW_BUILD)/pdec_core/layout/5_detail.odb
	signoff run signoff/pdec_core.toml --early $(FLOW_BUILD)/pdec_core/layout/5_detail.def -j $(FLOW_THREADS) \
	  --out $(SIGNOFF_BUILD)/pdec_core.early

early-top: $(FLOW_BUILD)/pdec/synth/pdec.v
	signoff run signoff/pdec.toml --early $(FLOW_BUILD)/pdec/synth/pdec.v -j $(FLOW_THREADS) \
	  --out $(SIGNOFF_BUILD)/pdec.early

# Lock, design, bench and line and branch coverage at both levels, with mutants at the top; the partition
# through placement, with its proof and timing; early sign-off of both levels; the floorplan check on the placed
# partition and on its broken case.
# make test runs the same parts side by side (mk/ci.mk).
flow-ci: tools-present
	$(MAKE) ci-bench-core ci-bench-top THREADS=$(FLOW_THREADS)
	$(MAKE) place-core timing-core equiv-core
	$(MAKE) check-floorplan-core check-floorplan-case
	$(MAKE) early-core early-top

# Port budgets of the partition, held against the top's side of each boundary path at the top's placement. The
# same check must fail on a copy whose arrivals at the partition's inputs are all 500 ps later. The report is
# written whatever the verdict, with the checker's exit status beside it; budgets.txt stands only for a pass, so
# that a failed check fails again at every make.
BOUNDARY := $(FLOW_BUILD)/pdec/layout/5_detail.boundary.tsv
BUDGET_REPORT := $(FLOW_BUILD)/pdec/layout/budgets_report.txt
$(BUDGET_REPORT): $(FLOW_BUILD)/pdec/layout/5_detail.timing.rpt scripts/check_budgets.py signoff/pdec_core.budget.toml
	rm -f $@ $@.new $(@D)/budgets_status.txt
	$(PYTHON) scripts/check_budgets.py --boundary $(BOUNDARY) --config signoff/pdec_core.toml --report $@.new; \
	  echo $$? > $(@D)/budgets_status.txt
	mv $@.new $@

$(FLOW_BUILD)/pdec/layout/budgets.txt: $(BUDGET_REPORT)
	@status=$$(cat $(@D)/budgets_status.txt); test "$$status" = 0 || { echo "check_budgets: exit $$status, see $<"; exit 1; }
	@awk -F'\t' 'BEGIN { OFS = "\t" } $$2 == "input" { $$3 += 500 } { print }' $(BOUNDARY) > $(FLOW_BUILD)/late_boundary.tsv
	@if $(PYTHON) scripts/check_budgets.py --boundary $(FLOW_BUILD)/late_boundary.tsv --config signoff/pdec_core.toml \
	  --report $(FLOW_BUILD)/late_budgets.txt > /dev/null; then echo "check_budgets passed the late copy"; exit 1; fi
	@grep -q "^chan_data\[\*\] .*MISS late" $(FLOW_BUILD)/late_budgets.txt || { echo "check_budgets missed chan_data"; exit 1; }
	@echo "check_budgets fails on the late copy, as it must"
	cp $< $@

check-budgets-top: $(FLOW_BUILD)/pdec/layout/budgets.txt

# The same budgets against the routed top, in both modes: both levels' routed netlists linked flat with their
# parasitics, as flat timing takes them, and each pin's figure counted from the partition's mean register clock at
# SS and FF, the worst of the two kept. Paths from the top's asynchronous inputs are cut, as at placement.
ROUTED_BUDGETS = $(FLAT_BUILD)/budgets
ASYNCHRONOUS_INPUTS := $(shell sed -n 's/^set asynchronous_inputs {\(.*\)}$$/\1/p' flow/pdec.tcl)

check-budgets-routed:
	@test -n "$(ASYNCHRONOUS_INPUTS)" || { echo "check_budgets: no asynchronous inputs read from flow/pdec.tcl"; exit 1; }
	@mkdir -p $(ROUTED_BUDGETS)
	@rm -f $(ROUTED_BUDGETS)/*.tsv $(ROUTED_BUDGETS)/*.txt
	$(PYTHON) scripts/timing/flat.py boundary $(FLAT_ARGS) --build $(ROUTED_BUDGETS)/sta --modes func shift \
	  --corners SS FF --asynchronous $(ASYNCHRONOUS_INPUTS) --boundary-out $(ROUTED_BUDGETS)
	@status=0; for mode in func shift; do echo "== $$mode"; \
	  $(PYTHON) scripts/check_budgets.py --boundary $(ROUTED_BUDGETS)/boundary_$$mode.tsv --config signoff/pdec_core.toml \
	    --mode $$mode --report $(ROUTED_BUDGETS)/budgets_$$mode.txt || status=1; done; \
	  if [ $$status = 0 ]; then echo "ROUTED BUDGETS PASS"; else echo "ROUTED BUDGETS FAIL"; fi; exit $$status

# On a copy of the routed figures with every input 500 ps later, the check must fail on chan_data.
check-budgets-routed-case:
	@test -s $(ROUTED_BUDGETS)/boundary_func.tsv || { echo "no routed boundary: make check-budgets-routed first"; exit 1; }
	@awk -F'\t' 'BEGIN { OFS = "\t" } $$2 == "input" { $$3 += 500 } { print }' $(ROUTED_BUDGETS)/boundary_func.tsv \
	  > $(ROUTED_BUDGETS)/late_func.tsv
	@if $(PYTHON) scripts/check_budgets.py --boundary $(ROUTED_BUDGETS)/late_func.tsv --config signoff/pdec_core.toml \
	  --report $(ROUTED_BUDGETS)/late_budgets.txt > /dev/null; then echo "check_budgets passed the late copy"; exit 1; fi
	@grep -q "^chan_data\[\*\] .*MISS late" $(ROUTED_BUDGETS)/late_budgets.txt || { echo "check_budgets missed chan_data"; exit 1; }
	@echo "check_budgets fails on the late copy of the routed figures, as it must"

# PICTURES
# Placed layout of each level, drawn from its DEF by OpenROAD without a display, then cut to 16 colours so that
# the committed file stays small. The top keeps 32, so that the spare cells' orange stays apart from the others.
PICTURE_RESOLUTION_pdec_core := 0.2
PICTURE_RESOLUTION_pdec := 0.25
PICTURE_COLOURS_pdec_core := 16
PICTURE_COLOURS_pdec := 32

doc/img/%_placed.png: $(FLOW_BUILD)/%/layout/5_detail.def flow/picture.tcl flow/%.tcl
	@mkdir -p $(@D) $(FLOW_BUILD)/$*/picture
	QT_QPA_PLATFORM=offscreen FLOW_SETTINGS=flow/$*.tcl PICTURE_DEF=$< PICTURE_RESOLUTION=$(PICTURE_RESOLUTION_$*) \
	  PICTURE_PNG=$(FLOW_BUILD)/$*/picture/placed.png openroad -no_init -exit flow/picture.tcl \
	  > $(FLOW_BUILD)/$*/picture/picture.log 2>&1 || { tail -20 $(FLOW_BUILD)/$*/picture/picture.log; exit 1; }
	convert $(FLOW_BUILD)/$*/picture/placed.png -colors $(PICTURE_COLOURS_$*) \
	  -set comment "generated by flow/picture.tcl through make pictures, do not edit" PNG8:$@

.PHONY: pictures
pictures: doc/img/pdec_core_placed.png doc/img/pdec_placed.png

# REPORT EXCERPTS
# A few lines of each level's placed timing and size, and of its clock tree, repair and routes, for the run records.
EXCERPTS := runs/excerpts
cell_counts = awk '/^COMPONENTS/,/^END COMPONENTS/' $(1) | awk '$$1 == "-" && $$3 !~ /^(TAPCELL|FILLER|DECAP|fake|pdec_core$$)/ \
  { cells++; if ($$3 ~ /_SL$$/) slvt++ } END { printf "placed cells %d (no taps, fill or macros), SLVT %d (%.1f%%)\n", cells, slvt, 100 * slvt / cells }'

$(EXCERPTS)/%_placed.txt: $(FLOW_BUILD)/%/layout/5_detail.timing.rpt
	@mkdir -p $(@D)
	{ echo "# generated by make excerpts (mk/flow.mk), do not edit"; \
	  echo "$* placed, slow corner (SS, 0.63 V, 100 C), ideal clocks, wires estimated from the placement"; \
	  grep -E '^(cells|registers|area) ' $(FLOW_BUILD)/$*/synth/results.txt | sed 's/^/synthesis /'; \
	  $(call cell_counts,$(FLOW_BUILD)/$*/layout/5_detail.def); \
	  head -3 $<; grep '^Design area' $<; } > $@

$(EXCERPTS)/%_cts.txt: $(FLOW_BUILD)/%/layout/7_repair.odb
	@mkdir -p $(@D)
	{ echo "# generated by make excerpts (mk/flow.mk), do not edit"; \
	  echo "$* clock tree and timing repair, late arrivals at the slow corner, wires estimated from the placement"; \
	  grep -A12 '^CLOCK ARRIVALS ON THE TREE' $(FLOW_BUILD)/$*/layout/6_cts.clock.rpt | sed '/^Clock /,$$d'; \
	  grep -A5 '^SLACK ON THE TREE' $(FLOW_BUILD)/$*/layout/6_cts.clock.rpt; \
	  grep -A5 '^SLACK AFTER REPAIR' $(FLOW_BUILD)/$*/layout/7_repair.timing.rpt; \
	  echo "slow and fast corner together after repair"; \
	  $(call cell_counts,$(FLOW_BUILD)/$*/layout/7_repair.def); } > $@

$(EXCERPTS)/%_route.txt: $(FLOW_BUILD)/%/layout/10_final.odb
	@mkdir -p $(@D)
	{ echo "# generated by make excerpts (mk/flow.mk), do not edit"; \
	  echo "$* global route (adjusted capacity keeps a quarter of each layer for detailed routing)"; \
	  grep -E 'GRT-9010|GRT-9011|GRT-0018' $(FLOW_BUILD)/$*/layout/global_route.log | sed 's/^\[INFO GRT-[0-9]*\] //'; \
	  grep -A5 '^SLACK ON THE GLOBAL ROUTES' $(FLOW_BUILD)/$*/layout/8_groute.timing.rpt; \
	  echo "detailed route"; \
	  grep 'DRT-0199' $(FLOW_BUILD)/$*/layout/detail_route.log | tail -1 | sed 's/^\[INFO DRT-0199\] *//'; \
	  grep -E '^Total (wire length|number of vias) =' $(FLOW_BUILD)/$*/layout/detail_route.log | tail -2; \
	  echo "final, extracted parasitics, slow and fast corner together"; \
	  grep -A5 '^SLACK ON THE EXTRACTED ROUTES' $(FLOW_BUILD)/$*/layout/10_final.timing.rpt; } > $@

$(EXCERPTS)/pdec_budgets.txt: $(BUDGET_REPORT)
	@mkdir -p $(@D)
	{ echo "# generated by make excerpts (mk/flow.mk), do not edit"; \
	  echo "partition port budgets against the top's side of each boundary path, top placed, slow corner, ps"; \
	  cat $<; } > $@

# Verdict of a sign-off run and each check's status with its failing items, from the run's report, then the
# worst setup and hold of each mode and corner, each rail's static drop and the run's figures.
signoff_summary = import json, sys; r = json.load(open(sys.argv[1])); \
  [print("%-6s %s" % (c["status"].upper(), n) + "".join("\n       %s: %s" % (i["name"], i.get("text", "")) \
  for i in c.get("items", []) if i["status"] in ("fail", "error"))) for n, c in r["checks"].items() if c["status"] in ("pass", "fail", "error")]; \
  [print("%s %s: %s" % (n, i["name"], i.get("text", ""))) for n in ("slack", "ir") if n in r["checks"] \
  for i in r["checks"][n].get("items", []) if n == "ir" or i["name"].split("/")[0] in ("setup", "hold")]; \
  print("figures: " + ", ".join("%s=%g" % (k, v["value"] if isinstance(v, dict) else v) for k, v in r.get("figures", {}).items() \
  if k in sys.argv[2].split())); \
  print(r.get("verdict", ""))

SIGNOFF_FIGURES := synth_cells placed_cells cell_area_um2 core_area_um2 utilisation_pct wire_length_um router_violations \
  drc_violations power_mw ir_drop_pct setup_slack_ns hold_slack_ns clock_latency_ns clock_skew_ns bench_decode_cycles \
  lines_percent branches_percent mutants_percent control_mutants_percent

$(EXCERPTS)/signoff_%.txt: $(SIGNOFF_BUILD)/%/report.json
	@mkdir -p $(@D)
	{ echo "# generated by make excerpts (mk/flow.mk), do not edit"; \
	  echo "sign-off run build/signoff/$*"; \
	  $(PYTHON) -c '$(signoff_summary)' $< "$(SIGNOFF_FIGURES)"; } > $@

# The sign-off excerpts of the current runs; those of earlier runs stay in runs/excerpts as their records, and
# their run folders are gone.
SIGNOFF_RUNS ?= pdec_core pdec
.PHONY: excerpts
excerpts: $(EXCERPTS)/pdec_core_placed.txt $(EXCERPTS)/pdec_placed.txt $(EXCERPTS)/pdec_budgets.txt \
  $(EXCERPTS)/pdec_core_cts.txt $(EXCERPTS)/pdec_core_route.txt $(EXCERPTS)/pdec_cts.txt $(EXCERPTS)/pdec_route.txt \
  $(foreach run,$(SIGNOFF_RUNS),$(EXCERPTS)/signoff_$(run).txt)

# GDS
# KLayout streams each level's final DEF with the kit's cell GDS and, at the top, the partition's GDS. The kit
# ships no GDS for the fakeram and fakeregfile macros, so their cells are allowed to stay empty.
KIT := $(FLOW_HOME)/platforms/asap7
CELL_GDS := $(foreach flavour,R L SL,$(KIT)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
CELL_LEFS := $(KIT)/lef/asap7_tech_1x_201209.lef $(foreach flavour,R L SL,$(KIT)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(foreach macro,fakeram7_64x256 fakeram7_256x32 fakeram7_128x64 fakeregfile_64x64,$(KIT)/lef/$(macro).lef)
GDS_LEFS_pdec := $(FLOW_BUILD)/pdec_core/views/pdec_core.lef
GDS_MERGE_pdec := $(FLOW_BUILD)/pdec_core/layout/10_final.gds

$(FLOW_BUILD)/%/layout/10_final.gds: $(FLOW_BUILD)/%/layout/10_final.odb
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT)/KLayout/asap7.lyt --output $(@D)/klayout.lyt \
	  --lef-files $(CELL_LEFS) $(GDS_LEFS_$*) --reference-dir $(@D) > $(@D)/gds.log 2>&1
	cd $(@D) && GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(or $(GDS_DESIGN_$*),$*) -rd in_def=10_final.def \
	  -rd in_files="$(CELL_GDS) $(GDS_MERGE_$*)" -rd seal_file= -rd out_file=10_final.gds -rd tech_file=klayout.lyt \
	  -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py >> gds.log 2>&1 || { tail -20 gds.log; exit 1; }
	@! grep -q '^\[ERROR\]' $(@D)/gds.log || { grep '^\[ERROR\]' $(@D)/gds.log | head; exit 1; }

$(FLOW_BUILD)/pdec/layout/10_final.gds: $(FLOW_BUILD)/pdec_core/layout/10_final.gds

.PHONY: gds-core gds-top
gds-core: $(FLOW_BUILD)/pdec_core/layout/10_final.gds
gds-top: $(FLOW_BUILD)/pdec/layout/10_final.gds
