# Clock tree figures at one corner

source flow/common.tcl
source $block_dir/clock.tcl
set corner [expr {[info exists ::env(CLOCK_CORNER)] ? $::env(CLOCK_CORNER) : $setup_corner}]
set mode [expr {[info exists ::env(CLOCK_MODE)] ? $::env(CLOCK_MODE) : "func"}]

# Load the database with extracted parasitics at one corner alone
# With several corners in one session, a divided clock takes the slow corner's latency up to its
# divider at every corner.
puts "clock_tree: $::env(CLOCK_DB) with $::env(CLOCK_SPEF), $mode mode, $corner corner"
set corners [list $corner]
set ::clock_tree_built 1
read_views
read_db $::env(CLOCK_DB)
read_constraints constraints/$mode.sdc
source $block_dir/rc.tcl
read_spef $::env(CLOCK_SPEF)
set block [ord::get_db_block]
set srams [get_cells -filter "ref_name==$sram_master" *]

# Fail on loaded nets that the parasitics leave out
# The extraction has no wire between a port and its pad, and none on an output that drives
# nothing (spare cells, the tree's dummy loads), so those drivers are passed over.
utl::redirectStringBegin
report_parasitic_annotation -report_unannotated
set annotation [utl::redirectStringEnd]
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
  utl::error FLW 100 "clock_tree: no count of unannotated drivers in the annotation report"
}
set unannotated {}
foreach line [lrange [split [string trim $annotation] "\n"] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name] || [get_ports -quiet $name] ne ""} {
    continue
  }
  set iterm [sta::sta_to_db_pin [get_pins $name]]
  if {[[[$iterm getInst] getMaster] isPad] || [$iterm getNet] eq "NULL"} {
    continue
  }
  foreach other [[$iterm getNet] getITerms] {
    if {[$other getIoType] eq "INPUT"} {
      lappend unannotated $name
      break
    }
  }
}
if {[llength $unannotated] > 0} {
  utl::error FLW 101 "clock_tree: [llength $unannotated] loaded drivers have no parasitics, first [lindex $unannotated 0]"
}
puts "clock_tree: every loaded net has parasitics"

# Find a clock pin's insertion delay from its clock's source, in ns
# It is the middle of the early and the late arrival, with the SDC's derates, as sign-off takes
# a clock's mean arrival. A register on the falling edge counts from that edge.
proc insertion {pin edge} {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  return [expr {($late + $early) / 2.0 - $edge}]
}

# Summarize a list of numbers: count, least, largest, mean
proc summary {values} {
  if {[llength $values] == 0} {
    return {0 - - -}
  }
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [list [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
    [expr {$sum / [llength $values]}]]
}

# Find the mean of some numbers
proc mean {values} {
  return [lindex [summary $values] 3]
}

# Find the registers at the start of paths into some pins, or at the end of paths from them
set register_cells [dict create]
foreach cell [all_registers -cells] {
  if {[get_property $cell ref_name] ne $sram_master} {
    dict set register_cells [get_full_name $cell] 1
  }
}
proc launching_registers {pins} {
  return [lmap cell [get_fanin -to $pins -startpoints_only -only_cells] {
    expr {[dict exists $::register_cells [get_full_name $cell]] ? $cell : [continue]}
  }]
}
proc capturing_registers {pins} {
  return [lmap cell [get_fanout -from $pins -endpoints_only -only_cells] {
    expr {[dict exists $::register_cells [get_full_name $cell]] ? $cell : [continue]}
  }]
}

# Find the insertions of some registers' clock pins
proc register_insertions {cells} {
  set values {}
  foreach cell $cells {
    foreach pin [get_pins -of_objects $cell -filter "is_register_clock"] {
      if {[info exists ::insertion_of([get_full_name $pin])]} {
        lappend values $::insertion_of([get_full_name $pin])
      }
    }
  }
  return $values
}

# Collect every clock pin's insertion, registers and SRAMs apart
array set register_insertion {}
array set sram_insertion {}
array set insertion_of {}
set slowest_pin_slew 0.0
set slowest_pin ""
foreach clock [all_clocks] {
  set name [get_name $clock]
  set register_insertion($name) {}
  set sram_insertion($name) {}
  lassign [$clock waveform] rise_edge fall_edge
  foreach {option edge} [list -rise_clock [expr {$rise_edge * 1e9}] -fall_clock [expr {$fall_edge * 1e9}]] {
    foreach pin [all_registers $option $clock -clock_pins] {
      set value [insertion $pin $edge]
      set insertion_of([get_full_name $pin]) $value
      if {[get_property [get_cells -of_objects $pin] ref_name] eq $sram_master} {
        lappend sram_insertion($name) $value
        continue
      }
      lappend register_insertion($name) $value
      set slew [get_property $pin slew_max]
      if {$slew > $slowest_pin_slew} {
        set slowest_pin_slew $slew
        set slowest_pin [get_full_name $pin]
      }
    }
  }
}

# Registers clocked early by design
# The divider is fed ahead by the divided tree's insertion, and the registers of the tightest
# outputs ahead of their clock's mean.
set divided_source [lindex [get_property [get_clocks ro_div_clk] sources] 0]
set divider [launching_registers $divided_source]
set early_registers [concat $divider [launching_registers [get_ports [dict keys $early_output_ports]]]]
set early_names [lmap cell $early_registers {get_full_name $cell}]
array set paced {}
foreach clock [all_clocks] {
  set paced([get_name $clock]) {}
  foreach cell [all_registers -clock $clock -cells] {
    if {[get_full_name $cell] ni $early_names && [dict exists $register_cells [get_full_name $cell]]} {
      lappend paced([get_name $clock]) $cell
    }
  }
}

# Insertion delay and skew by clock
puts "\nInsertion delay from the clock's source at the $corner corner in $mode mode (ns)"
puts "The skew is the spread of the register arrivals."
puts [format "%-12s %-30s %6s %8s %8s %8s %8s" clock pins count least largest mean skew]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set rows [list registers $register_insertion($name) SRAMs $sram_insertion($name)]
  if {[llength $paced($name)] < [llength $register_insertion($name)]} {
    lappend rows "registers, early ones aside" [register_insertions $paced($name)]
  }
  foreach {kind values} $rows {
    lassign [summary $values] count least largest average
    if {$count == 0} {
      continue
    }
    set skew [expr {$kind eq "SRAMs" ? "-" : [format %.3f [expr {$largest - $least}]]}]
    puts [format "%-12s %-30s %6d %8.3f %8.3f %8.3f %8s" $name $kind $count $least $largest $average $skew]
  }
}

# Forwarded clock at its pad
# A generated clock on an output port has no registers: its figure is the arrival at the core
# pin of the port's pad.
foreach clock [all_clocks] {
  set source [lindex [get_property $clock sources] 0]
  if {[llength $register_insertion([get_name $clock])] > 0 || [get_ports -quiet [get_full_name $source]] eq ""} {
    continue
  }
  foreach iterm [[[$block findBTerm [get_full_name $source]] getNet] getITerms] {
    set pad [$iterm getInst]
    if {![[$pad getMaster] isPad]} {
      continue
    }
    foreach pad_pin [$pad getITerms] {
      if {[$pad_pin getIoType] ne "INPUT" || [$pad_pin getNet] eq "NULL"} {
        continue
      }
      set pin [get_pins [$pad getName]/[[$pad_pin getMTerm] getName]]
      set value [insertion $pin 0]
      puts [format "%-12s %-30s %6d %8.3f %8.3f %8.3f %8s" [get_name $clock] "pad input [get_full_name $pin]" 1 \
        $value $value $value -]
    }
  }
}

# Registers at both ends of the core clock's spread
set ranked {}
foreach pin [all_registers -rise_clock clk -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] ref_name] ne $sram_master} {
    lappend ranked [list [get_full_name $pin] $insertion_of([get_full_name $pin])]
  }
}
set ranked [lsort -real -index 1 $ranked]
puts "\nEarliest and latest clk register clock pins (ns)"
foreach entry [concat [lrange $ranked 0 4] [lrange $ranked end-4 end]] {
  puts [format "  %8.3f  %s" [lindex $entry 1] [lindex $entry 0]]
}
puts [format "\nSlowest register clock pin edge at the %s corner %.3f ns at %s, against %.3f ns in the tree stage" \
  $corner $slowest_pin_slew $slowest_pin $clock_pin_slew]

# Compare with report_clock_skew
# It counts the SRAM clock pins, which lead their registers by design, and the uncertainty.
puts "\nreport_clock_skew -setup, for comparison"
utl::redirectStringBegin
report_clock_skew -setup -digits 3
set skew_log [utl::redirectStringEnd]
set clock_name ""
foreach line [split $skew_log "\n"] {
  if {[regexp {^Clock (\S+)} $line -> clock_name]} {
    continue
  }
  if {[regexp {^\s*(-?[0-9.]+) setup skew} $line -> skew]} {
    puts [format "  %-12s %8.3f ns" $clock_name $skew]
  }
}

# SRAM clock lead
# Each SRAM's clock pins hang sram_clock_lead ahead of the earliest register that drives the
# SRAM, and at most branch_tolerance more, as the tree stage judged it. The capture registers of
# the read data gain the lead on the read path.
set lead_low $sram_clock_lead
set lead_high [expr {$sram_clock_lead + $branch_tolerance}]
puts [format "\nSRAM clock lead at the %s corner (ns), budget %.2f to %.2f ahead of the earliest register driving the SRAM" \
  $corner $lead_low $lead_high]
puts [format "%-42s %7s %7s %8s %8s %7s %9s %8s  %s" SRAM clock drivers earliest mean lead mean_lead capture budget]
set outside 0
foreach sram $srams {
  set name [get_full_name $sram]
  set sram_arrival [insertion [get_pins $name/[lindex $sram_clock_pins 0]] 0]
  set drivers [register_insertions [launching_registers [get_pins $name/* -filter "direction==input"]]]
  set captures [register_insertions [capturing_registers [get_pins $name/* -filter "direction==output"]]]
  set earliest [tcl::mathfunc::min {*}$drivers]
  set lead [expr {$earliest - $sram_arrival}]
  set verdict [expr {$lead >= $lead_low - 5e-4 && $lead <= $lead_high + 5e-4 ? "within" : "outside"}]
  if {$verdict eq "outside"} {
    incr outside
  }
  puts [format "%-42s %7.3f %7d %8.3f %8.3f %7.3f %9.3f %8.3f  %s" $name $sram_arrival [llength $drivers] \
    $earliest [mean $drivers] $lead [expr {[mean $drivers] - $sram_arrival}] \
    [expr {[mean $captures] - $sram_arrival}] $verdict]
}
puts "$outside of [llength $srams] SRAM clocks outside the lead budget"

# Hold at the SRAM inputs and setup on the read data
# A path end lives only until the next search, so each is read at once.
set sram_inputs [get_pins -of_objects $srams -filter "direction==input"]
set sram_outputs [get_pins -of_objects $srams -filter "direction==output"]
set path [find_timing_paths -path_delay min -to $sram_inputs -sort_by_slack]
puts [format "Worst hold slack into an SRAM input %.3f ns at %s" \
  [get_property $path slack] [get_full_name [get_property $path endpoint]]]
set path [find_timing_paths -path_delay max -through $sram_outputs -sort_by_slack]
puts [format "Worst setup slack from SRAM read data %.3f ns at %s" \
  [get_property $path slack] [get_full_name [get_property $path endpoint]]]

# Output registers clocked early
# Their target is their port's lead ahead of their clock's mean register arrival. A port register
# may stand at most 0.5 ns from that mean unless the sign-off configuration lists it as clocked
# apart, as it does spi_miso's.
set port_register_limit 0.5
set offset_ports {spi_miso}
puts [format "\nOutput registers clocked early at the %s corner (ns), at most %.2f from the mean unless clocked apart" \
  $corner $port_register_limit]
puts [format "%-10s %-38s %-7s %8s %8s %7s %8s  %s" port register clock arrival mean lead slack budget]
foreach {port output_register_lead} $early_output_ports {
  set path [find_timing_paths -path_delay max -to [get_ports $port]]
  set slack [get_property $path slack]
  foreach cell [launching_registers [get_ports $port]] {
    set pin [get_pins -of_objects $cell -filter "is_register_clock"]
    set clock [get_name [get_property $pin clocks]]
    set arrival $insertion_of([get_full_name $pin])
    set average [mean $register_insertion($clock)]
    set lead [expr {$average - $arrival}]
    set limit [expr {$port in $offset_ports ? $output_register_lead + 0.15 : $port_register_limit}]
    set verdict [expr {$lead >= $output_register_lead - 5e-4 && $lead <= $limit ? "within" : "outside"}]
    puts [format "%-10s %-38s %-7s %8.3f %8.3f %7.3f %8.3f  %s" $port [get_full_name $cell] $clock $arrival \
      $average $lead $slack $verdict]
  }
}

# Divided clock against the core clock registers that feed it
# The divider is clocked early by the divided tree's insertion, so that both take the same edge.
set divided_registers [all_registers -clock ro_div_clk -cells]
set divided_inputs [get_pins -of_objects $divided_registers -filter "direction==input && !is_register_clock"]
set partners {}
foreach cell [launching_registers $divided_inputs] {
  if {[get_name [get_property [get_pins -of_objects $cell -filter "is_register_clock"] clocks]] eq "clk"} {
    lappend partners $cell
  }
}
set divided_mean [mean $register_insertion(ro_div_clk)]
set partner_mean [mean [register_insertions $partners]]
puts [format "\nro_div_clk registers at %.3f ns, the %d clk registers that feed them at %.3f ns, difference %.3f ns" \
  $divided_mean [llength $partners] $partner_mean [expr {$divided_mean - $partner_mean}]]
puts "\nclock_tree: done"
