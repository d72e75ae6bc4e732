# ACROSS BOTH LEVELS
# Flat timing, clk_dec insertion and skew, and the IR drop of each rail summed over the levels. Each target exits
# non-zero on a miss or when it cannot run, and each has a -case target that shows it failing on a planted fault.
# The sources are each level's newest whole sign-off run (a run folder's name selects another), else the flow's
# routed netlist and SPEF; the targets print which they used. The top's runs and layout are those of
# mk/top_inputs.mk, and a run that did not judge that layout stops the check.
FLAT_BUILD := $(BUILD)/flat
FLAT_CORE_RUN ?= latest
FLAT_TOP_RUN ?= latest
FLAT_MODES ?= func shift
FLAT_CORNERS ?= SS FF
FLAT_FAULT ?= none
FLAT_JOBS := 4
CLOCK_INSERTION_LIMIT ?= 0.350
CLOCK_SKEW_LIMIT ?= 0.080
IR_SUM_LIMIT ?= 2.4
IR_SHARES ?=
IR_HIDDEN ?=

FLAT_LEVELS = --root $(ROOT) --core-runs $(SIGNOFF_BUILD)/pdec_core --top-runs $(TOP_SIGNOFF) \
  --core-layout $(FLOW_BUILD)/pdec_core/layout --top-layout $(TOP_LAYOUT) --core-run $(FLAT_CORE_RUN) --top-run $(FLAT_TOP_RUN)
FLAT_ARGS = $(FLAT_LEVELS) --platform $(FLOW_HOME)/platforms/asap7 --fault $(FLAT_FAULT) --jobs $(FLAT_JOBS)
IR_ARGS = $(FLAT_LEVELS) --sum-limit $(IR_SUM_LIMIT) $(addprefix --share ,$(IR_SHARES)) $(addprefix --hide ,$(IR_HIDDEN))

.PHONY: flat-timing flat-timing-case flat-clock flat-clock-case ir-sum ir-sum-case

# FLAT TIMING
# Setup and hold of every mode and corner with both routed netlists linked and each level's SPEF read.
flat-timing:
	@mkdir -p $(FLAT_BUILD)
	@$(PYTHON) scripts/timing/flat.py timing $(FLAT_ARGS) --build $(FLAT_BUILD)/timing --modes $(FLAT_MODES) \
	  --corners $(FLAT_CORNERS) | tee $(FLAT_BUILD)/flat_timing.txt; exit $${PIPESTATUS[0]}

# Without the partition's SPEF every net inside it is unannotated, and without its netlist the instance stays
# unlinked; either must stop the check, and name its cause.
flat-timing-case:
	@mkdir -p $(FLAT_BUILD)
	@for fault in no_core_spef no_core_netlist; do \
	  if $(PYTHON) scripts/timing/flat.py timing $(FLAT_ARGS) --build $(FLAT_BUILD)/case_$$fault --modes func --corners SS \
	    --fault $$fault > $(FLAT_BUILD)/case_$$fault.txt 2>&1; then echo "flat-timing passed with $$fault"; exit 1; fi; \
	done
	@grep -m 1 'FLAT TIMING FAIL: cannot run, .* loaded nets of the core have no parasitics' $(FLAT_BUILD)/case_no_core_spef.txt \
	  || { echo "flat-timing failed without naming the unread SPEF"; exit 1; }
	@grep -m 1 'FLAT TIMING FAIL: cannot run, .* unlinked u_core' $(FLAT_BUILD)/case_no_core_netlist.txt \
	  || { echo "flat-timing failed without naming the unlinked partition"; exit 1; }
	@echo "flat-timing fails without the partition's SPEF and without its netlist, as it must"

# CLOCK INSERTION AND SKEW
# clk_dec at SS in func with the late derate, over every register of both levels; SRAM clock pins apart.
flat-clock:
	@mkdir -p $(FLAT_BUILD)
	@$(PYTHON) scripts/timing/flat.py clock $(FLAT_ARGS) --build $(FLAT_BUILD)/clock \
	  --insertion-limit $(CLOCK_INSERTION_LIMIT) --skew-limit $(CLOCK_SKEW_LIMIT) \
	  | tee $(FLAT_BUILD)/flat_clock.txt; exit $${PIPESTATUS[0]}

# A skew limit of 10 ps lies below the partition's own skew, so the check must fail on it.
flat-clock-case:
	@mkdir -p $(FLAT_BUILD)
	@if $(MAKE) --no-print-directory flat-clock CLOCK_SKEW_LIMIT=0.010 FLAT_BUILD=$(FLAT_BUILD)/case_skew \
	  > $(FLAT_BUILD)/case_skew.txt 2>&1; then echo "flat-clock passed a 10 ps skew limit"; exit 1; fi
	@grep -m 1 'FLAT CLOCK FAIL: skew .* over 10 ps' $(FLAT_BUILD)/case_skew.txt \
	  || { echo "flat-clock failed without naming the skew"; exit 1; }
	@echo "flat-clock fails on a 10 ps skew limit, as it must"

# IR DROP OF BOTH LEVELS
# Each rail's drop from each level's sign-off report, against the level's share and the sum of 2.4%.
ir-sum:
	@mkdir -p $(FLAT_BUILD)
	@$(PYTHON) scripts/power/ir_sum.py $(IR_ARGS) | tee $(FLAT_BUILD)/ir_sum.txt; exit $${PIPESTATUS[0]}

# A rail whose report is missing must stop the check.
ir-sum-case:
	@mkdir -p $(FLAT_BUILD)
	@if $(MAKE) --no-print-directory ir-sum IR_HIDDEN=pdec_core:VSS FLAT_BUILD=$(FLAT_BUILD)/case_ir \
	  > $(FLAT_BUILD)/case_ir.txt 2>&1; then echo "ir-sum passed without the partition's VSS report"; exit 1; fi
	@grep -m 1 'IR SUM FAIL: cannot run, pdec_core VSS: no report' $(FLAT_BUILD)/case_ir.txt \
	  || { echo "ir-sum failed without naming the missing report"; exit 1; }
	@echo "ir-sum fails without the partition's VSS report, as it must"
