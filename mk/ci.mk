# the landing checks, run by .ci/run; the full sign-off is 'make signoff'
SIGNOFF_CONFIG := signoff/srt_slice.toml
SIGNOFF_EARLY = signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --early $(FLOW_RESULTS)/3_place.odb --out build/signoff/early

.PHONY: ci ci-units ci-cases ci-signoff ci-flow ci-early signoff-early

ci-units: lint crossbar-test crossbar-selftest bank-gate-test bank-gate-selftest intake-test intake-selftest \
  classifier-test classifier-selftest \
  last-len-test \
  ring-test own-four-state

# the committed cases must be what the generator writes
ci-cases: cases
	git diff --exit-code --stat -- tests/cases

ci-signoff:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only lock,design,bench,coverage,mutants --out build/signoff/ci

ci-flow: flow-ci check-floorplan-selftest scan-sim scan-selftest eco-swap-selftest

ci-early: ci-flow
	$(SIGNOFF_EARLY)

signoff-early:
	$(SIGNOFF_EARLY)

# groups of make ci, run side by side with one log each in build/ci
CI_LOGS := build/ci
CI_JOBS ?= 6

# the flow to placement is the longest chain and keeps THREADS
CI_SIDE_THREADS ?= $(shell expr \( $(THREADS) + 1 \) / 2)

CI_GROUPS := place units cases signoff eco-swap flow-check floorplan floorplan-selftest scan-netlist scan-sim \
  scan-selftest early

CI_GROUP_place := place
CI_GROUP_units := ci-units THREADS=$(CI_SIDE_THREADS)
CI_GROUP_cases := ci-cases
CI_GROUP_signoff := ci-signoff THREADS=$(CI_SIDE_THREADS)
CI_GROUP_eco-swap := eco-swap-selftest THREADS=$(CI_SIDE_THREADS)
CI_GROUP_flow-check := flow-check THREADS=$(CI_SIDE_THREADS)
CI_GROUP_floorplan := check-floorplan THREADS=$(CI_SIDE_THREADS)
CI_GROUP_floorplan-selftest := check-floorplan-selftest THREADS=$(CI_SIDE_THREADS)
CI_GROUP_scan-netlist = $(SCAN_NETLIST)
CI_GROUP_scan-sim := scan-sim
CI_GROUP_scan-selftest := scan-selftest
CI_GROUP_early := signoff-early

# the bench in ci-signoff reads the cases that ci-cases writes
ci-group-signoff: ci-group-cases

# checks on the placed database
ci-group-flow-check ci-group-floorplan ci-group-floorplan-selftest ci-group-scan-netlist ci-group-early: ci-group-place

# both scan runs read one netlist, which must not be written twice at once
ci-group-scan-sim ci-group-scan-selftest: ci-group-scan-netlist

# a failed group stops only the groups that wait for it, and make ci fails
ci:
	@rm -rf $(CI_LOGS)
	@mkdir -p $(CI_LOGS)
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -k -j $(CI_JOBS) $(CI_GROUPS:%=ci-group-%); status=$$?; \
	for group in $(CI_GROUPS); do \
	  [ -f $(CI_LOGS)/$$group.result ] || echo "not run  $$group" > $(CI_LOGS)/$$group.result; \
	done; \
	echo "make ci groups, $$(( $$(date +%s) - start )) s in all:"; \
	cat $(CI_GROUPS:%=$(CI_LOGS)/%.result); \
	for group in $(CI_GROUPS); do \
	  if grep -q "^FAIL" $(CI_LOGS)/$$group.result; then \
	    echo "last lines of $(CI_LOGS)/$$group.log:"; \
	    tail -n 40 $(CI_LOGS)/$$group.log; \
	  fi; \
	done; \
	if [ $$status -ne 0 ]; then echo "make ci: FAILED"; exit 1; fi; \
	echo "make ci: every group passed"

# -S and -j1 keep each group as serial as before, whatever the outer make's flags
.PHONY: $(CI_GROUPS:%=ci-group-%)
$(CI_GROUPS:%=ci-group-%): ci-group-%:
	@mkdir -p $(CI_LOGS)
	@echo "start    $*"
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -S -j1 $(CI_GROUP_$*) > $(CI_LOGS)/$*.log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ $$status -eq 0 ]; then \
	  echo "pass     $* ($$seconds s)" | tee $(CI_LOGS)/$*.result; \
	else \
	  echo "FAIL     $* ($$seconds s, exit $$status), log in $(CI_LOGS)/$*.log" | tee $(CI_LOGS)/$*.result; \
	  exit 1; \
	fi
