# The procedure for a change after release: the change's RTL, model and
# bench patches in eco/ are applied to a copy of the project, and a scripted
# ECO stage carries it onto the routed top that make builds from main. Release
# 1.1 was made this way (its patches are folded into the sources since 1.2);
# with no patch in eco/, eco-src says so and stops.
ECO := $(BUILD)/eco
ECO_SRC := $(ECO)/src
ECO_TOP := $(ECO)/top
ECO_NETLIST := $(ECO)/synth/tusker_pcc.v
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_RTL := $(ECO_SRC)/rtl/common $(ECO_SRC)/rtl/lane $(ECO_SRC)/rtl/top

.PHONY: eco-src eco-synth

# The changed sources are a copy of the project with the patches, and the
# bench's cases written again by the patched model. The project's own checks
# of the changed top run in that copy, so that they read its RTL, bench and
# cases. The project's faults are planted in the copy's RTL for the change's
# sign-off.
ECO_COPY := Makefile tools flow scripts designs eco rtl tb model tests
eco-src:
	@test -n "$(ECO_PATCHES)" || { echo "eco-src: no patch in eco/, so there is no change after release to apply"; exit 1; }
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPY) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
		patch -d $(ECO_SRC) -p1 -s --no-backup-if-mismatch < $$patch || { echo "eco-src: $$patch does not apply"; exit 1; }; \
	done
	rm -rf $(ECO_SRC)/tests/cases.new && python3 $(ECO_SRC)/model/generate.py $(CASE_OPTIONS) --out $(ECO_SRC)/tests/cases.new
	cp tests/cases/README.rst $(ECO_SRC)/tests/cases.new/ && rm -rf $(ECO_SRC)/tests/cases && mv $(ECO_SRC)/tests/cases.new $(ECO_SRC)/tests/cases
	rm -rf $(ECO)/faults && mkdir -p $(ECO)/faults
	for fault in tests/faults/*.patch; do \
		sed 's#^\(---\|+++\) \([ab]\)/rtl/#\1 \2/$(ECO_SRC)/rtl/#' $$fault > $(ECO)/faults/$$(basename $$fault); \
	done

eco-synth: RTL_DIRS = $(ECO_RTL)
eco-synth: SYNTH_AIM = 0.85
eco-synth:
	$(call synthesize,tusker_pcc,$(ECO_NETLIST),flow/sdc/tusker_pcc_func.sdc,)
	python3 scripts/netlist_stats.py $(ECO_NETLIST)

# sign-off of the changed top (a configuration of its own, written with the
# change), and a make call in the patched copy that runs one of the
# project's own checks on the lane and the changed top
ECO_SIGNOFF ?= signoff/tusker_pcc_eco.toml
ECO_CHECK_BUILD := $(ECO)/checks
eco_make = $(MAKE) -C $(ECO_SRC) --no-print-directory BUILD=$(abspath $(ECO_CHECK_BUILD)) \
	LANE_BUILD=$(abspath $(LANE_BUILD)) TOP_BUILD=$(abspath $(ECO_TOP)) HANDOFF_TOP=$(abspath $(ECO_TOP)) \
	HANDOFF=$(abspath $(HANDOFF)) HANDOFF_WORK=$(abspath $(HANDOFF_WORK)) \
	POWER_TOP_NETLIST=$(abspath $(ECO_TOP))/final.v POWER_TOP_SPEF=$(abspath $(ECO_TOP))/final.spef \
	POWER_LANE_NETLIST=$(abspath $(LANE_BUILD))/final.v POWER_LANE_SPEF=$(abspath $(LANE_BUILD))/final.spef

.PHONY: eco-check-%
eco-check-%:
	$(eco_make) $*

# the scripted ECO on the released top's routed database
# ECO_FROM holds the released top (final.odb, final.v, the SRAM abstract and
# the scan record) and ECO_RELEASED its synthesized netlist, so that a copy
# of the release can stand in for build/top.
ECO_FROM ?= $(TOP_BUILD)
ECO_RELEASED ?= $(TOP_NETLIST)
ECO_FILES = TOP_BUILD=$(ECO_TOP) ECO_START=$(ECO_FROM) ECO_PATCH=$(ECO_TOP)/eco_patch.tcl \
	SRAM_LEF=$(ECO_FROM)/fakeram_256x128.lef
.PHONY: eco-top eco-gds eco-views eco-view
eco-top:
	mkdir -p $(ECO_TOP)
	python3 flow/eco/cones.py --released $(ECO_RELEASED) --changed $(ECO_NETLIST) --layout $(ECO_FROM)/final.v \
		--platform $(PLATFORM_DIR) --lef $(ECO_FROM)/fakeram_256x128.lef --lef $(LANE_LEF) \
		--out $(ECO_TOP)/eco_patch.tcl > $(ECO_TOP)/cones.log 2>&1 || (tail -5 $(ECO_TOP)/cones.log; exit 1)
	grep -E '^(endpoint|expected|cones)' $(ECO_TOP)/cones.log
	$(call top_step,flow/eco/eco.tcl,$(ECO_TOP)/eco.log,$(ECO_FILES))
	cp $(ECO_FROM)/fakeram_256x128.lef $(ECO_FROM)/scan_chains.txt $(ECO_TOP)/
	grep -E '^eco (endpoint|dead|fill removed|clock|nets|detailed|finish|cells|figures|final|path)' $(ECO_TOP)/eco.log

eco-gds:
	$(PYTHON_EXE) scripts/merge_gds.py --def $(ECO_TOP)/final.def --platform $(PLATFORM_DIR) \
		--lef $(ECO_TOP)/fakeram_256x128.lef --lef $(LANE_LEF) --gds $(LANE_GDS) \
		--allow-empty 'fakeram_*' --out $(ECO_TOP)/final.gds > $(ECO_TOP)/gds.log 2>&1 || (tail -5 $(ECO_TOP)/gds.log; exit 1)
	grep -E '^(read|empty|wrote)' $(ECO_TOP)/gds.log

# views of the changed top, one corner a session
eco-views:
	$(MAKE) --no-print-directory eco-view TOP_CORNER=SS
	$(MAKE) --no-print-directory eco-view TOP_CORNER=TT
	$(MAKE) --no-print-directory eco-view TOP_CORNER=FF

eco-view:
	$(call top_step,flow/top/views.tcl,$(ECO_TOP)/view_$(TOP_CORNER).log,TOP_BUILD=$(ECO_TOP) SRAM_LEF=$(ECO_TOP)/fakeram_256x128.lef)
	grep -E '^view' $(ECO_TOP)/view_$(TOP_CORNER).log
