# Zoned write staging unit, flat block: the specification's limits.
# Targets hold at SS, 0.63 V, 100 C with 5% OCV.

kind = "block"
kit = "asap7"

# Planned size from the requirements: about 48,000 standard cells
cells = 48000

[limits]
ir_drop_pct = 2.5

[timing]
max_delay_ns = 1.176

# Functional clocks, mutually asynchronous
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["clk_rrb"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.035]

# Register clock keeps its 300 ps in scan shift too
[[timing.clock]]
name = ["clk_reg"]
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# Scan shift at 100 MHz on every clock port
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# West edge: host front end
[[timing.port]]
name = ["cmd_*", "s_axis_*", "cpl_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

# East edge: AXI4 master and flash scheduler
[[timing.port]]
name = ["m_axi_*", "prog_*"]
modes = ["func"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]

# South and north edges: read-return through-bus
[[timing.port]]
name = ["rrb_in_*", "rrb_out_*"]
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

# North edge: register port
[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Tester I/O in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Every port, every mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"

[power.macro_mw]
fakeram_256x128 = 1.5
fakeram_256x64 = 0.8
fakeram7_128x64 = 0.8
fakeram7_256x34 = 0.8
fakeram7_256x32 = 0.8

# Sustained ingress-to-DRAM throughput: 128 cycles per 4 KiB unit
[[goal]]
figure = "bench_cycles_per_4k"
max = 128.5

# Same-zone appends issue back to back
[[goal]]
figure = "bench_cycles_per_append"
max = 1.0

# Outline fixed at RTL freeze: 52% starting utilization of the frozen
# netlist gives a die of 346.032 x 177.120 um
[[goal]]
figure = "die_area_um2"
min = 61280
max = 61300
