# Coboconk-RRG scan shift mode

# Clocks, each at the 25 MHz shift rate
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_ctrl -period 40.0 [get_ports clk_ctrl]
create_clock -name clk_link -period 40.0 [get_ports clk_link]

# This file is read again once the tree is built, with clock_tree_built set
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Uncertainty
set_clock_uncertainty -setup 1.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# The 0.10 ns allowance for skew between the clk_core and clk_ctrl ports holds in test too, since both still
# come through the chip's clock buffer.
set port_skew 0.10
set_clock_uncertainty -from [get_clocks clk_core] -to [get_clocks clk_ctrl] -setup [expr {1.2 + $port_skew}]
set_clock_uncertainty -from [get_clocks clk_ctrl] -to [get_clocks clk_core] -setup [expr {1.2 + $port_skew}]
set_clock_uncertainty -from [get_clocks clk_core] -to [get_clocks clk_ctrl] -hold [expr {0.05 + $port_skew}]
set_clock_uncertainty -from [get_clocks clk_ctrl] -to [get_clocks clk_core] -hold [expr {0.05 + $port_skew}]

# Test mode high bypasses the reset synchronizers and opens every clock gate
set_case_analysis 1 [get_ports test_mode]

# scan_en is left free, so that it is timed as an input with the test ports' budget below, to the scan
# enable of every scan flop at the shift rate. The flops' data inputs, which scan_en selects in its low
# cycles, are timed at the same rate.

# The reset pins are held inactive while the chains shift, so no flop is cleared in mid-shift
set_case_analysis 1 [get_ports {rst_core_n rst_ctrl_n rst_link_n}]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Request FIFO crossings between clk_core and clk_link
set core_side_syncs [get_cells {u_request_fifo.u_read_gray_sync.* u_request_fifo.u_link_ready_sync.*}]
set link_side_syncs [get_cells u_request_fifo.u_write_gray_sync.*]

# An empty list would turn the bounds below into blanket exceptions on a whole clock, as happens when a
# written copy of this file is read after the synchronizer cells were replaced, so we stop instead.
if {[llength $core_side_syncs] == 0 || [llength $link_side_syncs] == 0} {
  error "request FIFO synchronizer cells not found"
}

# The bounds below apply to the synchronizers' data pins alone, so that scan_en, which is timed against the
# core clock, and the chains into their scan inputs are timed at their enable and scan data pins like any
# other flop's.
set core_side_data [get_pins -of_objects $core_side_syncs -filter "name == D"]
set link_side_data [get_pins -of_objects $link_side_syncs -filter "name == D"]
if {[llength $core_side_data] != [llength $core_side_syncs] || [llength $link_side_data] != [llength $link_side_syncs]} {
  error "request FIFO synchronizer data pins not found"
}

# The synchronizers' first stages take their scan input in shift, but the timer still checks their D pins,
# against a core and a link tree of different insertion. We keep the bound of functional mode.
set_max_delay -ignore_clock_latency 6.0 -from [get_clocks clk_link] -to $core_side_data

# The hold check of an asynchronous crossing means nothing, in shift as in operation
set_false_path -hold -from [get_clocks clk_link] -to $core_side_data

# Same bound for the write pointer into the link side
set_max_delay -ignore_clock_latency 6.0 -from [get_clocks clk_core] -to $link_side_data

# Same hold exception for the write pointer
set_false_path -hold -from [get_clocks clk_core] -to $link_side_data

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# Test, trigger and core reset ports, core clock
set outside [at_mean_arrival clk_core]
set core_inputs [get_ports {scan_en test_mode obj_valid obj_data[*] rst_core_n}]
set core_outputs [get_ports obj_ready]
set_input_delay {*}$outside -max 8.0 $core_inputs
set_input_delay {*}$outside -min 0.0 $core_inputs
set_output_delay {*}$outside -max 8.0 $core_outputs
set_output_delay {*}$outside -min 0.0 $core_outputs

# AXI4-Lite and control reset, control clock
set outside [at_mean_arrival clk_ctrl]
set ctrl_inputs [get_ports -filter "direction == input" {s_axi_* rst_ctrl_n}]
set ctrl_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay {*}$outside -max 8.0 $ctrl_inputs
set_input_delay {*}$outside -min 0.0 $ctrl_inputs
set_output_delay {*}$outside -max 8.0 $ctrl_outputs
set_output_delay {*}$outside -min 0.0 $ctrl_outputs

# Request port and link reset, link clock
set outside [at_mean_arrival clk_link]
set link_inputs [get_ports {req_ready rst_link_n}]
set link_outputs [get_ports {req_valid req_data[*]}]
set_input_delay {*}$outside -max 8.0 $link_inputs
set_input_delay {*}$outside -min 0.0 $link_inputs
set_output_delay {*}$outside -max 8.0 $link_outputs
set_output_delay {*}$outside -min 0.0 $link_outputs

# Scan chains, each port against the core clock or, at a chain of link registers, the link clock
proc meets_link {port} {
  if {[get_property $port direction] eq "input"} {
    set chain_pins [get_fanout -from $port -endpoints_only -flat]
    set link_pins [all_registers -clock clk_link -data_pins]
  } else {
    set chain_pins [get_fanin -to $port -startpoints_only -flat]
    set link_pins [all_registers -clock clk_link -clock_pins]
  }
  set link_names [lmap pin $link_pins {get_full_name $pin}]
  foreach pin $chain_pins {
    if {[get_full_name $pin] in $link_names} {
      return 1
    }
  }
  return 0
}

set outside_of(clk_core) [at_mean_arrival clk_core]
set outside_of(clk_link) [at_mean_arrival clk_link]
foreach port [get_ports {scan_in[*] scan_out[*]}] {
  set outside $outside_of([expr {[meets_link $port] ? "clk_link" : "clk_core"}])
  if {[get_property $port direction] eq "input"} {
    set_input_delay {*}$outside -max 8.0 $port
    set_input_delay {*}$outside -min 0.0 $port
  } else {
    set_output_delay {*}$outside -max 8.0 $port
    set_output_delay {*}$outside -min 0.0 $port
  }
}

