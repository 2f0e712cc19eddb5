# Crimson-SAFT block limits, from the block implementation specification

kind = "block"
kit = "ihp-sg13g2"

# Size check base: twice the 32,000-cell estimate, an estimate until trial synthesis
cells = 64000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

# Clocks: core 100 MHz in func, both clocks at 25 MHz in shift
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

# Record stream: the digitizer buffer sits next to the block
[[timing.port]]
name = ["rec_*"]
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

# Image stream to the fabric
[[timing.port]]
name = ["img_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Control ring, against ring_clk
[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# Ports without a budget of their own: half the core period in func
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Every port in shift, against the 40 ns shift clocks
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Drivers and loads of the neighbouring blocks
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10.0

# Throughput: at most 1,200 cycles a record at four lanes
[[goal]]
figure = "bench_record_cycles"
max = 1200

# Outline fixed at RTL freeze: die 3,533.96 x 1,034.70 um from 52% starting utilization
[[goal]]
figure = "die_area_um2"
max = 3657000

# Power on the workload run at the typical corner, from release 1.1 (release 1.0: 58.4 mW)
[[goal]]
figure = "power_mw"
max = 48.0
