# Timing at another core period

source flow/common.tcl
source $block_dir/clock.tcl
set period $::env(PERIOD_NS)
set mode $::env(PERIOD_MODE)
set corner $::env(PERIOD_CORNER)
set work $::env(PERIOD_WORK)
set margin [expr {[info exists ::env(PERIOD_MARGIN)] ? $::env(PERIOD_MARGIN) : 1.0}]
set role [expr {$corner eq $hold_corner ? "hold" : "setup"}]
set delay [expr {$role eq "hold" ? "min" : "max"}]
puts "period_report: $::env(PERIOD_DB) with $::env(PERIOD_SPEF), $mode mode, $corner corner, $role, clk at $period ns"

# Copy the constraints with the core clock's period changed
# Every other budget stays in nanoseconds, and the divided clocks follow clk.
set sdc_dir $work/sdc
file mkdir $sdc_dir
foreach source [glob constraints/*.sdc constraints/*.tcl] {
  set channel [open $source]
  set text [read $channel]
  close $channel
  if {[file tail $source] eq "func.sdc"} {
    set count [regsub -all -line {^(create_clock -name clk -period )[0-9.]+ } $text "\\1$period " text]
    if {$count != 1} {
      utl::error FLW 501 "period_report: $source defines clk $count times, expected once"
    }
  }
  set channel [open $sdc_dir/[file tail $source] w]
  puts -nonewline $channel $text
  close $channel
}

# Load the database with the parasitics of one corner alone
set corners [list $corner]
set ::clock_tree_built 1
read_views
read_db $::env(PERIOD_DB)
read_constraints $sdc_dir/$mode.sdc
source $block_dir/rc.tcl
read_spef $::env(PERIOD_SPEF)

# Show the parasitics' coverage
utl::redirectStringBegin
report_parasitic_annotation
set annotation [utl::redirectStringEnd]
if {![regexp {Found (\d+) unannotated drivers} $annotation line]} {
  utl::error FLW 503 "period_report: no count of unannotated drivers in the annotation report"
}
puts "\nParasitics: $line"

# Name the unit of a path's start or end
# Ports go by name with bus bits merged, registers and macros by the unit that holds them.
proc unit_of {pin} {
  if {[$pin is_top_level_port]} {
    regsub {\[\d+\]$} [get_full_name $pin] {[*]} name
    return "port $name"
  }
  set path [string map {\\ ""} [get_full_name [get_cells -of_objects $pin]]]
  set path [join [lrange [split $path .] 0 end-1] .]
  switch -regexp -matchvar match -- $path {
    {^u_core\.gen_bank\[\d+\]\.u_bank\.u_memory} { return "bank SRAM" }
    {^u_core\.gen_bank\[\d+\]} { return "bank" }
    {^u_core\.u_(\w+)} { return [lindex $match 1] }
    {^u_reset_sync} { return "reset_sync" }
    {^u_(\w+)} { return [lindex $match 1] }
  }
  return "ezhou_hist"
}

# Find the bank of a pin, or none
proc bank_of {pin} {
  if {![$pin is_top_level_port] && [regexp {gen_bank\[(\d+)\]} [get_full_name $pin] -> bank]} {
    return $bank
  }
  return ""
}

# Sum a routed net's length in um
# The wire is walked point to point, and a new path, junction or short starts over.
proc routed_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0.0
  }
  set decoder [odb::new_dbWireDecoder]
  odb::dbWireDecoder_begin $decoder $wire
  set length 0
  set last {}
  while {[set opcode [odb::dbWireDecoder_next $decoder]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [odb::dbWireDecoder_getPoint_ext $decoder] 0 1]
      if {$opcode == $odb::dbWireDecoder_POINT} {
        set point [odb::dbWireDecoder_getPoint $decoder]
      }
      if {$last ne ""} {
        incr length [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
      }
      set last $point
    } elseif {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                              $odb::dbWireDecoder_VWIRE]} {
      set last {}
    }
  }
  odb::delete_dbWireDecoder $decoder
  return [expr {double($length) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Find every endpoint below the margin, one path each
set ends [find_timing_paths -path_delay $delay -slack_max $margin -group_path_count 1000000 \
  -endpoint_path_count 1 -sort_by_slack]
set classes {}
set worst_path {}
set failing_count 0
set failing_total 0.0
set failing_ends {}
foreach end $ends {
  set slack [expr {[get_property $end slack]}]
  set start_pin [get_property $end startpoint]
  set end_pin [get_property $end endpoint]
  set class "[unit_of $start_pin] -> [unit_of $end_pin]"
  if {![dict exists $classes $class]} {
    dict set classes $class [dict create failing 0 worst $slack total 0.0 near 0]
    dict set worst_path $class [list [get_full_name $start_pin] [get_full_name $end_pin]]
  }
  if {$slack < 0} {
    dict lappend failing_ends $class [format "  %9.3f  %s -> %s" $slack [get_full_name $start_pin] \
      [get_full_name $end_pin]]
  }
  dict with classes $class {
    if {$slack < 0} {
      incr failing
      set total [expr {$total + $slack}]
    } else {
      incr near
    }
  }
  if {$slack < 0} {
    incr failing_count
    set failing_total [expr {$failing_total + $slack}]
  }
}
puts [format "\n%s: %d endpoints with negative slack, total %.3f ns; %d more within %.2f ns" \
  $role $failing_count $failing_total [expr {[llength $ends] - $failing_count}] $margin]

# Confirm the clocks' periods
puts "\nClocks (ns)"
foreach clock [all_clocks] {
  puts [format "  %-12s %8.3f" [get_full_name $clock] [get_property $clock period]]
}
set core_period [get_property [get_clocks clk] period]
if {abs($core_period - $period) > 1e-6} {
  utl::error FLW 502 "period_report: clk has a period of $core_period ns in $mode, expected $period"
}

# Tabulate the path classes
puts [format "\n%-44s %8s %9s %9s %8s" "class (launch -> capture)" failing worst_ns total_ns "<$margin"]
dict for {class figures} $classes {
  dict with figures {
    puts [format "%-44s %8d %9.3f %9.3f %8d" $class $failing $worst $total $near]
  }
}

# List the failing endpoints by class
dict for {class lines} $failing_ends {
  puts "\nFailing endpoints of $class (slack ns, startpoint -> endpoint)"
  puts [join $lines "\n"]
}

# Show the worst path of each failing class, then its nets
dict for {class figures} $classes {
  if {[dict get $figures failing] == 0} {
    continue
  }
  lassign [dict get $worst_path $class] from to
  puts "\n=== $class: worst path"
  set from_object [expr {[get_ports -quiet $from] ne "" ? [get_ports $from] : [get_pins $from]}]
  set to_object [expr {[get_ports -quiet $to] ne "" ? [get_ports $to] : [get_pins $to]}]
  report_checks -path_delay $delay -from $from_object -to $to_object -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3
  set path [find_timing_paths -path_delay $delay -from $from_object -to $to_object]
  puts [format "%-44s %-22s %6s %10s" net driver fanout routed_um]
  foreach point [get_property $path points] {
    set pin [$point pin]
    if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    set loads 0
    foreach other [$net getITerms] {
      if {[$other getIoType] eq "INPUT"} {
        incr loads
      }
    }
    incr loads [llength [$net getBTerms]]
    puts [format "%-44s %-22s %6d %10.1f" [$net getName] [[[$iterm getInst] getMaster] getName] $loads \
      [routed_length $net]]
  }
}

# Report each bank's SRAM read path and input hold
set srams [lsort -dictionary [lmap cell [get_cells -filter "ref_name==$sram_master" *] {get_full_name $cell}]]
proc mean_arrival {pin} {
  expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}
}
if {$role eq "setup"} {
  puts [format "\nSRAM read paths at %s ns (ns)" $period]
  puts [format "%-4s %8s %9s %9s %8s  %s" bank slack sram_clk capture lead endpoint]
  foreach sram $srams {
    # A path end lives only until the next search, so its figures are read at once
    set path [find_timing_paths -path_delay max -through [get_pins $sram/A_DOUT*] -sort_by_slack]
    set slack [get_property $path slack]
    set endpoint [get_property $path endpoint]
    set sram_clock [mean_arrival [get_pins $sram/[lindex $sram_clock_pins 0]]]
    set capture_clock [mean_arrival [get_pins -of_objects [get_cells -of_objects $endpoint] -filter "is_clock==1"]]
    puts [format "%-4s %8.3f %9.3f %9.3f %8.3f  %s" [bank_of [get_pins $sram/A_CLK]] \
      $slack $sram_clock $capture_clock [expr {$capture_clock - $sram_clock}] \
      [get_full_name $endpoint]]
  }
} else {
  puts "\nSRAM input hold (ns)"
  puts [format "%-4s %8s  %s" bank slack pin]
  foreach sram $srams {
    set path [find_timing_paths -path_delay min -to [get_pins $sram/* -filter "direction==input"] -sort_by_slack]
    puts [format "%-4s %8.3f  %s" [bank_of [get_pins $sram/A_CLK]] [get_property $path slack] \
      [get_full_name [get_property $path endpoint]]]
  }
}

# Report every constrained port
puts "\nPorts, worst $role slack by port or bus (ns)"
puts [format "%-14s %-6s %5s %9s %8s" port clock bits slack failing]
set ports {}
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  set path [lindex [find_timing_paths -path_delay $delay $side $port -sort_by_slack] 0]
  if {$path eq ""} {
    continue
  }
  regsub {\[\d+\]$} $name {[*]} group
  set slack [get_property $path slack]
  set clock [get_full_name [get_property $path endpoint_clock]]
  if {$side eq "-from"} {
    set clock [get_full_name [get_property $path startpoint_clock]]
  }
  if {![dict exists $ports $group]} {
    dict set ports $group [dict create clock $clock bits 0 slack $slack failing 0]
  }
  dict set ports $group bits [expr {[dict get $ports $group bits] + 1}]
  dict set ports $group slack [expr {min([dict get $ports $group slack], $slack)}]
  if {$slack < 0} {
    dict set ports $group failing [expr {[dict get $ports $group failing] + 1}]
  }
}
dict for {group figures} $ports {
  dict with figures {
    puts [format "%-14s %-6s %5d %9.3f %8d" $group $clock $bits $slack $failing]
  }
}
puts "\nperiod_report: done"
