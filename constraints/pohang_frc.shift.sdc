# Pohang-FRC scan shift, both clocks at 200 MHz with scan_en high (ps, fF)

set shift_period 5000.0

# Clocks
create_clock -name core_clk -period $shift_period [get_ports core_clk]
create_clock -name cfg_clk -period $shift_period [get_ports cfg_clk]
set_clock_uncertainty -setup 28.0 [get_clocks {core_clk cfg_clk}]
set_clock_uncertainty -hold 8.0 [get_clocks {core_clk cfg_clk}]

# Every flop takes SI, and every clock gate passes its clock
set_case_analysis 1 [get_ports scan_en]

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 3.0 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The register-file macros have a typical view only, so they carry twice the cell derate.
foreach macro {fakeregfile_64x64} {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# Every port gets half the shift period outside the block
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set cfg [at_mean_arrival cfg_clk]
set half [expr {0.5 * $shift_period}]

# core_clk: data ports, the core reset and the core scan chains
set core_inputs [get_ports {in_valid in_sof in_re* in_im* eq_in_coef* eq_in_valid core_rst_n scan_en}]
set core_outputs [get_ports {out_valid* out_index* out_re* out_im* eq_out_coef* eq_out_valid}]
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_inputs [get_ports "scan_in\[$chain\]"]
    lappend core_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -min 0.0 $core_inputs
set_input_delay {*}$core -max $half $core_inputs
set_output_delay {*}$core -min 0.0 $core_outputs
set_output_delay {*}$core -max $half $core_outputs

# cfg_clk: register port, the cfg reset and the cfg scan chain (chain 15)
set cfg_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata* cfg_rst_n scan_in[15]}]
set cfg_outputs [get_ports {reg_ack reg_rdata* scan_out[15]}]
set_input_delay {*}$cfg -min 0.0 $cfg_inputs
set_input_delay {*}$cfg -max $half $cfg_inputs
set_output_delay {*}$cfg -min 0.0 $cfg_outputs
set_output_delay {*}$cfg -max $half $cfg_outputs

# scan_en also reaches the cfg_clk flops and clock gates.
set_input_delay {*}$cfg -min 0.0 -add_delay [get_ports scan_en]
set_input_delay {*}$cfg -max $half -add_delay [get_ports scan_en]

# Crossings between core_clk and cfg_clk
# No chain mixes the clocks, so only the functional crossings join them, and in shift their
# D inputs are not selected. They keep the functional bound so that one rule holds the layout.
set_max_delay -ignore_clock_latency 888.88 -from [get_clocks cfg_clk] -to [get_clocks core_clk]
# The tester drives the two clocks apart, so a hold check from cfg_clk to core_clk has no meaning.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]
# The same bound holds the crossings from core_clk to cfg_clk.
set_max_delay -ignore_clock_latency 888.88 -from [get_clocks core_clk] -to [get_clocks cfg_clk]
# The tester drives the two clocks apart, so a hold check from core_clk to cfg_clk has no meaning.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]
