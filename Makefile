BUILD := build
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
# the lane's tap count is set in its RTL; a trial may override it here
TAPS_RTL := $(shell sed -n 's/^ *parameter TAPS = \([0-9]*\).*/\1/p' rtl/lane/pcc_lane.v)
TAPS ?= $(TAPS_RTL)
LANE_RTL := rtl/lane rtl/common
TOP_RTL := rtl/common rtl/lane rtl/top

export PLATFORM_DIR
export LANE_BUILD := $(BUILD)/lane
export LANE_NETLIST := $(BUILD)/synth/pcc_lane.v
export LANE_SDC := flow/sdc/pcc_lane_func.sdc
export TOP_BUILD := $(BUILD)/top
export TOP_NETLIST := $(BUILD)/synth/tusker_pcc.v
export TOP_SDC := flow/sdc/tusker_pcc_func.sdc
export LANE_LEF := $(LANE_BUILD)/views/pcc_lane.lef
export LANE_LIB := $(LANE_BUILD)/views/pcc_lane_SS.lib
# the top reads the SRAM through its own abstract, written at the floorplan
export SRAM_LEF := $(TOP_BUILD)/fakeram_256x128.lef

include tools/tools.mk

.PHONY: cases cases-check bench-ci ci bench-four-state lane-synth top-synth lane-floorplan lane-place lane-verify equivalence-lane lane-abstract lane-view \
	early-lane early-top check-floorplan-lane check-floorplan-lane-bad ci-flow

# reference model and the bench's cases
CASE_OPTIONS := --taps $(TAPS) --d-min 17 --d-max 1284 --fifo-latency 6

cases:
	python3 model/generate.py $(CASE_OPTIONS) --out tests/cases

cases-check:
	python3 model/check.py
	rm -rf $(BUILD)/cases && python3 model/generate.py $(CASE_OPTIONS) --out $(BUILD)/cases
	diff -r -q -x README.rst tests/cases $(BUILD)/cases

# testbench, coverage and mutants at both levels, as in CI
bench-ci:
	signoff run $(TOP_SIGNOFF) --only lock,design,bench,mutants -j 12 --out $(BUILD)/ci/top
	signoff run $(LANE_SIGNOFF) --only lock,design,bench,mutants -j 12 --out $(BUILD)/ci/lane

ci: cases-check bench-ci bench-four-state ci-flow

# the bench in the four-state simulator, where no output may be unknown
bench-four-state:
	$(call four_state,idle,2)
	$(call four_state,reset_core,10)
	$(call four_state,workload,1)

# synthesis
lane-synth: RTL_DIRS = $(LANE_RTL)
lane-synth:
	$(call synthesize,pcc_lane,$(LANE_NETLIST),flow/sdc/pcc_lane_func.sdc,$(filter-out $(TAPS_RTL),$(TAPS)))
	python3 scripts/netlist_stats.py $(LANE_NETLIST)

top-synth: RTL_DIRS = $(TOP_RTL)
# the top's spine wires are longer than synthesis estimates, so it aims at 85% of the period
top-synth: SYNTH_AIM = 0.85
top-synth:
	$(call synthesize,tusker_pcc,$(BUILD)/synth/tusker_pcc.v,flow/sdc/tusker_pcc_func.sdc,)
	python3 scripts/netlist_stats.py $(BUILD)/synth/tusker_pcc.v

# lane layout
lane-floorplan:
	$(call lane_step,flow/lane/floorplan.tcl,$(LANE_BUILD)/floorplan.log)
	grep -E '^(outline|scan swap):' $(LANE_BUILD)/floorplan.log

lane-place:
	$(call lane_step,flow/lane/place.tcl,$(LANE_BUILD)/place.log)
	grep -E '^(scan stitch|placed):' $(LANE_BUILD)/place.log

lane-verify:
	$(call lane_step,flow/lane/verify.tcl,$(LANE_BUILD)/verify.log)
	grep -E '^verify' $(LANE_BUILD)/verify.log
	$(call sdc_names_check,$(LANE_BUILD)/verify.log)

equivalence-lane:
	$(lane_equivalence)

# views of the placed lane for the top, one corner a session
lane-abstract:
	$(MAKE) --no-print-directory lane-view LANE_CORNER=SS
	$(MAKE) --no-print-directory lane-view LANE_CORNER=TT
	$(MAKE) --no-print-directory lane-view LANE_CORNER=FF

lane-view:
	$(call lane_step,flow/lane/abstract.tcl,$(LANE_BUILD)/view_$(LANE_CORNER).log)

# clock trees, routing and the finished lane
.PHONY: lane-cts lane-route lane-finish lane-gds lane-views lane-routed-view
PYTHON_EXE ?= python3

lane-cts:
	$(call lane_step,flow/lane/cts.tcl,$(LANE_BUILD)/cts.log)
	grep -E '^(cts_built|cts|mean insertion)' $(LANE_BUILD)/cts.log

lane-route:
	$(call lane_step,flow/lane/route.tcl,$(LANE_BUILD)/route.log)
	grep -E '^(global route|global_route|routed|antennas|detailed route)' $(LANE_BUILD)/route.log

lane-finish:
	$(call lane_step,flow/lane/finish.tcl,$(LANE_BUILD)/finish.log)
	grep -E '^(finish|final)' $(LANE_BUILD)/finish.log

LANE_FINAL_DEF ?= $(LANE_BUILD)/final.def
LANE_GDS ?= $(LANE_BUILD)/final.gds
lane-gds:
	$(PYTHON_EXE) scripts/merge_gds.py --def $(LANE_FINAL_DEF) --platform $(PLATFORM_DIR) \
		--out $(LANE_GDS) > $(LANE_BUILD)/gds.log 2>&1 || (tail -5 $(LANE_BUILD)/gds.log; exit 1)
	grep -E '^(read|wrote)' $(LANE_BUILD)/gds.log

# views of the routed lane for the top, one corner a session
lane-views:
	$(MAKE) --no-print-directory lane-routed-view LANE_CORNER=SS
	$(MAKE) --no-print-directory lane-routed-view LANE_CORNER=TT
	$(MAKE) --no-print-directory lane-routed-view LANE_CORNER=FF

lane-routed-view:
	$(call lane_step,flow/lane/views.tcl,$(LANE_BUILD)/routed_view_$(LANE_CORNER).log)
	grep -E '^view' $(LANE_BUILD)/routed_view_$(LANE_CORNER).log

# top layout, with the placed lane's views
top-floorplan:
	python3 scripts/sram_abstract.py --lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef --out $(SRAM_LEF)
	$(call top_step,flow/top/floorplan.tcl,$(TOP_BUILD)/floorplan.log)
	grep -E '^(outline|placeable|bumps|scan swap|trunk):' $(TOP_BUILD)/floorplan.log

top-place:
	$(call top_step,flow/top/place.tcl,$(TOP_BUILD)/place.log)
	grep -E '^(placed|repair)' $(TOP_BUILD)/place.log || true

top-trunk-estimate:
	$(call top_step,flow/top/trunk_estimate.tcl,$(TOP_BUILD)/trunk_estimate.log)

check-floorplan-top:
	$(call top_step,flow/top/check.tcl,$(TOP_BUILD)/check_floorplan.log,CHECK_DEF=$(TOP_BUILD)/floorplan.def CHECK_UTILIZATION="50 54")
	$(call top_step,flow/top/check.tcl,$(TOP_BUILD)/check_placed.log,CHECK_DEF=$(TOP_BUILD)/placed.def CHECK_UTILIZATION="50 62")

# the same check with clk_core moved to the middle of the south edge, its
# shape half outside the die, must fail on both
check-floorplan-top-bad:
	sed '/^ *- clk_core + NET/,/FIXED/ s/FIXED ( [0-9]* [0-9]* ) N/FIXED ( 206280 0 ) N/' \
		$(TOP_BUILD)/placed.def > $(TOP_BUILD)/broken.def
	$(call top_step_fails,flow/top/check.tcl,$(TOP_BUILD)/check_broken.log,CHECK_DEF=$(TOP_BUILD)/broken.def)
	grep -q 'FAIL clk_core .* not on the southwest corner' $(TOP_BUILD)/check_broken.log
	grep -q 'FAIL clk_core reaches outside the die' $(TOP_BUILD)/check_broken.log

top-image:
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(TOP_BUILD)/placed.def IMAGE_PNG=$(TOP_BUILD)/placed.png \
		IMAGE_RESOLUTION=0.25 openroad -exit flow/top/image.tcl > $(TOP_BUILD)/image.log 2>&1
	convert $(TOP_BUILD)/placed.png -colors 16 PNG8:doc/images/tusker_pcc_placed.png

top-image-routed:
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(TOP_FINAL_DEF) IMAGE_PNG=$(TOP_BUILD)/routed.png \
		IMAGE_RESOLUTION=0.4 openroad -exit flow/top/image.tcl > $(TOP_BUILD)/image_routed.log 2>&1
	convert $(TOP_BUILD)/routed.png -colors 16 PNG8:doc/images/tusker_pcc_routed.png

# scan chains, clock trees, routing and the finished top
.PHONY: top-scan top-cts top-route top-finish top-gds
top-scan:
	$(call top_step,flow/top/scan_stitch.tcl,$(TOP_BUILD)/scan.log)
	grep -E '^scan stitch' $(TOP_BUILD)/scan.log

top-cts:
	$(call top_step,flow/top/cts.tcl,$(TOP_BUILD)/cts.log)
	grep -E '^(cts_built|cts|clock)' $(TOP_BUILD)/cts.log

top-route:
	$(call top_step,flow/top/route.tcl,$(TOP_BUILD)/route.log)
	grep -E '^(global route|global_route|antennas|detailed route|routed|clock)' $(TOP_BUILD)/route.log

top-finish:
	$(call top_step,flow/top/finish.tcl,$(TOP_BUILD)/finish.log)
	grep -E '^(finish|final|clock)' $(TOP_BUILD)/finish.log

TOP_FINAL_DEF ?= $(TOP_BUILD)/final.def
TOP_GDS ?= $(TOP_BUILD)/final.gds
top-gds:
	$(PYTHON_EXE) scripts/merge_gds.py --def $(TOP_FINAL_DEF) --platform $(PLATFORM_DIR) \
		--lef $(SRAM_LEF) --lef $(LANE_LEF) --gds $(LANE_GDS) \
		--allow-empty 'fakeram_*' --out $(TOP_GDS) > $(TOP_BUILD)/gds.log 2>&1 || (tail -5 $(TOP_BUILD)/gds.log; exit 1)
	grep -E '^(read|empty|wrote)' $(TOP_BUILD)/gds.log

# sign-off of the constraints before routing
LANE_SIGNOFF ?= signoff/pcc_lane.toml
TOP_SIGNOFF ?= signoff/tusker_pcc.toml

early-lane:
	signoff run $(LANE_SIGNOFF) --early $(LANE_BUILD)/placed.def

early-top:
	signoff run $(TOP_SIGNOFF) --early $(TOP_BUILD)/placed.def

# floorplan and scan targets
check-floorplan-lane:
	python3 scripts/check_lane_floorplan.py --def $(LANE_BUILD)/placed.def \
		--floorplan $(LANE_BUILD)/floorplan.def --flow flow/lane --platform $(PLATFORM_DIR)

# the same check on a copy with one ring pin moved to the spine edge must fail
check-floorplan-lane-bad:
	python3 scripts/break_def.py $(LANE_BUILD)/placed.def $(LANE_BUILD)/broken.def
	! python3 scripts/check_lane_floorplan.py --def $(LANE_BUILD)/broken.def \
		--floorplan $(LANE_BUILD)/floorplan.def --flow flow/lane --platform $(PLATFORM_DIR) \
		> $(LANE_BUILD)/check_broken.log
	grep -q '^FAULT ring_in on the west edge' $(LANE_BUILD)/check_broken.log

# the CI part of the flow, timed step by step
CI_STEPS := lane-synth lane-floorplan lane-place lane-verify equivalence-lane check-floorplan-lane \
	check-floorplan-lane-bad early-lane lane-abstract top-synth top-floorplan top-place check-floorplan-top \
	check-floorplan-top-bad early-top
ci-flow:
	@mkdir -p $(BUILD)/ci && : > $(BUILD)/ci/times.txt
	@start=$$(date +%s); \
	for step in $(CI_STEPS); do \
		begin=$$(date +%s); \
		$(MAKE) --no-print-directory $$step || { echo "ci-flow: $$step failed"; exit 1; }; \
		echo "$$step $$(( $$(date +%s) - begin )) s" | tee -a $(BUILD)/ci/times.txt; \
	done; \
	echo "ci-flow $$(( $$(date +%s) - start )) s" | tee -a $(BUILD)/ci/times.txt
