source /opt/signoff/sdc.tcl

# MODE
# Sign-off sets SIGNOFF_MODE to func, shift or mbist. The flow sets implement,
# which holds neither scan_en nor test_mode, so that shift paths get hold repair.
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift mbist implement}} {
  error "rawenc_top.sdc: unknown mode $mode"
}

# CLOCKS
set core_period 10.0
set link_period 7.5
if {$mode eq "shift"} {
  set core_period 40.0
  set link_period 40.0
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name link_clk -period $link_period [get_ports link_clk]
set_clock_uncertainty -setup 0.3 [get_clocks core_clk]
set_clock_uncertainty -setup 0.22 [get_clocks link_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk link_clk}]

# ON-CHIP VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# TEST CONTROLS
# Functional and MBIST operation keep the scan enable and test mode low.
if {$mode in {func mbist}} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}
# Scan shift holds the scan enable and test mode high.
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
}
# The flow leaves both free. They change only between test phases, under the
# slow test clock, so the flow bounds their trees by one core_clk period from
# the pin instead of timing them against either clock. The input delay only
# gives the pins their clock.
if {$mode eq "implement"} {
  set_input_delay -clock core_clk 0.0 [get_ports {scan_en test_mode}]
  set_max_delay $core_period -ignore_clock_latency -from [get_ports {scan_en test_mode}]
  set_false_path -hold -from [get_ports {scan_en test_mode}]
}

# ELECTRICAL
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

# TRANSITION LIMITS
# Data may take a tenth of the core period to switch. Clock paths keep the
# tree's own target at every corner, which the trees meet at the slow one.
set data_slew_limit 1.0
set clock_slew_limit 0.25
set_max_transition $data_slew_limit [current_design]
set_max_transition -clock_path $clock_slew_limit [all_clocks]

# PIXEL BUS
set outside [at_mean_arrival core_clk]
set pixel_inputs [get_ports {pix_data[*] pix_valid pix_type pix_sof pix_sol}]
set pixel_max 3.5
if {$mode eq "shift"} {
  set pixel_max [expr {0.4 * $core_period}]
}
set_input_delay {*}$outside -max $pixel_max $pixel_inputs
set_input_delay {*}$outside -min 0.0 $pixel_inputs

# OUTPUT STREAM
set outside [at_mean_arrival link_clk]
set ready_max 3.4
set stream_max 3.75
if {$mode eq "shift"} {
  set ready_max [expr {0.4 * $link_period}]
  set stream_max [expr {0.4 * $link_period}]
}
set stream_outputs [get_ports {out_data[*] out_valid out_last}]
set_input_delay {*}$outside -max $ready_max [get_ports out_ready]
set_input_delay {*}$outside -min 0.0 [get_ports out_ready]
set_output_delay {*}$outside -max $stream_max $stream_outputs
set_output_delay {*}$outside -min 0.0 $stream_outputs

# SCAN AND TEST PORTS
# Scan and test ports have a budget only in shift mode, 40% of the period.
# Chains 0 to 17 and both test controls are core_clk ports, chain 18 is the
# link_clk chain. The flow runs at the functional periods, where 40% of
# 10 ns can't be met by chains 0 to 15, which run from a partition's scan
# output straight to a pin on the west edge. It therefore gives the scan
# ports no external delay for setup, which leaves the inside 10 ns against
# the 24 ns of shift mode, and keeps their hold.
set core_chains {}
for {set chain 0} {$chain < 18} {incr chain} {
  lappend core_chains $chain
}
set core_scan_inputs [get_ports [lmap chain $core_chains {format {scan_in[%d]} $chain}]]
set core_scan_outputs [get_ports [lmap chain $core_chains {format {scan_out[%d]} $chain}]]
set link_scan_input [get_ports {scan_in[18]}]
set link_scan_output [get_ports {scan_out[18]}]
if {$mode in {shift implement}} {
  set outside [at_mean_arrival core_clk]
  set test_max [expr {$mode eq "shift" ? 0.4 * $core_period : 0.0}]
  if {$mode eq "shift"} {
    set_input_delay {*}$outside -max $test_max [get_ports {scan_en test_mode}]
    set_input_delay {*}$outside -min 0.0 [get_ports {scan_en test_mode}]
  }
  set_input_delay {*}$outside -max $test_max $core_scan_inputs
  set_input_delay {*}$outside -min 0.0 $core_scan_inputs
  set_output_delay {*}$outside -max $test_max $core_scan_outputs
  set_output_delay {*}$outside -min 0.0 $core_scan_outputs

  set outside [at_mean_arrival link_clk]
  set test_max [expr {$mode eq "shift" ? 0.4 * $link_period : 0.0}]
  set_input_delay {*}$outside -max $test_max $link_scan_input
  set_input_delay {*}$outside -min 0.0 $link_scan_input
  set_output_delay {*}$outside -max $test_max $link_scan_output
  set_output_delay {*}$outside -min 0.0 $link_scan_output
}

# In functional and MBIST operation scan_en holds every flop on its functional
# input, so the scan inputs carry nothing. They are bounded like asynchronous
# pins, one period of their clock, since the specification gives them no
# budget in these modes. The input delays only name the clock. The scan
# outputs, held low by scan_en at the chain ends, keep the shift budget of
# 40% of their clock's period.
if {$mode in {func mbist}} {
  set_input_delay -clock core_clk 0.0 $core_scan_inputs
  set_input_delay -clock link_clk 0.0 $link_scan_input
  set outside [at_mean_arrival core_clk]
  set_output_delay {*}$outside -max [expr {0.4 * $core_period}] $core_scan_outputs
  set_output_delay {*}$outside -min 0.0 $core_scan_outputs
  set outside [at_mean_arrival link_clk]
  set_output_delay {*}$outside -max [expr {0.4 * $link_period}] $link_scan_output
  set_output_delay {*}$outside -min 0.0 $link_scan_output
  set_max_delay $core_period -ignore_clock_latency -from $core_scan_inputs
  set_max_delay $link_period -ignore_clock_latency -from $link_scan_input
  # Unused ports need no hold check.
  set_false_path -hold -from [get_ports {scan_in[*]}]
}

# CLOCK CROSSINGS
# The clocks are asynchronous and meet only at the output buffer, through
# two-flop synchronizers on Gray counts, read pointers, MBIST handshakes and
# reset flags. Each crossing keeps a bound of the faster period, without clock
# latency, so that the bits of a Gray word arrive within one link_clk cycle.
set crossing_max $link_period
set_max_delay $crossing_max -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks link_clk]
set_max_delay $crossing_max -ignore_clock_latency -from [get_clocks link_clk] -to [get_clocks core_clk]
# Hold between unrelated clocks has no meaning. The synchronizers take the
# first-stage metastability instead.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks link_clk]
set_false_path -hold -from [get_clocks link_clk] -to [get_clocks core_clk]

# RESETS
# Both resets are asynchronous pins. Each enters a two-flop synchronizer of its
# own clock and, in test mode, reaches the reset pins directly. The input delay
# only gives the pin its clock. The bound is one period of that clock.
set_input_delay -clock core_clk 0.0 [get_ports core_rst_n]
set_input_delay -clock link_clk 0.0 [get_ports link_rst_n]
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
set_max_delay $link_period -ignore_clock_latency -from [get_ports link_rst_n]
# The synchronizer samples an asynchronous pin, so a hold check has no meaning.
set_false_path -hold -from [get_ports {core_rst_n link_rst_n}]
