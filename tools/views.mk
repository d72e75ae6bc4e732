# HAND-OFF VIEWS: LAYOUT TOOL SESSIONS
# The sessions behind make views (mk/views.mk), each a fresh laypnr run that reads the routed database: netlists
# of both levels, the constraints of each mode, the top's abstract and one timing model a corner, then the
# read-back of the abstract and of each model. The top's database is the one in the layout folder that
# mk/top_inputs.mk names, so the rules below are made from mk/views.mk once that folder is known.
VIEWS ?= $(BUILD)/views
VIEWS_WORK := $(VIEWS)/work
VIEWS_THREADS := 4
VIEWS_LEVELS := pdec_core pdec
VIEWS_MODES := func shift
VIEWS_ROLES := slow typical fast
view_corner = $(if $(filter slow,$(1)),SS,$(if $(filter fast,$(1)),FF,TT))

views_env = $(call level_env,$(1)) FLOW_VIEWS=$(VIEWS)/$(1) FLOW_VIEWS_WORK=$(VIEWS_WORK)

# Level, script, log and further settings.
define views_session
	@mkdir -p $(VIEWS)/$(1) $(VIEWS_WORK)
	$(call views_env,$(1)) $(4) $(LAYPNR) -threads $(VIEWS_THREADS) -exit flow/$(2).tcl \
	  > $(VIEWS_WORK)/$(3).log 2>&1 || { tail -20 $(VIEWS_WORK)/$(3).log; exit 1; }
	tools/check_log.sh $(VIEWS_WORK)/$(3).log
endef

# Level and its layout folder.
define level_views
$(VIEWS)/$(1)/$(1).v $(VIEWS)/$(1)/$(1)_physical.v &: $(2)/10_final.odb flow/views_netlists.tcl \
  flow/read_views.tcl flow/$(1).tcl
	$$(call views_session,$(1),views_netlists,netlists_$(1))

$(VIEWS)/$(1)/$(1)_%.sdc: $(2)/10_final.odb $(VIEWS)/$(1)/$(1)_SS.spef constraints/$(1)_%.sdc \
  flow/views_constraints.tcl flow/read_views.tcl
	$$(call views_session,$(1),views_constraints,constraints_$(1)_$$*,FLOW_SDC=constraints/$(1)_$$*.sdc FLOW_MODE=$$*)
endef

# The top's layout folder.
define top_views
# The abstract's supply pins lie at the chip's bumps over the top's M8 and M9 mesh.
$(VIEWS)/pdec/pdec.lef: $(1)/10_final.odb flow/views_abstract.tcl flow/read_views.tcl flow/pdec.tcl
	$$(call views_session,pdec,views_abstract,abstract_pdec)

# One corner a session, from the functional constraints less set_driving_cell.
$(VIEWS)/pdec/pdec_%.lib: $(1)/10_final.odb $(VIEWS)/pdec/pdec_SS.spef constraints/pdec_func.sdc \
  flow/views_liberty.tcl flow/read_views.tcl $(FLOW_BUILD)/pdec_core/views/pdec_core.lef
	$$(call views_session,pdec,views_liberty,liberty_pdec_$$*,FLOW_CORNER=$$(call view_corner,$$*))

# The UPF's read-back also needs the routed design that it names.
$(VIEWS_WORK)/read_pdec.upf.tsv: $(1)/10_final.odb
endef

# READ-BACK
# Each view in a session of its own, which reads nothing else but the kit's technology.
$(VIEWS_WORK)/read_%.tsv: $(VIEWS)/pdec/% flow/views_read.tcl
	@mkdir -p $(@D)
	$(call views_env,pdec) FLOW_VIEW_FILE=$< FLOW_DESIGN=pdec FLOW_VIEW_FACTS=$@ $(LAYPNR) -threads 1 -exit flow/views_read.tcl \
	  > $(VIEWS_WORK)/read_$*.log 2>&1 || { tail -20 $(VIEWS_WORK)/read_$*.log; exit 1; }
	tools/check_log.sh $(VIEWS_WORK)/read_$*.log
