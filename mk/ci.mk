# the landing checks, run by .ci/run; the full sign-off is 'make signoff'
SIGNOFF_CONFIG := signoff/srt_slice.toml

.PHONY: ci ci-units ci-cases ci-signoff ci-flow ci-early

ci: ci-units ci-cases ci-signoff ci-flow ci-early

ci-units: lint crossbar-test crossbar-selftest intake-test intake-selftest classifier-test classifier-selftest \
  ring-test own-four-state

# the committed cases must be what the generator writes
ci-cases: cases
	git diff --exit-code --stat -- tests/cases

ci-signoff:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only lock,design,bench,coverage,mutants --out build/signoff/ci

ci-flow: flow-ci check-floorplan-selftest scan-sim scan-selftest eco-swap-selftest

ci-early: ci-flow
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --early $(FLOW_RESULTS)/3_place.odb --out build/signoff/early
