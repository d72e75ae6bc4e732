CORE_BUILD := $(BUILD)/core
CORE_RTL := rtl/core/pdec_core_pkg.sv \
	rtl/lib/pdec_sram_64x256.sv rtl/lib/pdec_rf_64x64.sv \
	$(filter-out rtl/core/pdec_core_pkg.sv,$(wildcard rtl/core/*.sv))
CORE_MODELS := sim/models/fakeram7_64x256.sv sim/models/fakeregfile_64x64.sv
CORE_TB := tests/unit/core/pdec_core_tb.sv
CORE_CASES ?= rate_half_2048 plain_64_k40 plain_128_k64 plain_256_k160 plain_512_k256 \
	plain_1024_k200 plain_1024_k700 plain_2048_k1500 harq_1024 harq_512 sched_error_128 \
	random_2048 random_sizes random_harq_1024

.PHONY: core-lint core-sim core-sim-errors core-sim-reset core-sim-icarus core-cycles

core-lint:
	verilator --lint-only -Wall $(CORE_MODELS) $(CORE_RTL) --top-module pdec_core

$(CORE_BUILD)/verilator/Vpdec_core_tb: $(CORE_RTL) $(CORE_MODELS) $(CORE_TB)
	mkdir -p $(CORE_BUILD)/verilator
	verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style --assert \
		--Mdir $(CORE_BUILD)/verilator --top-module pdec_core_tb \
		$(CORE_MODELS) $(CORE_RTL) $(CORE_TB) -o Vpdec_core_tb

core-sim: $(CORE_BUILD)/verilator/Vpdec_core_tb
	set -e; for name in $(CORE_CASES); do \
		$(CORE_BUILD)/verilator/Vpdec_core_tb +case=tests/cases/$$name | tee $(CORE_BUILD)/$$name.log | grep -E "BENCH|FAIL" ; \
		grep -q "BENCH PASS" $(CORE_BUILD)/$$name.log; \
	done

# Broken schedule words, 8 word + kind: kind 0 type code, 1 early END, 2 gap,
# 3 size, 4 pc field.
CORE_CORRUPT ?= 0 25 42 67 108 2 160 1

core-sim-errors: $(CORE_BUILD)/verilator/Vpdec_core_tb
	set -e; for corrupt in $(CORE_CORRUPT); do \
		$(CORE_BUILD)/verilator/Vpdec_core_tb +case=tests/cases/plain_512_k256 +corrupt=$$corrupt > $(CORE_BUILD)/corrupt.log; \
		grep -E "BENCH" $(CORE_BUILD)/corrupt.log | sed "s/^/corrupt $$corrupt: /"; \
		grep -q "BENCH PASS" $(CORE_BUILD)/corrupt.log; \
	done

# Reset held in mid-decode, after so many cycles, then every step of the case.
CORE_RESET_AFTER ?= 1 5 40 200 700

core-sim-reset: $(CORE_BUILD)/verilator/Vpdec_core_tb
	set -e; for after in $(CORE_RESET_AFTER); do \
		$(CORE_BUILD)/verilator/Vpdec_core_tb +case=tests/cases/harq_1024 +reset_after=$$after > $(CORE_BUILD)/reset.log; \
		grep -E "BENCH" $(CORE_BUILD)/reset.log | sed "s/^/reset after $$after: /"; \
		grep -q "BENCH PASS" $(CORE_BUILD)/reset.log; \
	done

core-sim-icarus: $(CORE_RTL) $(CORE_MODELS) $(CORE_TB)
	mkdir -p $(CORE_BUILD)/icarus
	iverilog -g2012 -o $(CORE_BUILD)/icarus/pdec_core_tb.vvp -s pdec_core_tb \
		$(CORE_MODELS) $(CORE_RTL) $(CORE_TB)
	set -e; for name in $(CORE_CASES); do \
		vvp -n $(CORE_BUILD)/icarus/pdec_core_tb.vvp +case=tests/cases/$$name | tee $(CORE_BUILD)/$$name.icarus.log | grep -E "BENCH|FAIL" ; \
		grep -q "BENCH PASS" $(CORE_BUILD)/$$name.icarus.log; \
	done

core-cycles:
	$(PYTHON) model/cycle_model.py tests/cases/rate_half_2048.nodes
