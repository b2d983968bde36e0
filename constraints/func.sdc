# times in ps, loads in fF (the cell library's units)

# The core clock's period is the speed grade's, set in one place: constraints/period.sdc
# (1.45 GHz, releases 1.0 to 2.0) or constraints/period_3.0.sdc (1.55 GHz, release 3.0) is
# read ahead of this file. Every bound below that follows the period is taken from it.
if {![info exists core_clk_period]} {
    error "func.sdc: core_clk_period is not set; read a period file first"
}

# clocks
create_clock -name core_clk -period $core_clk_period [get_ports core_clk]
create_clock -name apb_clk -period 5000 [get_ports apb_clk]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# the flow sets clock_tree_built and sources this file again once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# test mode is off in functional operation
set_case_analysis 0 [get_ports scan_mode]
# no shift in functional operation, so every scan flop takes its functional input
set_case_analysis 0 [get_ports scan_en]
# scan_in is held low outside test, so the chain heads see a constant
set_case_analysis 0 [get_ports {scan_in[*]}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM macros have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set apb_edge [at_mean_arrival apb_clk]

# west edge: ingress stream and read commands
set west_in [get_ports {in_valid in_data[*] in_last in_tag[*] in_fail in_lba[*] in_guard[*] rd_ready}]
set west_out [get_ports {in_ready rd_valid rd_ppa[*] rd_tag[*]}]
set_input_delay {*}$core_edge -min 0 $west_in
set_input_delay {*}$core_edge -max 260 $west_in
set_output_delay {*}$core_edge -min 0 $west_out
set_output_delay {*}$core_edge -max 260 $west_out

# east edge: egress stream and program status
set east_in [get_ports {out_ready pg_valid pg_tag[*] pg_fail}]
set east_out [get_ports {out_valid out_data[*] out_last out_tag[*] out_ppa[*] out_lba[*] out_guard[*] pg_ready}]
set_input_delay {*}$core_edge -min 0 $east_in
set_input_delay {*}$core_edge -max 280 $east_in
set_output_delay {*}$core_edge -min 0 $east_out
set_output_delay {*}$core_edge -max 280 $east_out

# north edge: map port
set map_in [get_ports {map_req_ready map_rsp_valid map_rsp_tag[*] map_rsp_entry[*]}]
set map_out [get_ports {map_req_valid map_req_write map_req_tag[*] map_req_lba[*] map_req_entry[*]}]
set_input_delay {*}$core_edge -min 0 $map_in
set_input_delay {*}$core_edge -max 375 $map_in
set_output_delay {*}$core_edge -min 0 $map_out
set_output_delay {*}$core_edge -max 375 $map_out

# north edge: snoop
set snoop_in [get_ports {snp_valid snp_lba[*]}]
set_input_delay {*}$core_edge -min 0 $snoop_in
set_input_delay {*}$core_edge -max 345 $snoop_in

# south edge: apb and interrupt
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr irq}]
set_input_delay {*}$apb_edge -min 0 $apb_in
set_input_delay {*}$apb_edge -max 2500 $apb_in
set_output_delay {*}$apb_edge -min 0 $apb_out
set_output_delay {*}$apb_edge -max 2500 $apb_out

# south edge: scan outputs at a quarter of the period, as in shift (chain 15 is on apb_clk)
set scan_core_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend scan_core_out [get_ports "scan_out\[$chain\]"]
}
set_output_delay {*}$core_edge -min 0 $scan_core_out
set_output_delay {*}$core_edge -max [expr {$core_clk_period / 4.0}] $scan_core_out
set_output_delay {*}$apb_edge -min 0 [get_ports {scan_out[15]}]
set_output_delay {*}$apb_edge -max 1250 [get_ports {scan_out[15]}]

# resets
# asynchronous reset pin: the two synchronizer clears of its domain stay within one core_clk period
set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] $core_clk_period
# asynchronous reset pin: the two synchronizer clears of its domain stay within one apb_clk period
set_max_delay -ignore_clock_latency -from [get_ports apb_rst_n] 5000
# asynchronous reset pins have no removal relation to either clock
set_false_path -hold -from [get_ports {core_rst_n apb_rst_n}]

# crossings between core_clk and apb_clk
# asynchronous clocks: one core_clk period keeps Gray pointer bits and held words within a core cycle
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk] $core_clk_period
# the capturing clock is asynchronous, so there is no hold relation
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
# asynchronous clocks: the same one-period bound towards the core
set_max_delay -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk] $core_clk_period
# the capturing clock is asynchronous, so there is no hold relation
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
