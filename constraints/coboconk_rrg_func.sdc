# Coboconk-RRG functional mode

# Clocks
create_clock -name clk_core -period 8.5106 [get_ports clk_core]

# clk_ctrl is divided from clk_core in the chip's clock buffer, with its rising edge on every second core
# edge, so we time the two together as related clocks and their crossings as synchronous paths.
create_clock -name clk_ctrl -period 17.0212 -waveform {0 8.5106} [get_ports clk_ctrl]

create_clock -name clk_link -period 12.4750 [get_ports clk_link]

# This file is read again once the tree is built, with clock_tree_built set
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Uncertainty
set_clock_uncertainty -setup 0.2553 [get_clocks clk_core]
set_clock_uncertainty -setup 0.5106 [get_clocks clk_ctrl]
set_clock_uncertainty -setup 0.3743 [get_clocks clk_link]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Chip integration must keep the skew between the clk_core and clk_ctrl ports within 0.10 ns. We add that
# allowance to the paths between the two clocks, because with aligned waveforms and 50 ps of hold margin a
# port skew of 150 ps would break hold on control-to-core paths.
set port_skew 0.10
set_clock_uncertainty -from [get_clocks clk_core] -to [get_clocks clk_ctrl] -setup [expr {0.5106 + $port_skew}]
set_clock_uncertainty -from [get_clocks clk_ctrl] -to [get_clocks clk_core] -setup [expr {0.2553 + $port_skew}]
set_clock_uncertainty -from [get_clocks clk_core] -to [get_clocks clk_ctrl] -hold [expr {0.05 + $port_skew}]
set_clock_uncertainty -from [get_clocks clk_ctrl] -to [get_clocks clk_core] -hold [expr {0.05 + $port_skew}]

# Test mode and scan enable are low in operation, so each reset passes through its synchronizer, each clock
# gate follows its enable and each scan flop takes its data input. The flow reads this file with
# ::flow_scan_free set, and leaves scan_en free there, so that the shift paths stay timed and get their hold
# repair. Shift itself is timed in the scan mode.
set_case_analysis 0 [get_ports test_mode]
if {!([info exists ::flow_scan_free] && $::flow_scan_free)} {
  set_case_analysis 0 [get_ports scan_en]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Reset pins, each against its own clock, so that the bound below has a start
set_input_delay -clock clk_core 0.0 [get_ports rst_core_n]
set_input_delay -clock clk_ctrl 0.0 [get_ports rst_ctrl_n]
set_input_delay -clock clk_link 0.0 [get_ports rst_link_n]
set reset_pins [get_ports {rst_core_n rst_ctrl_n rst_link_n}]

# Each reset pin is asynchronous and reaches only the first stage of reset synchronizers, in its own domain
# and, through the request FIFO, in the other FIFO domain. We bound it to 6 ns, within one core period, so
# that every domain samples a reset edge within a known number of its own cycles.
set_max_delay -ignore_clock_latency 6.0 -from $reset_pins

# A hold check means nothing on an asynchronous pin that meets a synchronizer
set_false_path -hold -from $reset_pins

# Request FIFO crossings between clk_core and clk_link
set core_side_syncs [get_cells {u_request_fifo.u_read_gray_sync.* u_request_fifo.u_link_ready_sync.*}]
set link_side_syncs [get_cells u_request_fifo.u_write_gray_sync.*]

# An empty list would turn the bounds below into blanket exceptions on a whole clock, as happens when a
# written copy of this file is read after the synchronizer cells were replaced, so we stop instead.
if {[llength $core_side_syncs] == 0 || [llength $link_side_syncs] == 0} {
  error "request FIFO synchronizer cells not found"
}

# The read pointer's Gray code and the link side's run flag enter two-stage synchronizers on the core clock.
# We bound them to 6 ns, below the core period, so that all bits of a pointer change arrive within one
# core cycle and the synchronized pointer is never off by more than one step.
set_max_delay -ignore_clock_latency 6.0 -from [get_clocks clk_link] -to $core_side_syncs

# The synchronizer absorbs any hold violation of an asynchronous crossing
set_false_path -hold -from [get_clocks clk_link] -to $core_side_syncs

# The write pointer's Gray code enters a two-stage synchronizer on the link clock, bounded as above so that
# its bits arrive within one link cycle.
set_max_delay -ignore_clock_latency 6.0 -from [get_clocks clk_core] -to $link_side_syncs

# The synchronizer absorbs any hold violation of an asynchronous crossing
set_false_path -hold -from [get_clocks clk_core] -to $link_side_syncs

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# Trigger input, core clock
set outside [at_mean_arrival clk_core]
set trigger_inputs [get_ports {obj_valid obj_data[*]}]
set_input_delay {*}$outside -max 3.8 $trigger_inputs
set_input_delay {*}$outside -min 0.0 $trigger_inputs
set_output_delay {*}$outside -max 3.8 [get_ports obj_ready]
set_output_delay {*}$outside -min 0.0 [get_ports obj_ready]

# Scan enable, core clock, free in the flow only
set_input_delay {*}$outside -max 3.8 [get_ports scan_en]
set_input_delay {*}$outside -min 0.0 [get_ports scan_en]
if {[info exists ::flow_scan_free] && $::flow_scan_free} {
  # scan_en changes only while the clocks shift at 25 MHz, where the scan mode times it. At the functional
  # period its 5,250 loads across the die took the placer's repair effort from real paths.
  set_false_path -setup -from [get_ports scan_en]
}

# AXI4-Lite, control clock
set outside [at_mean_arrival clk_ctrl]
set axi_inputs [get_ports -filter "direction == input" s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay {*}$outside -max 8.5 $axi_inputs
set_input_delay {*}$outside -min 0.0 $axi_inputs
set_output_delay {*}$outside -max 8.5 $axi_outputs
set_output_delay {*}$outside -min 0.0 $axi_outputs

# Request output, link clock
set outside [at_mean_arrival clk_link]
set_input_delay {*}$outside -max 5.0 [get_ports req_ready]
set_input_delay {*}$outside -min 0.0 [get_ports req_ready]
set_output_delay {*}$outside -max 5.0 [get_ports {req_valid req_data[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {req_valid req_data[*]}]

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
    set_input_delay {*}$outside -max 3.8 $port
    set_input_delay {*}$outside -min 0.0 $port
  } else {
    set_output_delay {*}$outside -max 3.8 $port
    set_output_delay {*}$outside -min 0.0 $port
  }
}

# Scan enable into link registers, in the flow once the scan flops are in
if {[info exists ::flow_scan_free] && $::flow_scan_free && [meets_link [get_ports scan_en]]} {
  # The hold relation between core and link edges is arbitrary, and scan_en changes only in scan mode, where
  # every clock is one 40 ns clock and the scan mode times these paths.
  set_false_path -hold -from [get_ports scan_en] -to [all_registers -clock clk_link]
}
