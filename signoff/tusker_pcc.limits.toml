# tusker_pcc: top level of the paired-carrier echo canceller, ASAP7
kind = "block"
kit = "asap7"
cells = 32000                      # twice the top's own estimate of 16,000

[limits]
ir_drop_pct = 2.2                  # of the 3% per rail; the lanes keep 0.8%

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 2.0     # each history SRAM counted at 2 mW

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk_tx"
modes = ["func"]
period_ns = 1.818
uncertainty_ns = [0.008, 0.055]

[[timing.clock]]
name = "clk_ring"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.055]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.055]

[[timing.port]]
name = "clk_*"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "rx_*"
modes = ["func"]
input_ns = [0.0, 0.364]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "cancel_*"
modes = ["func"]
output_ns = [0.0, 0.409]
load_ff = 4.0

[[timing.port]]
name = "ref_*"
modes = ["func"]
input_ns = [0.0, 0.910]
driver = "BUFx2_ASAP7_75t_R"
against = "pin"                    # clk_tx arrives with the bus, so the budget counts from the pin

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 2.25]
output_ns = [0.0, 2.25]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[goal]]
figure = "bench_cycles_per_sample"
max = 2.0

[[goal]]
figure = "bench_latency_cycles"
max = 5

[[goal]]
figure = "die_area_um2"
max = 105837                       # outline 460.080 x 230.040 um at the starting utilization of 52%
