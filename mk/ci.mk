# CI
# make test runs CI's checks in lanes side by side. A lane runs its parts one after another with the threads that
# it is given, and the lanes' threads add up to CI_THREADS at most. A part that reads another part's results waits
# for it and is not run when that part failed; every other part runs whatever the others gave. Each part's log,
# exit status and time go to build/ci/, its log is printed when it ends, and make test fails when any part failed
# or did not run.
CI_BUILD := $(BUILD)/ci
CI_THREADS := 15

# SIGN-OFF RUNS
# Lock, design, bench and line and branch coverage at both levels, with mutants at the top.
.PHONY: ci-bench-core ci-bench-top
ci-bench-core:
	signoff run signoff/pdec_core.toml --only lock,design,bench,coverage -j $(THREADS) --out $(SIGNOFF_BUILD)/pdec_core.ci

ci-bench-top:
	signoff run signoff/pdec.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(SIGNOFF_BUILD)/pdec.ci

# PARTS
# Each part's make goals, run in a make of its own with its lane's threads as THREADS and FLOW_THREADS.
ci_goals_unit := unit
ci_goals_bench-core := ci-bench-core
ci_goals_bench-top := ci-bench-top
ci_goals_place-core := tools-present place-core timing-core equiv-core
ci_goals_floorplan := check-floorplan-core check-floorplan-case
ci_goals_early-core := early-core
ci_goals_early-top := early-top

# Parts that read what another part made.
ci_needs_floorplan := place-core
ci_needs_early-core := place-core

# LANES
# Threads, then the parts in their order. The top's sign-off run, with its mutants, is the longest part.
CI_LANES := top core flow
ci_threads_top := 8
ci_lane_top := bench-top early-top
ci_threads_core := 4
ci_lane_core := bench-core
ci_threads_flow := 3
ci_lane_flow := unit place-core floorplan early-core

CI_PARTS := $(foreach lane,$(CI_LANES),$(ci_lane_$(lane)))
ci_status = $(addprefix $(CI_BUILD)/,$(addsuffix .status,$(1)))

# A make of its own, outside the lanes' job slots, so that it makes its goals one at a time. Flags such as -n and
# variables given on the command line still reach it.
ci_make = MAKEFLAGS='$(patsubst -%,%,$(firstword -$(MAKEFLAGS))) -- $(MAKEOVERRIDES)' $(MAKE) --no-print-directory

# A lane's parts wait each for the one before it, as order only, so that a failure does not stop the lane.
ci_chain = $(if $(word 2,$(1)),$(eval $(call ci_status,$(word 2,$(1))): | $(call ci_status,$(firstword $(1))))$(call \
  ci_chain,$(wordlist 2,$(words $(1)),$(1))))
$(foreach lane,$(CI_LANES),$(foreach part,$(ci_lane_$(lane)),$(eval ci_threads_part_$(part) := $(ci_threads_$(lane))) \
  $(eval ci_lane_part_$(part) := $(lane)))$(call ci_chain,$(ci_lane_$(lane))))
$(foreach part,$(CI_PARTS),$(eval $(call ci_status,$(part)): | $(call ci_status,$(ci_needs_$(part)))))

# ONE PART
# The log is printed whole when the part ends, one log at a time.
$(CI_BUILD)/%.status:
	+@failed=$$(for need in $(ci_needs_$*); do [ "$$(cat $(CI_BUILD)/$$need.status)" = 0 ] || echo $$need; done); \
	start=$$(date +%s); echo "== $* started $$(date +%T), lane $(ci_lane_part_$*), $(ci_threads_part_$*) threads"; \
	if [ -n "$$failed" ]; then status="not run, $$(echo $$failed) failed"; echo "$$status" > $(CI_BUILD)/$*.log; \
	else $(ci_make) -k $(ci_goals_$*) \
	  THREADS=$(ci_threads_part_$*) FLOW_THREADS=$(ci_threads_part_$*) > $(CI_BUILD)/$*.log 2>&1; status=$$?; fi; \
	seconds=$$(( $$(date +%s) - start )); echo $$seconds > $(CI_BUILD)/$*.seconds; \
	{ echo "== $* log"; cat $(CI_BUILD)/$*.log; echo "== $* exit $$status after $$seconds s, at $$(date +%T)"; } \
	  | flock $(CI_BUILD)/print.lock cat; \
	echo $$status > $@

# SUMMARY
# Each part's lane, threads, verdict and time; a part without a status did not run, and fails.
ci_row = status=$$(cat $(CI_BUILD)/$(1).status 2> /dev/null || echo none); \
  case "$$status" in 0) verdict=PASS;; none) verdict="FAIL (not run)";; [0-9]*) verdict="FAIL (exit $$status)";; \
  *) verdict="FAIL ($$status)";; esac; \
  printf '%-12s %-5s %7s %7s s  %s\n' $(1) $(ci_lane_part_$(1)) $(ci_threads_part_$(1)) \
    "$$(cat $(CI_BUILD)/$(1).seconds 2> /dev/null || echo -)" "$$verdict"

.PHONY: ci ci-parts
ci-parts: $(call ci_status,$(CI_PARTS))

ci:
	@total=0; for threads in $(foreach lane,$(CI_LANES),$(ci_threads_$(lane))); do total=$$((total + threads)); done; \
	  test $$total -le $(CI_THREADS) || { echo "ci: the lanes take $$total threads, more than $(CI_THREADS)"; exit 1; }
	+@rm -rf $(CI_BUILD) && mkdir -p $(CI_BUILD)
	+@start=$$(date +%s); $(ci_make) -k -j $(words $(CI_LANES)) ci-parts; \
	  echo $$(( $$(date +%s) - start )) > $(CI_BUILD)/seconds
	@{ printf '%-12s %-5s %7s %9s  %s\n' part lane threads time verdict; \
	  $(foreach part,$(CI_PARTS),$(call ci_row,$(part));) } > $(CI_BUILD)/summary.txt; \
	failed=$$(grep -c ' FAIL' $(CI_BUILD)/summary.txt); \
	echo "ci: $$(( $(words $(CI_PARTS)) - failed )) passed, $$failed failed" >> $(CI_BUILD)/summary.txt; \
	echo; cat $(CI_BUILD)/summary.txt; echo "CI took $$(cat $(CI_BUILD)/seconds) s; summary in $(CI_BUILD)/summary.txt"; \
	test $$failed -eq 0
