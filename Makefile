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
include flow/handoff/handoff.mk
include eco/eco.mk
include tb/gating/gating.mk
include flow/rehearsal/rehearsal.mk

.PHONY: cases cases-check bench-ci bench-ci-top bench-ci-lane ci bench-four-state lane-synth top-synth lane-floorplan lane-gplace lane-spares lane-place lane-verify equivalence-lane lane-abstract lane-view \
	early-lane early-top check-floorplan-lane check-floorplan-lane-bad ci-flow

# reference model and the bench's cases
CASE_OPTIONS := --taps $(TAPS) --d-min 17 --d-max 1284 --fifo-latency 5

cases:
	python3 model/generate.py $(CASE_OPTIONS) --out tests/cases

cases-check:
	python3 model/check.py
	rm -rf $(BUILD)/cases && python3 model/generate.py $(CASE_OPTIONS) --out $(BUILD)/cases
	diff -r -q -x README.rst tests/cases $(BUILD)/cases

# testbench, coverage and mutants at both levels, as in CI, the two levels side by side
BENCH_CHECKS := lock,design,bench,coverage,mutants
TOP_BENCH_CORES ?= 7
LANE_BENCH_CORES ?= 7
bench-ci:
	$(MAKE) --no-print-directory -j 3 bench-ci-top bench-ci-lane

bench-ci-top:
	mkdir -p $(BUILD)/ci && signoff run $(TOP_SIGNOFF) --only $(BENCH_CHECKS) -j $(TOP_BENCH_CORES) --out $(BUILD)/ci/top \
		> $(BUILD)/ci/top.log 2>&1; status=$$?; cat $(BUILD)/ci/top.log; test $$status -eq 0

bench-ci-lane:
	mkdir -p $(BUILD)/ci && signoff run $(LANE_SIGNOFF) --only $(BENCH_CHECKS) -j $(LANE_BENCH_CORES) --out $(BUILD)/ci/lane \
		> $(BUILD)/ci/lane.log 2>&1; status=$$?; cat $(BUILD)/ci/lane.log; test $$status -eq 0

# the bench in the four-state simulator, where no output may be unknown
bench-four-state:
	$(call four_state,idle,2)
	$(call four_state,reset_core,10)
	$(call four_state,workload,1)
	$(call four_state,power_step,5)
	$(call four_state,full_scale,7)
	$(call four_state,reenable,8)
	$(call four_state,gate_phase,13)
	$(call four_state,refill,14)
	$(call four_state_taps,refill,14,8)
	$(call four_state,fifo_slip,15)
	$(call four_state,fifo_overflow,16)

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

# global placement with the scan chains, the spare cells, then repair and
# detailed placement
LANE_STITCH_LOG := $(LANE_BUILD)/gplace.log
lane-gplace:
	$(call lane_step,flow/lane/gplace.tcl,$(LANE_STITCH_LOG))
	grep -E '^scan stitch:' $(LANE_STITCH_LOG)

lane-spares:
	$(call lane_step,flow/lane/spares.tcl,$(LANE_BUILD)/spares.log)
	grep -E '^spares: (lane|cluster|[0-9]|shortfall)' $(LANE_BUILD)/spares.log

lane-place:
	$(call lane_step,flow/lane/place.tcl,$(LANE_BUILD)/place.log)
	grep -E '^placed:' $(LANE_BUILD)/place.log

lane-verify:
	$(call lane_step,flow/lane/verify.tcl,$(LANE_BUILD)/verify.log)
	grep -E '^verify' $(LANE_BUILD)/verify.log
	$(call sdc_names_check,$(LANE_BUILD)/verify.log)

# The same gate on a copy whose register u_loop.clear has its clock pin
# open, an unclocked register that is not a spare, must fail on that pin.
lane-verify-bad:
	$(call lane_step,flow/lane/break_clock.tcl,$(LANE_BUILD)/break_clock.log)
	$(call lane_step_fails,flow/lane/verify.tcl,$(LANE_BUILD)/verify_bad.log,LANE_VERIFY_DB=$(LANE_BUILD)/unclocked.odb)
	grep '^verify' $(LANE_BUILD)/verify_bad.log
	grep -q '^verify: check_setup: u_loop.clear.*/CLK (unclocked register/latch pins)$$' $(LANE_BUILD)/verify_bad.log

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
	grep -E '^(outline|placeable|bumps|scan swap|region|trunk):' $(TOP_BUILD)/floorplan.log

top-gplace:
	$(call top_step,flow/top/gplace.tcl,$(TOP_BUILD)/gplace.log)

top-spares:
	$(call top_step,flow/top/spares.tcl,$(TOP_BUILD)/spares.log)
	grep -E '^spares: (top|cluster|[0-9]|shortfall|revision byte)' $(TOP_BUILD)/spares.log

top-place:
	$(call top_step,flow/top/place.tcl,$(TOP_BUILD)/place.log)
	grep -E '^(placed|repair)' $(TOP_BUILD)/place.log || true

top-trunk-estimate:
	$(call top_step,flow/top/trunk_estimate.tcl,$(TOP_BUILD)/trunk_estimate.log)

check-floorplan-top:
	$(call top_step,flow/top/check.tcl,$(TOP_BUILD)/check_floorplan.log,CHECK_DEF=$(TOP_BUILD)/floorplan.def CHECK_UTILIZATION="50 54")
	$(call top_step,flow/top/check.tcl,$(TOP_BUILD)/check_placed.log,CHECK_DEF=$(TOP_BUILD)/placed.def CHECK_UTILIZATION="50 62")

# The same check must fail with clk_core moved to the middle of the south
# edge, its shape half outside the die, on both counts, and with the second
# stage of the clk_tx reset synchronizer moved back to the west strip, where
# it stood in release 1.1, on that register alone.
check-floorplan-top-bad:
	sed '/^ *- clk_core + NET/,/FIXED/ s/FIXED ( [0-9]* [0-9]* ) N/FIXED ( 206280 0 ) N/' \
		$(TOP_BUILD)/placed.def > $(TOP_BUILD)/broken.def
	$(call top_step_fails,flow/top/check.tcl,$(TOP_BUILD)/check_broken.log,CHECK_DEF=$(TOP_BUILD)/broken.def)
	grep -q 'FAIL clk_core .* not on the southwest corner' $(TOP_BUILD)/check_broken.log
	grep -q 'FAIL clk_core reaches outside the die' $(TOP_BUILD)/check_broken.log
	awk '$$2 ~ /^u_reset[.]u_sync_tx[.]stage1/ && $$5 == "PLACED" { $$7 = 3888; $$8 = 40230; moved++ } { print } \
		END { exit moved != 1 }' $(TOP_BUILD)/placed.def > $(TOP_BUILD)/broken_tx.def
	$(call top_step_fails,flow/top/check.tcl,$(TOP_BUILD)/check_broken_tx.log,CHECK_DEF=$(TOP_BUILD)/broken_tx.def)
	grep 'FAIL' $(TOP_BUILD)/check_broken_tx.log
	test $$(grep -c 'FAIL' $(TOP_BUILD)/check_broken_tx.log) -eq 1
	grep -q 'FAIL clk_tx sink u_reset[.]u_sync_tx[.]stage1.*/CLK at 3.888 40.230 is outside the clk_tx region' \
		$(TOP_BUILD)/check_broken_tx.log

# spare cells held to the spare plan, on the database with the scan chains
.PHONY: check-spares-top check-spares-top-bad
SPARES_TOP := SPARE_LEVEL=top SPARE_START_DB=$(TOP_BUILD)/spared.odb SPARE_STAGE_LOG=$(TOP_BUILD)/spares.log
check-spares-top:
	$(call top_step,flow/spares/check.tcl,$(TOP_BUILD)/check_spares.log,$(SPARES_TOP) SPARE_DB=$(TOP_BUILD)/scan.odb)
	grep -E '^spares' $(TOP_BUILD)/check_spares.log

# $(call spares_broken_top,fault,line): the check must fail on a copy with
# that fault, with that line
define spares_broken_top
	$(call top_step,flow/spares/break.tcl,$(TOP_BUILD)/break_spares_$(1).log,$(SPARES_TOP) SPARE_BREAK=$(1) SPARE_DB=$(TOP_BUILD)/scan.odb SPARE_BROKEN_DB=$(TOP_BUILD)/spares_$(1).odb)
	$(call top_step_fails,flow/spares/check.tcl,$(TOP_BUILD)/check_spares_$(1).log,$(SPARES_TOP) SPARE_DB=$(TOP_BUILD)/spares_$(1).odb)
	grep -E '$(2)' $(TOP_BUILD)/check_spares_$(1).log
endef

check-spares-top-bad:
	$(call spares_broken_top,untied,^spares: FAULT tied: spare_g00_nand2/A is open)
	$(call spares_broken_top,loaded,^spares: FAULT outputs: spare_g01_inv_a/Y drives net spare_break_load)
	$(call spares_broken_top,moved,^spares: FAULT cluster: ring_node has 0 spare flops within)
	$(call spares_broken_top,dont_touch,^spares: FAULT dont_touch: spare_g00_nor2 is not dont_touch)
	$(call spares_broken_top,mix,^spares: FAULT mix: spare_g00 lacks xor2)
	$(call spares_broken_top,chain,^spares: FAULT chain: spare_g00_flop_a is in a scan chain)
	$(call spares_broken_top,region,^spares: FAULT region: spare_g[0-9]+_flop_a at .* lies outside the clk_tx region)
	$(call spares_broken_top,revision,^spares: FAULT revision: bit 1 has 0 tie outputs connected)

top-image:
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(TOP_BUILD)/placed.def IMAGE_PNG=$(TOP_BUILD)/placed.png \
		IMAGE_RESOLUTION=0.25 openroad -exit flow/top/image.tcl > $(TOP_BUILD)/image.log 2>&1
	convert $(TOP_BUILD)/placed.png -colors 16 PNG8:doc/images/tusker_pcc_placed.png

top-image-routed:
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(TOP_FINAL_DEF) IMAGE_PNG=$(TOP_BUILD)/routed.png \
		IMAGE_RESOLUTION=0.4 openroad -exit flow/top/image.tcl > $(TOP_BUILD)/image_routed.log 2>&1
	convert $(TOP_BUILD)/routed.png -colors 16 PNG8:doc/images/tusker_pcc_routed.png

# the routed lane's picture for the documents
LANE_IMAGE_PNG ?= $(LANE_BUILD)/routed.png
lane-image-routed:
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(LANE_FINAL_DEF) IMAGE_PNG=$(LANE_IMAGE_PNG) \
		IMAGE_RESOLUTION=0.1 openroad -threads 2 -exit flow/lane/image.tcl > $(LANE_IMAGE_PNG:.png=.log) 2>&1
	convert $(LANE_IMAGE_PNG) -colors 16 PNG8:doc/images/pcc_lane_routed.png

# pictures of the routed levels with their spare groups outlined (magenta)
# and the top's revision tie pairs (cyan), for the documents
.PHONY: lane-image-spares top-image-spares
SPARES_IMAGE = QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(1) IMAGE_PNG=$(2).png IMAGE_MARKS=$(2).marks \
	IMAGE_RESOLUTION=$(3) IMAGE_LEFS="$(4)" openroad -threads 2 -exit flow/spares/image.tcl > $(2).log 2>&1 \
	|| (tail -3 $(2).log; exit 1); grep '^image:' $(2).log; \
	convert $(2).png -fill none -strokewidth 3 -draw "$$(cat $(2).marks)" -colors 16 PNG8:$(5)
lane-image-spares:
	$(call SPARES_IMAGE,$(LANE_FINAL_DEF),$(LANE_BUILD)/spares_image,0.1,,doc/images/pcc_lane_spares.png)

top-image-spares:
	$(call SPARES_IMAGE,$(TOP_FINAL_DEF),$(TOP_BUILD)/spares_image,0.4,$(SRAM_LEF) $(LANE_LEF),doc/images/tusker_pcc_spares.png)

# scan chains, clock trees, routing and the finished top
.PHONY: top-scan top-cts top-route top-eco top-finish top-gds
top-scan:
	$(call top_step,flow/top/scan_stitch.tcl,$(TOP_BUILD)/scan.log)
	grep -E '^scan stitch' $(TOP_BUILD)/scan.log

top-cts:
	$(call top_step,flow/top/cts.tcl,$(TOP_BUILD)/cts.log)
	grep -E '^(cts_built|cts|clock)' $(TOP_BUILD)/cts.log

top-route:
	$(call top_step,flow/top/route.tcl,$(TOP_BUILD)/route.log)
	grep -E '^(global route|global_route|antennas|detailed route|routed|clock)' $(TOP_BUILD)/route.log

# repair on the extracted routes, as an ECO of the routed database
top-eco:
	$(call top_step,flow/top/eco.tcl,$(TOP_BUILD)/eco.log)
	grep -E '^(eco)' $(TOP_BUILD)/eco.log

top-finish:
	$(call top_step,flow/top/finish.tcl,$(TOP_BUILD)/finish.log)
	grep -E '^(finish|final|clock|gates)' $(TOP_BUILD)/finish.log

TOP_FINAL_DEF ?= $(TOP_BUILD)/final.def
TOP_GDS ?= $(TOP_BUILD)/final.gds
top-gds:
	$(PYTHON_EXE) scripts/merge_gds.py --def $(TOP_FINAL_DEF) --platform $(PLATFORM_DIR) \
		--lef $(SRAM_LEF) --lef $(LANE_LEF) --gds $(LANE_GDS) \
		--allow-empty 'fakeram_*' --out $(TOP_GDS) > $(TOP_BUILD)/gds.log 2>&1 || (tail -5 $(TOP_BUILD)/gds.log; exit 1)
	grep -E '^(read|empty|wrote)' $(TOP_BUILD)/gds.log

# views of the routed top, one corner a session
.PHONY: top-views top-view
top-views:
	$(MAKE) --no-print-directory top-view TOP_CORNER=SS
	$(MAKE) --no-print-directory top-view TOP_CORNER=TT
	$(MAKE) --no-print-directory top-view TOP_CORNER=FF

top-view:
	$(call top_step,flow/top/views.tcl,$(TOP_BUILD)/view_$(TOP_CORNER).log)
	grep -E '^view' $(TOP_BUILD)/view_$(TOP_CORNER).log

# sign-off of the constraints before routing
LANE_SIGNOFF ?= signoff/pcc_lane.toml
TOP_SIGNOFF ?= signoff/tusker_pcc.toml

EARLY_CORES ?= 4
early-lane:
	signoff run $(LANE_SIGNOFF) -j $(EARLY_CORES) --early $(LANE_BUILD)/placed.def

early-top:
	signoff run $(TOP_SIGNOFF) -j $(EARLY_CORES) --early $(TOP_BUILD)/placed.def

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

# spare cells held to the spare plan
.PHONY: check-spares-lane check-spares-lane-bad
SPARES_LANE := SPARE_LEVEL=lane SPARE_START_DB=$(LANE_BUILD)/spared.odb SPARE_STAGE_LOG=$(LANE_BUILD)/spares.log
check-spares-lane:
	$(call lane_step,flow/spares/check.tcl,$(LANE_BUILD)/check_spares.log,$(SPARES_LANE) SPARE_DB=$(LANE_BUILD)/placed.odb)
	grep -E '^spares' $(LANE_BUILD)/check_spares.log

# $(call spares_broken_lane,fault,line): the check must fail on a copy with
# that fault, with that line
define spares_broken_lane
	$(call lane_step,flow/spares/break.tcl,$(LANE_BUILD)/break_spares_$(1).log,$(SPARES_LANE) SPARE_BREAK=$(1) SPARE_DB=$(LANE_BUILD)/placed.odb SPARE_BROKEN_DB=$(LANE_BUILD)/spares_$(1).odb)
	$(call lane_step_fails,flow/spares/check.tcl,$(LANE_BUILD)/check_spares_$(1).log,$(SPARES_LANE) SPARE_DB=$(LANE_BUILD)/spares_$(1).odb)
	grep -E '$(2)' $(LANE_BUILD)/check_spares_$(1).log
endef

# The lane's groups cannot meet the planned reach within its budget, so the
# check must also fail when the stage's log declares no shortfall.
check-spares-lane-bad:
	$(call spares_broken_lane,untied,^spares: FAULT tied: spare_g00_nand2/A is open)
	$(call spares_broken_lane,loaded,^spares: FAULT outputs: spare_g01_inv_a/Y drives net spare_break_load)
	$(call spares_broken_lane,moved,^spares: FAULT cluster: ring_node has 0 spare flops within)
	$(call spares_broken_lane,dont_touch,^spares: FAULT dont_touch: spare_g00_nor2 is not dont_touch)
	$(call spares_broken_lane,mix,^spares: FAULT mix: spare_g00 lacks xor2)
	$(call spares_broken_lane,chain,^spares: FAULT chain: spare_g00_flop_a is in a scan chain)
	grep -v '^spares: shortfall' $(LANE_BUILD)/spares.log > $(LANE_BUILD)/spares_no_shortfall.log
	$(call lane_step_fails,flow/spares/check.tcl,$(LANE_BUILD)/check_spares_reach.log,$(SPARES_LANE) SPARE_DB=$(LANE_BUILD)/placed.odb SPARE_STAGE_LOG=$(LANE_BUILD)/spares_no_shortfall.log)
	grep -E '^spares: FAULT reach: [0-9]+ cells beyond 25.0 um' $(LANE_BUILD)/check_spares_reach.log

# CI, in chains of steps that run side by side, three at a time
# Threads stay at 15 or fewer. The top's bench (7) runs throughout. Beside it
# the flow runs first, its steps of 8 threads one by one and then two steps
# of 4 at once. The cases (4), the lane's bench (6) and the RTL checks in the
# simulator (2) come last.
CI_LANE_FLOW := lane-synth lane-floorplan lane-gplace lane-spares lane-place lane-abstract lane-verify lane-verify-bad \
	equivalence-lane check-floorplan-lane check-floorplan-lane-bad check-spares-lane check-spares-lane-bad top-synth
CI_TOP_FLOW := top-floorplan top-gplace top-spares top-place check-floorplan-top check-floorplan-top-bad top-scan \
	check-spares-top check-spares-top-bad early-top
CI_STEPS := $(CI_LANE_FLOW) $(CI_TOP_FLOW) early-lane
CI_RTL_STEPS := bench-four-state bench-probes bench-gating bench-gating-bad reset-four-state reset-four-state-bad \
	lane-gate-check
CI_SETTINGS := LANE_BENCH_CORES=6 SIM_THREADS=1

# $(call ci_chain,steps): each step waits for the one before it
ci_chain = $(if $(word 2,$(1)),$(eval ci-step-$(word 2,$(1)): ci-step-$(word 1,$(1)))$(call ci_chain,$(wordlist 2,$(words $(1)),$(1))))

# lane-verify-bad runs the script of lane-verify, which writes and reads
# back one fixed report, so the two must never run at once.
$(call ci_chain,$(CI_LANE_FLOW) $(CI_TOP_FLOW))
$(call ci_chain,top-synth early-lane)
ci-step-cases-check ci-step-$(firstword $(CI_RTL_STEPS)): ci-step-early-top ci-step-early-lane
$(call ci_chain,cases-check bench-ci-lane)
$(call ci_chain,$(CI_RTL_STEPS))

.PHONY: ci-steps ci-flow-steps
ci-steps: $(addprefix ci-step-,bench-ci-top cases-check bench-ci-lane $(CI_STEPS) $(CI_RTL_STEPS))
ci-flow-steps: $(addprefix ci-step-,$(CI_STEPS))

ci:
	@mkdir -p $(BUILD)/ci && : > $(BUILD)/ci/times.txt
	@export CI_START=$$(date +%s); \
	$(MAKE) --no-print-directory -j 3 --output-sync=target $(CI_SETTINGS) ci-steps; \
	status=$$?; echo "ci $$(( $$(date +%s) - CI_START )) s" | tee -a $(BUILD)/ci/times.txt; \
	test $$status -eq 0 || { echo "ci: failed in $$(sed -n 's/ .*, failed$$//p' $(BUILD)/ci/times.txt)"; exit 1; }

# the CI part of the flow alone
ci-flow:
	@mkdir -p $(BUILD)/ci && : > $(BUILD)/ci/times.txt
	@export CI_START=$$(date +%s); \
	$(MAKE) --no-print-directory -j 2 --output-sync=target ci-flow-steps; \
	status=$$?; echo "ci-flow $$(( $$(date +%s) - CI_START )) s" | tee -a $(BUILD)/ci/times.txt; \
	test $$status -eq 0 || { echo "ci-flow: failed in $$(sed -n 's/ .*, failed$$//p' $(BUILD)/ci/times.txt)"; exit 1; }

# one step of CI, timed, with its output shown whole once it ends
# The step's make is named through a variable, because make would not hold
# back the output of a line that names $(MAKE) itself.
CI_STEP_MAKE = $(MAKE) --no-print-directory
ci-step-%:
	@mkdir -p $(BUILD)/ci; begin=$$(date +%s); echo "== $*"; \
	$(CI_STEP_MAKE) $*; status=$$?; \
	times="$* $$(( $$(date +%s) - begin )) s, from $$(( begin - $${CI_START:-$$begin} )) s"; \
	if [ $$status -ne 0 ]; then echo "$$times, failed" >> $(BUILD)/ci/times.txt; echo "ci: $* failed"; exit 1; fi; \
	echo "$$times" | tee -a $(BUILD)/ci/times.txt

# scan shift through every chain of the routed netlists
.PHONY: scan-shift-lane scan-shift-lane-bad scan-shift-top scan-shift-top-bad
SCAN_BUILD := $(BUILD)/scan
LANE_FINAL_NETLIST ?= $(LANE_BUILD)/final.v
TOP_FINAL_NETLIST ?= $(TOP_BUILD)/final.v
# written by the lane's placement right after the stitching, so it holds the stitched chains
LANE_STITCHED_NETLIST ?= $(LANE_BUILD)/placed.v

# each chain is held to its own length, traced in the netlists apart from the simulation
scan-shift-lane:
	mkdir -p $(SCAN_BUILD)/lane
	python3 scripts/scan_trace.py --platform $(PLATFORM_DIR) --chains 49 $(LANE_STITCHED_NETLIST) > $(SCAN_BUILD)/lane/record.txt
	python3 scripts/scan_trace.py --platform $(PLATFORM_DIR) --chains 49 $(LANE_FINAL_NETLIST) > $(SCAN_BUILD)/lane/routed.txt
	python3 scripts/cell_models.py --platform $(PLATFORM_DIR) --out $(SCAN_BUILD)/lane/cells.v $(LANE_FINAL_NETLIST)
	$(call scan_shift,$(SCAN_BUILD)/lane/shift.log,$(SCAN_BUILD)/lane/cells.v $(LANE_FINAL_NETLIST),)
	grep -qx 'SCAN PASS 49 chains' $(SCAN_BUILD)/lane/shift.log || (grep -v 'intact$$' $(SCAN_BUILD)/lane/shift.log; exit 1)
	python3 scripts/scan_record.py --log $(SCAN_BUILD)/lane/shift.log --lane-stitch $(LANE_STITCH_LOG) \
		--lane-record $(SCAN_BUILD)/lane/record.txt --routed $(SCAN_BUILD)/lane/routed.txt

# The same run must fail on a copy with one scan input left open, on that
# chain alone, and on a copy whose first scan flop is bypassed, where the
# chain stays intact but one flop shorter than its record.
scan-shift-lane-bad:
	mkdir -p $(SCAN_BUILD)/lane_bad $(SCAN_BUILD)/lane_short
	python3 scripts/break_scan.py $(LANE_FINAL_NETLIST) $(SCAN_BUILD)/lane_bad/final.v
	python3 scripts/cell_models.py --platform $(PLATFORM_DIR) --out $(SCAN_BUILD)/lane_bad/cells.v $(SCAN_BUILD)/lane_bad/final.v
	$(call scan_shift,$(SCAN_BUILD)/lane_bad/shift.log,$(SCAN_BUILD)/lane_bad/cells.v $(SCAN_BUILD)/lane_bad/final.v,)
	grep -qx 'SCAN FAIL 1 of 49 chains' $(SCAN_BUILD)/lane_bad/shift.log
	grep -E '^chain [0-9]+ clk_core broken' $(SCAN_BUILD)/lane_bad/shift.log
	python3 scripts/break_scan.py --bypass $(LANE_FINAL_NETLIST) $(SCAN_BUILD)/lane_short/final.v
	python3 scripts/scan_trace.py --platform $(PLATFORM_DIR) --chains 49 $(LANE_STITCHED_NETLIST) > $(SCAN_BUILD)/lane_short/record.txt
	python3 scripts/scan_trace.py --platform $(PLATFORM_DIR) --chains 49 $(SCAN_BUILD)/lane_short/final.v \
		> $(SCAN_BUILD)/lane_short/routed.txt
	python3 scripts/cell_models.py --platform $(PLATFORM_DIR) --out $(SCAN_BUILD)/lane_short/cells.v $(SCAN_BUILD)/lane_short/final.v
	$(call scan_shift,$(SCAN_BUILD)/lane_short/shift.log,$(SCAN_BUILD)/lane_short/cells.v $(SCAN_BUILD)/lane_short/final.v,)
	grep -qx 'SCAN PASS 49 chains' $(SCAN_BUILD)/lane_short/shift.log
	! python3 scripts/scan_record.py --log $(SCAN_BUILD)/lane_short/shift.log --lane-stitch $(LANE_STITCH_LOG) \
		--lane-record $(SCAN_BUILD)/lane_short/record.txt --routed $(SCAN_BUILD)/lane_short/routed.txt \
		> $(SCAN_BUILD)/lane_short/record.log
	grep '^FAULT' $(SCAN_BUILD)/lane_short/record.log
	awk '$$1 == "FAULT" && $$4 == "length" && $$5 + 1 == $$7 { found++ } END { exit found != 1 }' \
		$(SCAN_BUILD)/lane_short/record.log

# the top's chains run through the lanes, whose own lengths come from the lane's record
scan-shift-top: scan-shift-lane
	mkdir -p $(SCAN_BUILD)/top
	python3 scripts/scan_trace.py --platform $(PLATFORM_DIR) --chains 51 $(TOP_FINAL_NETLIST) > $(SCAN_BUILD)/top/routed.txt
	python3 scripts/cell_models.py --platform $(PLATFORM_DIR) --out $(SCAN_BUILD)/top/cells.v \
		$(TOP_FINAL_NETLIST) $(LANE_FINAL_NETLIST)
	$(call scan_shift,$(SCAN_BUILD)/top/shift.log,$(SCAN_BUILD)/top/cells.v tb/models/fakeram_256x128.v \
		$(TOP_FINAL_NETLIST) $(LANE_FINAL_NETLIST),-DSCAN_TOP)
	grep -qx 'SCAN PASS 51 chains' $(SCAN_BUILD)/top/shift.log || (grep -v 'intact$$' $(SCAN_BUILD)/top/shift.log; exit 1)
	python3 scripts/scan_record.py --log $(SCAN_BUILD)/top/shift.log --lane-stitch $(LANE_STITCH_LOG) \
		--lane-record $(SCAN_BUILD)/lane/record.txt --routed $(SCAN_BUILD)/top/routed.txt \
		--top-chains $(TOP_BUILD)/scan_chains.txt

# and on copies of the top's netlist, where the open input and the bypassed
# flop lie in the top's own segment
scan-shift-top-bad:
	mkdir -p $(SCAN_BUILD)/top_bad $(SCAN_BUILD)/top_short
	python3 scripts/break_scan.py $(TOP_FINAL_NETLIST) $(SCAN_BUILD)/top_bad/final.v
	python3 scripts/cell_models.py --platform $(PLATFORM_DIR) --out $(SCAN_BUILD)/top_bad/cells.v \
		$(SCAN_BUILD)/top_bad/final.v $(LANE_FINAL_NETLIST)
	$(call scan_shift,$(SCAN_BUILD)/top_bad/shift.log,$(SCAN_BUILD)/top_bad/cells.v tb/models/fakeram_256x128.v \
		$(SCAN_BUILD)/top_bad/final.v $(LANE_FINAL_NETLIST),-DSCAN_TOP)
	grep -qx 'SCAN FAIL 1 of 51 chains' $(SCAN_BUILD)/top_bad/shift.log
	grep -E '^chain [0-9]+ clk_[a-z]+ broken' $(SCAN_BUILD)/top_bad/shift.log
	python3 scripts/break_scan.py --bypass $(TOP_FINAL_NETLIST) $(SCAN_BUILD)/top_short/final.v
	python3 scripts/scan_trace.py --platform $(PLATFORM_DIR) --chains 49 $(LANE_STITCHED_NETLIST) > $(SCAN_BUILD)/top_short/record.txt
	python3 scripts/scan_trace.py --platform $(PLATFORM_DIR) --chains 51 $(SCAN_BUILD)/top_short/final.v \
		> $(SCAN_BUILD)/top_short/routed.txt
	python3 scripts/cell_models.py --platform $(PLATFORM_DIR) --out $(SCAN_BUILD)/top_short/cells.v \
		$(SCAN_BUILD)/top_short/final.v $(LANE_FINAL_NETLIST)
	$(call scan_shift,$(SCAN_BUILD)/top_short/shift.log,$(SCAN_BUILD)/top_short/cells.v tb/models/fakeram_256x128.v \
		$(SCAN_BUILD)/top_short/final.v $(LANE_FINAL_NETLIST),-DSCAN_TOP)
	grep -qx 'SCAN PASS 51 chains' $(SCAN_BUILD)/top_short/shift.log
	! python3 scripts/scan_record.py --log $(SCAN_BUILD)/top_short/shift.log --lane-stitch $(LANE_STITCH_LOG) \
		--lane-record $(SCAN_BUILD)/top_short/record.txt --routed $(SCAN_BUILD)/top_short/routed.txt \
		--top-chains $(TOP_BUILD)/scan_chains.txt > $(SCAN_BUILD)/top_short/record.log
	grep '^FAULT' $(SCAN_BUILD)/top_short/record.log
	awk '$$1 == "FAULT" && $$4 == "length" && $$5 + 1 == $$7 { found++ } END { exit found != 1 }' \
		$(SCAN_BUILD)/top_short/record.log

# Every bench run with probes bound into the design, which the sign-off
# bench may not do: the error broadcast at every lane's update engine, the
# lane nodes' margin after a ring reset, the column ports while both gates
# of a column are closed, every stop of a lane's clock, the cycle of every
# history read, and the FIFO's reads across clock holds. Every figure must
# be printed. gate_phase shows only at the lanes' ports, so it runs here
# and not in the sign-off bench.
# The binds of the lane clock stops, the history read phase and the FIFO's
# reads stand in a file of their own beside the locked one.
PROBE_FILES := tests/probes/bench_probes.sv tests/probes/clock_probes.sv
PROBE_RUNS := workload-1 idle-2 delay_limits-3 drift-4 power_step-5 column-6 full_scale-7 reenable-8 \
	adapt_toggle-9 reset_core-10 reset_tx-11 reset_ring-12 gate_phase-13
.PHONY: bench-probes
bench-probes: $(addprefix probe-run-,$(PROBE_RUNS))
	@status=0; for run in $(foreach run,$(PROBE_RUNS),$(word 1,$(subst -, ,$(run)))); do \
		log=$(BUILD)/probes/$$run.log; \
		if grep -qx 'BENCH PASS' $$log && ! grep -q '^BENCH FAIL' $$log; then echo "bench-probes $$run: PASS"; \
		else grep '^BENCH FAIL' $$log | head -3; echo "bench-probes $$run: FAIL"; status=1; fi; \
	done; \
	grep -h '^FIGURE \(error_broadcast_cycles\|ring_reset_margin_cycles\|lane_clock_stops\|fifo_words_watched\)' \
		$(BUILD)/probes/workload.log $(BUILD)/probes/reset_ring.log $(BUILD)/probes/gate_phase.log $(BUILD)/probes/drift.log; \
	grep -q '^FIGURE error_broadcast_cycles [0-9]' $(BUILD)/probes/workload.log || { echo "bench-probes: FAIL error broadcast not measured"; status=1; }; \
	grep -q '^FIGURE ring_reset_margin_cycles [0-9]' $(BUILD)/probes/reset_ring.log || { echo "bench-probes: FAIL ring reset margin not measured"; status=1; }; \
	grep -q '^FIGURE lane_clock_stops [1-9]' $(BUILD)/probes/gate_phase.log || { echo "bench-probes: FAIL lane clock stops not measured"; status=1; }; \
	grep -q '^FIGURE fifo_words_watched [1-9]' $(BUILD)/probes/drift.log || { echo "bench-probes: FAIL FIFO reads not watched"; status=1; }; \
	exit $$status

probe-run-%:
	$(call probe_run,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*)))

# the lane gate alone: its clock stops only once the lane's ring half is
# quiet (design review finding R14), with the ring half busy for 0, 3 and
# 40 clk_ring cycles after the allowance falls
.PHONY: lane-gate-check
LANE_GATE_FILES := rtl/top/pcc_lane_gate.v rtl/common/pcc_sync.v rtl/common/pcc_clock_gate.v \
	tb/models/ICGx1_ASAP7_75t_R.v tb/gate/lane_gate_tb.sv
lane-gate-check:
	mkdir -p $(BUILD)/gate
	$(call unit_bench,lane_gate_tb,$(LANE_GATE_FILES),$(BUILD)/gate/lane_gate.log)
	grep -E '^(closed|GATE)' $(BUILD)/gate/lane_gate.log
	grep -qx 'GATE PASS 4 closes' $(BUILD)/gate/lane_gate.log

# no control output unknown after reset, every lane disabled, both release orders
.PHONY: reset-four-state reset-four-state-bad
RESET_RTL := $(wildcard rtl/common/*.v rtl/lane/*.v rtl/top/*.v)
RESET_BUILD := $(BUILD)/reset

reset-four-state:
	mkdir -p $(RESET_BUILD)
	$(call reset_unknown,$(RESET_BUILD)/core_first.log,$(RESET_RTL),core_first)
	grep -E '^reset check' $(RESET_BUILD)/core_first.log
	grep -qx 'RESET PASS' $(RESET_BUILD)/core_first.log
	$(call reset_unknown,$(RESET_BUILD)/ring_first.log,$(RESET_RTL),ring_first)
	grep -E '^reset check' $(RESET_BUILD)/ring_first.log
	grep -qx 'RESET PASS' $(RESET_BUILD)/ring_first.log

# Each copy must fail: LANE_CLK_EN without its reset, and the lane gates
# closed during reset, as in the design review's finding R3.
reset-four-state-bad:
	mkdir -p $(RESET_BUILD)/no_reset $(RESET_BUILD)/gate_closed
	sed "/lane_clk_en <= 8'h00;/d" rtl/top/pcc_ring_node.v > $(RESET_BUILD)/no_reset/pcc_ring_node.v
	! cmp -s rtl/top/pcc_ring_node.v $(RESET_BUILD)/no_reset/pcc_ring_node.v
	$(call reset_unknown,$(RESET_BUILD)/no_reset.log,$(filter-out rtl/top/pcc_ring_node.v,$(RESET_RTL)) \
		$(RESET_BUILD)/no_reset/pcc_ring_node.v,core_first)
	grep -qx 'RESET FAIL' $(RESET_BUILD)/no_reset.log
	grep -E '^unknown LANE_CLK_EN ' $(RESET_BUILD)/no_reset.log
	sed "s/gate_enable_q <= 1'b1;/gate_enable_q <= 1'b0;/" rtl/top/pcc_lane_gate.v > $(RESET_BUILD)/gate_closed/pcc_lane_gate.v
	! cmp -s rtl/top/pcc_lane_gate.v $(RESET_BUILD)/gate_closed/pcc_lane_gate.v
	$(call reset_unknown,$(RESET_BUILD)/gate_closed.log,$(filter-out rtl/top/pcc_lane_gate.v,$(RESET_RTL)) \
		$(RESET_BUILD)/gate_closed/pcc_lane_gate.v,core_first)
	grep -qx 'RESET FAIL' $(RESET_BUILD)/gate_closed.log
	grep -E '^unknown lane 0 hist_rd_addr ' $(RESET_BUILD)/gate_closed.log

# The same check on the routed netlists of both levels, the top's with the
# lane's in all eight places, in the cell models of the scan shift check.
# Those models are first held to the Liberty functions in three values.
.PHONY: reset-four-state-netlist reset-four-state-netlist-bad
RESET_NETLIST_BUILD := $(BUILD)/reset_netlist
RESET_NETLISTS = $(TOP_FINAL_NETLIST) $(LANE_FINAL_NETLIST)

reset-four-state-netlist:
	mkdir -p $(RESET_NETLIST_BUILD)
	python3 scripts/cell_models.py --platform $(PLATFORM_DIR) --out $(RESET_NETLIST_BUILD)/cells.v $(RESET_NETLISTS)
	python3 scripts/cell_x_check.py generate --models $(RESET_NETLIST_BUILD)/cells.v --platform $(PLATFORM_DIR) \
		--out $(RESET_NETLIST_BUILD)/cell_check
	$(call cell_check,$(RESET_NETLIST_BUILD)/cell_check/sim.log,$(RESET_NETLIST_BUILD)/cells.v,\
		$(RESET_NETLIST_BUILD)/cell_check/cell_x_tb.sv)
	python3 scripts/cell_x_check.py compare --out $(RESET_NETLIST_BUILD)/cell_check \
		--log $(RESET_NETLIST_BUILD)/cell_check/sim.log
	python3 scripts/reset_probes.py --top $(TOP_FINAL_NETLIST) --lane $(LANE_FINAL_NETLIST) \
		--out $(RESET_NETLIST_BUILD)/reset_probes.svh
	$(call reset_unknown_netlist,$(RESET_NETLIST_BUILD)/core_first.log,$(RESET_NETLIST_BUILD)/cells.v \
		tb/models/fakeram_256x128.v $(RESET_NETLISTS),$(RESET_NETLIST_BUILD),core_first)
	$(call reset_unknown_netlist,$(RESET_NETLIST_BUILD)/ring_first.log,$(RESET_NETLIST_BUILD)/cells.v \
		tb/models/fakeram_256x128.v $(RESET_NETLISTS),$(RESET_NETLIST_BUILD),ring_first)
	grep -E '^(reset check|unknown)' $(RESET_NETLIST_BUILD)/core_first.log $(RESET_NETLIST_BUILD)/ring_first.log
	grep -qx 'RESET PASS' $(RESET_NETLIST_BUILD)/core_first.log
	grep -qx 'RESET PASS' $(RESET_NETLIST_BUILD)/ring_first.log

# Each must fail: the cell check on models whose flop takes an unknown D as
# 0, and the reset check on a top netlist whose LANE_CLK_EN bit 0 no longer
# sees the core reset.
reset-four-state-netlist-bad:
	mkdir -p $(RESET_NETLIST_BUILD)/optimistic $(RESET_NETLIST_BUILD)/no_reset
	python3 scripts/cell_models.py --platform $(PLATFORM_DIR) --out $(RESET_NETLIST_BUILD)/cells.v $(RESET_NETLISTS)
	sed '/^\s*? (01) 1 ? : ? : 1;$$/a ? (01) x ? : ? : 0;' $(RESET_NETLIST_BUILD)/cells.v \
		> $(RESET_NETLIST_BUILD)/optimistic/cells.v
	! cmp -s $(RESET_NETLIST_BUILD)/cells.v $(RESET_NETLIST_BUILD)/optimistic/cells.v
	python3 scripts/cell_x_check.py generate --models $(RESET_NETLIST_BUILD)/optimistic/cells.v \
		--platform $(PLATFORM_DIR) --out $(RESET_NETLIST_BUILD)/optimistic
	$(call cell_check,$(RESET_NETLIST_BUILD)/optimistic/sim.log,$(RESET_NETLIST_BUILD)/optimistic/cells.v,\
		$(RESET_NETLIST_BUILD)/optimistic/cell_x_tb.sv)
	! python3 scripts/cell_x_check.py compare --out $(RESET_NETLIST_BUILD)/optimistic \
		--log $(RESET_NETLIST_BUILD)/optimistic/sim.log > $(RESET_NETLIST_BUILD)/optimistic/compare.log
	head -3 $(RESET_NETLIST_BUILD)/optimistic/compare.log
	grep -q '^FAULT SDFHx[0-9]_ASAP7_75t_[A-Z]* prior .* model 0, Liberty x$$' $(RESET_NETLIST_BUILD)/optimistic/compare.log
	python3 scripts/break_reset.py --platform $(PLATFORM_DIR) --register 'u_ring.lane_clk_en[0]' \
		--reset-flop u_reset.u_sync_core.stage1 $(TOP_FINAL_NETLIST) $(RESET_NETLIST_BUILD)/no_reset/final.v
	python3 scripts/reset_probes.py --top $(RESET_NETLIST_BUILD)/no_reset/final.v --lane $(LANE_FINAL_NETLIST) \
		--out $(RESET_NETLIST_BUILD)/no_reset/reset_probes.svh
	$(call reset_unknown_netlist,$(RESET_NETLIST_BUILD)/no_reset.log,$(RESET_NETLIST_BUILD)/cells.v \
		tb/models/fakeram_256x128.v $(RESET_NETLIST_BUILD)/no_reset/final.v $(LANE_FINAL_NETLIST),\
		$(RESET_NETLIST_BUILD)/no_reset,core_first)
	grep -qx 'RESET FAIL' $(RESET_NETLIST_BUILD)/no_reset.log
	grep -E '^unknown LANE_CLK_EN ' $(RESET_NETLIST_BUILD)/no_reset.log

# The whole sign-off: each level rebuilt where its inputs changed, the
# sign-off command on the lane and on the top, then the project's own checks
# on both; every step runs, and the target fails when any step failed. The
# top is built while the lane's sign-off runs, and the own checks run beside
# the top's sign-off, since neither reads what the other writes. The
# hand-off views' port slacks are then compared with both sign-off runs.
SIGNOFF_CORES ?= 8
SIGNOFF_FLAGS ?=
OWN_CHECKS := scan-shift-lane scan-shift-lane-bad scan-shift-top scan-shift-top-bad \
	reset-four-state reset-four-state-bad reset-four-state-netlist reset-four-state-netlist-bad \
	flat-timing flat-timing-bad flat-clock flat-clock-bad \
	chip-vt chip-vt-bad chip-layout chip-layout-bad idle-ratio idle-ratio-bad hold-padding hold-padding-bad \
	lane-gate-check bench-probes bench-gating bench-gating-bad handoff-liberty handoff-liberty-bad \
	check-spares-lane check-spares-lane-bad check-spares-top check-spares-top-bad
.PHONY: signoff
signoff:
	@mkdir -p $(BUILD)/logs && summary=$(BUILD)/logs/signoff_summary.txt && : > $$summary; \
	step() { echo "== $$*"; begin=$$(date +%s); if "$$@"; then result=pass; else result=FAIL; fi; \
		printf '%-4s %6d s  %s\n' $$result $$(( $$(date +%s) - begin )) "$$*" >> $$summary; }; \
	step python3 scripts/stages.py --build $(BUILD) lane-gds lane-views; \
	step signoff run $(LANE_SIGNOFF) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) > $(BUILD)/logs/signoff_pcc_lane.log 2>&1 & \
	step python3 scripts/stages.py --build $(BUILD) top-gds top-views; \
	step $(MAKE) --no-print-directory handoff; \
	wait; \
	step signoff run $(TOP_SIGNOFF) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) > $(BUILD)/logs/signoff_tusker_pcc.log 2>&1 & \
	for check in $(OWN_CHECKS); do step $(MAKE) --no-print-directory $$check; done; \
	wait; \
	for check in handoff-check handoff-check-bad; do step $(MAKE) --no-print-directory $$check; done; \
	echo "== sign-off verdicts"; tail -n 1 $(BUILD)/logs/signoff_pcc_lane.log $(BUILD)/logs/signoff_tusker_pcc.log; \
	echo "== summary"; cat $$summary; ! grep -q '^FAIL' $$summary

# flat timing and the chip's targets, on the finished levels
.PHONY: chip-checks flat-timing flat-clock chip-vt chip-layout \
	chip-checks-bad flat-timing-bad flat-clock-bad chip-vt-bad chip-layout-bad
CHIP_BUILD := $(BUILD)/chip
CHIP_FILES = CHIP_BUILD=$(CHIP_BUILD) LANE_FINAL_NETLIST=$(LANE_BUILD)/final.v LANE_FINAL_SPEF=$(LANE_BUILD)/final.spef \
	TOP_FINAL_NETLIST=$(TOP_BUILD)/final.v TOP_FINAL_SPEF=$(TOP_BUILD)/final.spef
FLAT_RUNS := SS-func SS-shift FF-func FF-shift

chip-checks:
	$(MAKE) --no-print-directory -k flat-timing flat-clock chip-vt chip-layout

flat-timing:
	$(MAKE) --no-print-directory -k $(addprefix flat-timing-,$(FLAT_RUNS))

flat-timing-%:
	$(call chip_step,flow/chip/timing.tcl,$(CHIP_BUILD)/timing_$*.log,$(CHIP_FILES) \
		FLAT_CORNER=$(word 1,$(subst -, ,$*)) FLAT_MODE=$(word 2,$(subst -, ,$*)),^flat)

flat-clock:
	$(call chip_step,flow/chip/clock.tcl,$(CHIP_BUILD)/clock.log,$(CHIP_FILES) FLAT_CORNER=SS FLAT_MODE=func,^clock)

chip-vt:
	$(call chip_step,flow/chip/vt.tcl,$(CHIP_BUILD)/vt.log,$(CHIP_FILES) FLAT_CORNER=SS,^vt)

chip-layout:
	$(call chip_step,flow/chip/layout.tcl,$(CHIP_BUILD)/layout_lane.log,\
		CHIP_BUILD=$(CHIP_BUILD) LAYOUT_LEVEL=lane LAYOUT_DEF=$(LANE_BUILD)/final.def,^layout)
	$(call chip_step,flow/chip/layout.tcl,$(CHIP_BUILD)/layout_top.log,\
		CHIP_BUILD=$(CHIP_BUILD) LAYOUT_LEVEL=top LAYOUT_DEF=$(TOP_BUILD)/final.def,^layout)

# each of the same checks on a broken copy of one input must fail
chip-checks-bad:
	$(MAKE) --no-print-directory flat-timing-bad flat-clock-bad chip-vt-bad chip-layout-bad

# the lane's parasitics cut after 1,000 nets
flat-timing-bad:
	mkdir -p $(CHIP_BUILD)
	awk '/^\*D_NET/ && ++nets > 1000 { exit } { print }' $(LANE_BUILD)/final.spef > $(CHIP_BUILD)/cut.spef
	$(call chip_step_fails,flow/chip/timing.tcl,$(CHIP_BUILD)/timing_bad.log,$(CHIP_FILES) \
		LANE_FINAL_SPEF=$(CHIP_BUILD)/cut.spef FLAT_CORNER=SS FLAT_MODE=func)
	grep -q '^flat: [0-9]* drivers without parasitics, loads on .*: FAIL' $(CHIP_BUILD)/timing_bad.log

# 100 fF on the gated clock of lane 3
flat-clock-bad:
	mkdir -p $(CHIP_BUILD)
	{ cat flow/sdc/tusker_pcc_func.sdc; echo 'set_load 100 [get_nets -of_objects [get_pins u_gate_3.*u_icg/GCLK]]'; } \
		> $(CHIP_BUILD)/loaded_clock.sdc
	$(call chip_step_fails,flow/chip/clock.tcl,$(CHIP_BUILD)/clock_bad.log,$(CHIP_FILES) \
		FLAT_SDC=$(CHIP_BUILD)/loaded_clock.sdc FLAT_CORNER=SS FLAT_MODE=func)
	grep -q '^clock: insertion .* at u_lane_3/.*: FAIL' $(CHIP_BUILD)/clock_bad.log
	grep -q '^clock: skew .*: FAIL' $(CHIP_BUILD)/clock_bad.log

# every RVT cell of the lane swapped for its SLVT twin
chip-vt-bad:
	mkdir -p $(CHIP_BUILD)
	sed 's/_ASAP7_75t_R /_ASAP7_75t_SL /' $(LANE_BUILD)/final.v > $(CHIP_BUILD)/slvt_lane.v
	$(call chip_step_fails,flow/chip/vt.tcl,$(CHIP_BUILD)/vt_bad.log,$(CHIP_FILES) \
		LANE_FINAL_NETLIST=$(CHIP_BUILD)/slvt_lane.v FLAT_CORNER=SS)
	grep -q '^vt: lane .*: FAIL' $(CHIP_BUILD)/vt_bad.log

# u_lane_0 moved 10 um west, which widens its channel to u_lane_1
chip-layout-bad:
	mkdir -p $(CHIP_BUILD)
	awk '$$2 == "u_lane_0" && $$3 == "pcc_lane" { $$7 -= 10000 } { print }' $(TOP_BUILD)/final.def \
		> $(CHIP_BUILD)/moved_lane.def
	$(call chip_step_fails,flow/chip/layout.tcl,$(CHIP_BUILD)/layout_bad.log,\
		CHIP_BUILD=$(CHIP_BUILD) LAYOUT_LEVEL=top LAYOUT_DEF=$(CHIP_BUILD)/moved_lane.def)
	grep -q '^layout: channel u_lane_0 to u_lane_1 .*: FAIL' $(CHIP_BUILD)/layout_bad.log
# cost of the reference bus's hold padding, on the routed top and the
# activity that idle-ratio leaves, and the count of its hold buffers against
# the goal of releases 1.2 and 1.3, a quarter of release 1.1's 2,227
.PHONY: hold-padding hold-padding-bad
HOLD_PADDING_LIMIT := 557
hold-padding:
	$(MAKE) --no-print-directory -j$(POWER_JOBS) power-activity
	$(call chip_step,flow/power/hold_padding.tcl,$(POWER_BUILD)/hold_padding.log,\
		POWER_BUILD=$(POWER_BUILD) HOLD_PADDING_LIMIT=$(HOLD_PADDING_LIMIT),^hold-padding:)

# The routed top with three more hold buffers in front of each of the 193
# capture registers must fail: the 579 buffers added are over the limit by
# themselves, whatever the clean count.
hold-padding-bad:
	$(MAKE) --no-print-directory -j$(POWER_JOBS) power-activity
	python3 scripts/pad_bus.py --per-chain 3 $(POWER_TOP_NETLIST) $(POWER_BUILD)/padded_top.v
	$(call chip_step_fails,flow/power/hold_padding.tcl,$(POWER_BUILD)/hold_padding_bad.log,\
		POWER_BUILD=$(POWER_BUILD) HOLD_PADDING_LIMIT=$(HOLD_PADDING_LIMIT) POWER_TOP_NETLIST=$(POWER_BUILD)/padded_top.v)
	grep '^hold-padding:' $(POWER_BUILD)/hold_padding_bad.log
	grep -q '^hold-padding: [0-9]* hold buffers on the reference bus (limit $(HOLD_PADDING_LIMIT)): FAIL$$' \
		$(POWER_BUILD)/hold_padding_bad.log

# idle-to-full ratio of standard-cell power, from both routed levels, each
# simulated on its own netlist over the bench's idle and workload windows
.PHONY: idle-ratio idle-ratio-bad
POWER_BUILD := $(BUILD)/power
POWER_SIM := $(POWER_BUILD)/sim/activity_sim
POWER_TOP_SIM := $(POWER_BUILD)/top_sim/top_sim
POWER_REPLAY := $(POWER_BUILD)/replay/lane_replay
POWER_LIMIT_PCT := 15
# goals of release 1.3: the top's own idle power kept from release 1.2, and
# full-load standard-cell power at most 1% above release 1.2's 185.385 mW,
# the spares' leakage included; release 1.2's SRAM figures are shown beside
# the new ones
POWER_TOP_IDLE_MW := 8.0
POWER_FULL_MW := 187.239
POWER_SRAM_BEFORE_MW := 1.031 6.051
POWER_GOALS = --limit-pct $(POWER_LIMIT_PCT) --top-idle-limit-mw $(POWER_TOP_IDLE_MW) --full-limit-mw $(POWER_FULL_MW) \
	--sram-before-mw $(POWER_SRAM_BEFORE_MW)
POWER_JOBS := 3
POWER_LANES := 0 1 2 3 4 5 6 7
export POWER_TOP_NETLIST ?= $(TOP_BUILD)/final.v
export POWER_TOP_SPEF ?= $(TOP_BUILD)/final.spef
export POWER_LANE_NETLIST ?= $(LANE_BUILD)/final.v
export POWER_LANE_SPEF ?= $(LANE_BUILD)/final.spef
BENCH_SOURCES := $(wildcard rtl/common/*.v rtl/lane/*.v rtl/top/*.v tb/models/*.v) tb/tusker_pcc_tb.sv
POWER_INPUTS := $(POWER_TOP_NETLIST) $(POWER_TOP_SPEF) $(POWER_LANE_NETLIST) $(POWER_LANE_SPEF) $(TOP_SDC)
POWER_REPORTS := $(foreach run,idle workload,$(POWER_BUILD)/$(run).power $(POWER_BUILD)/$(run).propagated)
POWER_ACTIVITY_FILES := $(foreach run,idle workload,$(POWER_BUILD)/$(run)_top.saif \
	$(foreach lane,$(POWER_LANES),$(POWER_BUILD)/$(run)_lane_$(lane).saif))
.SECONDARY: $(foreach run,idle workload,$(POWER_BUILD)/$(run).window) $(POWER_ACTIVITY_FILES)
.PHONY: power-activity
power-activity: $(POWER_ACTIVITY_FILES)

# the RTL bench under a harness that traces the design over a given window
# and records each lane's port traffic
$(POWER_SIM): $(BENCH_SOURCES) $(wildcard tb/*.svh) tests/power/activity_window.sv tests/power/lane_traffic.sv
	$(call activity_build,$(POWER_BUILD)/sim,$(BENCH_SOURCES) tests/power/activity_window.sv tests/power/lane_traffic.sv)

# each level's netlist with two-state models of its cells: the top in the
# bench with the lanes as RTL, and one lane under the replay of its traffic
$(POWER_BUILD)/top_cells.v: $(POWER_TOP_NETLIST) scripts/cell_functions.py
	mkdir -p $(POWER_BUILD)
	python3 scripts/cell_functions.py --platform $(PLATFORM_DIR) --out $@ $(POWER_TOP_NETLIST)

$(POWER_BUILD)/lane_cells.v: $(POWER_LANE_NETLIST) scripts/cell_functions.py
	mkdir -p $(POWER_BUILD)
	python3 scripts/cell_functions.py --platform $(PLATFORM_DIR) --out $@ $(POWER_LANE_NETLIST)

POWER_TOP_FILES := $(POWER_BUILD)/top_cells.v tb/models/fakeram_256x128.v $(POWER_TOP_NETLIST) \
	$(wildcard rtl/common/*.v rtl/lane/*.v) tb/tusker_pcc_tb.sv tests/power/activity_window.sv
$(POWER_TOP_SIM): $(POWER_TOP_FILES) $(wildcard tb/*.svh)
	$(call netlist_build,$(POWER_BUILD)/top_sim,activity_window,top_sim,$(POWER_TOP_FILES))

POWER_LANE_FILES := $(POWER_BUILD)/lane_cells.v $(POWER_LANE_NETLIST) tests/power/lane_replay.sv
$(POWER_REPLAY): $(POWER_LANE_FILES)
	$(call netlist_build,$(POWER_BUILD)/replay,lane_replay,lane_replay,$(POWER_LANE_FILES))

# each run's window and the lanes' traffic, from the RTL
$(POWER_BUILD)/idle.window $(POWER_BUILD)/idle_top.saif: POWER_RUN_ARGS := +test=idle +seed=2
$(POWER_BUILD)/workload.window $(POWER_BUILD)/workload_top.saif: POWER_RUN_ARGS := +test=workload +seed=1
$(POWER_BUILD)/%.window: $(POWER_SIM)
	python3 scripts/bench_activity.py --sim $(POWER_SIM) --run "$(POWER_RUN_ARGS)" --start $*_start_ns \
		--end $*_end_ns --traffic $(POWER_BUILD)/$* --out $(POWER_BUILD)/$*

# activity of each level over the window
$(POWER_BUILD)/%_top.saif: $(POWER_BUILD)/%.window $(POWER_TOP_SIM)
	python3 scripts/netlist_activity.py top --sim $(POWER_TOP_SIM) --run "$(POWER_RUN_ARGS)" --start $*_start_ns \
		--window $< --out $(POWER_BUILD)/$*_top

define power_lane
$(POWER_BUILD)/%_lane_$(1).saif: $(POWER_BUILD)/%.window $(POWER_REPLAY)
	python3 scripts/netlist_activity.py lane --sim $(POWER_REPLAY) --lane $(1) --traffic $(POWER_BUILD)/$$*_$(1).traffic \
		--window $$< --out $(POWER_BUILD)/$$*_lane_$(1)
endef
$(foreach lane,$(POWER_LANES),$(eval $(call power_lane,$(lane))))

# power of both levels, and the propagated activity's figures beside it
$(POWER_BUILD)/%.power: $(POWER_BUILD)/%_top.saif $(foreach lane,$(POWER_LANES),$(POWER_BUILD)/%_lane_$(lane).saif) \
		$(POWER_INPUTS) flow/power/power.tcl
	$(call power_run,$*,$*,$(filter %.saif,$^))

$(POWER_BUILD)/%.propagated: $(POWER_BUILD)/%.window $(POWER_INPUTS) flow/power/propagated.tcl
	$(call power_propagated,$*,$*)

idle-ratio:
	@for input in $(POWER_INPUTS); do test -s $$input || { echo "idle-ratio: FAIL $$input is missing"; exit 1; }; done
	rm -f $(POWER_BUILD)/*.window $(POWER_BUILD)/*.saif $(POWER_BUILD)/*.power $(POWER_BUILD)/*.propagated
	$(MAKE) --no-print-directory -j$(POWER_JOBS) $(POWER_REPORTS)
	python3 scripts/power_ratio.py --idle $(POWER_BUILD)/idle.power --full $(POWER_BUILD)/workload.power \
		--cross-idle $(POWER_BUILD)/idle.propagated --cross-full $(POWER_BUILD)/workload.propagated \
		$(POWER_GOALS) > $(POWER_BUILD)/ratio.txt; status=$$?; cat $(POWER_BUILD)/ratio.txt; exit $$status

# Two bad inputs, each of which must fail: the top's idle activity one level
# too deep in the hierarchy, which matches no pin, and lane 0's traffic with
# one output change of the workload window inverted, which the replay must
# find.
idle-ratio-bad:
	@for input in $(POWER_INPUTS); do test -s $$input || { echo "idle-ratio: FAIL $$input is missing"; exit 1; }; done
	$(MAKE) --no-print-directory -j$(POWER_JOBS) $(POWER_REPORTS)
	python3 scripts/saif_window.py --saif $(POWER_BUILD)/idle_top.saif --out $(POWER_BUILD)/misnamed_top.saif --from-ns 0 \
		--to-ns $$(awk '{ print $$2 - $$1 }' $(POWER_BUILD)/idle.window) --scope activity_window/bench/dut \
		--path activity_window/bench/dut/dut
	$(call power_run,idle,misnamed,$(POWER_BUILD)/misnamed_top.saif $(foreach lane,$(POWER_LANES),$(POWER_BUILD)/idle_lane_$(lane).saif))
	! python3 scripts/power_ratio.py --idle $(POWER_BUILD)/misnamed.power --full $(POWER_BUILD)/workload.power \
		--cross-idle $(POWER_BUILD)/idle.propagated --cross-full $(POWER_BUILD)/workload.propagated \
		$(POWER_GOALS) > $(POWER_BUILD)/misnamed.txt
	cat $(POWER_BUILD)/misnamed.txt
	grep -q '^idle-ratio: FAIL .*% of the cell pins of top carry simulated activity' $(POWER_BUILD)/misnamed.txt
	python3 scripts/corrupt_traffic.py --traffic $(POWER_BUILD)/workload_0.traffic --window $(POWER_BUILD)/workload.window \
		--out $(POWER_BUILD)/corrupt
	! python3 scripts/netlist_activity.py lane --sim $(POWER_REPLAY) --lane 0 --traffic $(POWER_BUILD)/corrupt_0.traffic \
		--window $(POWER_BUILD)/corrupt.window --out $(POWER_BUILD)/corrupt_lane_0 > $(POWER_BUILD)/corrupt.txt
	cat $(POWER_BUILD)/corrupt.txt
	grep -q '^activity: FAIL .* output changes differ from the RTL run' $(POWER_BUILD)/corrupt.txt

# the endpoints that each exception of the top's constraints matches on the
# flat routed levels, and where the crossings end
.PHONY: exception-endpoints
exception-endpoints: exception-endpoints-func exception-endpoints-shift

exception-endpoints-%:
	$(call chip_step,flow/chip/exceptions.tcl,$(CHIP_BUILD)/exceptions_$*.log,$(CHIP_FILES) \
		FLAT_CORNER=SS FLAT_MODE=$* EXCEPTION_ENDPOINTS=$(CHIP_BUILD)/exceptions_$*.txt,^exceptions)
	cat $(CHIP_BUILD)/exceptions_$*.txt
