# cbc_chip: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 64000                     # ceiling: twice the planned 32,000 cells

[limits]
ir_drop_pct = 1.6                 # 2% per core rail at 1.25x the workload's power; static drop scales with current

[routing]
top_layer = "Metal5"              # signals route on Metal1 to Metal5
top_supply_layer = "TopMetal2"    # grid on TopMetal1 and TopMetal2

[decks]
density = true                    # the die is filled

# clocks, by mode

[[timing.clock]]
name = ["clk_core"]
modes = ["func", "mbist"]
period_ns = 7.142                 # 140 MHz at the slow corner
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = ["clk_test"]
modes = ["shift", "capture"]
period_ns = 25.0                  # 40 MHz test clock on the clk_core pad
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = ["clk_dac"]
period_ns = 20.0                  # 50 MHz
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = ["spi_sck"]
period_ns = 50.0                  # 20 MHz at most
uncertainty_ns = [0.05, 1.5]

[[timing.clock]]
name = ["adc_clk", "adc_sck"]
modes = ["func", "mbist"]
period_ns = 57.136                # clk_core divided by 8
uncertainty_ns = [0.05, 0.2]

# ports, by mode and interface; budgets count from the clock's pad

[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_ns = [0.0, 10.0]            # scan ports and every other timed pad at 40 MHz
output_ns = [0.0, 10.0]
load_ff = 5000.0

[[timing.port]]
name = ["dac_*"]
modes = ["func", "mbist"]
output_ns = [0.0, 8.0]            # system-synchronous on clk_dac
load_ff = 5000.0

[[timing.port]]
name = ["adc_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 23.0]            # on the divided clock at the boundary
output_ns = [0.0, 23.0]
load_ff = 5000.0

[[timing.port]]
name = ["spi_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
load_ff = 5000.0

[[timing.port]]
name = ["*"]
load_ff = 5000.0                  # board load on every other output pad

# throughput and loop latency, from the workload run of the testbench

[[goal]]
figure = "bench_sweep_cycles"     # FIGURE sweep_cycles N: cycles between two services of one channel
max = 256

[[goal]]
figure = "bench_correction_latency"   # FIGURE correction_latency N: snapshot read to NCO correction, in core cycles
max = 24

# outline, fixed at RTL freeze: a square core of 1,555 to 1,560 um at 50% utilization, and the
# pad ring with its bond pads and seal ring (360 um a side), so a die of 2,280 um square at most

[[goal]]
figure = "die_area_um2"
max = 5198400.0
