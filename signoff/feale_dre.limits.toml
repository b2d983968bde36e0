kind = "block"
kit = "asap7"
# ceiling, twice the planned 80,000 instances
cells = 160000

[limits]
ir_drop_pct = 3.0

# seven-layer stack
[routing]
top_layer = "M7"
top_supply_layer = "M7"

# sram power for the drop analysis
[power]
macro_mw = { fakeram_256x128 = 2.0, fakeram_256x64 = 1.2, fakeram7_128x64 = 0.8 }

# core clock, 1.45 GHz
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.6896
uncertainty_ns = [0.008, 0.020]

# apb clock, 200 MHz
[[timing.clock]]
name = "apb_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.020]

# scan shift, 100 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

# west edge, ingress stream
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.260]
output_ns = [0.0, 0.260]

# west edge, read commands
[[timing.port]]
name = "rd_*"
modes = ["func"]
input_ns = [0.0, 0.260]
output_ns = [0.0, 0.260]

# east edge, egress stream
[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 0.280]
output_ns = [0.0, 0.280]

# east edge, program status
[[timing.port]]
name = "pg_*"
modes = ["func"]
input_ns = [0.0, 0.280]
output_ns = [0.0, 0.280]

# north edge, map port
[[timing.port]]
name = "map_*"
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

# north edge, snoop
[[timing.port]]
name = "snp_*"
modes = ["func"]
input_ns = [0.0, 0.345]

# south edge, apb
[[timing.port]]
name = "apb_p*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# south edge, interrupt
[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 2.5]

# clean sector throughput
[[goal]]
figure = "bench_sector_cycles"
max = 256

# rebuild throughput
[[goal]]
figure = "bench_max_rebuild_beat_cycles"
max = 2.0

# last ingress beat to first egress beat
[[goal]]
figure = "bench_max_egress_latency_cycles"
max = 10

# outline fixed at rtl freeze: die 315.36 x 198.72 um, 1.6:1 to the macro grid, 58% starting utilization
[[goal]]
figure = "die_area_um2"
max = 62669
