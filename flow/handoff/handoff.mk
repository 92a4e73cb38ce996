# hand-off views of both levels: GDS, LEF, Liberty of each corner, netlist,
# parasitics and the constraints of each mode and corner, with a README and
# a list of their checksums
HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(BUILD)/handoff_work
HANDOFF_LEVELS := pcc_lane tusker_pcc
HANDOFF_MODES := func shift
HANDOFF_CORNERS := SS TT FF
HANDOFF_CHECK_CORNERS := SS FF
# the top's views are those that main builds; a top changed after release
# gives HANDOFF_TOP, HANDOFF_REPORT_tusker_pcc and HANDOFF_RELEASE
HANDOFF_TOP ?= $(TOP_BUILD)
HANDOFF_REPORT_pcc_lane ?= pcc_lane
HANDOFF_REPORT_tusker_pcc ?= tusker_pcc
HANDOFF_RELEASE ?= 1.2
STA ?= sta

HANDOFF_CASES := $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),\
	$(foreach corner,$(HANDOFF_CORNERS),$(level)-$(mode)-$(corner))))
HANDOFF_CHECKS := $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),\
	$(foreach corner,$(HANDOFF_CHECK_CORNERS),$(level)-$(mode)-$(corner))))
case_level = $(word 1,$(subst -, ,$(1)))
case_mode = $(word 2,$(subst -, ,$(1)))
case_corner = $(word 3,$(subst -, ,$(1)))

.PHONY: handoff handoff-views handoff-libs handoff-liberty handoff-liberty-bad handoff-sdc handoff-readme handoff-sums handoff-check handoff-check-bad

handoff:
	$(MAKE) --no-print-directory handoff-views
	$(MAKE) --no-print-directory handoff-libs
	$(MAKE) --no-print-directory -j 2 handoff-sdc
	$(MAKE) --no-print-directory handoff-readme handoff-sums

handoff-views:
	rm -rf $(HANDOFF) $(HANDOFF_WORK) && mkdir -p $(HANDOFF)/pcc_lane $(HANDOFF)/tusker_pcc $(HANDOFF_WORK)
	cp $(LANE_GDS) $(HANDOFF)/pcc_lane/pcc_lane.gds
	cp $(LANE_BUILD)/views/pcc_lane.lef $(LANE_BUILD)/views/pcc_lane_SS.lib $(LANE_BUILD)/views/pcc_lane_TT.lib \
		$(LANE_BUILD)/views/pcc_lane_FF.lib $(HANDOFF)/pcc_lane/
	cp $(LANE_BUILD)/final.v $(HANDOFF)/pcc_lane/pcc_lane.v
	$(call handoff_extract,$(LANE_BUILD)/final.def,,$(HANDOFF)/pcc_lane/pcc_lane.spef)
	cp $(HANDOFF_TOP)/final.gds $(HANDOFF)/tusker_pcc/tusker_pcc.gds
	cp $(HANDOFF_TOP)/views/tusker_pcc.lef $(HANDOFF_TOP)/views/tusker_pcc_SS.lib $(HANDOFF_TOP)/views/tusker_pcc_TT.lib \
		$(HANDOFF_TOP)/views/tusker_pcc_FF.lib $(HANDOFF)/tusker_pcc/
	cp $(HANDOFF_TOP)/final.v $(HANDOFF)/tusker_pcc/tusker_pcc.v
	$(call handoff_extract,$(HANDOFF_TOP)/final.def,$(SRAM_LEF) $(LANE_LEF),$(HANDOFF)/tusker_pcc/tusker_pcc.spef)

# $(call handoff_extract,def,macro LEFs,spef): parasitics of a routed level
# with the kit's rules and via resistances, as sign-off extracts them. The
# layout tool guesses the resistance of every metal layer, so this step
# runs in OpenROAD.
define handoff_extract
	mkdir -p $(HANDOFF_WORK)/extract
	EXTRACT_DEF=$(1) EXTRACT_LEFS="$(2)" EXTRACT_SPEF=$(3) \
		openroad -no_splash -threads 2 -exit flow/handoff/extract.tcl > $(HANDOFF_WORK)/extract/$(notdir $(3)).log 2>&1 \
		|| (tail -5 $(HANDOFF_WORK)/extract/$(notdir $(3)).log; exit 1)
	grep '^extract:' $(HANDOFF_WORK)/extract/$(notdir $(3)).log
endef

# the kit's sequential libraries as sign-off times them, outside the
# hand-off folder
HANDOFF_SEQ := $(HANDOFF_WORK)/libs
handoff-libs:
	python3 flow/handoff/clock_gate_libs.py --out $(HANDOFF_SEQ) \
		$(foreach vt,RVT LVT SLVT,$(foreach corner,$(HANDOFF_CORNERS),$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))

handoff-sdc: $(addprefix handoff-sdc-,$(HANDOFF_CASES))

# The arrival at the port registers is read in a session on the routed
# layout and the hand-off parasitics with the committed constraints, then
# written as numbers into a copy of them.
HANDOFF_DEF_pcc_lane = $(LANE_BUILD)/final.def
HANDOFF_DEF_tusker_pcc = $(HANDOFF_TOP)/final.def
HANDOFF_LEFS_tusker_pcc = $(SRAM_LEF) $(LANE_LEF)

handoff-sdc-%:
	mkdir -p $(HANDOFF_WORK)/$*
	HANDOFF=$(HANDOFF) HANDOFF_SEQ=$(HANDOFF_SEQ) HANDOFF_LEVEL=$(call case_level,$*) HANDOFF_CORNER=$(call case_corner,$*) \
		HANDOFF_DEF=$(HANDOFF_DEF_$(call case_level,$*)) HANDOFF_LEFS="$(HANDOFF_LEFS_$(call case_level,$*))" \
		HANDOFF_SDC=flow/sdc/$(call case_level,$*)_$(call case_mode,$*).sdc HANDOFF_WORK=$(HANDOFF_WORK)/$* \
		HANDOFF_ARRIVAL=$(HANDOFF_WORK)/$*/arrival.txt \
		openroad -no_splash -threads 1 -exit flow/handoff/arrival.tcl > $(HANDOFF_WORK)/$*/arrival.log 2>&1 \
		|| (tail -5 $(HANDOFF_WORK)/$*/arrival.log; exit 1)
	python3 flow/handoff/write_sdc.py --sdc flow/sdc/$(call case_level,$*)_$(call case_mode,$*).sdc \
		--arrival $(HANDOFF_WORK)/$*/arrival.txt --level $(call case_level,$*) --corner $(call case_corner,$*) \
		--out $(HANDOFF)/$(call case_level,$*)/$(call case_level,$*)_$(call case_mode,$*)_$(call case_corner,$*).sdc
	cat $(HANDOFF_WORK)/$*/arrival.txt

handoff-readme:
	python3 flow/handoff/readme.py --handoff $(HANDOFF) --arrivals $(HANDOFF_WORK) --release $(HANDOFF_RELEASE) \
		> $(HANDOFF)/README.rst

handoff-sums:
	cd $(HANDOFF) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS
	cat $(HANDOFF)/SHA256SUMS

# port slacks of the hand-off views against sign-off's, which a whole
# sign-off run leaves in build/signoff/LEVEL, or a run with --only timing in
# the folder given as HANDOFF_SIGNOFF_ROOT/LEVEL
HANDOFF_SIGNOFF_ROOT ?= $(BUILD)/signoff
HANDOFF_SIGNOFF = $(HANDOFF_SIGNOFF_ROOT)/$(HANDOFF_REPORT_$(1))/timing/$(2)/$(3)/sta.tsv
HANDOFF_CHECK_DIR ?= $(HANDOFF_WORK)/check

handoff-check:
	$(MAKE) --no-print-directory -k -j 2 $(addprefix handoff-check-,$(HANDOFF_CHECKS)) \
		$(addprefix handoff-scan-,$(HANDOFF_SCAN_CHECKS)); status=$$?; \
		grep -h 'PASS\|FAIL' $(foreach case,$(HANDOFF_CHECKS),$(HANDOFF_CHECK_DIR)/$(case).txt); \
		grep -h '^handoff-scan' $(foreach case,$(HANDOFF_SCAN_CHECKS),$(HANDOFF_SCAN_DIR)/$(case).log); exit $$status

handoff-check-%:
	mkdir -p $(HANDOFF_CHECK_DIR)
	HANDOFF=$(HANDOFF) HANDOFF_SEQ=$(HANDOFF_SEQ) HANDOFF_LEVEL=$(call case_level,$*) HANDOFF_CORNER=$(call case_corner,$*) \
		HANDOFF_SDC=$(or $(HANDOFF_CHECK_SDC),$(HANDOFF)/$(call case_level,$*)/$(call case_level,$*)_$(call case_mode,$*)_$(call case_corner,$*).sdc) \
		HANDOFF_SLACKS=$(HANDOFF_CHECK_DIR)/$*.slacks \
		$(STA) -no_splash -threads 1 -exit flow/handoff/slacks.tcl > $(HANDOFF_CHECK_DIR)/$*.log 2>&1 \
		|| (tail -5 $(HANDOFF_CHECK_DIR)/$*.log; exit 1)
	python3 flow/handoff/compare.py --name $* \
		--signoff $(call HANDOFF_SIGNOFF,$(call case_level,$*),$(call case_mode,$*),$(call case_corner,$*)) \
		--handoff $(HANDOFF_CHECK_DIR)/$*.slacks > $(HANDOFF_CHECK_DIR)/$*.txt; \
		status=$$?; cat $(HANDOFF_CHECK_DIR)/$*.txt; exit $$status

# The scan outputs of each level in shift, timed from its Liberty view in a
# chip netlist with the hand-off constraints, drivers and loads, as an
# integrator reads them. Scan outputs are defined in shift alone.
HANDOFF_SCAN_CHECKS := $(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CHECK_CORNERS),$(level)-shift-$(corner)))
HANDOFF_SCAN_DIR ?= $(HANDOFF_WORK)/scan

handoff-scan-%:
	mkdir -p $(HANDOFF_SCAN_DIR)
	python3 flow/handoff/wrapper.py --netlist $(HANDOFF)/$(call case_level,$*)/$(call case_level,$*).v \
		--level $(call case_level,$*) --out $(HANDOFF_SCAN_DIR)/$*.v
	HANDOFF=$(HANDOFF) HANDOFF_LEVEL=$(call case_level,$*) HANDOFF_CORNER=$(call case_corner,$*) HANDOFF_SCAN_NAME=$* \
		HANDOFF_SCAN_WRAPPER=$(HANDOFF_SCAN_DIR)/$*.v \
		HANDOFF_SDC=$(or $(HANDOFF_SCAN_SDC),$(HANDOFF)/$(call case_level,$*)/$(call case_level,$*)_$(call case_mode,$*)_$(call case_corner,$*).sdc) \
		$(STA) -no_splash -threads 1 -exit flow/handoff/scan_outputs.tcl > $(HANDOFF_SCAN_DIR)/$*.log 2>&1 \
		|| (tail -5 $(HANDOFF_SCAN_DIR)/$*.log; exit 1)
	grep '^handoff-scan $*:' $(HANDOFF_SCAN_DIR)/$*.log
	grep -q '^handoff-scan $*: PASS' $(HANDOFF_SCAN_DIR)/$*.log

# the lane's functional SDC at SS with the clk_core arrival 5 ps late must
# fail, and so must the top's shift SDC at SS with its clk_core early
# arrival 400 ps late, at the scan outputs' hold
handoff-check-bad:
	mkdir -p $(HANDOFF_WORK)/bad
	sed 's/^set core_clock_late \([0-9.]*\)$$/set core_clock_late [expr {\1 + 5}]/' \
		$(HANDOFF)/pcc_lane/pcc_lane_func_SS.sdc > $(HANDOFF_WORK)/bad/pcc_lane_func_SS.sdc
	! cmp -s $(HANDOFF)/pcc_lane/pcc_lane_func_SS.sdc $(HANDOFF_WORK)/bad/pcc_lane_func_SS.sdc
	! $(MAKE) --no-print-directory handoff-check-pcc_lane-func-SS HANDOFF_CHECK_DIR=$(HANDOFF_WORK)/bad \
		HANDOFF_CHECK_SDC=$(HANDOFF_WORK)/bad/pcc_lane_func_SS.sdc
	grep -q '^handoff-check pcc_lane-func-SS: FAIL' $(HANDOFF_WORK)/bad/pcc_lane-func-SS.txt
	sed 's/^set core_clock_early \([0-9.]*\)$$/set core_clock_early [expr {\1 + 400}]/' \
		$(HANDOFF)/tusker_pcc/tusker_pcc_shift_SS.sdc > $(HANDOFF_WORK)/bad/tusker_pcc_shift_SS.sdc
	! cmp -s $(HANDOFF)/tusker_pcc/tusker_pcc_shift_SS.sdc $(HANDOFF_WORK)/bad/tusker_pcc_shift_SS.sdc
	! $(MAKE) --no-print-directory handoff-scan-tusker_pcc-shift-SS HANDOFF_SCAN_DIR=$(HANDOFF_WORK)/bad \
		HANDOFF_SCAN_SDC=$(HANDOFF_WORK)/bad/tusker_pcc_shift_SS.sdc
	grep -q '^handoff-scan tusker_pcc-shift-SS: FAIL' $(HANDOFF_WORK)/bad/tusker_pcc-shift-SS.log

# a few port arcs and the clock insertion of the top's Liberty against flat
# timing of the routed levels, in the functional mode
handoff-liberty: $(addprefix handoff-liberty-,$(HANDOFF_CHECK_CORNERS))

# flat clock figures of the integration notes at each corner: insertion,
# skew and the lane-gate arrivals
handoff-clock-%:
	mkdir -p $(HANDOFF_WORK)/clock
	$(call handoff_step,flow/chip/clock.tcl,$(HANDOFF_WORK)/clock/clock_$*.log,\
		$(CHIP_FILES) CHIP_BUILD=$(HANDOFF_WORK)/clock FLAT_CORNER=$* FLAT_MODE=func)
	grep '^clock' $(HANDOFF_WORK)/clock/clock_$*.log

# The flat session leaves out the driving cells, as the views do, because
# the level above counts the drivers' delay itself.
handoff-liberty-%:
	mkdir -p $(HANDOFF_WORK)/liberty
	grep -v '^set_driving_cell' flow/sdc/tusker_pcc_func.sdc > $(HANDOFF_WORK)/liberty/flat_$*.sdc
	$(call handoff_step,flow/handoff/liberty_flat.tcl,$(HANDOFF_WORK)/liberty/flat_$*.log,\
		$(CHIP_FILES) CHIP_BUILD=$(HANDOFF_WORK)/liberty FLAT_CORNER=$* FLAT_MODE=func \
		FLAT_SDC=$(HANDOFF_WORK)/liberty/flat_$*.sdc LIBERTY_FLAT=$(HANDOFF_WORK)/liberty/flat_$*.txt)
	python3 flow/handoff/liberty_flat.py --liberty $(HANDOFF)/tusker_pcc/tusker_pcc_$*.lib \
		--flat $(HANDOFF_WORK)/liberty/flat_$*.txt --sdc flow/sdc/tusker_pcc_func.sdc --name $* \
		> $(HANDOFF_WORK)/liberty/compare_$*.txt; status=$$?; cat $(HANDOFF_WORK)/liberty/compare_$*.txt; exit $$status

# the SS view against the flat figures of FF must fail
handoff-liberty-bad:
	! python3 flow/handoff/liberty_flat.py --liberty $(HANDOFF)/tusker_pcc/tusker_pcc_SS.lib \
		--flat $(HANDOFF_WORK)/liberty/flat_FF.txt --sdc flow/sdc/tusker_pcc_func.sdc --name bad \
		> $(HANDOFF_WORK)/liberty/compare_bad.txt
	grep '^liberty-flat bad: FAIL' $(HANDOFF_WORK)/liberty/compare_bad.txt

# pin table of both levels for the integration notes
.PHONY: doc-pins
doc-pins:
	mkdir -p $(HANDOFF_WORK)
	$(call handoff_step,flow/handoff/pin_table.tcl,$(HANDOFF_WORK)/pins.log,\
		PIN_LEFS="$(HANDOFF)/pcc_lane/pcc_lane.lef $(HANDOFF)/tusker_pcc/tusker_pcc.lef" PIN_TABLE=doc/integration_pins.inc)
	grep '^pins:' $(HANDOFF_WORK)/pins.log
