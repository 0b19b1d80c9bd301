# Timing model at one corner

source flow/common.tcl
source scripts/views/corners.tcl
set views_dir $::env(VIEWS_DIR)
set work_dir $::env(VIEWS_WORK)
set corner $::env(VIEWS_CORNER)
set corner_name [dict get $corner_names $corner]
file mkdir $views_dir $work_dir/constraints

# Load the design at this corner alone
# With the slow and fast corners loaded together, write_timing_model -scene fast wrote the slow
# delays and the slow corner's nominal conditions, so each corner gets a session of its own.
set views_db [expr {[info exists ::env(VIEWS_DB)] ? $::env(VIEWS_DB) : "$build_dir/6_final.odb"}]
read_db $views_db
define_corners $corner
foreach lib $corner_libs($corner) {
  read_liberty -corner $corner $lib
}

# Copy the func constraints without the board's driver and load
# The model's own input slews and output loads then stand in for them.
file copy -force constraints/func.sdc $work_dir/constraints/func.sdc
set source [open constraints/common.tcl]
set copy [open $work_dir/constraints/common.tcl w]
set stripped 0
while {[gets $source line] >= 0} {
  if {[regexp {^\s*set_(driving_cell|load)\s} $line]} {
    incr stripped
    continue
  }
  puts $copy $line
}
close $source
close $copy
if {$stripped == 0} {
  utl::error FLW 80 "constraints/common.tcl has no set_driving_cell or set_load to remove"
}
puts "liberty: removed $stripped board lines from the constraints"

# Read the constraints and the parasitics
read_constraints $work_dir/constraints/func.sdc
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $work_dir/liberty_$corner_name.sdc
set written [open $work_dir/liberty_$corner_name.sdc]
set text [read $written]
close $written
if {[regexp -line {^\s*set_(driving_cell|load)\s.*} $text line]} {
  utl::error FLW 81 "the model's constraints still hold: $line"
}
read_spef $views_dir/${design}_$corner_name.spef
report_parasitic_annotation

# Write the model
set start [clock seconds]
set lib_file $views_dir/${design}_$corner_name.lib
write_timing_model -library_name ${design}_$corner_name -cell_name $design $lib_file
puts "liberty: wrote $lib_file in [expr {[clock seconds] - $start}] s"

# Relate the readout port to clk
# write_timing_model relates an arc only to a clock whose source is a port. The readout port is
# timed on ro_div_clk and ro_clk, which the divider makes from clk inside the die, so the writer
# gives its outputs no arc and ro_ready no check. Each is measured here from the rising edge of
# clk at its pin, in this session and without OCV as the writer's own arcs are.
source scripts/views/readout_timing.tcl
unset_timing_derate
set stream [open $lib_file]
set text [read $stream]
close $stream
if {![regexp {lu_table_template\((\w+)\) \{\s*variable_1 : total_output_net_capacitance;\s*index_1\("([^"]+)"\);} \
        $text -> template index]} {
  utl::error FLW 84 "$lib_file has no output load table to follow"
}

# Measure each output at the loads of the writer's output tables
# OpenSTA keeps a divided clock's source latency from the last full update, so each load needs one.
set loads [split [string map {" " ""} $index] ,]
set tables {}
foreach load $loads {
  set_load $load $readout_outputs
  sta::find_timing -full_update
  foreach port $readout_outputs {
    set name [get_full_name $port]
    foreach rf {rise fall} {
      dict lappend tables $name/cell_$rf [format %.5f [clock_to_output $port $rf]]
      dict lappend tables $name/${rf}_transition [format %.5f [get_property $port slew_max_$rf]]
    }
  }
}
set_load 0.0 $readout_outputs

# Write one arc from clk for each output
proc table_group {kind template index values} {
  return [join [list "        $kind\($template\) \{" "          index_1(\"$index\");" \
    "          values(\"[join $values ,]\");" "        \}"] "\n"]
}
set groups {}
foreach port $readout_outputs {
  set name [get_full_name $port]
  set lines [list "      timing() \{" "        related_pin : \"clk\";" "        timing_type : rising_edge;"]
  foreach kind {cell_rise rise_transition cell_fall fall_transition} {
    lappend lines [table_group $kind $template $index [dict get $tables $name/$kind]]
  }
  lappend lines "      \}"
  dict set groups $name [join $lines "\n"]
}

# Write the setup and hold of ro_ready at clk
set lines {}
foreach check {hold setup} {
  lappend lines "      timing() \{" "        related_pin : \"clk\";" "        timing_type : ${check}_rising;"
  foreach rf {rise fall} {
    lappend lines "        ${rf}_constraint(scalar) \{" \
      "          values(\"[format %.5f [ready_margin $check $rf]]\");" "        \}"
  }
  lappend lines "      \}"
}
dict set groups ro_ready [join $lines "\n"]

# Put each arc at the end of its pin's group
dict for {name group} $groups {
  set start [string first "pin(\"$name\") \{" $text]
  if {$start < 0} {
    utl::error FLW 85 "$lib_file has no pin $name"
  }
  set depth 0
  for {set at [string first "\{" $text $start]} {$at < [string length $text]} {incr at} {
    set char [string index $text $at]
    if {$char eq "\{"} {
      incr depth
    } elseif {$char eq "\}" && [incr depth -1] == 0} {
      break
    }
  }
  set line_start [expr {[string last "\n" $text $at] + 1}]
  set text "[string range $text 0 [expr {$line_start - 1}]]$group\n[string range $text $line_start end]"
}
set stream [open $lib_file.new w]
puts -nonewline $stream $text
close $stream
file rename -force $lib_file.new $lib_file
puts "liberty: added arcs from clk to [dict size $groups] readout ports"
