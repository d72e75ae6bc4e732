# Top-level RTL: lint, elaboration and unit tests of the pdec top units.

TOP_BUILD   := $(BUILD)/top
TOP_STDCELL := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
TOP_NLDM    := $(FLOW_HOME)/platforms/asap7/lib/NLDM
TOP_CELLS   := -v $(TOP_STDCELL)/asap7sc7p5t_SEQ_RVT_TT_220101.v -v $(TOP_STDCELL)/asap7sc7p5t_SIMPLE_RVT_TT_201020.v

TOP_LIB_RTL := $(sort $(wildcard $(ROOT)/rtl/lib/*.sv))
TOP_RTL     := $(ROOT)/rtl/pdec_pkg.sv $(filter-out $(ROOT)/rtl/pdec_pkg.sv,$(sort $(wildcard $(ROOT)/rtl/pdec_*.sv))) $(ROOT)/rtl/pdec.sv
TOP_MODELS  := $(sort $(wildcard $(ROOT)/sim/models/*.sv))
TOP_CORE    := $(ROOT)/rtl/core/pdec_core_pkg.sv $(filter-out $(ROOT)/rtl/core/pdec_core_pkg.sv,$(sort $(wildcard $(ROOT)/rtl/core/*.sv)))
TOP_UNIT    := $(ROOT)/tests/unit/top
TOP_TESTS   := registers window_reset loader decode stall power dec_reset start_reset \
               load_refused_drain load_unstarted_slot release_queued_retx retx_second
TOP_SEEDS   := 1 2 3

.PHONY: top-lint top-elab top-unit top-check

top-check: top-lint top-elab top-unit

# Lint of the top against the real core; warnings inside rtl/core are not counted here.
top-lint:
	mkdir -p $(TOP_BUILD)
	verilator --lint-only -Wall -Wno-SPECIFYIGN --timescale 1ns/1ps \
	  $(TOP_UNIT)/kit_cells.vlt $(TOP_UNIT)/lint.vlt \
	  $(TOP_LIB_RTL) $(TOP_RTL) $(TOP_MODELS) $(TOP_CORE) $(TOP_CELLS) \
	  --top-module pdec > $(TOP_BUILD)/lint.log 2>&1; echo $$? > $(TOP_BUILD)/lint.rc
	@if grep -E '^%(Warning|Error)' $(TOP_BUILD)/lint.log | grep -v '/rtl/core/' | grep -v 'Exiting due to'; then \
	  echo "top-lint: FAIL"; exit 1; fi
	@if [ "$$(cat $(TOP_BUILD)/lint.rc)" != 0 ] && ! grep -q 'Exiting due to' $(TOP_BUILD)/lint.log; then \
	  echo "top-lint: the linter did not finish"; exit 1; fi
	@echo "top-lint: PASS"

# Elaboration for synthesis with the core, macros and kit cells as black boxes.
top-elab:
	mkdir -p $(TOP_BUILD)/elab
	printf '%s\n' \
	  'read_liberty -lib $(TOP_NLDM)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib' \
	  'read_liberty -lib $(TOP_NLDM)/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz' \
	  'read_liberty -lib $(TOP_NLDM)/fakeram7_64x256.lib $(TOP_NLDM)/fakeram7_256x32.lib $(TOP_NLDM)/fakeram7_128x64.lib' \
	  'read_slang --top pdec --blackboxed-module pdec_core $(filter-out %pdec_rf_64x64.sv,$(TOP_LIB_RTL)) $(TOP_RTL) $(TOP_UNIT)/pdec_stub_pkg.sv $(TOP_UNIT)/pdec_core_stub.sv' \
	  'hierarchy -check -top pdec' \
	  'proc' \
	  'check -assert' \
	  'stat' > $(TOP_BUILD)/elab/elab.ys
	cd $(TOP_BUILD)/elab && TMPDIR=/tmp yosys -q -l elab.log elab.ys
	@grep -q 'Found and reported 0 problems' $(TOP_BUILD)/elab/elab.log || { echo "top-elab: FAIL"; exit 1; }
	@echo "top-elab: PASS"

# Unit bench of the top around a stub core, every test with several seeds.
top-unit:
	mkdir -p $(TOP_BUILD)/unit
	verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --timescale 1ns/1ps \
	  --top-module tb_pdec_top -Mdir $(TOP_BUILD)/unit/obj \
	  $(TOP_UNIT)/pdec_stub_pkg.sv $(TOP_LIB_RTL) $(TOP_RTL) $(TOP_MODELS) \
	  $(TOP_UNIT)/pdec_core_stub.sv $(TOP_UNIT)/tb_pdec_top.sv $(TOP_CELLS) > $(TOP_BUILD)/unit/build.log 2>&1
	@fails=0; for test in $(TOP_TESTS); do for seed in $(TOP_SEEDS); do \
	  timeout 300 $(TOP_BUILD)/unit/obj/Vtb_pdec_top +test=$$test +seed=$$seed > $(TOP_BUILD)/unit/$$test.$$seed.log 2>&1; \
	  if grep -q "UNIT PASS $$test" $(TOP_BUILD)/unit/$$test.$$seed.log && ! grep -q FAIL $(TOP_BUILD)/unit/$$test.$$seed.log; then \
	    echo "PASS $$test seed $$seed"; else echo "FAIL $$test seed $$seed"; fails=$$((fails + 1)); fi; \
	done; done; test $$fails -eq 0
