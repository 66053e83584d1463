# hand-off views of the final database and signoff's extraction, in build/views
VIEWS_DIR := $(CURDIR)/build/views
VIEWS_DB = $(FLOW_RESULTS)/6_final.odb
VIEWS_GDS = $(FLOW_RESULTS)/6_final.gds
VIEWS_SPEF_DIR = $(SIGNOFF_OUT)/parasitics
VIEWS_SCAN_CHAINS = $(subst /results/,/reports/,$(FLOW_RESULTS))/scan_chains_cts.txt
VIEWS_CORNERS := SS TT FF
VIEWS_RUN ?= signoff-r9
VIEWS_THREADS ?= 2
VIEWS_PYTHON ?= $(or $(PYTHON_EXE),python3)
VIEWS_OPENROAD = timeout 3600 openroad -no_init -no_splash -threads $(VIEWS_THREADS) -exit

# outline fixed at RTL freeze, die in um
VIEWS_OUTLINE := 385.67 193.32
VIEWS_VOLTAGES := --voltage SS 0.63 --voltage TT 0.7 --voltage FF 0.77
VIEWS_KIT_GDS = $(wildcard $(FLOW_HOME)/platforms/asap7/gds/*.gds)

VIEWS_LIBERTY := $(VIEWS_CORNERS:%=$(VIEWS_DIR)/srt_slice_%.lib)
VIEWS_INSERTION := $(VIEWS_CORNERS:%=$(VIEWS_DIR)/insertion_%.tsv)
VIEWS_SPEF := $(VIEWS_CORNERS:%=$(VIEWS_DIR)/srt_slice_%.spef)
VIEWS_SDC := $(VIEWS_DIR)/srt_slice_func.sdc $(VIEWS_DIR)/srt_slice_shift.sdc
VIEWS_LATENCY := $(VIEWS_DIR)/latency_SS.tsv $(VIEWS_DIR)/latency_FF.tsv
VIEWS_ALL := $(VIEWS_DIR)/srt_slice.gds $(VIEWS_DIR)/srt_slice.lef $(VIEWS_LIBERTY) $(VIEWS_SPEF) $(VIEWS_SDC) \
  $(VIEWS_DIR)/rtl_ports.json

.PHONY: views views-check doc-tables views-selftest

views: $(VIEWS_ALL) $(VIEWS_LATENCY)
	$(MAKE) --no-print-directory views-check

# the database itself, read once for the abstract, both netlists and the pin shapes
$(VIEWS_DIR)/srt_slice.lef: $(VIEWS_DB) scripts/views_write.tcl
	mkdir -p $(@D)
	VIEWS_DB=$(VIEWS_DB) VIEWS_DIR=$(@D) $(VIEWS_OPENROAD) scripts/views_write.tcl > $(@D)/write.log 2>&1 \
	  || { tail -20 $(@D)/write.log; exit 1; }

$(VIEWS_DIR)/srt_slice.v $(VIEWS_DIR)/srt_slice.pg.v $(VIEWS_DIR)/pins.tsv $(VIEWS_DIR)/macros.tsv: $(VIEWS_DIR)/srt_slice.lef

$(VIEWS_DIR)/srt_slice.gds: $(VIEWS_GDS)
	mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/srt_slice_%.spef: $(VIEWS_SPEF_DIR)/%.spef
	mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/srt_slice_%.sdc: constraints/%.sdc constraints/common.sdc scripts/views_sdc.py
	python3 scripts/views_sdc.py $< --out $@

$(VIEWS_DIR)/model/func.sdc: constraints/func.sdc constraints/common.sdc scripts/views_sdc.py
	python3 scripts/views_sdc.py $< --no-drivers --out $@

# one session a corner: with several corners loaded the fast model gets the slow clock-to-output
$(VIEWS_DIR)/srt_slice_%.lib $(VIEWS_DIR)/insertion_%.tsv: $(VIEWS_DB) $(VIEWS_SPEF_DIR)/%.spef $(VIEWS_DIR)/model/func.sdc \
    scripts/views_timing.tcl scripts/corner_timing.tcl
	VIEWS_CORNER=$* VIEWS_DB=$(VIEWS_DB) VIEWS_SPEF=$(VIEWS_SPEF_DIR)/$*.spef VIEWS_SDC=$(VIEWS_DIR)/model/func.sdc \
	  VIEWS_LIBERTY=$(VIEWS_DIR)/srt_slice_$*.lib VIEWS_INSERTION=$(VIEWS_DIR)/insertion_$*.tsv \
	  $(VIEWS_OPENROAD) scripts/views_timing.tcl > $(VIEWS_DIR)/timing_$*.log 2>&1 \
	  || { tail -20 $(VIEWS_DIR)/timing_$*.log; exit 1; }

# setup of the read stages at SS and hold at FF
$(VIEWS_DIR)/latency_%.tsv: $(VIEWS_DB) $(VIEWS_SPEF_DIR)/%.spef scripts/bank_latency.tcl scripts/corner_timing.tcl
	mkdir -p $(@D)
	LATENCY_DB=$(VIEWS_DB) LATENCY_SDC=constraints/func.sdc LATENCY_SPEF=$(VIEWS_SPEF_DIR)/$*.spef LATENCY_CORNER=$* \
	  LATENCY_TABLE=$@ $(VIEWS_OPENROAD) scripts/bank_latency.tcl > $(VIEWS_DIR)/latency_$*.log 2>&1 \
	  || { tail -20 $(VIEWS_DIR)/latency_$*.log; exit 1; }

$(VIEWS_DIR)/rtl_ports.json: $(RTL_SOURCES)
	mkdir -p $(@D)
	yosys -q -l $(@D)/rtl_ports.log -p "read_liberty -lib $(RTL_LIBERTY)/fakeram_256x128.lib; \
	  read_liberty -lib $(RTL_LIBERTY)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib; \
	  read_slang -G NUM_BANKS=$(NUM_BANKS) --top srt_slice $(RTL_SOURCES); \
	  hierarchy -top srt_slice; select srt_slice; write_json -selected $@.part"
	mv $@.part $@

VIEWS_CHECK = $(VIEWS_PYTHON) scripts/views_check.py --rtl-ports $(VIEWS_DIR)/rtl_ports.json
VIEWS_DOC = python3 scripts/doc_tables.py --run $(VIEWS_RUN)

views-check:
	$(VIEWS_CHECK) --pins $(VIEWS_DIR)/pins.tsv --lef $(VIEWS_DIR)/srt_slice.lef \
	  --outline $(VIEWS_OUTLINE) --limits signoff/srt_slice.limits.toml \
	  $(foreach corner,$(VIEWS_CORNERS),--liberty $(corner) $(VIEWS_DIR)/srt_slice_$(corner).lib) $(VIEWS_VOLTAGES) \
	  --verilog $(VIEWS_DIR)/srt_slice.v --supply-verilog $(VIEWS_DIR)/srt_slice.pg.v \
	  $(VIEWS_SPEF:%=--spef %) $(VIEWS_SDC:%=--sdc %) \
	  --gds $(VIEWS_DIR)/srt_slice.gds --macros $(VIEWS_DIR)/macros.tsv --kit-gds $(VIEWS_KIT_GDS)
	$(VIEWS_DOC) --check pins $(VIEWS_DIR)/pins.tsv
	$(VIEWS_DOC) --check insertion $(VIEWS_INSERTION)
	$(VIEWS_DOC) --check latency $(VIEWS_LATENCY)
	$(VIEWS_DOC) --check scan $(VIEWS_SCAN_CHAINS)

# writes the three tables into doc/integration.rst, to be committed with the views' run
doc-tables: $(VIEWS_DIR)/pins.tsv $(VIEWS_INSERTION) $(VIEWS_LATENCY)
	$(VIEWS_DOC) pins $(VIEWS_DIR)/pins.tsv
	$(VIEWS_DOC) insertion $(VIEWS_INSERTION)
	$(VIEWS_DOC) latency $(VIEWS_LATENCY)
	$(VIEWS_DOC) scan $(VIEWS_SCAN_CHAINS)

# Each check must fail on its bad input, for the reason given by the grep after it. The bad
# inputs are copies of the built views with one thing changed.
VIEWS_BAD = $(VIEWS_DIR)/selftest
VIEWS_BASE_CHECK = $(VIEWS_CHECK) --pins $(VIEWS_DIR)/pins.tsv

views-selftest:
	rm -rf $(VIEWS_BAD)
	mkdir -p $(VIEWS_BAD)

	# abstract: desc_valid 0.576 um north, and a SIZE 1 um wider
	awk '/^  PIN desc_valid$$/ { inside = 1 } inside && $$1 == "RECT" { $$3 += 0.576; $$5 += 0.576 } \
	  /^  END desc_valid$$/ { inside = 0 } { print }' $(VIEWS_DIR)/srt_slice.lef > $(VIEWS_BAD)/moved_pin.lef
	! cmp -s $(VIEWS_DIR)/srt_slice.lef $(VIEWS_BAD)/moved_pin.lef
	! $(VIEWS_BASE_CHECK) --lef $(VIEWS_BAD)/moved_pin.lef --outline $(VIEWS_OUTLINE) --limits signoff/srt_slice.limits.toml \
	  > $(VIEWS_BAD)/moved_pin.log
	grep -q "FAIL .*1 pins differ from the database, .*desc_valid: LEF" $(VIEWS_BAD)/moved_pin.log
	sed 's/^  SIZE \([0-9.]*\) BY/  SIZE 386.668 BY/' $(VIEWS_DIR)/srt_slice.lef > $(VIEWS_BAD)/wide.lef
	! $(VIEWS_BASE_CHECK) --lef $(VIEWS_BAD)/wide.lef --outline $(VIEWS_OUTLINE) --limits signoff/srt_slice.limits.toml \
	  > $(VIEWS_BAD)/wide.log
	grep -q "FAIL .*SIZE (386.668, 193.32), the outline" $(VIEWS_BAD)/wide.log
	grep -q "FAIL .*over the limit of 74560" $(VIEWS_BAD)/wide.log

	# ports: verd_valid renamed in the netlist, and an SDC that names a port the RTL lacks
	sed 's/\bverd_valid\b/verd_valid_q/' $(VIEWS_DIR)/srt_slice.v > $(VIEWS_BAD)/renamed.v
	! $(VIEWS_BASE_CHECK) --verilog $(VIEWS_BAD)/renamed.v > $(VIEWS_BAD)/renamed.log
	grep -q "FAIL  renamed.v: 1 RTL ports missing \['verd_valid'\], 1 not in the RTL \['verd_valid_q'\]" $(VIEWS_BAD)/renamed.log
	sed 's/get_ports verd_ready/get_ports verd_ack/' $(VIEWS_DIR)/srt_slice_func.sdc > $(VIEWS_BAD)/unknown_port.sdc
	! $(VIEWS_BASE_CHECK) --sdc $(VIEWS_BAD)/unknown_port.sdc > $(VIEWS_BAD)/unknown_port.log
	grep -q "FAIL .*names ports that the RTL top lacks: \['verd_ack'\]" $(VIEWS_BAD)/unknown_port.log

	# database pins: verd_valid on the west edge, and payload_out_data[7] 1 um east
	awk -F'\t' -v OFS='\t' '$$1 == "verd_valid" { $$7 = $$7 - $$5; $$5 = 0 } { print }' $(VIEWS_DIR)/pins.tsv > $(VIEWS_BAD)/west_verdict.tsv
	! $(VIEWS_CHECK) --pins $(VIEWS_BAD)/west_verdict.tsv > $(VIEWS_BAD)/west_verdict.log
	grep -q "FAIL  pins off their side: 1, \['verd_valid on west'\]" $(VIEWS_BAD)/west_verdict.log
	awk -F'\t' -v OFS='\t' '$$1 == "payload_out_data[7]" { $$5 += 1; $$7 += 1 } { print }' $(VIEWS_DIR)/pins.tsv > $(VIEWS_BAD)/payload.tsv
	! $(VIEWS_CHECK) --pins $(VIEWS_BAD)/payload.tsv > $(VIEWS_BAD)/payload.log
	grep -q "FAIL  payload bits not aligned: 1, \['payload_out_data\[7\]" $(VIEWS_BAD)/payload.log

	# Liberty: the SS model given as the FF one
	! $(VIEWS_BASE_CHECK) --liberty SS $(VIEWS_DIR)/srt_slice_SS.lib --liberty TT $(VIEWS_DIR)/srt_slice_TT.lib \
	  --liberty FF $(VIEWS_DIR)/srt_slice_SS.lib $(VIEWS_VOLTAGES) > $(VIEWS_BAD)/corners.log
	grep -q "FAIL  srt_slice_SS.lib: nominal voltage 0.63, FF is 0.77" $(VIEWS_BAD)/corners.log
	grep -q "FAIL  clock to verd_valid by corner .* mixed up" $(VIEWS_BAD)/corners.log

	# GDS: a kit library that has a layout of the SRAM
	$(VIEWS_PYTHON) -c "import klayout.db as db; layout = db.Layout(); layout.dbu = 0.00025; \
	  cell = layout.create_cell('fakeram_256x128'); cell.shapes(layout.layer(10, 0)).insert(db.Box(0, 0, 4000, 4000)); \
	  layout.write('$(VIEWS_BAD)/kit_sram.gds')"
	! $(VIEWS_BASE_CHECK) --gds $(VIEWS_DIR)/srt_slice.gds --macros $(VIEWS_DIR)/macros.tsv \
	  --kit-gds $(VIEWS_BAD)/kit_sram.gds > $(VIEWS_BAD)/gds.log
	grep -q "FAIL .*\['fakeram_256x128'\] left empty though the kit's GDS has their layout" $(VIEWS_BAD)/gds.log

	# document: one row of the pin table changed
	sed '0,/^     - west$$/s//     - east/' doc/integration.rst > $(VIEWS_BAD)/integration.rst
	! cmp -s doc/integration.rst $(VIEWS_BAD)/integration.rst
	! $(VIEWS_DOC) --check --doc $(VIEWS_BAD)/integration.rst pins $(VIEWS_DIR)/pins.tsv > $(VIEWS_BAD)/table.log
	grep -q "FAIL .*the committed pins table differs from the database's" $(VIEWS_BAD)/table.log

	# model SDC: constraints whose clock driver is no longer written as one command
	mkdir -p $(VIEWS_BAD)/constraints
	cp constraints/func.sdc $(VIEWS_BAD)/constraints/
	sed 's/^set_driving_cell \(.*\) \[get_ports {core_clk ring_clk}\]$$/set clock_ports [get_ports {core_clk ring_clk}]\nset_driving_cell \1 $$clock_ports/' \
	  constraints/common.sdc > $(VIEWS_BAD)/constraints/common.sdc
	! cmp -s constraints/common.sdc $(VIEWS_BAD)/constraints/common.sdc
	! python3 scripts/views_sdc.py $(VIEWS_BAD)/constraints/func.sdc --no-drivers --out $(VIEWS_BAD)/model.sdc \
	  > $(VIEWS_BAD)/sdc.log 2>&1
	grep -q "FAIL .*no set_driving_cell on core_clk and ring_clk" $(VIEWS_BAD)/sdc.log

	@echo "views-selftest: every check failed on its bad input"
