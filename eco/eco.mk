# Release 1.1: the receive-overload change, as patches to a copy of the 1.0
# sources and an ECO on the 1.0 routed top
ECO := $(BUILD)/eco1
ECO_SRC := $(ECO)/src
ECO_TOP := $(ECO)/top
ECO_NETLIST := $(ECO)/synth/tusker_pcc.v
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_RTL := $(ECO_SRC)/rtl/common $(ECO_SRC)/rtl/lane $(ECO_SRC)/rtl/top

.PHONY: eco-src eco-synth

# The sources of 1.1 are a copy of the project with the patches, and the
# bench's cases written again by the patched model. The project's own checks
# of 1.1 run in that copy, so that they read its RTL, bench and cases. The
# design review's faults of 1.0 are planted in the copy's RTL for the 1.1
# sign-off.
ECO_COPY := Makefile tools flow scripts designs eco rtl tb model tests
eco-src:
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

# sign-off of the 1.1 top, and a make call in the patched copy that runs one
# of the project's own checks on the lane and the 1.1 top
ECO_SIGNOFF ?= signoff/tusker_pcc_eco1.toml
ECO_CHECK_BUILD := $(ECO)/checks
eco_make = $(MAKE) -C $(ECO_SRC) --no-print-directory BUILD=$(abspath $(ECO_CHECK_BUILD)) \
	LANE_BUILD=$(abspath $(LANE_BUILD)) TOP_BUILD=$(abspath $(ECO_TOP)) HANDOFF_TOP=$(abspath $(ECO_TOP)) \
	HANDOFF=$(abspath $(HANDOFF)) HANDOFF_WORK=$(abspath $(HANDOFF_WORK))

.PHONY: eco-check-%
eco-check-%:
	$(eco_make) $*
