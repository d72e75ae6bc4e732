# TOP UNDER CHECK
# The project's checks of the top and the top's hand-off views read the routed top from TOP_LAYOUT, its sign-off
# run from TOP_SIGNOFF and its RTL and benches from the design file TOP_DESIGN, whose paths are taken from the
# project's root. By default that is release 1.2, the metal-only ECO on release 1.1's routed top, with the
# patched copy of the RTL and benches. Release 1.1's top is checked with
#   TOP_LAYOUT=$(FLOW_BUILD)/pdec/layout TOP_SIGNOFF=$(SIGNOFF_BUILD)/pdec TOP_DESIGN=design.json
# The ECO keeps release 1.1's placement, so the placed top stays in $(FLOW_BUILD)/pdec/layout for both.
TOP_LAYOUT ?= $(FLOW_BUILD)/pdec_eco/layout
TOP_SIGNOFF ?= $(SIGNOFF_BUILD)/pdec_eco
TOP_DESIGN ?= $(BUILD)/eco/design.json

# The rest follows from those three. The sign-off configuration is named as its run folder is, and names the
# top's synthesized netlist (for the ECO, the patched RTL synthesized again).
TOP_NAME = $(notdir $(patsubst %/,%,$(dir $(TOP_LAYOUT))))
TOP_CONFIG ?= signoff/$(notdir $(TOP_SIGNOFF)).toml
TOP_SYNTH ?= $(shell $(PYTHON) -c 'import sys, tomllib; print(tomllib.load(open(sys.argv[1], "rb"))["files"]["synth"])' \
  $(TOP_CONFIG) 2> /dev/null)
TOP_CHECKS = $(CHECKS_BUILD)/$(TOP_NAME)

# Spare cells that the change uses; release 1.1's top uses none.
TOP_USED_SPARES ?= $(if $(filter $(abspath $(FLOW_BUILD)/pdec/layout),$(abspath $(TOP_LAYOUT))),,eco/spares.tsv)

# The layout folder of a level, the top's being TOP_LAYOUT, and the flow's settings of the level with that folder.
level_layout = $(if $(filter pdec,$(1)),$(TOP_LAYOUT),$(FLOW_BUILD)/$(1)/layout)
level_env = $(subst FLOW_OUT=$(FLOW_BUILD)/$(1)/layout,FLOW_OUT=$(call level_layout,$(1)),$(call flow_env,$(1)))

# Lists from a design file: files, macro models, and the bench's folder, whose extra/ holds the project's own
# benches. A design file that cannot be read gives empty lists, which the checks refuse.
design_list = $(shell $(PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join($(2)))' $(1) 2> /dev/null)
TOP_DESIGN_FILES = $(call design_list,$(TOP_DESIGN),d["files"])
TOP_DESIGN_MODELS = $(call design_list,$(TOP_DESIGN),[m["model"] for m in d["macros"] if m.get("model")])
TOP_BENCH_EXTRA = $(addsuffix /extra,$(firstword $(call design_list,$(TOP_DESIGN),d["bench"]["inc"])))

# A check that needs the design file stops when it gives no files.
top_design_present = test -n "$(strip $(TOP_DESIGN_FILES))" || { echo "$(1): no files from $(TOP_DESIGN)"; exit 1; }
