# SIGN-OFF
# make signoff rebuilds both levels from the commit to GDS, runs the sign-off whole on the partition and then on the
# top, and then every project check. make signoff-checks runs the checks alone, on the layouts already built. Every
# step runs whatever the earlier ones gave, each step's log and exit status go to a folder of their own, and the
# summary at the end gives each step's verdict and main figure. Either target fails if any step fails.
STEPS_BUILD = $(SIGNOFF_BUILD)/steps
CHECK_STEPS_BUILD = $(SIGNOFF_BUILD)/checks
STEPS_SUMMARY = $(SIGNOFF_BUILD)/summary.txt
CHECK_STEPS_SUMMARY = $(SIGNOFF_BUILD)/checks_summary.txt

SIGNOFF_STEPS := commit build-core build-top signoff-core signoff-top
SIGNOFF_CHECK_STEPS ?= flat-timing flat-clock ir-sum check-bumps check-budgets-top check-budgets-routed \
  check-floorplan-core check-floorplan-top check-spares-core check-spares-top check-slvt-core check-slvt-top \
  check-scan-core check-scan-top check-fourstate check-isolation check-poweroff equiv-top

# STEPS
goal_flat-timing := flat-timing
goal_flat-clock := flat-clock
goal_ir-sum := ir-sum
goal_check-bumps := check-bumps
goal_check-budgets-top := check-budgets-top
goal_check-budgets-routed := check-budgets-routed check-budgets-routed-case
goal_check-spares-core := check-spares-core check-spares-case
goal_check-spares-top := check-spares-top
goal_check-floorplan-core := check-floorplan-core
goal_check-floorplan-top := check-floorplan-top
goal_check-slvt-core := check-slvt LEVEL=pdec_core
goal_check-slvt-top := check-slvt LEVEL=pdec
goal_check-scan-core := check-scan LEVEL=pdec_core
goal_check-scan-top := check-scan LEVEL=pdec
goal_check-fourstate := check-fourstate
goal_check-isolation := check-isolation
goal_check-poweroff := check-poweroff
goal_equiv-top := equiv-top equiv-top-case

run_level_signoff-core := pdec_core
run_level_signoff-top := pdec

# The checks judge the layouts as they stand, so the stages that they read are never remade by them; a missing
# stage fails its check.
KEEP_LAYOUTS = $(foreach level,pdec_core pdec,-o $(FLOW_BUILD)/$(level)/layout/5_detail.odb \
  -o $(FLOW_BUILD)/$(level)/layout/10_final.odb)

# Under make -n every step is printed, and the make steps recurse to print their own commands; nothing is run.
dry_run = $(findstring n,$(firstword -$(MAKEFLAGS)))

define newline


endef

# ONE STEP
# $(1) folder, $(2) step, $(3) command. The recipe goes on whatever the step's status.
step_body = echo "== $(2)"; { $(3); } > $(1)/$(2).log 2>&1; echo $$? > $(1)/$(2).status; \
  echo "== $(2) exit $$(cat $(1)/$(2).status)"
step_run = @$(step_body)

make_step = $(if $(dry_run),+$(MAKE) $(3),$(call step_run,$(1),$(2),$(MAKE) --no-print-directory $(3)))

check_step = $(call make_step,$(1),$(2),$(KEEP_LAYOUTS) $(goal_$(2)) $(CHECK_RUNS))

# A sign-off run counts as passed only with a zero exit and a last verdict line of SIGNOFF PASS for its level.
# SIGNOFF_FLAGS=--release applies the release bars to both runs. A release compares the figures with
# runs/signoff.csv, so it records nothing; an earlier run with --record writes them.
SIGNOFF_FLAGS ?=
signoff_record = $(if $(findstring --release,$(SIGNOFF_FLAGS)),,--record)
signoff_command = signoff run signoff/$(run_level_$(1)).toml $(signoff_record) $(SIGNOFF_FLAGS) --out $(SIGNOFF_BUILD)/$(run_level_$(1)) -j $(FLOW_THREADS)

signoff_step = $(if $(dry_run),$(signoff_command),$(call step_run,$(STEPS_BUILD),$(1),$(signoff_command) && \
  grep '^SIGNOFF ' $(STEPS_BUILD)/$(1).log | tail -n 1 | grep -q '^SIGNOFF PASS $(run_level_$(1)):'))

# FIGURES
# The main figure of each step from its log (log in the shell), printed after a pass. After a failure the step's
# own failure line is printed instead, else the log's first FAIL line, else its last line that is not make's.
failure_default = { grep -m 1 'FAIL' $$log || grep -v '^make\(\[[0-9]*\]\)\?: ' $$log | grep . | tail -n 1 || tail -n 1 $$log; } 2> /dev/null

figure_commit = head -n 1 $$log
failure_commit = $(figure_commit)

failure_build-core = { grep -m 1 -F '***' $$log || tail -n 1 $$log; } 2> /dev/null
failure_build-top = $(failure_build-core)


signoff_figures = import json, sys; r = json.load(open(sys.argv[1])); f = r.get("figures", {}); \
  bad = [n for n, c in r.get("checks", {}).items() if c.get("status") in ("fail", "error")]; \
  print("; ".join((["failed " + ", ".join(bad)] if bad else []) + \
  ["%s %+.1f ps" % (n, 1000 * f[k]) for n, k in (("setup", "setup_slack_ns"), ("hold", "hold_slack_ns")) if k in f] + \
  (["IR %.2f%%" % f["ir_drop_pct"]] if "ir_drop_pct" in f else [])))
signoff_figure = echo "$$(grep '^SIGNOFF ' $$log 2> /dev/null | tail -n 1 | grep . || echo 'no verdict'); \
  $$($(PYTHON) -c '$(signoff_figures)' $(SIGNOFF_BUILD)/$(run_level_$(1))/report.json 2> /dev/null || echo 'no report')"
figure_signoff-core = $(call signoff_figure,signoff-core)
failure_signoff-core = $(figure_signoff-core)
figure_signoff-top = $(call signoff_figure,signoff-top)
failure_signoff-top = $(figure_signoff-top)

figure_flat-timing = awk '$$3 == "worst" && ($$2 == "setup" || $$2 == "hold") && (!($$2 in worst) || $$4 + 0 < worst[$$2] + 0) \
  { worst[$$2] = $$4; where[$$2] = $$1 } END { if ("setup" in worst) printf "setup %s ps (%s), hold %s ps (%s)\n", \
  worst["setup"], where["setup"], worst["hold"], where["hold"] }' $$log

figure_flat-clock = sed -nE 's/^registers of both levels +([0-9]+) +insertion +([0-9.]+ ps) +skew +([0-9.]+ ps).*/insertion \2, skew \3 over \1 registers/p' $$log

figure_ir-sum = awk '$$1 ~ /^(VDD|VDD_DEC|VSS)$$/ && NF > 5 { printf "%s%s %.2f%%", sep, $$1, $$4; sep = ", " } \
  END { if (sep != "") print " summed over the levels" }' $$log

figure_check-bumps = sed -nE 's/^BUMP SOURCES PASS: .* holds the ([0-9]+) derived points/\1 bump points as derived/p' $$log

figure_budgets = sed -nE 's/^([0-9]+ misses, [0-9]+ ports without a budget)/\1/p' $$log | paste -sd ';' | sed 's/;/, /g'
figure_check-budgets-top = $(figure_budgets)
figure_check-budgets-routed = { $(figure_budgets); } | sed 's/^/func and shift: /'

figure_spares = sed -nE 's/^PASS  (sets|reach): (.*)/\1 \2/p' $$log | sed -E 's/, (aoi|flop|inv|mux|nand|nor|oai|tie) [0-9]+//g' \
  | paste -sd ';' | sed 's/;/, /g'
figure_check-spares-core = $(figure_spares)
figure_check-spares-top = $(figure_spares)

figure_floorplan = { sed -nE 's/^(PASS|FAIL)  (utilization|density): ([0-9.]+%).*/\2 \3/p' $$log; \
  sed -nE 's/^FLOORPLAN (PASS|FAIL): //p' $$log; } | paste -sd ';' | sed 's/;/, /g'
figure_check-floorplan-core = $(figure_floorplan)
figure_check-floorplan-top = $(figure_floorplan)

figure_slvt = sed -nE 's/^(pass|FAIL)  (.*): [0-9]+ cells .* SLVT ([0-9.]+%) against.*/\2 \3/p' $$log | paste -sd ';' | sed 's/;/, /g'
figure_check-slvt-core = $(figure_slvt)
figure_check-slvt-top = $(figure_slvt)

figure_scan = sed -nE 's/^SCAN ([0-9]+ chains, [0-9]+ shifts).*/\1/p' $$log
figure_check-scan-core = $(figure_scan)
figure_check-scan-top = { $(figure_scan); sed -nE 's/^used spare flops of pdec off the chains, which scan misses: ([0-9]+).*/\1 used spare flops off the chains/p' $$log; } \
  | paste -sd ';' | sed 's/;/, /g'

figure_check-fourstate = sed -nE 's/^FOURSTATE (judged .*), fault.*/\1/p' $$log
figure_check-isolation = sed -nE 's/^(clamps: [^;]*);.*/\1/p' $$log
figure_check-poweroff = sed -nE 's/^check-poweroff: PASS \((.*)\)/sets \1/p' $$log
figure_equiv-top = sed -nE 's/^equiv-top: //p' $$log | tail -n 1
failure_check-poweroff = { grep -m 1 '^check-poweroff: FAIL' $$log || $(failure_default); }

# SUMMARY
# $(1) folder, $(2) steps, $(3) title, $(4) file. A step without an exit status did not run, and fails.
summary_row = log=$(1)/$(2).log; status=$$(cat $(1)/$(2).status 2> /dev/null || echo none); \
  if [ "$$status" = 0 ]; then verdict=PASS; figure=$$($(or $(figure_$(2)),true) | head -n 1); \
  elif [ "$$status" = none ]; then verdict=FAIL; figure="not run"; \
  else verdict=FAIL; figure=$$($(or $(failure_$(2)),$(failure_default)) | head -n 1); fi; \
  printf '%-21s %s  %s\n' $(2) $$verdict "$$figure" | sed 's/ *$$//' | cut -c 1-160

step_summary = $(if $(dry_run),,@{ echo "$(3) at commit $$(git rev-parse --short HEAD), $$(date '+%Y-%m-%d %H:%M')"; \
  $(foreach step,$(2),$(call summary_row,$(1),$(step));) } > $(4); \
  failed=$$(awk 'NR > 1 && $$2 != "PASS" { printf " %s", $$1 }' $(4)); \
  total=$$(awk 'NR > 1' $(4) | wc -l); \
  if [ -n "$$failed" ]; then echo "$(3): FAIL in$$failed" >> $(4); else echo "$(3): PASS, $$total steps" >> $(4); fi; \
  echo; cat $(4); echo "summary in $(4)"; test -z "$$failed")

# Every tracked file must be as the commit holds it.
commit_command = changed=$$(git status --porcelain --untracked-files=no | wc -l); \
  echo "$$(git rev-parse --short HEAD), $$changed tracked files changed"; test $$changed -eq 0

# TARGETS
# The configurations read the layouts under build/, so the whole run only stands with the default BUILD. The
# levels' flow folders, the checks' folders and the runs' folders are emptied first, so that every
# stage is made again from the files of the commit and no stage or run of an earlier build can be judged.
.PHONY: signoff signoff-checks

signoff: CHECK_RUNS := FLAT_CORE_RUN=pdec_core FLAT_TOP_RUN=pdec
signoff:
	@test "$(abspath $(BUILD))" = "$(ROOT)/build" \
	  || { echo "make signoff runs with the default BUILD, since the sign-off configurations read build/"; exit 1; }
	rm -rf $(STEPS_BUILD) $(FLOW_BUILD)/pdec_core $(FLOW_BUILD)/pdec \
	  $(CHECKS_BUILD) $(FLAT_BUILD) $(SIGNOFF_BUILD)/pdec_core $(SIGNOFF_BUILD)/pdec
	@mkdir -p $(STEPS_BUILD)
	$(call step_run,$(STEPS_BUILD),commit,$(commit_command))
	$(call make_step,$(STEPS_BUILD),build-core,gds-core views-core equiv-core)
	$(if $(dry_run),+$(MAKE) gds-top,@if [ "$$(cat $(STEPS_BUILD)/build-core.status)" = 0 ]; then \
	  $(call step_body,$(STEPS_BUILD),build-top,$(MAKE) --no-print-directory gds-top); \
	  else echo "not run: the partition did not build" | tee $(STEPS_BUILD)/build-top.log; echo 1 > $(STEPS_BUILD)/build-top.status; fi)
	$(call signoff_step,signoff-core)
	$(call signoff_step,signoff-top)
	$(foreach step,$(SIGNOFF_CHECK_STEPS),$(call check_step,$(STEPS_BUILD),$(step))$(newline))
	$(call step_summary,$(STEPS_BUILD),$(SIGNOFF_STEPS) $(SIGNOFF_CHECK_STEPS),make signoff,$(STEPS_SUMMARY))

signoff-checks:
	$(if $(dry_run),,@rm -rf $(CHECK_STEPS_BUILD) && mkdir -p $(CHECK_STEPS_BUILD))
	$(foreach step,$(SIGNOFF_CHECK_STEPS),$(call check_step,$(CHECK_STEPS_BUILD),$(step))$(newline))
	$(call step_summary,$(CHECK_STEPS_BUILD),$(SIGNOFF_CHECK_STEPS),make signoff-checks,$(CHECK_STEPS_SUMMARY))
