# Metal-only rehearsal on a copy of the routed top: the cones of the release
# 1.1 change are built again from spare cells alone, routed incrementally and
# timed at SS and FF, and a scratch sign-off configuration judges the result.
# The base is the RTL with the 1.1 change taken out, so that the cone
# comparison finds exactly that change. REHEARSAL_FROM holds the routed top
# (final.odb, .def, .v, .spef and the SRAM abstract), which is only read.
REHEARSAL ?= $(BUILD)/rehearsal
REHEARSAL_FROM ?= $(TOP_BUILD)
REHEARSAL_SYNTH ?= $(TOP_NETLIST)
REHEARSAL_SRC := $(REHEARSAL)/src
REHEARSAL_BASE := $(REHEARSAL)/synth/tusker_pcc.v
REHEARSAL_TOP := $(REHEARSAL)/top
REHEARSAL_RTL := $(REHEARSAL_SRC)/rtl/common $(REHEARSAL_SRC)/rtl/lane $(REHEARSAL_SRC)/rtl/top
# the spare plan's reach at the top: spares are taken within it of the
# cones' centre, and every new connection within it of its net
REHEARSAL_REACH ?= $(shell sed -n 's/^set spare_reach(top) *\([0-9.]*\).*/\1/p' flow/spares/plan.tcl)

.PHONY: rehearsal rehearsal-src rehearsal-synth rehearsal-cones rehearsal-top rehearsal-layers rehearsal-timing \
	rehearsal-gds rehearsal-signoff rehearsal-bad

rehearsal-src:
	rm -rf $(REHEARSAL_SRC) && mkdir -p $(REHEARSAL_SRC)
	cp -r rtl $(REHEARSAL_SRC)/
	patch -d $(REHEARSAL_SRC) -p1 -s --no-backup-if-mismatch < flow/rehearsal/base.patch \
		|| { echo "rehearsal-src: flow/rehearsal/base.patch does not apply"; exit 1; }

rehearsal-synth: RTL_DIRS = $(REHEARSAL_RTL)
rehearsal-synth: SYNTH_AIM = 0.85
rehearsal-synth: rehearsal-src
	$(call synthesize,tusker_pcc,$(REHEARSAL_BASE),flow/sdc/tusker_pcc_func.sdc,)
	python3 scripts/netlist_stats.py $(REHEARSAL_BASE)

# arrivals at the routed top's slow corner, which order the cones' inputs
define rehearsal_arrivals_step
	$(call top_step,flow/rehearsal/arrivals.tcl,$(REHEARSAL_TOP)/arrivals.log,REHEARSAL_CORNER=SS \
		REHEARSAL_DB=$(REHEARSAL_FROM)/final.odb REHEARSAL_SPEF=$(REHEARSAL_FROM)/final.spef \
		REHEARSAL_ARRIVALS=$(REHEARSAL_TOP)/arrivals.txt SRAM_LEF=$(REHEARSAL_FROM)/fakeram_256x128.lef)
	grep '^arrivals' $(REHEARSAL_TOP)/arrivals.log
endef

# $(call rehearsal_cones,layout netlist,folder): the cones of the change
# mapped onto free spares of the routed top
rehearsal_cones = python3 flow/rehearsal/rebuild.py --base $(REHEARSAL_BASE) --changed $(REHEARSAL_SYNTH) \
	--layout $(1) --def $(REHEARSAL_FROM)/final.def --platform $(PLATFORM_DIR) \
	--lef $(REHEARSAL_FROM)/fakeram_256x128.lef --lef $(LANE_LEF) --reach $(REHEARSAL_REACH) \
	--arrivals $(REHEARSAL_TOP)/arrivals.txt --out $(2)/patch.tcl > $(2)/cones.log 2>&1

define rehearsal_cones_step
	mkdir -p $(REHEARSAL_TOP)
	$(rehearsal_arrivals_step)
	$(call rehearsal_cones,$(REHEARSAL_FROM)/final.v,$(REHEARSAL_TOP)) || (tail -3 $(REHEARSAL_TOP)/cones.log; exit 1)
	grep -E '^(endpoint|kept|cones|spares|arrivals|complement|structure|mapping|mapped|assigned)' $(REHEARSAL_TOP)/cones.log
endef

# the change on a copy of the routed database, routed incrementally
define rehearsal_top_step
	$(call top_step,flow/rehearsal/rebuild.tcl,$(REHEARSAL_TOP)/rebuild.log,TOP_BUILD=$(REHEARSAL_TOP) \
		REHEARSAL_FROM=$(REHEARSAL_FROM) REHEARSAL_PATCH=$(REHEARSAL_TOP)/patch.tcl REHEARSAL_REACH=$(REHEARSAL_REACH) \
		SRAM_LEF=$(REHEARSAL_FROM)/fakeram_256x128.lef)
	grep -E '^rehearsal (endpoint|clock|flop|connections|nets|detailed|finish|figures|final)' $(REHEARSAL_TOP)/rebuild.log
endef

# cells, supply nets and wiring by layer against the routed top
define rehearsal_layers_step
	python3 flow/rehearsal/layers.py --base $(REHEARSAL_FROM)/final.def --changed $(REHEARSAL_TOP)/final.def \
		--tech-lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef > $(REHEARSAL_TOP)/layers.log 2>&1; \
		status=$$?; cat $(REHEARSAL_TOP)/layers.log; test $$status -eq 0
endef

# $(call rehearsal_time,side,corner,folder): the rebuilt paths of the change,
# or the same endpoints of the routed top, in a session of one corner
define rehearsal_time
	$(call top_step,flow/rehearsal/timing.tcl,$(REHEARSAL_TOP)/timing_$(1)_$(2).log,REHEARSAL_SIDE=$(1) \
		REHEARSAL_CORNER=$(2) REHEARSAL_PATCH=$(REHEARSAL_TOP)/patch.tcl REHEARSAL_DB=$(3)/final.odb \
		REHEARSAL_SPEF=$(3)/final.spef SRAM_LEF=$(REHEARSAL_FROM)/fakeram_256x128.lef)
	grep '^timing' $(REHEARSAL_TOP)/timing_$(1)_$(2).log
endef

define rehearsal_timing_step
	$(call rehearsal_time,base,SS,$(REHEARSAL_FROM))
	$(call rehearsal_time,change,SS,$(REHEARSAL_TOP))
	$(call rehearsal_time,base,FF,$(REHEARSAL_FROM))
	$(call rehearsal_time,change,FF,$(REHEARSAL_TOP))
endef

define rehearsal_gds_step
	$(PYTHON_EXE) scripts/merge_gds.py --def $(REHEARSAL_TOP)/final.def --platform $(PLATFORM_DIR) \
		--lef $(REHEARSAL_FROM)/fakeram_256x128.lef --lef $(LANE_LEF) --gds $(LANE_GDS) \
		--allow-empty 'fakeram_*' --out $(REHEARSAL_TOP)/final.gds > $(REHEARSAL_TOP)/gds.log 2>&1 \
		|| (tail -5 $(REHEARSAL_TOP)/gds.log; exit 1)
	grep -E '^(read|empty|wrote)' $(REHEARSAL_TOP)/gds.log
endef

rehearsal-cones:
	$(rehearsal_cones_step)

rehearsal-top:
	$(rehearsal_top_step)

rehearsal-layers:
	$(rehearsal_layers_step)

rehearsal-timing:
	$(rehearsal_timing_step)

rehearsal-gds:
	$(rehearsal_gds_step)

# the whole rehearsal, step by step
rehearsal: rehearsal-synth
	$(rehearsal_cones_step)
	$(rehearsal_top_step)
	$(rehearsal_layers_step)
	$(rehearsal_timing_step)
	$(rehearsal_gds_step)

# scratch sign-off of the change, outside make signoff, against the build
# that holds the routed top
rehearsal-signoff:
	signoff run signoff/tusker_pcc_rehearsal.toml -D rehearsal=$(REHEARSAL) \
		-D base=$(patsubst %/,%,$(dir $(REHEARSAL_FROM))) --only equiv,frozen,routing,timing -j 4 --out $(REHEARSAL)/signoff

# After make rehearsal, the cone mapping must fail on a copy of the layout's
# netlist whose spare flops all drive a net, with no spare flop left for the
# sticky flag. The change on the database must fail on the changed layout,
# whose spares it has already used, with a reach of 1 um, which the
# change's connections pass, and on a copy of the routed top with a short
# far from the change, which no route of the change clears.
REHEARSAL_BAD := $(REHEARSAL)/bad
rehearsal-bad:
	mkdir -p $(REHEARSAL_BAD)
	sed -E 's/^( *SDFHx1_ASAP7_75t_R (spare_g[0-9]+_flop_[ab]) \()/\1.QN(\2_taken), /' $(REHEARSAL_FROM)/final.v \
		> $(REHEARSAL_BAD)/final.v
	grep -c '_taken)' $(REHEARSAL_BAD)/final.v
	! $(call rehearsal_cones,$(REHEARSAL_BAD)/final.v,$(REHEARSAL_BAD))
	grep '^rehearsal: no free SDFHx1_ASAP7_75t_R spare within' $(REHEARSAL_BAD)/cones.log
	$(call top_step_fails,flow/rehearsal/rebuild.tcl,$(REHEARSAL_BAD)/rebuild.log,TOP_BUILD=$(REHEARSAL_BAD) \
		REHEARSAL_FROM=$(REHEARSAL_TOP) REHEARSAL_PATCH=$(REHEARSAL_TOP)/patch.tcl REHEARSAL_REACH=$(REHEARSAL_REACH) \
		SRAM_LEF=$(REHEARSAL_FROM)/fakeram_256x128.lef)
	grep -E '^rehearsal: spare spare_g[0-9]+_[a-z0-9_]+ is in use' $(REHEARSAL_BAD)/rebuild.log
	$(call top_step_fails,flow/rehearsal/rebuild.tcl,$(REHEARSAL_BAD)/reach.log,TOP_BUILD=$(REHEARSAL_BAD) \
		REHEARSAL_FROM=$(REHEARSAL_FROM) REHEARSAL_PATCH=$(REHEARSAL_TOP)/patch.tcl REHEARSAL_REACH=1 \
		SRAM_LEF=$(REHEARSAL_FROM)/fakeram_256x128.lef)
	grep -m 3 -E '^rehearsal: net \S+ reaches \S+ over [0-9.]+ um from its nearest pin' $(REHEARSAL_BAD)/reach.log
	grep -E '^rehearsal: [0-9]+ new connections beyond the reach of 1 um' $(REHEARSAL_BAD)/reach.log
	$(call top_step,flow/rehearsal/break.tcl,$(REHEARSAL_BAD)/break.log,REHEARSAL_FROM=$(REHEARSAL_FROM) \
		REHEARSAL_BROKEN=$(REHEARSAL_BAD)/broken)
	grep '^rehearsal break:' $(REHEARSAL_BAD)/break.log
	$(call top_step_fails,flow/rehearsal/rebuild.tcl,$(REHEARSAL_BAD)/route.log,TOP_BUILD=$(REHEARSAL_BAD) \
		REHEARSAL_FROM=$(REHEARSAL_BAD)/broken REHEARSAL_PATCH=$(REHEARSAL_TOP)/patch.tcl \
		REHEARSAL_REACH=$(REHEARSAL_REACH) SRAM_LEF=$(REHEARSAL_FROM)/fakeram_256x128.lef)
	grep -E '^rehearsal detailed route: [1-9][0-9]* violations left' $(REHEARSAL_BAD)/route.log
	grep -E '^rehearsal: the change is not metal-only or not clean' $(REHEARSAL_BAD)/route.log
