# rtl lint, elaboration and unit testbenches
RTL_BUILD := build/rtl_pipe
RTL_SOURCES := rtl/srt_pkg.sv rtl/srt_clock_gate.sv rtl/srt_sync.sv rtl/srt_reset_sync.sv \
  rtl/srt_bank_ram.sv rtl/srt_bank.sv rtl/srt_crossbar.sv rtl/srt_intake.sv rtl/srt_tracker.sv \
  rtl/srt_merge.sv rtl/srt_classifier.sv rtl/srt_payload_pipe.sv rtl/srt_ring_node.sv rtl/srt_slice.sv
RTL_MODELS := tb/models/ICGx1_ASAP7_75t_R.v tb/models/fakeram_256x128.v
RTL_LIBERTY := $(FLOW_HOME)/platforms/asap7/lib/NLDM
RTL_BENCH_FLAGS := --binary --timing --assert --timescale 1ps/1ps -Wall --build-jobs $(THREADS) \
  --x-initial unique --x-assign unique -GNUM_BANKS=$(NUM_BANKS)
RTL_RUN_FLAGS := +verilator+rand+reset+2 +verilator+seed+1

.PHONY: lint yosys-read crossbar-test crossbar-selftest bank-gate-test bank-gate-selftest intake-test intake-selftest \
  classifier-test classifier-selftest

lint:
	verilator --lint-only -Wall -GNUM_BANKS=$(NUM_BANKS) --top-module srt_slice tb/lint.vlt $(RTL_SOURCES) $(RTL_MODELS)

# The macro and the clock gate cell are read as black boxes from the PDK liberty.
yosys-read:
	mkdir -p $(RTL_BUILD)
	yosys -q -l $(RTL_BUILD)/yosys_read.log -p "read_liberty -lib $(RTL_LIBERTY)/fakeram_256x128.lib; \
	  read_liberty -lib $(RTL_LIBERTY)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib; \
	  read_slang --keep-hierarchy -G NUM_BANKS=$(NUM_BANKS) --top srt_slice $(RTL_SOURCES); \
	  hierarchy -check -top srt_slice"

CROSSBAR_DIR := $(RTL_BUILD)/crossbar_nb$(NUM_BANKS)
CROSSBAR_BENCH := $(CROSSBAR_DIR)/Vsrt_crossbar_tb
CROSSBAR_SOURCES := tb/lint.vlt rtl/srt_pkg.sv rtl/srt_clock_gate.sv rtl/srt_bank_ram.sv rtl/srt_bank.sv \
  rtl/srt_crossbar.sv $(RTL_MODELS) tb/srt_crossbar_tb.sv

$(CROSSBAR_BENCH): $(CROSSBAR_SOURCES)
	mkdir -p $(@D)
	verilator $(RTL_BENCH_FLAGS) --top-module srt_crossbar_tb -Mdir $(@D)/obj -o $(abspath $@) $(CROSSBAR_SOURCES)

crossbar-test: $(CROSSBAR_BENCH)
	$(CROSSBAR_BENCH) $(RTL_RUN_FLAGS) > $(CROSSBAR_DIR)/crossbar_test.log 2>&1 || (cat $(CROSSBAR_DIR)/crossbar_test.log; false)
	cat $(CROSSBAR_DIR)/crossbar_test.log
	grep -q '^srt_crossbar_tb PASSED' $(CROSSBAR_DIR)/crossbar_test.log

# An expected latency of 5 and a read that meets a write in one bank must each fail.
crossbar-selftest: $(CROSSBAR_BENCH)
	! $(CROSSBAR_BENCH) $(RTL_RUN_FLAGS) +expect_latency=5 > $(CROSSBAR_DIR)/crossbar_latency5.log 2>&1
	grep -q 'FAILED' $(CROSSBAR_DIR)/crossbar_latency5.log
	! $(CROSSBAR_BENCH) $(RTL_RUN_FLAGS) +collide=1 > $(CROSSBAR_DIR)/crossbar_collide.log 2>&1
	grep -q 'read_write_exclusive' $(CROSSBAR_DIR)/crossbar_collide.log
	tail -n 2 $(CROSSBAR_DIR)/crossbar_latency5.log $(CROSSBAR_DIR)/crossbar_collide.log

INTAKE_DIR := $(RTL_BUILD)/intake_nb$(NUM_BANKS)
INTAKE_BENCH := $(INTAKE_DIR)/Vsrt_intake_tb
INTAKE_SOURCES := tb/lint.vlt rtl/srt_pkg.sv rtl/srt_clock_gate.sv rtl/srt_intake.sv \
  tb/models/ICGx1_ASAP7_75t_R.v tb/srt_intake_tb.sv

$(INTAKE_BENCH): $(INTAKE_SOURCES)
	mkdir -p $(@D)
	verilator $(RTL_BENCH_FLAGS) --top-module srt_intake_tb -Mdir $(@D)/obj -o $(abspath $@) $(INTAKE_SOURCES)

intake-test: $(INTAKE_BENCH)
	$(INTAKE_BENCH) $(RTL_RUN_FLAGS) > $(INTAKE_DIR)/intake_test.log 2>&1 || (cat $(INTAKE_DIR)/intake_test.log; false)
	cat $(INTAKE_DIR)/intake_test.log
	grep -q '^srt_intake_tb PASSED' $(INTAKE_DIR)/intake_test.log

# A reference bank count one below the real one must fail.
intake-selftest: $(INTAKE_BENCH)
	! $(INTAKE_BENCH) $(RTL_RUN_FLAGS) +reference_banks=$(shell expr $(NUM_BANKS) - 1) > $(INTAKE_DIR)/intake_wrong_banks.log 2>&1
	tail -n 3 $(INTAKE_DIR)/intake_wrong_banks.log

# The verdict queue's head must load the verdict register while the buffer is empty, else the
# oldest buffered word, proved by induction for the classifier and for its version of commit
# 7853abd, which read the buffer through a binary pointer. A copy whose select empties the head
# when the last buffered verdict leaves as a new one arrives must fail.
HEAD_PROOF := $(RTL_BUILD)/head_proof
HEAD_PREVIOUS := 7853abd
HEAD_BREAK := s/(empty | (buffer_single & ~verdict_valid))/(empty | buffer_single)/

.PHONY: head-proof
head-proof:
	mkdir -p $(HEAD_PROOF)
	git show $(HEAD_PREVIOUS):rtl/srt_classifier.sv > $(HEAD_PROOF)/srt_classifier_previous.sv
	sed '$(HEAD_BREAK)' rtl/srt_classifier.sv > $(HEAD_PROOF)/srt_classifier_broken.sv
	! cmp -s rtl/srt_classifier.sv $(HEAD_PROOF)/srt_classifier_broken.sv
	for task in current previous; do \
	  sby -f tb/srt_classifier_head.sby -d $(HEAD_PROOF)/$$task $$task > $(HEAD_PROOF)/$$task.log 2>&1; \
	  grep -h "DONE" $(HEAD_PROOF)/$$task.log; \
	  grep -q "DONE (PASS" $(HEAD_PROOF)/$$task.log || exit 1; \
	done
	! sby -f tb/srt_classifier_head.sby -d $(HEAD_PROOF)/broken broken > $(HEAD_PROOF)/broken.log 2>&1
	grep -h "DONE\|failed assertion" $(HEAD_PROOF)/broken.log
	grep -q "DONE (FAIL" $(HEAD_PROOF)/broken.log

# The counters are preset through hierarchical deposits, so the carries into bits 16 and 32 are
# reached without 2^32 events.
CLASSIFIER_DIR := $(RTL_BUILD)/classifier
CLASSIFIER_BENCH := $(CLASSIFIER_DIR)/Vsrt_classifier_tb
CLASSIFIER_FLAGS := --binary --timing --assert --timescale 1ps/1ps -Wall --build-jobs $(THREADS) \
  --x-initial unique --x-assign unique --top-module srt_classifier_tb
CLASSIFIER_SOURCES := tb/lint.vlt rtl/srt_pkg.sv rtl/srt_clock_gate.sv tb/models/ICGx1_ASAP7_75t_R.v \
  rtl/srt_classifier.sv tb/srt_classifier_tb.sv

$(CLASSIFIER_BENCH): $(CLASSIFIER_SOURCES)
	mkdir -p $(@D)
	verilator $(CLASSIFIER_FLAGS) -Mdir $(@D)/obj -o $(abspath $@) $(CLASSIFIER_SOURCES)

classifier-test: $(CLASSIFIER_BENCH)
	$(CLASSIFIER_BENCH) $(RTL_RUN_FLAGS) > $(CLASSIFIER_DIR)/classifier_test.log 2>&1 || (cat $(CLASSIFIER_DIR)/classifier_test.log; false)
	cat $(CLASSIFIER_DIR)/classifier_test.log
	grep -q '^srt_classifier_tb PASSED' $(CLASSIFIER_DIR)/classifier_test.log

# The two carry mutants that the sign-off bench cannot reach, each made in a copy of the
# classifier, must fail: segment 2 of counter 0 never steps, and the full flag of segment 1 of
# counter 1 is set one bit off (at 0xFFDE instead of 0xFFFE).
CLASSIFIER_STEP_STUCK := s/segment_step\[part-1\] & segment_full\[part-1\];/segment_step[part-1] \& segment_full[part-1] \& !(index == 0 \&\& part == 2);/
CLASSIFIER_FULL_OFF := s/<= segment\[part\] == SEGMENT_NEARLY_FULL;/<= (segment[part] ^ ((index == 1 \&\& part == 1) ? 16'h0020 : 16'h0000)) == SEGMENT_NEARLY_FULL;/

classifier-selftest:
	@for mutant in step_stuck full_off; do \
	  dir=$(CLASSIFIER_DIR)/$$mutant; mkdir -p $$dir; \
	  case $$mutant in \
	    step_stuck) edit="$(CLASSIFIER_STEP_STUCK)" ;; \
	    full_off) edit="$(CLASSIFIER_FULL_OFF)" ;; \
	  esac; \
	  sed -e "$$edit" rtl/srt_classifier.sv > $$dir/srt_classifier.sv; \
	  if cmp -s rtl/srt_classifier.sv $$dir/srt_classifier.sv; then echo "$$mutant: the edit matched nothing"; exit 1; fi; \
	  verilator $(CLASSIFIER_FLAGS) -Mdir $$dir/obj -o $(abspath $(CLASSIFIER_DIR))/$$mutant/Vsrt_classifier_tb \
	    $(subst rtl/srt_classifier.sv,$$dir/srt_classifier.sv,$(CLASSIFIER_SOURCES)) > $$dir/build.log 2>&1 \
	    || { tail -20 $$dir/build.log; exit 1; }; \
	  if $$dir/Vsrt_classifier_tb $(RTL_RUN_FLAGS) > $$dir/run.log 2>&1; then echo "$$mutant: not caught"; exit 1; fi; \
	  grep -q 'srt_classifier_tb FAILED' $$dir/run.log || { echo "$$mutant: no verdict"; tail -5 $$dir/run.log; exit 1; }; \
	  echo "$$mutant caught:"; grep -m 2 '^ERROR' $$dir/run.log; \
	done

BANK_GATE_DIR := $(RTL_BUILD)/bank_gate_nb$(NUM_BANKS)
BANK_GATE_BENCH := $(BANK_GATE_DIR)/Vsrt_bank_gate_tb
BANK_GATE_SOURCES := $(subst tb/srt_crossbar_tb.sv,tb/srt_bank_gate_tb.sv,$(CROSSBAR_SOURCES))

$(BANK_GATE_BENCH): $(BANK_GATE_SOURCES)
	mkdir -p $(@D)
	verilator $(RTL_BENCH_FLAGS) --top-module srt_bank_gate_tb -Mdir $(@D)/obj -o $(abspath $@) $(BANK_GATE_SOURCES)

bank-gate-test: $(BANK_GATE_BENCH)
	$(BANK_GATE_BENCH) $(RTL_RUN_FLAGS) > $(BANK_GATE_DIR)/bank_gate_test.log 2>&1 || (cat $(BANK_GATE_DIR)/bank_gate_test.log; false)
	cat $(BANK_GATE_DIR)/bank_gate_test.log
	grep -q '^srt_bank_gate_tb PASSED' $(BANK_GATE_DIR)/bank_gate_test.log

# A copy of the bank RAM whose macro clock gate is always enabled must fail.
BANK_GATE_OPEN := $(BANK_GATE_DIR)/enable_high
BANK_GATE_BREAK := s/\.enable\( *\)(ce)/.enable\1(1'b1)/

bank-gate-selftest:
	mkdir -p $(BANK_GATE_OPEN)
	sed -e "$(BANK_GATE_BREAK)" rtl/srt_bank_ram.sv > $(BANK_GATE_OPEN)/srt_bank_ram.sv
	! cmp -s rtl/srt_bank_ram.sv $(BANK_GATE_OPEN)/srt_bank_ram.sv
	verilator $(RTL_BENCH_FLAGS) --top-module srt_bank_gate_tb -Mdir $(BANK_GATE_OPEN)/obj \
	  -o $(abspath $(BANK_GATE_OPEN))/Vsrt_bank_gate_tb \
	  $(subst rtl/srt_bank_ram.sv,$(BANK_GATE_OPEN)/srt_bank_ram.sv,$(BANK_GATE_SOURCES)) > $(BANK_GATE_OPEN)/build.log 2>&1 \
	  || (tail -20 $(BANK_GATE_OPEN)/build.log; false)
	! $(BANK_GATE_OPEN)/Vsrt_bank_gate_tb $(RTL_RUN_FLAGS) > $(BANK_GATE_OPEN)/run.log 2>&1
	grep -q '^srt_bank_gate_tb FAILED' $(BANK_GATE_OPEN)/run.log
	grep -m 3 '^FAIL' $(BANK_GATE_OPEN)/run.log
	tail -n 2 $(BANK_GATE_OPEN)/run.log

# The whole slice against rule 5 after a last accepted segment of L 65,536 or more, whose last_len
# cannot hold L. Every probe is sent at each forwarding distance and after the write-back.
LAST_LEN_DIR := build/rtl_last_len
LAST_LEN_BENCH := $(LAST_LEN_DIR)/Vsrt_last_len_tb
LAST_LEN_FLAGS := --binary --timing --assert --timescale 1ps/1ps -Wall --build-jobs 2 \
  --x-initial unique --x-assign unique -GNUM_BANKS=$(NUM_BANKS) --top-module srt_last_len_tb
LAST_LEN_SOURCES := tb/lint.vlt $(RTL_SOURCES) $(RTL_MODELS) tb/srt_last_len_tb.sv

$(LAST_LEN_BENCH): $(LAST_LEN_SOURCES)
	mkdir -p $(@D)
	verilator $(LAST_LEN_FLAGS) -Mdir $(@D)/obj -o $(abspath $@) $(LAST_LEN_SOURCES) > $(@D)/build.log 2>&1 \
	  || (tail -40 $(@D)/build.log; false)

.PHONY: last-len-test
last-len-test: $(LAST_LEN_BENCH)
	$(LAST_LEN_BENCH) $(RTL_RUN_FLAGS) > $(LAST_LEN_DIR)/last_len_test.log 2>&1 \
	  || (grep -m 20 '^ERROR' $(LAST_LEN_DIR)/last_len_test.log; tail -n 5 $(LAST_LEN_DIR)/last_len_test.log; false)
	cat $(LAST_LEN_DIR)/last_len_test.log
	grep -q '^BENCH PASS$$' $(LAST_LEN_DIR)/last_len_test.log
