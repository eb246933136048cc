# Parts of the cpb constraints shared by every mode; func.sdc and shift.sdc set the clocks and budgets first

# Clock margins
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# The tree is built for 60 ps at every pin at the slow corner, and make checks measures it against this limit.
set_max_transition -clock_path 60 [all_clocks]

# Drivers and loads on every port
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they carry twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64 */fakeregfile_128x64}]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]
set hclk_reference [at_mean_arrival hclk]
set stc_reference [at_mean_arrival stc_clk]

# Ingress (core_clk)
set ingress_inputs [get_ports {in_valid in_sop in_eop in_program[*] in_data[*]}]
set_input_delay {*}$core_reference -max $ingress_budget $ingress_inputs
set_input_delay {*}$core_reference -min 0 $ingress_inputs
set_output_delay {*}$core_reference -max $ingress_budget [get_ports in_ready]
set_output_delay {*}$core_reference -min 0 [get_ports in_ready]

# Drain link (core_clk)
set drain_outputs [get_ports {drain_valid drain_program[*] drain_offset[*] drain_first[*] drain_last[*] drain_data[*]}]
set_input_delay {*}$core_reference -max $drain_budget [get_ports drain_ready]
set_input_delay {*}$core_reference -min 0 [get_ports drain_ready]
set_output_delay {*}$core_reference -max $drain_budget $drain_outputs
set_output_delay {*}$core_reference -min 0 $drain_outputs

# Decode events (core_clk)
set event_outputs [get_ports {evt_valid evt_kind[*] evt_program[*] evt_desc[*]}]
set_input_delay {*}$core_reference -max $event_budget [get_ports evt_ready]
set_input_delay {*}$core_reference -min 0 [get_ports evt_ready]
set_output_delay {*}$core_reference -max $event_budget $event_outputs
set_output_delay {*}$core_reference -min 0 $event_outputs

# AHB-Lite slave (hclk)
set ahb_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hwdata[*] hready}]
set ahb_outputs [get_ports {hreadyout hrdata[*] hresp}]
set_input_delay {*}$hclk_reference -max $ahb_budget $ahb_inputs
set_input_delay {*}$hclk_reference -min 0 $ahb_inputs
set_output_delay {*}$hclk_reference -max $ahb_budget $ahb_outputs
set_output_delay {*}$hclk_reference -min 0 $ahb_outputs

# Scan ports: chains 0 to 13 shift on core_clk, chain 14 on hclk and chain 15 on stc_clk
set core_scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]}]
set_input_delay {*}$core_reference -max $scan_budget(core_clk) $core_scan_inputs
set_input_delay {*}$core_reference -min 0 $core_scan_inputs
set_output_delay {*}$core_reference -max $scan_budget(core_clk) $core_scan_outputs
set_output_delay {*}$core_reference -min 0 $core_scan_outputs
set_input_delay {*}$hclk_reference -max $scan_budget(hclk) [get_ports {scan_in[14]}]
set_input_delay {*}$hclk_reference -min 0 [get_ports {scan_in[14]}]
set_output_delay {*}$hclk_reference -max $scan_budget(hclk) [get_ports {scan_out[14]}]
set_output_delay {*}$hclk_reference -min 0 [get_ports {scan_out[14]}]
set_input_delay {*}$stc_reference -max $scan_budget(stc_clk) [get_ports {scan_in[15]}]
set_input_delay {*}$stc_reference -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$stc_reference -max $scan_budget(stc_clk) [get_ports {scan_out[15]}]
set_output_delay {*}$stc_reference -min 0 [get_ports {scan_out[15]}]

# Asynchronous resets
# Each reset pin only feeds the first stage of its own domain's two-flop synchronizer. The assertion may come at any
# time, so there is no hold relation, and the wire is bounded to one core_clk period to keep the synchronizer's
# settling time.
set reset_ports [get_ports {core_rst_n hresetn stc_rst_n}]
set_max_delay 851 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# Clock crossings
# The three clocks are asynchronous. Every crossing is a toggle or a reset flag into a two-flop synchronizer, or a
# word held stable until the receiver has seen the synchronized toggle, so only the wire and logic delay matters.
# It is bounded to one core_clk period, and there is no hold relation between the clocks.
set_max_delay 851 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
set_max_delay 851 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
set_max_delay 851 -ignore_clock_latency -from [get_clocks stc_clk] -to [get_clocks core_clk]
set_max_delay 851 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks stc_clk]
set_max_delay 851 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks stc_clk]
set_max_delay 851 -ignore_clock_latency -from [get_clocks stc_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks stc_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks stc_clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks stc_clk]
set_false_path -hold -from [get_clocks stc_clk] -to [get_clocks hclk]
