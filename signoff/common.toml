# seven-layer technology, derived from the kit at build time
[platform]
lef = ["build/tech/lef/asap7_tech_1x_201209.lef", "build/tech/lef/asap7sc7p5t_28_*_1x_220121a.lef"]
gds = ["build/tech/gds/asap7sc7p5t_28_*_220121a.gds"]

# the modes, with the core clock's period, are in signoff/modes.toml (1.45 GHz) and
# signoff/modes_3.0.toml (1.55 GHz)

# every port, both modes
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# scan outputs idle in func, timed at a quarter of their clock's period
[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_pct = [0, 25]

# shift, functional ports at their func budgets
[[timing.port]]
name = ["in_*", "rd_*"]
modes = ["shift"]
input_ns = [0.0, 0.260]
output_ns = [0.0, 0.260]

[[timing.port]]
name = ["out_*", "pg_*"]
modes = ["shift"]
input_ns = [0.0, 0.280]
output_ns = [0.0, 0.280]

[[timing.port]]
name = "map_*"
modes = ["shift"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name = "snp_*"
modes = ["shift"]
input_ns = [0.0, 0.345]

[[timing.port]]
name = ["apb_p*", "irq"]
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# shift, scan chains
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[macro]]
name = "fakeram_256x128"
lef = "build/tech/lef/fakeram_256x128.lef"
model = ["macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
lef = "build/tech/lef/fakeram_256x64.lef"
model = ["macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_128x64"
lef = "build/tech/lef/fakeram7_128x64.lef"
model = ["macros/fakeram7_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "apb_rst_n"]
modes = ["func"]
reason = "each reset pin clears only its own domain's two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "apb_rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers, so the tester drives the resets of both domains directly"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync.stage2", "u_apb_reset_sync.stage2",
        "u_cdc_reset.u_core_side.request", "u_cdc_reset.u_core_side.acknowledge",
        "u_cdc_reset.u_apb_side.request", "u_cdc_reset.u_apb_side.acknowledge"]
reason = "reset handshake: each domain sees the other's reset, request and acknowledge as levels"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc_control.start_toggle", "u_cdc_control.abort_toggle", "u_cdc_control.start_acknowledge",
        "u_cdc_access.request_toggle", "u_cdc_access.acknowledge_toggle"]
reason = "start, abort and core access are toggles that change once per transfer and wait for their acknowledge"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc_spare.write_gray", "u_cdc_spare.read_gray", "u_cdc_event.write_gray", "u_cdc_event.read_gray"]
reason = "FIFO pointers in Gray code, one bit changes per step"

[[crossing]]
scheme = "synchroniser"
from = ["*stat_busy", "*stat_draining", "*stat_done", "*stat_aborted", "*stat_scan_done"]
reason = "run status bits, each on its own synchronizer; from release 3.1 the register file shows them as one state of the run (the outcome bits read 0 while a start is pending or the core is seen in reset, and BUSY and DRAINING hold until DONE, ABORTED or CORE_RESET is seen and read 0 once one is), so bits that change at one core edge and arrive up to one apb_clk cycle apart read as the state before or after that edge"

[[crossing]]
scheme = "qualified"
from = ["u_cdc_spare.storage*", "u_cdc_event.storage*"]
reason = "FIFO words are written before the write pointer moves and read only once the synchronized pointer shows them"

[[crossing]]
scheme = "qualified"
from = ["u_regs.run_blocks", "u_regs.retire_die", "u_regs.log_done", "u_regs.stripe_die_word*", "u_regs.block_table_entry*"]
reason = "configuration is held for two apb_clk cycles after START and snapshotted when the start toggle is seen"

[[crossing]]
scheme = "qualified"
from = ["u_regs.core_address", "u_regs.core_data_low", "u_regs.core_data_high", "u_regs.access_write", "u_cdc_access.read_hold"]
reason = "core access words are held while the request is busy and taken when the toggle or its acknowledge is seen"

[power]
workload = "test=workload"

# apb has no wait states
[[allow]]
what = "constant_output"
names = ["apb_pready"]
reason = "the register file answers every access in its access phase, so apb_pready is tied high"
