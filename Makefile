TOP := ridgeback_fre
STREAMS ?=
VT_FLAVORS ?= RVT LVT

BUILD := build
RTL := $(wildcard rtl/*.v)
FUNC_SDC := constraints/$(TOP).func.sdc
SHIFT_SDC := constraints/$(TOP).shift.sdc

OPENROAD := openroad -no_init -exit -threads 4
export TMPDIR := /tmp

.DELETE_ON_ERROR:
.PHONY: synth floorplan pdn place timing_place constraints check_floorplan early ci lint test model clean FORCE

# a stage reruns only when the content of its inputs changes. each stage's stamp lists the hashes of its inputs
# and is rewritten only when that list changes, so a fresh checkout with new dates rebuilds nothing.
define stamp
	@mkdir -p $(@D)
	@{ sha1sum $(filter-out FORCE,$^); echo "$(1)" | sha1sum; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# synthesis
SYNTH_NETLIST := $(BUILD)/synth/$(TOP).v

synth: $(SYNTH_NETLIST)

$(BUILD)/synth/inputs.sha1: flow/synth.tcl design.json $(RTL) FORCE
	$(call stamp,STREAMS=$(STREAMS) VT_FLAVORS=$(VT_FLAVORS))

$(SYNTH_NETLIST): $(BUILD)/synth/inputs.sha1
	REPORT_DIR=$(@D) OUTPUT_NETLIST=$@ STREAMS=$(STREAMS) VT_FLAVORS="$(VT_FLAVORS)" \
	  yosys -q -l $(@D)/synth.log -c flow/synth.tcl

# floorplan
FLOORPLAN_DB := $(BUILD)/floorplan/$(TOP).odb

floorplan: $(FLOORPLAN_DB)

$(BUILD)/floorplan/inputs.sha1: flow/floorplan.tcl flow/platform.tcl $(SYNTH_NETLIST) $(FUNC_SDC) FORCE
	$(call stamp,VT_FLAVORS=$(VT_FLAVORS))

$(FLOORPLAN_DB): $(BUILD)/floorplan/inputs.sha1
	NETLIST=$(SYNTH_NETLIST) SDC=$(FUNC_SDC) OUTPUT_DB=$@ REPORT_DIR=$(@D) VT_FLAVORS="$(VT_FLAVORS)" \
	  $(OPENROAD) -log $(@D)/floorplan.log flow/floorplan.tcl

# power grid
PDN_DB := $(BUILD)/pdn/$(TOP).odb

pdn: $(PDN_DB)

$(BUILD)/pdn/inputs.sha1: flow/pdn.tcl flow/platform.tcl $(FLOORPLAN_DB) FORCE
	$(call stamp,VT_FLAVORS=$(VT_FLAVORS))

$(PDN_DB): $(BUILD)/pdn/inputs.sha1
	INPUT_DB=$(FLOORPLAN_DB) OUTPUT_DB=$@ REPORT_DIR=$(@D) VT_FLAVORS="$(VT_FLAVORS)" \
	  $(OPENROAD) -log $(@D)/pdn.log flow/pdn.tcl

# scan swap, placement and stitching
REPAIR_SETUP ?= 0
SCAN_DB := $(BUILD)/place/$(TOP).scan.odb
PLACE_DB := $(BUILD)/place/$(TOP).odb

place: $(PLACE_DB)

$(BUILD)/place/inputs.sha1: flow/scan.tcl flow/place.tcl flow/platform.tcl $(PDN_DB) $(FUNC_SDC) FORCE
	$(call stamp,VT_FLAVORS=$(VT_FLAVORS) REPAIR_SETUP=$(REPAIR_SETUP))

$(PLACE_DB): $(BUILD)/place/inputs.sha1
	INPUT_DB=$(PDN_DB) OUTPUT_DB=$(SCAN_DB) REPORT_DIR=$(@D) VT_FLAVORS="$(VT_FLAVORS)" \
	  $(OPENROAD) -log $(@D)/scan.log flow/scan.tcl
	INPUT_DB=$(SCAN_DB) OUTPUT_DB=$@ SDC=$(FUNC_SDC) REPORT_DIR=$(@D) VT_FLAVORS="$(VT_FLAVORS)" \
	  REPAIR_SETUP=$(REPAIR_SETUP) $(OPENROAD) -log $(@D)/place.log flow/place.tcl

# placed timing, one session for each mode and corner
TIMING_RUNS := func_SS func_FF shift_SS shift_FF
TIMING_SUMMARY := $(BUILD)/place/timing_summary.txt

timing_place: $(TIMING_SUMMARY)

$(BUILD)/place/timing/inputs.sha1: flow/report_timing.tcl flow/platform.tcl $(PLACE_DB) $(FUNC_SDC) $(SHIFT_SDC) FORCE
	$(call stamp,VT_FLAVORS=$(VT_FLAVORS))

$(BUILD)/place/timing/%.summary: $(BUILD)/place/timing/inputs.sha1
	INPUT_DB=$(PLACE_DB) MODE=$(word 1,$(subst _, ,$*)) CORNERS=$(word 2,$(subst _, ,$*)) \
	  SDC=constraints/$(TOP).$(word 1,$(subst _, ,$*)).sdc REPORT_DIR=$(@D) VT_FLAVORS="$(VT_FLAVORS)" \
	  $(OPENROAD) -log $(@D)/$*.log flow/report_timing.tcl

$(TIMING_SUMMARY): $(TIMING_RUNS:%=$(BUILD)/place/timing/%.summary)
	cat $^ > $@
	cat $@

# lint, with the clock gate and the macros as black boxes taken from their Liberty
LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
LINT_LIBS := $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
  $(foreach macro,fakeram7_256x256 fakeram_256x64 fakeregfile_128x64,$(LIB_DIR)/$(macro).lib)

lint: $(BUILD)/lint/cells.v
	verilator --lint-only -Wall --top-module $(TOP) $(if $(STREAMS),-GSTREAMS=$(STREAMS)) $(BUILD)/lint/cells.vlt \
	  $(BUILD)/lint/cells.v $(RTL)

$(BUILD)/lint/cells.v: $(LINT_LIBS)
	@mkdir -p $(@D)
	yosys -q -p "$(foreach lib,$^,read_liberty -lib $(lib);) write_verilog -blackboxes $@"
	printf '%s\n' '`verilator_config' 'lint_off -file "*/cells.v"' > $(@D)/cells.vlt

# constraints on the placed design: every endpoint constrained, no loop, no name that matches nothing
CONSTRAINT_LOGS := $(BUILD)/place/constraints_func.log $(BUILD)/place/constraints_shift.log

constraints: $(CONSTRAINT_LOGS)

SDC_func ?= $(FUNC_SDC)
SDC_shift ?= $(SHIFT_SDC)

$(BUILD)/place/constraints_%.log: $(PLACE_DB) $(FUNC_SDC) $(SHIFT_SDC) flow/check_constraints.tcl FORCE
	INPUT_DB=$(PLACE_DB) MODE=$* SDC=$(SDC_$*) VT_FLAVORS="$(VT_FLAVORS)" \
	  $(OPENROAD) -log $@.new flow/check_constraints.tcl
	@if grep -E 'STA-0(36[0-9]|47[0-9])' $@.new; then echo "constraints: a name in the $* SDC matches nothing"; exit 1; fi
	mv $@.new $@

# floorplan and scan targets on the placed design
check_floorplan: $(PLACE_DB)
	INPUT_DB=$(PLACE_DB) $(OPENROAD) -log $(BUILD)/place/check_floorplan.log flow/check_floorplan.tcl

# the sign-off command's early checks on the placed design
early: $(PLACE_DB)
	signoff run signoff/$(TOP).toml --early $(PLACE_DB)

# continuous integration
ci:
	signoff run signoff/$(TOP).toml --only lock,design,bench,mutants
	$(MAKE) place REPAIR_SETUP=0
	$(MAKE) constraints check_floorplan early

# bench and model
test:
	signoff run signoff/$(TOP).toml --only lock,design,bench,mutants

model:
	$(MAKE) -C model model

clean:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/pdn $(BUILD)/place $(BUILD)/lint

# four-state reset simulation
# icarus cannot parse the concurrent assertions, so they are blanked, line for line, in a copy of the rtl; a
# file named in FOUR_STATE_CASE replaces the rtl file of the same stem
FOUR_STATE_CASE ?=
FOUR_STATE_RTL := $(filter-out $(foreach case,$(FOUR_STATE_CASE),rtl/$(basename $(basename $(notdir $(case)))).v),$(RTL)) \
  $(FOUR_STATE_CASE)
CELL_MODEL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SEQ_MODEL := $(CELL_MODEL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v

.PHONY: four_state scan_flush

four_state: FORCE
	@rm -rf $(BUILD)/four_state
	@mkdir -p $(BUILD)/four_state/rtl
	@for file in tests/four_state/reset_tb.v $(FOUR_STATE_RTL) models/fakeram7_256x256.v $(SEQ_MODEL); do \
	  test -f $$file || { echo "four_state FAIL: no $$file"; exit 1; }; done
	@for file in $(FOUR_STATE_RTL); do \
	  awk '/assert property/ {skip = 1} skip {print ""; if (/\);[[:space:]]*$$/) skip = 0; next} {print}' $$file \
	    > $(BUILD)/four_state/rtl/$$(basename $$file) || exit 1; \
	done
	@iverilog -g2012 -o $(BUILD)/four_state/reset.vvp -s reset_tb $(if $(STREAMS),-Preset_tb.STREAMS=$(STREAMS)) \
	  tests/four_state/reset_tb.v $(BUILD)/four_state/rtl/*.v models/*.v $(SEQ_MODEL) > $(BUILD)/four_state/compile.log 2>&1 \
	  || { cat $(BUILD)/four_state/compile.log; echo "four_state FAIL: the bench does not compile"; exit 1; }
	@timeout 300 vvp -n $(BUILD)/four_state/reset.vvp > $(BUILD)/four_state/reset.log 2>&1; status=$$?; \
	  grep '^four_state' $(BUILD)/four_state/reset.log; \
	  errors=$$(grep -c '^ERROR' $(BUILD)/four_state/reset.log); \
	  if [ $$errors -ne 0 ]; then echo "four_state FAIL: $$errors assertion errors in $(BUILD)/four_state/reset.log"; exit 1; fi; \
	  if [ $$status -ne 0 ] || ! grep -q '^four_state PASS' $(BUILD)/four_state/reset.log; then \
	    echo "four_state FAIL: simulation ended with status $$status"; exit 1; fi

# scan flush of the placed netlist at 100 MHz
# a sed script named in SCAN_FLUSH_CASE is applied to the netlist before simulation, and must change it
SCAN_FLUSH_CASE ?=
CELL_MODELS := $(SEQ_MODEL) $(foreach family,SIMPLE AO OA INVBUF,$(CELL_MODEL_DIR)/asap7sc7p5t_$(family)_RVT_TT_201020.v)

scan_flush: FORCE
	@rm -rf $(BUILD)/scan
	@mkdir -p $(BUILD)/scan
	@for file in $(PLACE_DB) tests/scan/write_netlist.tcl tests/scan/flush_tb.v $(CELL_MODELS) $(SCAN_FLUSH_CASE); do \
	  test -f $$file || { echo "scan_flush FAIL: no $$file"; exit 1; }; done
	@INPUT_DB=$(PLACE_DB) OUTPUT_NETLIST=$(BUILD)/scan/$(TOP).v CHAIN_FILE=$(BUILD)/scan/chains.txt \
	  $(OPENROAD) -log $(BUILD)/scan/netlist.log tests/scan/write_netlist.tcl > /dev/null 2>&1 \
	  || { tail -5 $(BUILD)/scan/netlist.log; echo "scan_flush FAIL: the netlist was not written"; exit 1; }
	@if [ -f $(BUILD)/place/scan_chains.txt ]; then \
	  awk '$$1 ~ /^[0-9]+$$/ {print $$1, $$2}' $(BUILD)/place/scan_chains.txt > $(BUILD)/scan/stitched.txt; \
	  awk '{print $$1, $$2}' $(BUILD)/scan/chains.txt | diff $(BUILD)/scan/stitched.txt - \
	    || { echo "scan_flush FAIL: chain lengths in the netlist differ from scan_chains.txt"; exit 1; }; fi
	@if [ -n "$(SCAN_FLUSH_CASE)" ]; then \
	  sed -f $(SCAN_FLUSH_CASE) $(BUILD)/scan/$(TOP).v > $(BUILD)/scan/$(TOP).case.v; \
	  if cmp -s $(BUILD)/scan/$(TOP).v $(BUILD)/scan/$(TOP).case.v; then \
	    echo "scan_flush FAIL: $(SCAN_FLUSH_CASE) changes nothing in the netlist"; exit 1; fi; \
	  mv $(BUILD)/scan/$(TOP).case.v $(BUILD)/scan/$(TOP).v; fi
	@iverilog -g2012 -o $(BUILD)/scan/flush.vvp -s flush_tb tests/scan/flush_tb.v $(BUILD)/scan/$(TOP).v models/*.v \
	  $(CELL_MODELS) > $(BUILD)/scan/compile.log 2>&1 \
	  || { cat $(BUILD)/scan/compile.log; echo "scan_flush FAIL: the netlist does not compile"; exit 1; }
	@timeout 3600 vvp -n $(BUILD)/scan/flush.vvp +chains=$(BUILD)/scan/chains.txt > $(BUILD)/scan/flush.log 2>&1; \
	  status=$$?; cat $(BUILD)/scan/flush.log; \
	  if [ $$status -ne 0 ] || ! grep -q '^scan_flush PASS' $(BUILD)/scan/flush.log; then \
	    echo "scan_flush FAIL: simulation ended with status $$status"; exit 1; fi
