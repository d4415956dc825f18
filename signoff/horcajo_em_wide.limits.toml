# horcajo-em wide-SRAM derivative limits, from the specification: one 256 x 256 SRAM for each bank, six in all
kind = "block"
kit = "asap7"
cells = 96000                      # ceiling: twice the estimate of 48,000 standard cells

[limits]
ir_drop_pct = 3                    # static drop per rail

[routing]
top_layer = "M7"                   # M1 to M7 for signal
top_supply_layer = "M9"            # M8 and M9 for power

[power]
macro_mw.fakeram7_256x256 = 12.0   # each SRAM holds a whole bank, the bits of two 6 mW SRAMs of 256 x 128

# clocks: 937.5 MHz core, 125 MHz management, 100 MHz scan shift
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0667
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["mgmt_clk"]
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# port budgets by interface
[[timing.port]]
name = ["key_*"]
modes = ["func"]
input_ns = [0.0, 0.430]

[[timing.port]]
name = ["learn_*"]
modes = ["func"]
input_ns = [0.0, 0.480]
output_ns = [0.0, 0.530]

[[timing.port]]
name = ["result_*"]
modes = ["func"]
output_ns = [0.0, 0.530]

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
optional = true
input_ns = [0.0, 0.430]
output_ns = [0.0, 0.530]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# six 100GbE ports of minimum-size frames
[[goal]]
figure = "bench_lookup_mpps"
min = 893

# the base's outline, which the derivative keeps: die 175.392 x 262.440 um
[[goal]]
figure = "die_area_um2"
max = 46030
