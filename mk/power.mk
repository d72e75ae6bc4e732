# BUMP SOURCES
# The IR feed points of the top's bumps, derived from the newest DEF of the top's layout (mk/top_inputs.mk) and
# the partition's LEF, against the sources in the top's sign-off configuration. bump-sources prints the three lines
# to paste after a new outline.
BUMP_BUILD := $(BUILD)/bumps
BUMP_FLOW ?= $(FLOW_BUILD)
BUMP_LAYOUT ?= $(TOP_LAYOUT)
BUMP_TOML ?= $(TOP_CONFIG)
BUMP_DEF = $(firstword $(shell ls -t $(BUMP_LAYOUT)/*.def 2> /dev/null))
BUMP_ARGS = --def $(BUMP_DEF) --lef $(BUMP_FLOW)/pdec_core/views/pdec_core.lef

.PHONY: bump-sources check-bumps check-bumps-case

bump-sources:
	@test -n "$(BUMP_DEF)" || { echo "BUMP SOURCES FAIL: no DEF in $(BUMP_LAYOUT)"; exit 1; }
	@$(PYTHON) scripts/power/bump_sources.py $(BUMP_ARGS)

check-bumps:
	@mkdir -p $(BUMP_BUILD)
	@test -n "$(BUMP_DEF)" || { echo "BUMP SOURCES FAIL: no DEF in $(BUMP_LAYOUT)"; exit 1; }
	@$(PYTHON) scripts/power/bump_sources.py $(BUMP_ARGS) --check $(BUMP_TOML) | tee $(BUMP_BUILD)/check.txt; \
	  exit $${PIPESTATUS[0]}

# One copy has its first VDD_DEC bump moved 1 um north, another has lost its VSS line; each must fail and name it.
check-bumps-case:
	@mkdir -p $(BUMP_BUILD)
	@sed 's/\["M9", 67.58, 35\]/["M9", 67.58, 36]/' $(BUMP_TOML) > $(BUMP_BUILD)/case_moved.toml
	@sed '/^sources\.VSS = /d' $(BUMP_TOML) > $(BUMP_BUILD)/case_no_vss.toml
	@for plant in moved no_vss; do \
	  if cmp -s $(BUMP_TOML) $(BUMP_BUILD)/case_$$plant.toml; then echo "check-bumps-case planted nothing for $$plant"; exit 1; fi; \
	  if $(MAKE) --no-print-directory check-bumps BUMP_TOML=$(BUMP_BUILD)/case_$$plant.toml BUMP_BUILD=$(BUMP_BUILD)/case_$$plant \
	    > $(BUMP_BUILD)/case_$$plant.txt 2>&1; then echo "check-bumps passed with $$plant"; exit 1; fi; \
	done
	@grep -m 1 'BUMP SOURCES FAIL: VDD_DEC: missing \["M9", 67.58, 35\]' $(BUMP_BUILD)/case_moved.txt \
	  && grep -m 1 'BUMP SOURCES FAIL: VDD_DEC: not derived \["M9", 67.58, 36\]' $(BUMP_BUILD)/case_moved.txt \
	  || { echo "check-bumps failed without naming the moved bump"; exit 1; }
	@grep -m 1 'BUMP SOURCES FAIL: VSS: no sources.VSS list' $(BUMP_BUILD)/case_no_vss.txt \
	  || { echo "check-bumps failed without naming the missing VSS line"; exit 1; }
	@echo "check-bumps fails on a moved bump and on a missing line, as it must"
