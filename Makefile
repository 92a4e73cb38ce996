BUILD := build
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
TAPS ?= 4
LANE_RTL := rtl/lane rtl/common
TOP_RTL := rtl/common rtl/lane rtl/top

export PLATFORM_DIR
export LANE_BUILD := $(BUILD)/lane
export LANE_NETLIST := $(BUILD)/synth/pcc_lane.v
export LANE_SDC := flow/sdc/pcc_lane_func.sdc

include tools/tools.mk

.PHONY: lane-synth top-synth lane-floorplan lane-place lane-verify equivalence-lane lane-abstract lane-view \
	early-lane early-top check-floorplan-lane check-floorplan-lane-bad ci-flow

# synthesis
lane-synth: RTL_DIRS = $(LANE_RTL)
lane-synth:
	$(call synthesize,pcc_lane,$(LANE_NETLIST),flow/sdc/pcc_lane_func.sdc,$(TAPS))
	python3 scripts/netlist_stats.py $(LANE_NETLIST)

top-synth: RTL_DIRS = $(TOP_RTL)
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

# sign-off of the constraints before routing
LANE_SIGNOFF ?= signoff/pcc_lane.toml
TOP_SIGNOFF ?= signoff/tusker_pcc.toml

early-lane:
	signoff run $(LANE_SIGNOFF) --early $(LANE_BUILD)/placed.def

early-top:
	signoff run $(TOP_SIGNOFF) --early $(BUILD)/synth/tusker_pcc.v

# floorplan and scan targets
check-floorplan-lane:
	python3 scripts/check_lane_floorplan.py --def $(LANE_BUILD)/placed.def \
		--floorplan $(LANE_BUILD)/floorplan.def --flow flow/lane --platform $(PLATFORM_DIR)

# the same check on a copy with one ring pin moved to the spine edge must fail
check-floorplan-lane-bad:
	python3 scripts/break_def.py $(LANE_BUILD)/placed.def $(LANE_BUILD)/broken.def
	! python3 scripts/check_lane_floorplan.py --def $(LANE_BUILD)/broken.def \
		--floorplan $(LANE_BUILD)/floorplan.def --flow flow/lane --platform $(PLATFORM_DIR)

# the CI part of the flow, timed step by step
CI_STEPS := lane-synth lane-floorplan lane-place lane-verify equivalence-lane early-lane top-synth early-top \
	check-floorplan-lane check-floorplan-lane-bad
ci-flow:
	@mkdir -p $(BUILD)/ci && : > $(BUILD)/ci/times.txt
	@start=$$(date +%s); \
	for step in $(CI_STEPS); do \
		begin=$$(date +%s); \
		$(MAKE) --no-print-directory $$step || { echo "ci-flow: $$step failed"; exit 1; }; \
		echo "$$step $$(( $$(date +%s) - begin )) s" | tee -a $(BUILD)/ci/times.txt; \
	done; \
	echo "ci-flow $$(( $$(date +%s) - start )) s" | tee -a $(BUILD)/ci/times.txt
