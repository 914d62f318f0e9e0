# Pohang-FRC functional mode, both clocks at speed (ps, fF)

set core_period 888.88
set cfg_period 4000.0

# Clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name cfg_clk -period $cfg_period [get_ports cfg_clk]
set_clock_uncertainty -setup 28.0 [get_clocks {core_clk cfg_clk}]
set_clock_uncertainty -hold 8.0 [get_clocks {core_clk cfg_clk}]

# Scan shift is off, so every flop and clock gate sees its functional input.
set_case_analysis 0 [get_ports scan_en]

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

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set cfg [at_mean_arrival cfg_clk]

# core_clk: FFT bins, west edge
set fft_inputs [get_ports {in_valid in_sof in_re* in_im*}]
set_input_delay {*}$core -min 0.0 $fft_inputs
set_input_delay {*}$core -max 376.0 $fft_inputs

# core_clk: IFFT bins, east edge
set ifft_outputs [get_ports {out_valid* out_index* out_re* out_im*}]
set_output_delay {*}$core -min 0.0 $ifft_outputs
set_output_delay {*}$core -max 425.0 $ifft_outputs

# core_clk: equalizer bus, south to north
set eq_inputs [get_ports {eq_in_coef* eq_in_valid}]
set_input_delay {*}$core -min 0.0 $eq_inputs
set_input_delay {*}$core -max 520.0 $eq_inputs
set eq_outputs [get_ports {eq_out_coef* eq_out_valid}]
set_output_delay {*}$core -min 0.0 $eq_outputs
set_output_delay {*}$core -max 520.0 $eq_outputs

# core_clk: reset, scan enable and the scan chains of the core domain
set core_scan_inputs [get_ports {core_rst_n scan_en}]
set core_scan_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
    lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -min 0.0 $core_scan_inputs
set_input_delay {*}$core -max [expr {0.5 * $core_period}] $core_scan_inputs
set_output_delay {*}$core -min 0.0 $core_scan_outputs
set_output_delay {*}$core -max [expr {0.5 * $core_period}] $core_scan_outputs

# cfg_clk: register port, north edge
set register_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_input_delay {*}$cfg -min 0.0 $register_inputs
set_input_delay {*}$cfg -max 2000.0 $register_inputs
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$cfg -min 0.0 $register_outputs
set_output_delay {*}$cfg -max 2000.0 $register_outputs

# cfg_clk: reset and the scan chain of the cfg domain (chain 15)
set cfg_scan_inputs [get_ports {cfg_rst_n scan_in[15]}]
set_input_delay {*}$cfg -min 0.0 $cfg_scan_inputs
set_input_delay {*}$cfg -max [expr {0.5 * $cfg_period}] $cfg_scan_inputs
set_output_delay {*}$cfg -min 0.0 [get_ports {scan_out[15]}]
set_output_delay {*}$cfg -max [expr {0.5 * $cfg_period}] [get_ports {scan_out[15]}]

# scan_en also reaches the cfg_clk flops and clock gates.
set_input_delay {*}$cfg -min 0.0 -add_delay [get_ports scan_en]
set_input_delay {*}$cfg -max [expr {0.5 * $cfg_period}] -add_delay [get_ports scan_en]

# Crossings between core_clk and cfg_clk
# The request level reaches the core through a two-flop synchronizer and the held address, flag and data
# are read only after it. One core period bounds these wires so the held word is settled before the core sees the level.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks cfg_clk] -to [get_clocks core_clk]
# The clocks are asynchronous, so a hold check from cfg_clk to core_clk has no meaning.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]
# The acknowledge returns through a two-flop synchronizer and the read data is held while it is visible.
# One core period bounds these wires, well inside the two cfg_clk edges that the synchronizer takes.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks cfg_clk]
# The clocks are asynchronous, so a hold check from core_clk to cfg_clk has no meaning.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]
