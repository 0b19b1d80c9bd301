# Readout port timing from clk

set readout_outputs [get_ports {ro_clk ro_valid ro_data[*]}]
set readout_input [get_ports ro_ready]

# Time from the rising edge of clk at its pin to one edge of an output, in ns
# The worst arrival carries the clock edge that launched it. Both divided clocks rise at 0 and
# fall half their period later, and each of their edges comes with a rising edge of clk.
proc clock_to_output {port rf} {
  set vertex [lindex [[sta::find_pin [get_full_name $port]] vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex $rf max]
  if {$path eq "NULL" || ![regexp {^\S+ \S+ \S+ (\S+) ([\^v]) } [$path tag] -> clock edge]
      || $clock ni {ro_div_clk ro_clk}} {
    utl::error FLW 82 "[get_full_name $port] has no $rf arrival from a divided clock"
  }
  set edge_time [expr {$edge eq "v" ? [get_property [get_clocks $clock] period] / 2.0 : 0.0}]
  return [expr {[sta::time_sta_ui [$path arrival]] - $edge_time}]
}

# Setup or hold of ro_ready at the rising edge of clk, in ns
# A virtual clock at the divided period launches ro_ready at a rising edge of clk with no latency.
# Each margin is then read as write_timing_model reads its own: the data delay less the capture
# clock's latency, plus the flop's setup, or the reverse plus its hold, the largest over the flops.
proc ready_margin {check rf} {
  global readout_input
  if {[llength [get_clocks -quiet ro_ready_launch]] == 0} {
    create_clock -name ro_ready_launch -period [get_property [get_clocks ro_div_clk] period]
    unset_input_delay $readout_input
    set_input_delay 0.0 -clock ro_ready_launch $readout_input
  }
  set path_delay [dict get {setup max hold min} $check]
  set margin ""
  foreach end [find_timing_paths -${rf}_from $readout_input -path_delay $path_delay \
                 -group_path_count 1000 -endpoint_path_count 1] {
    set data [$end data_arrival_time]
    set latency [$end target_clk_delay]
    set value [sta::time_sta_ui [expr {$check eq "setup" ? $data - $latency : $latency - $data}]]
    set value [expr {$value + [sta::time_sta_ui [$end margin]]}]
    if {$margin eq "" || $value > $margin} {
      set margin $value
    }
  }
  if {$margin eq ""} {
    utl::error FLW 83 "ro_ready has no $check check from a $rf edge"
  }
  return $margin
}
