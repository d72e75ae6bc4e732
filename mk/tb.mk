# TOP-LEVEL TESTBENCH
# The design's files, the bench, the macro models and the runs come from the design file, as sign-off reads them.
# TB_DESIGN and TB_BUILD select another design file and a folder of its own.

TB_DESIGN ?= design.json
TB_BUILD ?= $(BUILD)/tb
TB_PERIOD_NS := 1.01725
TB_SEED ?= 1

tb_design = $(shell $(PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join($(1)))' $(TB_DESIGN))
TB_TOP := $(call tb_design,[d["bench"]["top"]])
TB_FILES := $(call tb_design,d["bench"]["files"])
TB_INCDIRS := $(call tb_design,d["bench"]["inc"])
TB_INCLUDES := $(filter-out $(TB_FILES),$(wildcard $(addsuffix /*.sv,$(TB_INCDIRS))))
TB_RTL := $(call tb_design,d["files"])
TB_MODELS := $(call tb_design,[m["model"] for m in d["macros"] if m.get("model")])
TB_RUNS := $(call tb_design,d["bench"]["plusargs"])

# Kit cells that the RTL instantiates, from the platform's own models
TB_CELL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
TB_CELLS := $(TB_CELL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v $(TB_CELL_DIR)/asap7sc7p5t_SIMPLE_RVT_TT_201020.v

TB_VERILATOR := $(TB_BUILD)/verilator/V$(TB_TOP)

$(TB_VERILATOR): $(TB_DESIGN) $(TB_RTL) $(TB_MODELS) $(TB_FILES) $(TB_INCLUDES)
	mkdir -p $(TB_BUILD)/verilator
	verilator --binary --timing -Wno-fatal -j $(THREADS) $(addprefix -I,$(TB_INCDIRS)) --top-module $(TB_TOP) \
	  --Mdir $(TB_BUILD)/verilator -o V$(TB_TOP) $(addprefix -v ,$(TB_CELLS)) $(TB_RTL) $(TB_MODELS) $(TB_FILES) \
	  > $(TB_BUILD)/verilator.log 2>&1 || { tail -30 $(TB_BUILD)/verilator.log; exit 1; }

# A run passes when it exits 0, prints no BENCH FAIL and its last bench line is BENCH PASS.
define tb_judge
  if [ $$status -eq 0 ] && ! grep -q 'BENCH FAIL' $$log && \
     [ "$$(grep -v '^- ' $$log | tail -1)" = "BENCH PASS" ]; then \
    echo "pass  $$name  $$(grep '^FIGURE decode_cycles' $$log)"; \
  else \
    echo "FAIL  $$name"; grep -m 3 -E 'BENCH FAIL|Error|ERROR' $$log; failed=1; \
  fi
endef

.PHONY: bench bench-sim
# Verilator runs are judged by the sign-off command itself.
bench:
	signoff run signoff/pdec.toml --only lock,design,bench -j $(THREADS) --out $(BUILD)/signoff/pdec.bench

# The simulator's command is the make function sim_bench from tools/ (file list, top, seed, plusargs).
bench-sim: $(TB_DESIGN) $(TB_RTL) $(TB_MODELS) $(TB_FILES) $(TB_INCLUDES)
	@$(if $(value sim_bench),true,echo "sim_bench is not defined in tools/"; exit 1)
	@mkdir -p $(TB_BUILD)/sim
	@printf '%s\n' $(addprefix +incdir+,$(TB_INCDIRS)) $(addprefix '-v ',$(TB_CELLS)) $(TB_RTL) $(TB_MODELS) $(TB_FILES) > $(TB_BUILD)/sim/files.f
	@failed=0; \
	for run in $(TB_RUNS); do \
	  name=$${run#+}; log=$(TB_BUILD)/sim/$$name.log; \
	  $(call sim_bench,$(TB_BUILD)/sim/files.f,$(TB_TOP),$(TB_SEED),$$run +period_ns=$(TB_PERIOD_NS)) > $$log 2>&1; status=$$?; \
	  $(tb_judge); \
	done; \
	exit $$failed

# The bench's own cases, written beside the model's
.PHONY: tb-cases
tb-cases:
	$(PYTHON) tests/cases/gen_tb_cases.py --out tests/cases
	$(PYTHON) tests/cases/gen_rate0_copied.py --out tests/cases
