# TOP UNDER CHECK
# The project's checks of the top and the top's hand-off views read the routed top from TOP_LAYOUT, its sign-off
# run from TOP_SIGNOFF and its RTL and benches from the design file TOP_DESIGN, whose paths are taken from the
# project's root.
TOP_LAYOUT ?= $(FLOW_BUILD)/pdec/layout
TOP_SIGNOFF ?= $(SIGNOFF_BUILD)/pdec
TOP_DESIGN ?= design.json

# The rest follows from those three. The sign-off configuration is named as its run folder is, and names the
# top's synthesized netlist.
TOP_NAME = $(notdir $(patsubst %/,%,$(dir $(TOP_LAYOUT))))
TOP_CONFIG ?= signoff/$(notdir $(TOP_SIGNOFF)).toml
TOP_SYNTH ?= $(shell $(PYTHON) -c 'import sys, tomllib; print(tomllib.load(open(sys.argv[1], "rb"))["files"]["synth"])' \
  $(TOP_CONFIG) 2> /dev/null)
TOP_CHECKS = $(CHECKS_BUILD)/$(TOP_NAME)

# Spare cells that a metal-only change has taken, listed as the spares check reads them; none at this release.
TOP_USED_SPARES ?=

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
