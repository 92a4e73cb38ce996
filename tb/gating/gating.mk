# The clock-gating bench: each run replays one scenario of the reference
# model in the simulator, with the probes of tests/probes/gating_probes.sv
# bound into the design, and is judged by its verdict line alone. A run
# without one has crashed or hung.
.PHONY: bench-gating bench-gating-bad
GATING_BUILD := $(BUILD)/gating
GATING_RUNS := flush-1 enable_alone-2 history_gap-3 reset_core-4 reset_tx-5 reset_ring-6 sweep-7 queue-8 frozen_power-9 reenable-10
GATING_SOURCES = $(wildcard rtl/common/*.v rtl/lane/*.v rtl/top/*.v) tb/models/*.v tb/gating/gating_tb.sv \
	tests/probes/gating_probes.sv

# the number of the top's own clock gates that the design must have
GATING_TOP_GATES ?= 34

# $(call gating_runs,folder,runs,case folder)
define gating_runs
	@rm -rf $(1) && mkdir -p $(1); status=0; \
	for run in $(2); do \
		name=$${run%-*}; log=$(1)/$$name.log; begin=$$(date +%s); \
		$(call unit_bench,gating_tb,$(GATING_SOURCES) +test=$$name +seed=$${run##*-} +cases=$(3) \
			+top_gates=$(GATING_TOP_GATES),$$log); \
		seconds=$$(( $$(date +%s) - begin )); \
		if grep -qx "GATING PASS $$name" $$log && ! grep -q '^GATING FAIL' $$log; then \
			echo "GATING PASS $$name, $$seconds s"; \
		else \
			grep '^GATING FAIL' $$log | head -5; \
			grep -q '^GATING FAIL' $$log || echo "GATING FAIL $$name: no verdict line, $$seconds s"; \
			status=1; \
		fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "GATING PASS"; else echo "GATING FAIL"; fi; exit $$status
endef

bench-gating:
	$(call gating_runs,$(GATING_BUILD),$(GATING_RUNS),tests/cases/)

# The flush run against a copy of its case with one compared output of the
# last stretch, after every lane was cleared, one step off: it must fail on
# that period and on no other.
GATING_BAD_PERIOD := 8000
bench-gating-bad:
	rm -rf $(GATING_BUILD)-bad/cases && mkdir -p $(GATING_BUILD)-bad/cases
	cp tests/cases/gate_flush.* $(GATING_BUILD)-bad/cases/
	python3 -c 'import sys; rows = open(sys.argv[1]).read().splitlines(); n = int(sys.argv[3]) + 1; \
		step = lambda digit: "%x" % (int(digit, 16) ^ 1); row = rows[n]; \
		rows[n] = row[:9] + step(row[9]) + row[10:15] + step(row[15]) + row[16:]; \
		open(sys.argv[2], "w").write("\n".join(rows) + "\n")' \
		tests/cases/gate_flush.stream.hex $(GATING_BUILD)-bad/cases/gate_flush.stream.hex $(GATING_BAD_PERIOD)
	test "$$(cmp -l tests/cases/gate_flush.stream.hex $(GATING_BUILD)-bad/cases/gate_flush.stream.hex | wc -l)" -ge 2
	! $(MAKE) --no-print-directory bench-gating-run GATING_RUN_FOLDER=$(GATING_BUILD)-bad/runs \
		GATING_RUN_LIST=flush-1 GATING_RUN_CASES=$(GATING_BUILD)-bad/cases/ > $(GATING_BUILD)-bad/make.log 2>&1
	cat $(GATING_BUILD)-bad/make.log
	grep -q '^GATING FAIL flush: period $(GATING_BAD_PERIOD): cancel' $(GATING_BUILD)-bad/make.log
	test "$$(grep -c '^GATING FAIL flush: period' $(GATING_BUILD)-bad/make.log)" -eq 1
	grep -qx 'GATING FAIL' $(GATING_BUILD)-bad/make.log

.PHONY: bench-gating-run
bench-gating-run:
	$(call gating_runs,$(GATING_RUN_FOLDER),$(GATING_RUN_LIST),$(GATING_RUN_CASES))
