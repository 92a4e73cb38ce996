# synthesis: gatesyn, place and route: laypnr, equivalence: eqcheck
GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck
THREADS := 8
comma := ,
space := $(subst ,, )
SYNTH_EFFORT ?= high
SYNTH_AIM ?= 1.0

SLOW_LIBS := $(foreach vt,LVT RVT SLVT,\
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz)

# $(call synthesize,top,netlist,sdc,TAPS)
# The RTL is copied beside the netlist first, so that the equivalence check
# reads exactly the text that was synthesized.
define synthesize
	rm -rf $(basename $(2))/rtl && mkdir -p $(basename $(2))/rtl
	cp $(foreach dir,$(RTL_DIRS),$(dir)/*.v) $(basename $(2))/rtl/
	RTL_DIRS=$(basename $(2))/rtl SYNTH_SDC=$(3) SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_AIM=$(SYNTH_AIM) \
		$(GATESYN) tools/synth.tcl $(1) $(2) $(basename $(2)) $(4) > $(basename $(2))/synth.log 2>&1 \
		|| (tail -20 $(basename $(2))/synth.log; exit 1)
	grep -E 'FLOW-040|PROOF-001' $(basename $(2))/synth.log
endef

# $(call lane_step,script,log,environment)
define lane_step
	mkdir -p $(LANE_BUILD)
	$(3) $(LAYPNR) -threads $(THREADS) -exit $(1) > $(2) 2>&1 || (tail -5 $(2); exit 1)
endef

# $(call lane_step_fails,script,log,environment): passes only if the step fails
define lane_step_fails
	mkdir -p $(LANE_BUILD)
	! $(3) $(LAYPNR) -threads $(THREADS) -exit $(1) > $(2) 2>&1
endef

# settings of the layout tool's own for the top's route step
export TOP_ROUTE_HOOK := tools/top_route_hook.tcl

# $(call top_step,script,log,environment): the top level runs on four threads
define top_step
	mkdir -p $(TOP_BUILD)
	$(3) $(LAYPNR) -threads 4 -exit $(1) > $(2) 2>&1 || (tail -5 $(2); exit 1)
endef

# $(call top_step_fails,script,log,environment): passes only if the step fails
define top_step_fails
	mkdir -p $(TOP_BUILD)
	! $(3) $(LAYPNR) -threads 4 -exit $(1) > $(2) 2>&1
endef

# $(call chip_step,script,log,environment,pattern): a session over both
# levels on four threads, which prints the log's lines that match the pattern
define chip_step
	mkdir -p $(CHIP_BUILD)
	$(3) $(LAYPNR) -threads 4 -exit $(1) > $(2) 2>&1; status=$$?; grep -E '$(4)' $(2); \
		test $$status -eq 0 || { tail -3 $(2) | grep -v -E '$(4)'; exit 1; }
endef

# $(call chip_step_fails,script,log,environment): passes only if the session fails
define chip_step_fails
	mkdir -p $(CHIP_BUILD)
	! $(3) $(LAYPNR) -threads 4 -exit $(1) > $(2) 2>&1
endef

# a constraint that names nothing is only a warning to the tools
define sdc_names_check
	! grep -E '\[WARNING STA-[0-9]+\].*(not found|does nothing)' $(1)
endef

# equivalence of the placed lane with its RTL
# The checker refuses links and inputs in its own folder: it runs in the real
# folder, with its inputs one folder below. The RTL ties scan_out low, so the
# port leaves both sides, and scan_en is held at 0.
EQ_DIR = $(LANE_BUILD)/eqcheck
define LANE_JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'pcc_lane'
verilog_design2_top: 'pcc_lane'
liberty_files: [$(subst $(space),$(comma) ,$(strip $(SLOW_LIBS)))]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk_core', 'clk_ring']
control_rule: off
reset: {rst_core: 1, rst_ring: 1}
reset_cycles: 4
constants: {scan_en: 0}
hints: ['in/stages']
threads: $(THREADS)
budget_wall_s: 900
report_json: report.json
endef
export LANE_JOB
define lane_equivalence
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	$(GATESYN) ref --top pcc_lane -G TAPS=$(TAPS) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) \
		--remove-port scan_out --findings $(EQ_DIR)/in/findings.txt -o $(EQ_DIR)/in/ref.v \
		$(basename $(LANE_NETLIST))/rtl/*.v > $(EQ_DIR)/ref.log 2>&1 \
		|| (tail -20 $(EQ_DIR)/ref.log; exit 1)
	python3 scripts/drop_port.py scan_out $(LANE_BUILD)/placed.v $(EQ_DIR)/in/net.v
	cp -r $(basename $(LANE_NETLIST))/stages $(EQ_DIR)/in/stages
	printf '%s\n' "$$LANE_JOB" > $(EQ_DIR)/job.yaml
	cd "$$(realpath $(EQ_DIR))" && $(EQCHECK) --config job.yaml > check.log 2>&1; \
		status=$$?; tail -15 check.log; test $$status -eq 0
endef

# The simulator takes every core unless told, and its build and output
# threads come on top of those that simulate.
POPPY ?= poppy
SIM_THREADS ?= 4
POPPY_SIM = $(POPPY) sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)

# $(call four_state,test,seed): one bench run in the four-state simulator
# The simulator may print its warning summary after the verdict line.
define four_state
	mkdir -p $(BUILD)/four_state
	$(POPPY_SIM) --timescale 1ns/1ps --top tusker_pcc_tb -Itb rtl/common/*.v rtl/lane/*.v rtl/top/*.v \
		tb/models/*.v tb/tusker_pcc_tb.sv +test=$(1) +seed=$(2) > $(BUILD)/four_state/$(1).log 2>&1 \
		|| (tail -5 $(BUILD)/four_state/$(1).log; exit 1)
	grep -qx 'BENCH PASS' $(BUILD)/four_state/$(1).log && ! grep -q '^BENCH FAIL' $(BUILD)/four_state/$(1).log
endef

# $(call four_state_taps,test,seed,taps): the same with every lane and the
# bench at another tap count, set by tb/lane_taps_TAPS.sv
define four_state_taps
	mkdir -p $(BUILD)/four_state
	$(POPPY_SIM) --timescale 1ns/1ps --top tusker_pcc_tb --top lane_taps_$(3) -G TAPS=$(3) -Itb rtl/common/*.v \
		rtl/lane/*.v rtl/top/*.v tb/models/*.v tb/tusker_pcc_tb.sv tb/lane_taps_$(3).sv +test=$(1) +seed=$(2) \
		> $(BUILD)/four_state/$(1)_taps_$(3).log 2>&1 || (tail -5 $(BUILD)/four_state/$(1)_taps_$(3).log; exit 1)
	grep -qx 'BENCH PASS' $(BUILD)/four_state/$(1)_taps_$(3).log && ! grep -q '^BENCH FAIL' $(BUILD)/four_state/$(1)_taps_$(3).log
endef

# $(call probe_run,test,seed): one bench run in the four-state simulator with
# the probes of PROBE_FILES bound into the design
define probe_run
	mkdir -p $(BUILD)/probes
	$(POPPY_SIM) --timescale 1ns/1ps --top tusker_pcc_tb -Itb rtl/common/*.v rtl/lane/*.v rtl/top/*.v \
		tb/models/*.v tb/tusker_pcc_tb.sv $(PROBE_FILES) +test=$(1) +seed=$(2) \
		> $(BUILD)/probes/$(1).log 2>&1 || (tail -5 $(BUILD)/probes/$(1).log; exit 1)
endef

# $(call unit_bench,top,files,log): a unit bench in the simulator
define unit_bench
	$(POPPY_SIM) --timescale 1ns/1ps --top $(1) $(2) > $(3) 2>&1 || (tail -5 $(3); exit 1)
endef

# $(call scan_shift,log,netlists and cell models,defines): the scan shift bench
# on netlists in the four-state simulator, without cell timing
define scan_shift
	$(POPPY_SIM) --timescale 1ns/1ps --top scan_shift_tb -nospecify $(3) $(2) tb/scan/scan_shift_tb.sv \
		> $(1) 2>&1 || (tail -5 $(1); exit 1)
endef

# $(call reset_unknown,log,RTL files,release order): the reset bench in the
# four-state simulator
define reset_unknown
	$(POPPY_SIM) --timescale 1ns/1ps --top reset_unknown_tb $(2) tb/models/*.v tb/reset/reset_unknown_tb.sv \
		+order=$(3) > $(1) 2>&1 || (tail -5 $(1); exit 1)
endef

# $(call reset_unknown_netlist,log,cell models and netlists,probe folder,release order):
# the reset bench on routed netlists, without cell timing
define reset_unknown_netlist
	$(POPPY_SIM) --timescale 1ns/1ps --top reset_unknown_tb -nospecify -DNETLIST -I$(3) $(2) \
		tb/reset/reset_unknown_tb.sv +order=$(4) > $(1) 2>&1 || (tail -5 $(1); exit 1)
endef

# $(call cell_check,log,cell models,bench): every cell model driven with 0, 1 and x
define cell_check
	$(POPPY_SIM) --timescale 1ns/1ps --top cell_x_tb -nospecify $(2) $(3) > $(1) 2>&1 || (tail -5 $(1); exit 1)
endef

# $(call power_run,run,stem,activity files): power of one bench run over both
# routed levels, with the simulated activity of each level, on one thread
# because three run side by side
define power_run
	POWER_RUN=$(1) POWER_ACTIVITY="$(3)" POWER_SCOPE=activity_window/bench/dut POWER_REPORT=$(POWER_BUILD)/$(2).power \
		$(LAYPNR) -threads 1 -exit flow/power/power.tcl > $(POWER_BUILD)/$(2).power.log 2>&1 \
		|| (tail -5 $(POWER_BUILD)/$(2).power.log; exit 1)
endef

# $(call power_propagated,run,stem): the same with RTL activity on registers
# and inputs, propagated through the logic
define power_propagated
	POWER_RUN=$(1) POWER_ACTIVITY=$(POWER_BUILD)/$(2).activity POWER_REPORT=$(POWER_BUILD)/$(2).propagated \
		$(LAYPNR) -threads 1 -exit flow/power/propagated.tcl > $(POWER_BUILD)/$(2).propagated.log 2>&1 \
		|| (tail -5 $(POWER_BUILD)/$(2).propagated.log; exit 1)
endef

# $(call activity_build,folder,sources): the bench under the activity harness,
# compiled by the simulator's Verilator interface with SAIF tracing
define activity_build
	mkdir -p $(1)
	$(POPPY) verilate --binary --timing --trace-saif --trace-underscore --timescale 1ns/1ps -Wno-fatal -Wno-lint \
		-Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --top-module activity_window \
		-Itb --Mdir $(1) -o activity_sim --build-jobs 3 $(2) > $(1)/build.log 2>&1 || (tail -20 $(1)/build.log; exit 1)
endef

# $(call netlist_build,folder,top module,binary,sources): netlists with
# two-state cell models under a harness, with SAIF tracing, built on one
# thread because the builds run beside the bench runs
define netlist_build
	mkdir -p $(1)
	$(POPPY) verilate --binary --timing --trace-saif --trace-underscore --timescale 1ns/1ps -Wno-fatal -Wno-lint \
		-Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --top-module $(2) \
		-Itb --Mdir $(1) -o $(3) --build-jobs 1 $(4) > $(1)/build.log 2>&1 || (tail -20 $(1)/build.log; exit 1)
endef

# $(call handoff_step,script,log,environment): a session of the hand-off on
# two threads
define handoff_step
	$(3) $(LAYPNR) -threads 2 -exit $(1) > $(2) 2>&1 || (tail -5 $(2); exit 1)
endef
