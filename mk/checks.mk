# PROJECT CHECKS
# Four-state start-up, SLVT share, scan shift and the power-off run. Each target exits non-zero on a miss or
# when it cannot run, and each has a -case target that shows it failing on a broken input. At the top they take the
# layout, RTL and benches that mk/top_inputs.mk names.
CHECKS_BUILD := $(BUILD)/checks
CHECK_SCRIPTS := scripts/sim
CHECK_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
LEVEL ?= pdec_core

check_design = $(shell $(PYTHON) -c 'import json; d = json.load(open("$(1)")); print(" ".join($(2)))')
CHECK_CORE_FILES := $(call check_design,designs/pdec_core.json,d["files"])
CHECK_CORE_MODELS := $(call check_design,designs/pdec_core.json,[m["model"] for m in d["macros"] if m.get("model")])

latest_stage = $(shell $(PYTHON) $(CHECK_SCRIPTS)/latest_stage.py $(call level_layout,$(1)) --suffix $(2) --first $(3) 2> /dev/null)

# The top's own benches come from the design file's bench folder, the partition's from the checkout.
check_bench = $(if $(filter pdec,$(1)),$(TOP_BENCH_EXTRA),tb/extra)/pdec_$(2)_tb.sv
bench_present = test -f "$(1)" || { echo "$(2): no bench $(1)"; exit 1; }

.PHONY: check-fourstate check-fourstate-case check-slvt check-slvt-case check-scan check-scan-case \
  check-poweroff check-poweroff-case check-isolation check-isolation-case checks

checks: check-fourstate check-poweroff check-isolation
	$(MAKE) check-slvt LEVEL=pdec_core
	$(MAKE) check-slvt LEVEL=pdec
	$(MAKE) check-scan LEVEL=pdec_core
	$(MAKE) check-scan LEVEL=pdec

# FOUR-STATE START-UP
# The top RTL from power-up through both resets, idle and one register access, in the simulator's four states.
# FOURSTATE_FAULT=no_dec_reset or no_hreset powers up without that reset.
FOURSTATE_FAULT ?= none
FOURSTATE_BUILD := $(CHECKS_BUILD)/fourstate
FOURSTATE_BENCH = $(call check_bench,pdec,fourstate)

define fourstate_run
	@$(if $(value sim_bench),true,echo "sim_bench is not defined in tools/"; exit 1)
	@$(call top_design_present,check-fourstate)
	@$(call bench_present,$(FOURSTATE_BENCH),check-fourstate)
	@mkdir -p $(FOURSTATE_BUILD)
	@printf '%s\n' $(addprefix '-v ',$(CHECK_CELLS)/asap7sc7p5t_SEQ_RVT_TT_220101.v $(CHECK_CELLS)/asap7sc7p5t_SIMPLE_RVT_TT_201020.v) \
	  $(TOP_DESIGN_FILES) $(TOP_DESIGN_MODELS) $(FOURSTATE_BENCH) > $(FOURSTATE_BUILD)/files.f
	@$(call sim_bench,$(FOURSTATE_BUILD)/files.f,pdec_fourstate_tb,1,+fault=$(1)) > $(FOURSTATE_BUILD)/$(1).log 2>&1; \
	status=$$?; grep '^FOURSTATE' $(FOURSTATE_BUILD)/$(1).log | head -12; \
	if [ $$status -eq 0 ] && ! grep -q 'FOURSTATE FAIL' $(FOURSTATE_BUILD)/$(1).log && \
	   [ "$$(grep '^FOURSTATE' $(FOURSTATE_BUILD)/$(1).log | tail -1)" = "FOURSTATE PASS" ]; then \
	  echo "check-fourstate: PASS ($(1))"; else echo "check-fourstate: FAIL ($(1))"; exit 1; fi
endef

check-fourstate:
	$(call fourstate_run,$(FOURSTATE_FAULT))

check-fourstate-case:
	@for fault in no_dec_reset no_hreset; do \
	  if $(MAKE) --no-print-directory check-fourstate FOURSTATE_FAULT=$$fault > $(CHECKS_BUILD)/fourstate_$$fault.txt 2>&1; then \
	    echo "check-fourstate passed the power-up without $$fault"; exit 1; fi; \
	  grep -qE 'FOURSTATE FAIL: .* unknown at an? ' $(CHECKS_BUILD)/fourstate_$$fault.txt \
	    || { echo "check-fourstate failed on $$fault without naming an unknown output"; exit 1; }; \
	done
	@echo "check-fourstate fails on both power-ups without a reset, as it must"

# SLVT SHARE
# Cells of the latest placed or routed stage of a level, by the flavour suffix of their master; taps, fill,
# decap, macros and the partition's block are not counted. The top is judged alone and with the partition.
SLVT_LIMIT := 25

check-slvt:
	$(PYTHON) $(CHECK_SCRIPTS)/check_slvt.py --layout $(call level_layout,$(LEVEL)) --name $(LEVEL) --limit $(SLVT_LIMIT) \
	  $(if $(filter pdec,$(LEVEL)),--block pdec_core=$(FLOW_BUILD)/pdec_core/layout)

check-slvt-case:
	@$(PYTHON) $(CHECK_SCRIPTS)/make_slvt_cases.py --out $(CHECKS_BUILD)/slvt
	@if $(PYTHON) $(CHECK_SCRIPTS)/check_slvt.py --def $(CHECKS_BUILD)/slvt/slvt_high.def --name case \
	  > $(CHECKS_BUILD)/slvt/high.txt 2>&1; then echo "check_slvt passed 30% SLVT"; exit 1; fi
	@grep -q '^FAIL  case: 100 cells .* SLVT 30.00%' $(CHECKS_BUILD)/slvt/high.txt || { echo "check_slvt miscounted"; exit 1; }
	@if $(PYTHON) $(CHECK_SCRIPTS)/check_slvt.py --def $(CHECKS_BUILD)/slvt/slvt_cut.def --name case \
	  > $(CHECKS_BUILD)/slvt/cut.txt 2>&1; then echo "check_slvt passed a cut DEF"; exit 1; fi
	@echo "check_slvt fails on 30% SLVT and on a cut DEF, as it must"

# SCAN SHIFT
# Every chain of the latest stitched netlist of the level, traced in the netlist and shifted in the open
# simulator with the kit's cell models. The top runs with the partition's own netlist in place of its block, and
# with the bench and macro models of its design file. Spare flops stay off the chains; the report counts those
# that a change used, which scan misses.
SCAN_BUILD := $(CHECKS_BUILD)/scan
SCAN_NETLIST = $(call latest_stage,$(LEVEL),.v,4)
SCAN_CORE_NETLIST = $(call latest_stage,pdec_core,.v,4)
SCAN_BENCH = $(call check_bench,$(LEVEL),scan)
SCAN_MODELS = $(if $(filter pdec,$(LEVEL)),$(TOP_DESIGN_MODELS))

check-scan:
	@test -n "$(SCAN_NETLIST)" || { echo "check-scan: no stitched netlist of $(LEVEL)"; exit 1; }
	@test "$(LEVEL)" = pdec_core || test -n "$(SCAN_CORE_NETLIST)" || { echo "check-scan: no stitched partition netlist"; exit 1; }
	@$(if $(filter pdec,$(LEVEL)),$(call top_design_present,check-scan),true)
	@$(call bench_present,$(SCAN_BENCH),check-scan)
	SCAN_BENCH=$(SCAN_BENCH) SIM_MODELS="$(SCAN_MODELS)" \
	  $(CHECK_SCRIPTS)/run_scan.sh $(SCAN_BUILD)/$(LEVEL) $(LEVEL) $(SCAN_NETLIST) $(if $(filter pdec,$(LEVEL)),$(SCAN_CORE_NETLIST))

# The partition's netlist with one scan flop's enable tied low must fail.
check-scan-case:
	@test -n "$(SCAN_CORE_NETLIST)" || { echo "check-scan-case: no stitched partition netlist"; exit 1; }
	$(PYTHON) $(CHECK_SCRIPTS)/break_scan.py --netlist $(SCAN_CORE_NETLIST) --out $(SCAN_BUILD)/broken/pdec_core.v
	@if $(CHECK_SCRIPTS)/run_scan.sh $(SCAN_BUILD)/broken pdec_core $(SCAN_BUILD)/broken/pdec_core.v \
	  > $(SCAN_BUILD)/broken.txt 2>&1; then echo "check-scan passed the broken netlist"; exit 1; fi
	@grep -q 'SCAN FAIL: chain' $(SCAN_BUILD)/broken.txt || { echo "check-scan failed without naming a chain"; exit 1; }
	@grep -m 3 'SCAN FAIL: chain' $(SCAN_BUILD)/broken.txt
	@echo "check-scan fails on the broken netlist, as it must"

# POWER-OFF RUN
# Two HARQ cases, a mother code of 1,024 and one of 64, each held over a power-off while its retransmission
# and the other case's next codeword stream in and the extended decode's maps are written. The extended
# decode after each wake must match the reference model. Each set is a list of design files: rtl is both RTL
# levels, mixed the top's synthesized netlist with the partition's RTL, synth both synthesized netlists, final
# both latest routed netlists, broken the routed top with one clamp removed and the routed partition. The top's
# RTL, synthesized netlist, bench and macro models are those of mk/top_inputs.mk.
POWEROFF_BUILD := $(CHECKS_BUILD)/poweroff
POWEROFF_CASE ?= tests/cases/harq_1024
POWEROFF_NEXT ?= $(POWEROFF_BUILD)/cases/harq_64
POWEROFF_SETS ?= rtl mixed synth final
POWEROFF_FAULT ?= none
POWEROFF_CLAMP ?= chan_rd
POWEROFF_TIMEOUT := 1800
POWEROFF_REGISTERS := $(POWEROFF_BUILD)/core_registers.txt
POWEROFF_FINAL_TOP = $(call latest_stage,pdec,.v,9)
POWEROFF_FINAL_CORE = $(call latest_stage,pdec_core,.v,9)
POWEROFF_BENCH = $(call check_bench,pdec,poweroff)

POWEROFF_FILES_rtl = $(TOP_DESIGN_FILES)
POWEROFF_FILES_mixed = $(TOP_SYNTH) $(CHECK_CORE_FILES)
POWEROFF_FILES_synth = $(TOP_SYNTH) $(FLOW_BUILD)/pdec_core/synth/pdec_core.v
POWEROFF_FILES_final = $(POWEROFF_FINAL_TOP) $(POWEROFF_FINAL_CORE)
POWEROFF_FILES_broken = $(if $(POWEROFF_FINAL_TOP),$(POWEROFF_BUILD)/broken/pdec.v) $(POWEROFF_FINAL_CORE)
POWEROFF_LIST_rtl = +registers=$(POWEROFF_REGISTERS)
POWEROFF_LIST_mixed = +registers=$(POWEROFF_REGISTERS)

$(POWEROFF_REGISTERS): designs/pdec_core.json $(CHECK_CORE_FILES) $(CHECK_CORE_MODELS) $(CHECK_SCRIPTS)/rtl_registers.py
	$(PYTHON) $(CHECK_SCRIPTS)/rtl_registers.py --top pdec_core --out $@ $(CHECK_CORE_MODELS) $(CHECK_CORE_FILES)

$(POWEROFF_BUILD)/cases/harq_64/meta.hex: $(CHECK_SCRIPTS)/poweroff_case.py model/gen_cases.py model/polar.py
	$(PYTHON) $(CHECK_SCRIPTS)/poweroff_case.py --out $(POWEROFF_BUILD)/cases

# A netlist partition has the outputs of its sequential cells and macros forced unknown while the rail is
# off; the list is taken from the partition's netlist, the second file of the set.
check-poweroff: $(POWEROFF_REGISTERS) $(POWEROFF_BUILD)/cases/harq_64/meta.hex
	@$(call bench_present,$(POWEROFF_BENCH),check-poweroff)
	@failed=""; \
	for set in $(POWEROFF_SETS); do \
	  case $$set in \
	    rtl) files="$(POWEROFF_FILES_rtl)"; list="$(POWEROFF_LIST_rtl)";; \
	    mixed) files="$(POWEROFF_FILES_mixed)"; list="$(POWEROFF_LIST_mixed)";; \
	    synth) files="$(POWEROFF_FILES_synth)"; list="";; \
	    final) files="$(POWEROFF_FILES_final)"; list="";; \
	    broken) files="$(POWEROFF_FILES_broken)"; list="";; \
	    *) echo "unknown set $$set"; exit 1;; \
	  esac; \
	  echo "== $$set: $$files" | cut -c1-200; \
	  if { [ "$$set" = final ] || [ "$$set" = broken ]; } && [ $$(echo $$files | wc -w) -ne 2 ]; then \
	    echo "POWEROFF FAIL: no routed netlist of both levels"; failed="$$failed $$set"; continue; fi; \
	  if { [ "$$set" = mixed ] || [ "$$set" = synth ]; } && [ -z "$(TOP_SYNTH)" ]; then \
	    echo "POWEROFF FAIL: $(TOP_CONFIG) names no synthesized top"; failed="$$failed $$set"; continue; fi; \
	  if [ "$$set" = rtl ] && [ -z "$(strip $(TOP_DESIGN_FILES))" ]; then \
	    echo "POWEROFF FAIL: no files from $(TOP_DESIGN)"; failed="$$failed $$set"; continue; fi; \
	  if [ -z "$$list" ]; then \
	    mkdir -p $(POWEROFF_BUILD)/$$set; \
	    $(PYTHON) $(CHECK_SCRIPTS)/poweroff_nodes.py --netlist $$(echo $$files | cut -d' ' -f2) \
	      --cells $(CHECK_CELLS) --macros sim/models --out $(POWEROFF_BUILD)/$$set/nodes.txt \
	      || { failed="$$failed $$set"; continue; }; \
	    list="+nodes=$(POWEROFF_BUILD)/$$set/nodes.txt"; \
	  fi; \
	  POWEROFF_BENCH=$(POWEROFF_BENCH) SIM_MODELS="$(TOP_DESIGN_MODELS)" \
	    $(CHECK_SCRIPTS)/run_poweroff.sh $(POWEROFF_BUILD)/$$set $(POWEROFF_TIMEOUT) +case=$(POWEROFF_CASE) \
	    +next=$(POWEROFF_NEXT) +fault=$(POWEROFF_FAULT) $$list -- $$files || failed="$$failed $$set"; \
	done; \
	if [ -n "$$failed" ]; then echo "check-poweroff: FAIL in$$failed"; exit 1; fi; \
	echo "check-poweroff: PASS ($(POWEROFF_SETS))"

# The routed top with the clamp of the partition's chan_rd output replaced by a buffer must fail on an unknown
# output while the rail is off.
check-poweroff-case:
	@test -n "$(POWEROFF_FINAL_TOP)" || { echo "check-poweroff-case: no routed top netlist"; exit 1; }
	@$(PYTHON) $(CHECK_SCRIPTS)/break_clamp.py --netlist $(POWEROFF_FINAL_TOP) --pin $(POWEROFF_CLAMP) \
	  --out $(POWEROFF_BUILD)/broken/pdec.v
	@if $(MAKE) --no-print-directory check-poweroff POWEROFF_SETS=broken > $(CHECKS_BUILD)/poweroff_broken.txt 2>&1; \
	  then echo "check-poweroff passed a netlist without the clamp of $(POWEROFF_CLAMP)"; exit 1; fi
	@grep -q 'POWEROFF FAIL: .* unknown output with the rail off' $(CHECKS_BUILD)/poweroff_broken.txt \
	  || { tail -5 $(CHECKS_BUILD)/poweroff_broken.txt; echo "check-poweroff failed without naming an unknown output"; exit 1; }
	@grep -m 3 'POWEROFF FAIL' $(CHECKS_BUILD)/poweroff_broken.txt
	@echo "check-poweroff fails on the routed top without the clamp of $(POWEROFF_CLAMP), as it must"

# POWER INTENT ON THE LAYOUT
# The supply crossings that the layout tool finds in the routed top with the design's UPF, judged with the routed
# netlist: a clamp on each partition output, the clamps' enables from the isolation register and test mode only,
# and the core clock gate between its enable register and the partition's clock pin. The case plants an OR2 in
# place of a clamp, and a clamp enabled from a partition output, and each must fail. The crossings file is made
# beside the top's routed database (rules in tools/), in a make of its own, since mk/top_inputs.mk names that
# folder after these rules are read. That make never remakes the database: it takes it as old, and as just changed
# when it is newer than the crossings file, since a make below does not inherit the -o options of KEEP_LAYOUTS.
ISOLATION_BUILD := $(CHECKS_BUILD)/isolation
ISOLATION_LEFS := $(foreach flavour,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(foreach macro,fakeram7_64x256 fakeram7_256x32 fakeram7_128x64,$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef) \
  $(FLOW_BUILD)/pdec_core/views/pdec_core.lef
ISOLATION_CROSSINGS = $(TOP_LAYOUT)/10_final.crossings.txt
ISOLATION_ARGS = --crossings $(ISOLATION_CROSSINGS) $(addprefix --lef ,$(ISOLATION_LEFS))

.PHONY: isolation-crossings
isolation-crossings:
	@test -s $(TOP_LAYOUT)/10_final.odb || { echo "check-isolation: no routed database in $(TOP_LAYOUT)"; exit 1; }
	@$(MAKE) --no-print-directory -o $(TOP_LAYOUT)/10_final.odb \
	  $$([ $(ISOLATION_CROSSINGS) -nt $(TOP_LAYOUT)/10_final.odb ] || echo -W $(TOP_LAYOUT)/10_final.odb) $(ISOLATION_CROSSINGS)

check-isolation: isolation-crossings
	@mkdir -p $(ISOLATION_BUILD)
	@$(PYTHON) scripts/power/check_isolation.py --netlist $(TOP_LAYOUT)/10_final.v $(ISOLATION_ARGS) \
	  | tee $(ISOLATION_BUILD)/isolation.txt; exit $${PIPESTATUS[0]}

check-isolation-case: isolation-crossings
	@mkdir -p $(ISOLATION_BUILD)
	@for fault in or_clamp raw_enable; do \
	  $(PYTHON) scripts/power/break_isolation.py --netlist $(TOP_LAYOUT)/10_final.v --fault $$fault \
	    --out $(ISOLATION_BUILD)/$$fault.v > /dev/null || exit 1; \
	  if $(PYTHON) scripts/power/check_isolation.py --netlist $(ISOLATION_BUILD)/$$fault.v $(ISOLATION_ARGS) \
	    > $(ISOLATION_BUILD)/$$fault.txt 2>&1; then echo "check-isolation passed $$fault"; exit 1; fi; \
	done
	@grep -m 1 "ISOLATION FAIL: partition output .* goes to OR2x2" $(ISOLATION_BUILD)/or_clamp.txt \
	  || { echo "check-isolation failed on or_clamp without naming the clamp"; exit 1; }
	@grep -m 1 "ISOLATION FAIL: the clamps' enables come from .*pdec_core u_core" $(ISOLATION_BUILD)/raw_enable.txt \
	  || { echo "check-isolation failed on raw_enable without naming the partition"; exit 1; }
	@echo "check-isolation fails on an OR2 clamp and on a clamp enabled from the partition, as it must"
