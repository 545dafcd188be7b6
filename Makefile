TOP := ridgeback_fre
STREAMS ?=
VT_FLAVORS ?= RVT LVT
# synthesis maps to RVT and LVT; the layout stages may also swap critical cells to SLVT, kept under 25% of cells
LAYOUT_VT_FLAVORS ?= RVT LVT SLVT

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
	$(call stamp,VT_FLAVORS=$(LAYOUT_VT_FLAVORS))

$(FLOORPLAN_DB): $(BUILD)/floorplan/inputs.sha1
	NETLIST=$(SYNTH_NETLIST) SDC=$(FUNC_SDC) OUTPUT_DB=$@ REPORT_DIR=$(@D) VT_FLAVORS="$(LAYOUT_VT_FLAVORS)" \
	  $(OPENROAD) -log $(@D)/floorplan.log flow/floorplan.tcl

# power grid
PDN_DB := $(BUILD)/pdn/$(TOP).odb

pdn: $(PDN_DB)

$(BUILD)/pdn/inputs.sha1: flow/pdn.tcl flow/platform.tcl $(FLOORPLAN_DB) FORCE
	$(call stamp,VT_FLAVORS=$(LAYOUT_VT_FLAVORS))

$(PDN_DB): $(BUILD)/pdn/inputs.sha1
	INPUT_DB=$(FLOORPLAN_DB) OUTPUT_DB=$@ REPORT_DIR=$(@D) VT_FLAVORS="$(LAYOUT_VT_FLAVORS)" \
	  $(OPENROAD) -log $(@D)/pdn.log flow/pdn.tcl

# scan swap, placement and stitching
REPAIR_SETUP ?= 0
SCAN_DB := $(BUILD)/place/$(TOP).scan.odb
PLACE_DB := $(BUILD)/place/$(TOP).odb

place: $(PLACE_DB)

$(BUILD)/place/inputs.sha1: flow/scan.tcl flow/place.tcl flow/platform.tcl $(PDN_DB) $(FUNC_SDC) FORCE
	$(call stamp,VT_FLAVORS=$(LAYOUT_VT_FLAVORS) REPAIR_SETUP=$(REPAIR_SETUP))

$(PLACE_DB): $(BUILD)/place/inputs.sha1
	INPUT_DB=$(PDN_DB) OUTPUT_DB=$(SCAN_DB) REPORT_DIR=$(@D) VT_FLAVORS="$(LAYOUT_VT_FLAVORS)" \
	  $(OPENROAD) -log $(@D)/scan.log flow/scan.tcl
	INPUT_DB=$(SCAN_DB) OUTPUT_DB=$@ SDC=$(FUNC_SDC) REPORT_DIR=$(@D) VT_FLAVORS="$(LAYOUT_VT_FLAVORS)" \
	  REPAIR_SETUP=$(REPAIR_SETUP) $(OPENROAD) -log $(@D)/place.log flow/place.tcl

# placed timing, one session for each mode and corner
TIMING_RUNS := func_SS func_FF shift_SS shift_FF
TIMING_SUMMARY := $(BUILD)/place/timing_summary.txt

timing_place: $(TIMING_SUMMARY)

$(BUILD)/place/timing/inputs.sha1: flow/report_timing.tcl flow/platform.tcl $(PLACE_DB) $(FUNC_SDC) $(SHIFT_SDC) FORCE
	$(call stamp,VT_FLAVORS=$(LAYOUT_VT_FLAVORS))

$(BUILD)/place/timing/%.summary: $(BUILD)/place/timing/inputs.sha1
	INPUT_DB=$(PLACE_DB) MODE=$(word 1,$(subst _, ,$*)) CORNERS=$(word 2,$(subst _, ,$*)) \
	  SDC=constraints/$(TOP).$(word 1,$(subst _, ,$*)).sdc REPORT_DIR=$(@D) VT_FLAVORS="$(LAYOUT_VT_FLAVORS)" \
	  $(OPENROAD) -log $(@D)/$*.log flow/report_timing.tcl

$(TIMING_SUMMARY): $(TIMING_RUNS:%=$(BUILD)/place/timing/%.summary)
	cat $^ > $@
	cat $@

# clock tree and the repair after it, then timing at SS and FF in both modes
CTS_FUNC_DB := $(BUILD)/cts/$(TOP).func.odb
CTS_DB := $(BUILD)/cts/$(TOP).odb
CTS_TIMING_SUMMARY := $(BUILD)/cts/timing_summary.txt

.PHONY: cts timing_cts

cts: $(CTS_DB) $(CTS_TIMING_SUMMARY)

# setup repair after the tree follows the placement's unless CTS_REPAIR_SETUP is given; on a design that misses
# setup by hundreds of ps it takes over an hour here, so a first pass to the layout can leave it out
REPAIR_HOLD ?= 1
CTS_REPAIR_SETUP ?= $(REPAIR_SETUP)

$(BUILD)/cts/inputs.sha1: flow/cts.tcl flow/clock_balance.tcl flow/platform.tcl $(PLACE_DB) $(FUNC_SDC) FORCE
	$(call stamp,VT_FLAVORS=$(LAYOUT_VT_FLAVORS) REPAIR_SETUP=$(CTS_REPAIR_SETUP) REPAIR_HOLD=$(REPAIR_HOLD))

$(CTS_FUNC_DB): $(BUILD)/cts/inputs.sha1
	INPUT_DB=$(PLACE_DB) OUTPUT_DB=$@ SDC=$(FUNC_SDC) REPORT_DIR=$(@D) VT_FLAVORS="$(LAYOUT_VT_FLAVORS)" \
	  REPAIR_SETUP=$(CTS_REPAIR_SETUP) REPAIR_HOLD=$(REPAIR_HOLD) $(OPENROAD) -log $(@D)/cts.log flow/cts.tcl

# hold in shift is repaired in a session of its own after the func repair, because the sign-off's sdc.tcl does not
# let a later read_sdc move an input to another clock once its budget counts from a register of the tree
$(BUILD)/cts/shift_inputs.sha1: flow/shift_hold.tcl flow/platform.tcl $(CTS_FUNC_DB) $(SHIFT_SDC) FORCE
	$(call stamp,VT_FLAVORS=$(LAYOUT_VT_FLAVORS) REPAIR_HOLD=$(REPAIR_HOLD))

$(CTS_DB): $(BUILD)/cts/shift_inputs.sha1
	INPUT_DB=$(CTS_FUNC_DB) OUTPUT_DB=$@ SDC=$(SHIFT_SDC) REPORT_DIR=$(@D) VT_FLAVORS="$(LAYOUT_VT_FLAVORS)" \
	  REPAIR_HOLD=$(REPAIR_HOLD) $(OPENROAD) -log $(@D)/shift_hold.log flow/shift_hold.tcl

# timing after both repairs, one session for each mode and corner
timing_cts: $(CTS_TIMING_SUMMARY)

$(BUILD)/cts/timing/inputs.sha1: flow/report_timing.tcl flow/platform.tcl $(CTS_DB) $(FUNC_SDC) $(SHIFT_SDC) FORCE
	$(call stamp,VT_FLAVORS=$(LAYOUT_VT_FLAVORS))

$(BUILD)/cts/timing/%.summary: $(BUILD)/cts/timing/inputs.sha1
	INPUT_DB=$(CTS_DB) MODE=$(word 1,$(subst _, ,$*)) CORNERS=$(word 2,$(subst _, ,$*)) \
	  SDC=constraints/$(TOP).$(word 1,$(subst _, ,$*)).sdc REPORT_DIR=$(@D) VT_FLAVORS="$(LAYOUT_VT_FLAVORS)" \
	  $(OPENROAD) -log $(@D)/$*.log flow/report_timing.tcl

$(CTS_TIMING_SUMMARY): $(TIMING_RUNS:%=$(BUILD)/cts/timing/%.summary)
	cat $^ > $@
	cat $@

# insertion delay, skew and clock pin slew after the tree, one session for each corner
# CLOCK_CHECK_DB names another database, such as the final one, and a tcl file named in CLOCK_CASE is applied to it
# before it is timed. Parasitics are estimated from placement unless CLOCK_SPEF names an extracted SPEF, as make
# signoff does for the final layout: there the estimate read 344.9 ps and 88.8 ps at SS where the SPEF of the same
# layout gives 424.5 ps and 158.0 ps (r19)
CLOCK_CHECK_DB ?= $(CTS_DB)
CLOCK_CORNERS := SS TT FF
CLOCK_CASE ?=
CLOCK_SPEF ?=

.PHONY: check_clocks

check_clocks: FORCE
	@test -f $(CLOCK_CHECK_DB) || { echo "check_clocks FAIL: no $(CLOCK_CHECK_DB)"; exit 1; }
	@mkdir -p $(BUILD)/clocks
	@failed=0; for corner in $(CLOCK_CORNERS); do \
	  rm -f $(BUILD)/clocks/$$corner.log; \
	  INPUT_DB=$(CLOCK_CHECK_DB) SDC=$(FUNC_SDC) CORNERS=$$corner REPORT_DIR=$(BUILD)/clocks CASE=$(CLOCK_CASE) \
	    $(if $(CLOCK_SPEF),SPEF=$(CLOCK_SPEF)) VT_FLAVORS="$(LAYOUT_VT_FLAVORS)" timeout 1800 \
	    $(OPENROAD) -log $(BUILD)/clocks/$$corner.log flow/check_clock_tree.tcl > /dev/null 2>&1; status=$$?; \
	  grep '^check_clocks' $(BUILD)/clocks/$$corner.log; \
	  if [ $$status -ne 0 ] || ! grep -q '^check_clocks PASS' $(BUILD)/clocks/$$corner.log; then failed=1; fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "check_clocks FAIL: see $(BUILD)/clocks"; exit 1; fi; \
	echo "check_clocks PASS: insertion, skew and clock pin slew within limits at $(CLOCK_CORNERS)"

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

# global and detailed route
# ALLOW_CONGESTION=1 keeps a run going past global-route overflow and router violations, and GRT_ITERATIONS and
# DRT_END_ITERATION cut the global and detailed route short; all three are for looking at a congested placement.
# the router counts its rounds from 0 and runs round DRT_END_ITERATION too, so DRT_END_ITERATION=1 gives two.
# the detailed route is a stage of its own that starts from the global route's database and guides, and runs on
# DRT_THREADS threads (a round on this design took about 85 minutes and 24 GB at four)
ALLOW_CONGESTION ?= 0
DRT_END_ITERATION ?=
GRT_ITERATIONS ?=
DRT_THREADS ?= 8
GRT_DB := $(BUILD)/grt/$(TOP).odb
ROUTE_DB := $(BUILD)/route/$(TOP).odb

.PHONY: grt route final

grt: $(GRT_DB)

$(BUILD)/grt/inputs.sha1: flow/global_route.tcl flow/clock_balance.tcl flow/platform.tcl $(CTS_DB) $(FUNC_SDC) FORCE
	$(call stamp,VT_FLAVORS=$(LAYOUT_VT_FLAVORS) ALLOW_CONGESTION=$(ALLOW_CONGESTION) GRT_ITERATIONS=$(GRT_ITERATIONS))

$(GRT_DB): $(BUILD)/grt/inputs.sha1
	INPUT_DB=$(CTS_DB) OUTPUT_DB=$@ SDC=$(FUNC_SDC) CORNERS=SS REPORT_DIR=$(@D) \
	  VT_FLAVORS="$(LAYOUT_VT_FLAVORS)" ALLOW_CONGESTION=$(ALLOW_CONGESTION) GRT_ITERATIONS=$(GRT_ITERATIONS) \
	  $(OPENROAD) -log $(@D)/global_route.log flow/global_route.tcl

route: $(ROUTE_DB)

$(BUILD)/route/inputs.sha1: flow/detailed_route.tcl flow/platform.tcl $(GRT_DB) FORCE
	$(call stamp,VT_FLAVORS=$(LAYOUT_VT_FLAVORS) ALLOW_CONGESTION=$(ALLOW_CONGESTION) DRT_END_ITERATION=$(DRT_END_ITERATION) DRT_THREADS=$(DRT_THREADS))

$(ROUTE_DB): $(BUILD)/route/inputs.sha1
	INPUT_DB=$(GRT_DB) OUTPUT_DB=$@ REPORT_DIR=$(@D) VT_FLAVORS="$(LAYOUT_VT_FLAVORS)" \
	  ALLOW_CONGESTION=$(ALLOW_CONGESTION) DRT_END_ITERATION=$(DRT_END_ITERATION) \
	  openroad -no_init -exit -threads $(DRT_THREADS) -log $(@D)/detailed_route.log flow/detailed_route.tcl

# ECO on the routed database
# an SLVT swap on the failing setup paths, slew and hold repair on the extracted wires, and the wires of the router's
# leftover violations taken off. With ECO_ROUTE=full every net then loses its wires and the detailed route starts
# over from the guides; with ECO_ROUTE=changed it routes only what lost its wires and repairs from the rest. That
# router stops with DRT-1231 where a pin beside kept wires has no access point left, so that pin's net also loses its
# wires and the route is run again, up to five times.
# ECO_EDITS=swap makes only the SLVT swap, which keeps every wire, and its database needs no new route
ECO_EDITS ?= all
ECO_ROUTE ?= full
ECO_EDIT_DB := $(BUILD)/eco/$(TOP).edit.odb
ECO_DB := $(if $(filter swap,$(ECO_EDITS)),$(ECO_EDIT_DB),$(BUILD)/eco/$(TOP).odb)
ECO_DRT_END_ITERATION ?= $(if $(filter full,$(ECO_ROUTE)),$(DRT_END_ITERATION),24)
# ECO=1 (the default) puts the stage between the detailed route and the final stage. Its sign-off run with the logic
# free at legalization and a fresh global route (r27) read setup -126.2 ps, hold -3.1 ps at FF and 273 router
# violations, the best layout so far; r25, with every cell locked, had lost 105 ps of setup to a displaced delay
# cell. ECO=0 sends the routed database to the final stage as it is
ECO ?= 1
FINAL_INPUT_DB := $(if $(filter 1,$(ECO)),$(ECO_DB),$(ROUTE_DB))

.PHONY: eco

eco: $(ECO_DB)

$(BUILD)/eco/inputs.sha1: flow/eco.tcl flow/eco_apply.tcl flow/net_names.tcl flow/platform.tcl $(ROUTE_DB) $(FUNC_SDC) FORCE
	$(call stamp,VT_FLAVORS=$(LAYOUT_VT_FLAVORS) ALLOW_CONGESTION=$(ALLOW_CONGESTION) REPAIR_HOLD=$(REPAIR_HOLD) ECO_EDITS=$(ECO_EDITS) ECO_ROUTE=$(ECO_ROUTE) GRT_ITERATIONS=$(GRT_ITERATIONS))

# the ECO session lists its changes, and a session of its own makes them on the routed database
$(ECO_EDIT_DB): $(BUILD)/eco/inputs.sha1
	INPUT_DB=$(ROUTE_DB) SDC=$(FUNC_SDC) ROUTE_VIOLATIONS=$(BUILD)/route/drc.rpt REPORT_DIR=$(@D) CORNERS="SS FF TT" \
	  VT_FLAVORS="$(LAYOUT_VT_FLAVORS)" REPAIR_HOLD=$(REPAIR_HOLD) ECO_EDITS=$(ECO_EDITS) ECO_ROUTE=$(ECO_ROUTE) \
	  EDIT_LIST=$(@D)/edits.txt $(OPENROAD) -log $(@D)/eco.log flow/eco.tcl
	INPUT_DB=$(ROUTE_DB) OUTPUT_DB=$@ EDIT_LIST=$(@D)/edits.txt VT_FLAVORS="$(LAYOUT_VT_FLAVORS)" ECO_ROUTE=$(ECO_ROUTE) \
	  ALLOW_CONGESTION=$(ALLOW_CONGESTION) GRT_ITERATIONS=$(GRT_ITERATIONS) $(OPENROAD) -log $(@D)/eco_apply.log \
	  flow/eco_apply.tcl

ifneq ($(ECO_EDITS),swap)
$(BUILD)/eco/route_inputs.sha1: flow/detailed_route.tcl flow/platform.tcl $(ECO_EDIT_DB) FORCE
	$(call stamp,VT_FLAVORS=$(LAYOUT_VT_FLAVORS) ALLOW_CONGESTION=$(ALLOW_CONGESTION) DRT_END_ITERATION=$(ECO_DRT_END_ITERATION) DRT_THREADS=$(DRT_THREADS))

$(ECO_DB): $(BUILD)/eco/route_inputs.sha1
	@mkdir -p $(@D)/route
	@rm -f $(@D)/route/lost_access.txt
	@for attempt in 1 2 3 4 5; do \
	  INPUT_DB=$(ECO_EDIT_DB) OUTPUT_DB=$@ REPORT_DIR=$(@D)/route LOST_ACCESS=$(@D)/route/lost_access.txt \
	    VT_FLAVORS="$(LAYOUT_VT_FLAVORS)" ALLOW_CONGESTION=$(ALLOW_CONGESTION) DRT_END_ITERATION=$(ECO_DRT_END_ITERATION) \
	    openroad -no_init -exit -threads $(DRT_THREADS) -log $(@D)/route/detailed_route_$$attempt.log \
	    flow/detailed_route.tcl > /dev/null 2>&1 && exit 0; \
	  pin=$$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point$$/\1/p' \
	    $(@D)/route/detailed_route_$$attempt.log | head -1); \
	  if [ -z "$$pin" ]; then tail -3 $(@D)/route/detailed_route_$$attempt.log; exit 1; fi; \
	  echo "ECO route attempt $$attempt: no access point at $$pin, its net is routed again"; \
	  echo "$$pin" >> $(@D)/route/lost_access.txt; \
	done; exit 1
endif

# fill, final database, netlist and GDS
FINAL_DB := $(BUILD)/final/$(TOP).odb
FINAL_NETLIST := $(BUILD)/final/$(TOP).v
FINAL_GDS := $(BUILD)/final/$(TOP).gds

final: $(FINAL_GDS)

$(BUILD)/final/inputs.sha1: flow/finish.tcl flow/net_names.tcl flow/platform.tcl $(FINAL_INPUT_DB) FORCE
	$(call stamp,VT_FLAVORS=$(LAYOUT_VT_FLAVORS) ECO=$(ECO))

$(FINAL_DB) $(FINAL_NETLIST) $(FINAL_GDS) &: $(BUILD)/final/inputs.sha1
	INPUT_DB=$(FINAL_INPUT_DB) OUTPUT_DB=$(FINAL_DB) OUTPUT_NETLIST=$(FINAL_NETLIST) OUTPUT_GDS=$(FINAL_GDS) REPORT_DIR=$(@D) \
	  VT_FLAVORS="$(LAYOUT_VT_FLAVORS)" $(OPENROAD) -log $(@D)/finish.log flow/finish.tcl

# hand-off views of the final layout: abstract LEF, SPEF, Liberty at SS, TT and FF (one session each, the typical
# one first, since it extracts the SPEF that the others read), the netlist, the GDS and the constraints of both modes
VIEW_DIR := $(BUILD)/views
VIEW_CORNERS := TT SS FF

.PHONY: views

views: $(VIEW_DIR)/inputs.sha1
	@rm -f $(VIEW_DIR)/$(TOP).spef
	@for corner in $(VIEW_CORNERS); do \
	  INPUT_DB=$(FINAL_DB) SDC=$(FUNC_SDC) CORNERS=$$corner VIEW_DIR=$(VIEW_DIR) VT_FLAVORS="$(LAYOUT_VT_FLAVORS)" \
	    $(OPENROAD) -log $(VIEW_DIR)/$$corner.log flow/views.tcl > /dev/null 2>&1 \
	    || { tail -3 $(VIEW_DIR)/$$corner.log; echo "views FAIL: the $$corner session stopped"; exit 1; }; \
	done
	cp $(FINAL_NETLIST) $(FINAL_GDS) $(FUNC_SDC) $(SHIFT_SDC) $(VIEW_DIR)/
	@for file in $(TOP).lef $(TOP).spef $(VIEW_CORNERS:%=$(TOP)_%.lib) $(TOP).v $(TOP).gds; do \
	  test -s $(VIEW_DIR)/$$file || { echo "views FAIL: no $(VIEW_DIR)/$$file"; exit 1; }; done
	@echo "views PASS: LEF, SPEF, Liberty at $(VIEW_CORNERS), netlist, GDS and constraints in $(VIEW_DIR)"

$(VIEW_DIR)/inputs.sha1: flow/views.tcl flow/platform.tcl $(FINAL_DB) $(FUNC_SDC) FORCE
	$(call stamp,VT_FLAVORS=$(LAYOUT_VT_FLAVORS))

# constraints on the placed design: every endpoint constrained, no loop, no name that matches nothing
CONSTRAINT_LOGS := $(BUILD)/place/constraints_func.log $(BUILD)/place/constraints_shift.log

constraints: $(CONSTRAINT_LOGS)

SDC_func ?= $(FUNC_SDC)
SDC_shift ?= $(SHIFT_SDC)

$(BUILD)/place/constraints_%.log: $(PLACE_DB) $(FUNC_SDC) $(SHIFT_SDC) flow/check_constraints.tcl FORCE
	INPUT_DB=$(PLACE_DB) MODE=$* SDC=$(SDC_$*) VT_FLAVORS="$(LAYOUT_VT_FLAVORS)" \
	  $(OPENROAD) -log $@.new flow/check_constraints.tcl
	@if grep -E 'STA-0(36[0-9]|47[0-9])' $@.new; then echo "constraints: a name in the $* SDC matches nothing"; exit 1; fi
	mv $@.new $@

# floorplan and scan targets on the placed design
check_floorplan: $(PLACE_DB)
	INPUT_DB=$(PLACE_DB) $(OPENROAD) -log $(BUILD)/place/check_floorplan.log flow/check_floorplan.tcl

# the sign-off command's early checks on the placed design
early: $(PLACE_DB)
	signoff run signoff/$(TOP).toml --early $(PLACE_DB)

# own target checks
# each prints one PASS or FAIL line with its figure, and a run that ends without one fails with its exit status
FINAL_DB ?= $(BUILD)/final/$(TOP).odb
TARGET_DIR := $(BUILD)/targets

define verdict
grep '^$(1) ' $(2) 2>/dev/null; \
if [ $$status -ne 0 ] || grep -q '^$(1) FAIL' $(2) 2>/dev/null || ! grep -q '^$(1) PASS' $(2) 2>/dev/null; then \
  grep -q '^$(1) FAIL' $(2) 2>/dev/null || echo "$(1) FAIL: ended with status $$status"; exit 1; fi
endef

.PHONY: utilization slvt_share replay_latency signoff

# utilization of the scan database, after the scan swap and before tree, repair and fill
# the final database's figure with every cell is printed for information when UTILIZATION_FINAL_DB names it, and a
# tcl file named in UTILIZATION_CASE is applied to the scan database before it is measured
UTILIZATION_DB ?= $(SCAN_DB)
UTILIZATION_FINAL_DB ?=
UTILIZATION_CASE ?=

utilization: FORCE
	@mkdir -p $(TARGET_DIR)
	@rm -f $(TARGET_DIR)/utilization.log
	@INPUT_DB=$(UTILIZATION_DB) FINAL_DB=$(UTILIZATION_FINAL_DB) CASE=$(UTILIZATION_CASE) timeout 600 \
	  $(OPENROAD) -log $(TARGET_DIR)/utilization.log tests/layout/utilization.tcl > /dev/null 2>&1; status=$$?; \
	  $(call verdict,utilization,$(TARGET_DIR)/utilization.log)

# SLVT share of the final layout
# a tcl file named in SLVT_CASE is applied to the database before it is counted
SLVT_DB ?= $(FINAL_DB)
SLVT_CASE ?=

slvt_share: FORCE
	@mkdir -p $(TARGET_DIR)
	@rm -f $(TARGET_DIR)/slvt_share.log
	@INPUT_DB=$(SLVT_DB) CASE=$(SLVT_CASE) timeout 600 \
	  $(OPENROAD) -log $(TARGET_DIR)/slvt_share.log tests/layout/slvt_share.tcl > /dev/null 2>&1; status=$$?; \
	  $(call verdict,slvt_share,$(TARGET_DIR)/slvt_share.log)

# replay latency per bank and port on the rtl
# the concurrent assertions are blanked for icarus as in four_state, so the bench's own count decides, and counts in
# the immediate ones are rewritten where icarus 13.0 reads stale bits (tests/latency/icarus_counts.awk). a file named
# in LATENCY_CASE replaces the rtl file of the same stem
LATENCY_CASE ?=
LATENCY_RTL := $(filter-out $(foreach case,$(LATENCY_CASE),rtl/$(basename $(basename $(notdir $(case)))).v),$(RTL)) \
  $(LATENCY_CASE)
LATENCY_DIR := $(BUILD)/latency

replay_latency: FORCE
	@rm -rf $(LATENCY_DIR)
	@mkdir -p $(LATENCY_DIR)/rtl
	@for file in tests/latency/latency_tb.v tests/latency/icarus_counts.awk $(LATENCY_RTL) $(SEQ_MODEL); do \
	  test -f $$file || { echo "replay_latency FAIL: no $$file"; exit 1; }; done
	@for file in $(LATENCY_RTL); do \
	  awk -f tests/latency/icarus_counts.awk $$file > $(LATENCY_DIR)/rtl/$$(basename $$file) \
	    || { echo "replay_latency FAIL: $$file was not copied"; exit 1; }; \
	done
	@iverilog -g2012 -o $(LATENCY_DIR)/latency.vvp -s latency_tb $(if $(STREAMS),-Platency_tb.STREAMS=$(STREAMS)) \
	  tests/latency/latency_tb.v $(LATENCY_DIR)/rtl/*.v models/*.v $(SEQ_MODEL) > $(LATENCY_DIR)/compile.log 2>&1 \
	  || { cat $(LATENCY_DIR)/compile.log; echo "replay_latency FAIL: the bench does not compile"; exit 1; }
	@timeout 300 vvp -n $(LATENCY_DIR)/latency.vvp > $(LATENCY_DIR)/latency.log 2>&1; status=$$?; \
	  errors=$$(grep -c '^ERROR' $(LATENCY_DIR)/latency.log); \
	  if [ $$errors -ne 0 ]; then echo "replay_latency: $$errors assertion errors in $(LATENCY_DIR)/latency.log"; status=1; fi; \
	  $(call verdict,replay_latency,$(LATENCY_DIR)/latency.log)

# whole sign-off, every stage from a clean checkout to the final GDS
# the own checks run one after another beside the sign-off command; every check runs even when an earlier one fails
# and leaves one line in the summary, and the target fails at the end unless the command gives SIGNOFF PASS and
# every own check passes
SIGNOFF_DIR := $(BUILD)/signoff
# the whole run writes its figures to runs/signoff.csv, which is committed with the run record
SIGNOFF_RUN := signoff run signoff/$(TOP).toml -j 4 --record
# views runs ahead of check_clocks, which reads the SPEF that views extracts from the final layout
OWN_CHECKS := scan_flush four_state views check_clocks utilization slvt_share replay_latency
# make passes no -o option to a sub-make, so a run that keeps earlier stages with -o gives them here again
OWN_CHECK_FLAGS ?=

signoff: final
	@mkdir -p $(SIGNOFF_DIR)
	@rm -f $(SIGNOFF_DIR)/summary.txt $(SIGNOFF_DIR)/own.txt
	@failed=0; \
	$(SIGNOFF_RUN) > $(SIGNOFF_DIR)/run.log 2>&1 & signoff_pid=$$!; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $(OWN_CHECK_FLAGS) $$check SCAN_FLUSH_DB=$(FINAL_DB) CLOCK_CHECK_DB=$(FINAL_DB) CLOCK_SPEF=$(VIEW_DIR)/$(TOP).spef UTILIZATION_FINAL_DB=$(FINAL_DB) SLVT_DB=$(FINAL_DB) \
	    > $(SIGNOFF_DIR)/$$check.log 2>&1; status=$$?; \
	  line=$$(grep -E "^$$check (PASS|FAIL):" $(SIGNOFF_DIR)/$$check.log | tail -1); \
	  if [ $$status -eq 0 ] && ! grep -q -E "^$$check FAIL" $(SIGNOFF_DIR)/$$check.log; then \
	    echo "$${line:-$$check PASS: exit status 0}"; \
	  else \
	    case "$$line" in "$$check FAIL"*) echo "$$line" ;; *) echo "$$check FAIL: exit status $$status" ;; esac; \
	    failed=1; \
	  fi >> $(SIGNOFF_DIR)/own.txt; \
	done; \
	wait $$signoff_pid; status=$$?; \
	result=$$(tail -1 $(SIGNOFF_DIR)/run.log); \
	case "$$status $$result" in \
	  "0 SIGNOFF PASS"*) echo "signoff PASS: $$result" ;; \
	  *) echo "signoff FAIL: $${result:-no verdict}, exit status $$status"; failed=1 ;; \
	esac > $(SIGNOFF_DIR)/summary.txt; \
	cat $(SIGNOFF_DIR)/own.txt >> $(SIGNOFF_DIR)/summary.txt; \
	cat $(SIGNOFF_DIR)/summary.txt; \
	exit $$failed

# continuous integration
ci:
	signoff run signoff/$(TOP).toml --only lock,design,bench,mutants,coverage
	$(MAKE) place REPAIR_SETUP=0
	$(MAKE) constraints check_floorplan early

# bench and model
test:
	signoff run signoff/$(TOP).toml --only lock,design,bench,mutants,coverage

model:
	$(MAKE) -C model model

clean:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/pdn $(BUILD)/place $(BUILD)/lint

# four-state reset simulation
# icarus cannot parse the concurrent assertions, so they are blanked, line for line, in a copy of the rtl, and its
# counts are rewritten as for replay_latency; a file named in FOUR_STATE_CASE replaces the rtl file of the same stem
FOUR_STATE_CASE ?=
FOUR_STATE_RTL := $(filter-out $(foreach case,$(FOUR_STATE_CASE),rtl/$(basename $(basename $(notdir $(case)))).v),$(RTL)) \
  $(FOUR_STATE_CASE)
CELL_MODEL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SEQ_MODEL := $(CELL_MODEL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v

.PHONY: four_state scan_flush

four_state: FORCE
	@rm -rf $(BUILD)/four_state
	@mkdir -p $(BUILD)/four_state/rtl
	@for file in tests/four_state/reset_tb.v tests/latency/icarus_counts.awk $(FOUR_STATE_RTL) models/fakeram7_256x256.v \
	  $(SEQ_MODEL); do test -f $$file || { echo "four_state FAIL: no $$file"; exit 1; }; done
	@for file in $(FOUR_STATE_RTL); do \
	  awk -f tests/latency/icarus_counts.awk $$file > $(BUILD)/four_state/rtl/$$(basename $$file) \
	    || { echo "four_state FAIL: $$file was not copied"; exit 1; }; \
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

# scan flush of the placed netlist at 100 MHz, or of the database named in SCAN_FLUSH_DB
# a sed script named in SCAN_FLUSH_CASE is applied to the netlist before simulation, and must change it
SCAN_FLUSH_DB ?= $(PLACE_DB)
SCAN_FLUSH_CASE ?=
CELL_MODELS := $(SEQ_MODEL) $(foreach family,SIMPLE AO OA INVBUF,$(CELL_MODEL_DIR)/asap7sc7p5t_$(family)_RVT_TT_201020.v)

scan_flush: FORCE
	@rm -rf $(BUILD)/scan
	@mkdir -p $(BUILD)/scan
	@for file in $(SCAN_FLUSH_DB) tests/scan/write_netlist.tcl tests/scan/flush_tb.v $(CELL_MODELS) $(SCAN_FLUSH_CASE); do \
	  test -f $$file || { echo "scan_flush FAIL: no $$file"; exit 1; }; done
	@INPUT_DB=$(SCAN_FLUSH_DB) OUTPUT_NETLIST=$(BUILD)/scan/$(TOP).v CHAIN_FILE=$(BUILD)/scan/chains.txt \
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
