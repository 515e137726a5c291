source /opt/signoff/sdc.tcl

# MODE
# Sign-off sets SIGNOFF_MODE to func, shift or mbist. The flow sets implement,
# which holds neither scan_en nor test_mode, so that shift paths get hold repair.
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift mbist implement}} {
  error "rawenc_plane.sdc: unknown mode $mode"
}

# CLOCK
set period 10.0
if {$mode eq "shift"} {
  set period 40.0
}
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 0.3 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# ON-CHIP VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# TEST CONTROLS
if {$mode in {func mbist}} {
  # Functional and MBIST operation never shift.
  set_case_analysis 0 [get_ports scan_en]
  # Functional and MBIST operation run outside test mode.
  set_case_analysis 0 [get_ports test_mode]
}
if {$mode eq "shift"} {
  # Scan shift holds the scan enable high.
  set_case_analysis 1 [get_ports scan_en]
  # Scan shift runs in test mode.
  set_case_analysis 1 [get_ports test_mode]
}

# ELECTRICAL
set inputs [all_inputs]
set outputs [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $inputs
set_load 0.020 $outputs
set_max_fanout 8 [current_design]

# TRANSITION LIMITS
# Data may take a tenth of the core period to switch. Clock paths keep the
# tree's own target at every corner, which the trees meet at the slow one.
set data_slew_limit 1.0
set clock_slew_limit 0.25
set_max_transition $data_slew_limit [current_design]
set_max_transition -clock_path $clock_slew_limit [all_clocks]

# PORT BUDGETS
# Every port path runs from a register at the top's pins to a register at
# ours, and each side gets 4.0 ns of it. The reset comes from a register at
# the top too, so its recovery and removal are timed like data. Shift mode
# gives every port 40% of its period.
set port_max 4.0
if {$mode eq "shift"} {
  set port_max [expr {0.4 * $period}]
}
set data_inputs [all_inputs -no_clocks]
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max $port_max $data_inputs
set_input_delay {*}$outside -min 0.0 $data_inputs
set_output_delay {*}$outside -max $port_max $outputs
set_output_delay {*}$outside -min 0.0 $outputs
