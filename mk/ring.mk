# ring node unit testbench
RING_BUILD := build/rtl_ring
RING_SEED ?= 1
RING_SOURCES := tb/lint.vlt tb/srt_ring_node_tb.vlt rtl/srt_pkg.sv rtl/srt_sync.sv rtl/srt_reset_sync.sv rtl/srt_clock_gate.sv \
  tb/models/ICGx1_ASAP7_75t_R.v rtl/srt_ring_node.sv tb/srt_ring_node_tb.sv
RING_BENCH := $(RING_BUILD)/Vsrt_ring_node_tb

$(RING_BENCH): $(RING_SOURCES)
	mkdir -p $(RING_BUILD)
	verilator --binary --timing --assert --timescale 1ps/1ps -Wall --top-module srt_ring_node_tb --build-jobs 2 \
	  -Mdir $(RING_BUILD)/obj -o $(abspath $@) $(RING_SOURCES)

# The second run takes the live counter as the expected high word, which the hold register must
# defeat. The third loads the reset word into the held control word as a ring reset acts, and the
# fourth changes the snapshot just behind a ring take, which the stability check must catch. The
# fifth keeps the copy's discard flag low, so a transfer held through a core reset reaches the copy
# with counts from before the reset, which the copy check must catch. These four runs have to fail.
.PHONY: ring-test
ring-test: $(RING_BENCH)
	$(RING_BENCH) +verilator+rand+reset+2 +verilator+seed+$(RING_SEED) > $(RING_BUILD)/ring_test.log
	cat $(RING_BUILD)/ring_test.log
	grep -q '^BENCH PASS' $(RING_BUILD)/ring_test.log
	$(RING_BENCH) +verilator+rand+reset+2 +verilator+seed+$(RING_SEED) +hold_check_expects_live > $(RING_BUILD)/ring_test_live_hold.log
	grep -m 3 -E '^(ERROR|BENCH)' $(RING_BUILD)/ring_test_live_hold.log
	grep -q '^BENCH FAIL' $(RING_BUILD)/ring_test_live_hold.log
	$(RING_BENCH) +verilator+rand+reset+2 +verilator+seed+$(RING_SEED) +word_changes_at_take > $(RING_BUILD)/ring_test_word_moves.log
	grep -m 3 -E '^(ERROR|BENCH)' $(RING_BUILD)/ring_test_word_moves.log
	grep -q -E '^ERROR .*(took the control word|control word changed)' $(RING_BUILD)/ring_test_word_moves.log
	grep -q '^BENCH FAIL' $(RING_BUILD)/ring_test_word_moves.log
	$(RING_BENCH) +verilator+rand+reset+2 +verilator+seed+$(RING_SEED) +snapshot_changes_at_take > $(RING_BUILD)/ring_test_snapshot_moves.log
	grep -m 3 -E '^(ERROR|BENCH)' $(RING_BUILD)/ring_test_snapshot_moves.log
	grep -q -E '^ERROR .*(took the snapshot|snapshot changed [0-9]+ ps)' $(RING_BUILD)/ring_test_snapshot_moves.log
	grep -q '^BENCH FAIL' $(RING_BUILD)/ring_test_snapshot_moves.log
	$(RING_BENCH) +verilator+rand+reset+2 +verilator+seed+$(RING_SEED) +copy_discard_off > $(RING_BUILD)/ring_test_no_discard.log
	grep -m 3 -E '^(ERROR|BENCH)' $(RING_BUILD)/ring_test_no_discard.log
	grep -q -E '^ERROR .*not 0 or a snapshot since the core reset' $(RING_BUILD)/ring_test_no_discard.log
	grep -q '^BENCH FAIL' $(RING_BUILD)/ring_test_no_discard.log

.PHONY: ring-lint
ring-lint:
	verilator --lint-only -Wall --top-module srt_ring_node tb/lint.vlt rtl/srt_pkg.sv rtl/srt_sync.sv \
	  rtl/srt_reset_sync.sv rtl/srt_clock_gate.sv tb/models/ICGx1_ASAP7_75t_R.v rtl/srt_ring_node.sv
	verilator --lint-only -Wall --top-module srt_classifier tb/lint.vlt rtl/srt_pkg.sv rtl/srt_clock_gate.sv \
	  tb/models/ICGx1_ASAP7_75t_R.v rtl/srt_classifier.sv
