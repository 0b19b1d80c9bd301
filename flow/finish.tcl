# Finishing stage

source flow/common.tcl
set corners [list $setup_corner]
load_stage $build_dir/6_3_antenna_eco.odb
set block [ord::get_db_block]

# Strengthen the drivers that the extraction still shows over a limit
# The routed repair buffered long nets whose new branches it could only time without wires, and
# its repair_design times its own estimate rather than the extraction, so a few weak drivers still
# drive long routes over the slew and capacitance limits at the slow corner: small buffers, scan
# flops into SRAM data inputs, and gates of one drive strength (a lane's sg13g2_a22oi_1 across
# the channel, an address gate into an SRAM). Each driver is strengthened where it stands:
# - a sg13g2_buf_1, _2 or _4 becomes a sg13g2_buf_8, with eight times the drive of sg13g2_buf_1
#   and four times its input gate area;
# - a cell with a stronger variant of the same function takes the next one (sg13g2_sdfrbpq_1 to
#   sg13g2_sdfrbpq_2);
# - any other cell gets a sg13g2_buf_8 beside it, which takes over all of its loads.
# An SRAM input is judged against 97% of the tightest input limit of the SRAM's Liberty, since its
# net is routed again and that limit is a quarter of the cells'. A diode protects its gate only
# where the router joins it below the layer over the rule, which three rounds of the antenna stage
# did not reach on a few long nets into small buffers: those buffers become sg13g2_buf_8 too.
# The cells are changed in place, the decap is taken out while they are legalized with every other
# cell held, and their nets are routed again.
source flow/decap.tcl
source flow/diodes.tcl
set finish_dir $build_dir/finish
file mkdir $finish_dir
exec env ECO_EXTRACT=$build_dir/6_3_antenna_eco.odb ECO_SPEF=$finish_dir/routed \
  openroad -no_init -no_splash -exit flow/timing_eco.tcl >@ stdout 2>@ stderr
read_spef $finish_dir/routed_$setup_corner.spef
set macro_slew_share 0.97
set strong_buffer sg13g2_buf_8
set repair_passes 3

# Hold on the extraction
# The routed repair times its own estimate of the nets that it adds, and their routes can take a
# hold path under its margin: in one build an input in shift at the slow corner ended 0.065 ns
# short. Each pass times hold in func and shift at the slow and the fast corner, each in a session
# of its own, and puts a delay cell before every register pin under the margin whose setup slack
# in func at the slow corner can take it. The bist constraints are func's.
set hold_delay_cell sg13g2_dlygate4sd3_1
set final_hold_margin 0.02
set hold_setup_room 1.5

# Find the next drive strength of a cell, or nothing
proc stronger_master {master} {
  global dont_use_cells
  if {![regexp {^(.+)_([0-9]+)$} [$master getName] -> base size]} {
    return ""
  }
  foreach candidate {2 4 8 16} {
    if {$candidate <= $size} {
      continue
    }
    set stronger [[ord::get_db] findMaster ${base}_$candidate]
    if {$stronger eq "NULL"} {
      continue
    }
    set barred 0
    foreach pattern $dont_use_cells {
      if {[string match $pattern [$stronger getName]]} {
        set barred 1
      }
    }
    if {!$barred} {
      return $stronger
    }
  }
  return ""
}

# Note the output drivers of a net that a repair should strengthen
proc note_drivers {pin reason} {
  global repairs
  foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    if {$inst eq "NULL" || $inst eq "" || [[$inst getMaster] isPad] || [[$inst getMaster] isBlock]} {
      puts "finish: [get_full_name $pin] ($reason) has no driver that the finishing stage can change"
      continue
    }
    if {![dict exists $repairs $inst]} {
      dict set repairs $inst [list [get_full_name $driver] $reason]
    }
  }
}

# Find the SRAM's tightest input slew limit
set macro_limit ""
foreach lib $corner_libs($setup_corner) {
  if {[string first $sram_master [file tail $lib]] == 0} {
    set stream [open $lib]
    foreach value [regexp -all -inline {max_transition\s*:\s*"?([0-9.]+)} [read $stream]] {
      if {[string is double -strict $value] && ($macro_limit eq "" || $value < $macro_limit)} {
        set macro_limit $value
      }
    }
    close $stream
  }
}
if {$macro_limit eq ""} {
  utl::error FLW 81 "finish: no max_transition in the $setup_corner Liberty of $sram_master"
}
set macro_bound [expr {$macro_slew_share * $macro_limit}]

# List the drivers over a limit on the parasitics read last
proc find_repairs {report} {
  global repairs block case_analysis_lifted sram_master macro_bound
  set repairs [dict create]
  foreach {object value} $case_analysis_lifted {
    unset_case_analysis $object
  }
  report_check_types -max_slew -max_capacitance -violators > $report
  set stream [open $report]
  foreach line [split [read $stream] "\n"] {
    if {![regexp {^(\S+)\s+.*\(VIOLATED\)} $line -> pin_name] || [string match "u_pad_*" $pin_name]} {
      continue
    }
    set pin [sta::find_pin $pin_name]
    if {$pin eq "NULL" || $pin eq ""} {
      continue
    }
    note_drivers $pin "over its limit"
  }
  close $stream

  # SRAM inputs near their limit
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
      set slew [get_property $pin slew_max]
      if {$slew ne "" && $slew > $macro_bound} {
        note_drivers $pin [format "%.3f ns against %.3f" $slew $macro_bound]
      }
    }
  }
  foreach {object value} $case_analysis_lifted {
    set_case_analysis $value $object
  }
}

# Extract the routes of the current database, and keep it for the hold sessions
proc extract_current {name} {
  global finish_dir setup_corner
  write_db $finish_dir/$name.odb
  exec env ECO_EXTRACT=$finish_dir/$name.odb ECO_SPEF=$finish_dir/$name \
    openroad -no_init -no_splash -exit flow/timing_eco.tcl >@ stdout 2>@ stderr
  read_spef $finish_dir/${name}_$setup_corner.spef
}

# List the pins under the hold margin in every mode and corner, with their worst slack
proc find_holds {odb spef} {
  global finish_dir final_hold_margin
  set commands {}
  set lists {}
  foreach mode {func shift} {
    foreach corner {slow fast} {
      set list $finish_dir/hold_${mode}_$corner.txt
      file delete $list
      lappend lists $list
      lappend commands "env HOLD_DB=$odb HOLD_SPEF=$spef HOLD_MODE=$mode HOLD_CORNER=$corner\
        HOLD_OUT=$list HOLD_MARGIN=$final_hold_margin THREADS=3\
        openroad -no_init -no_splash -exit flow/hold_check.tcl > $list.log 2>&1 &"
    }
  }
  lappend commands wait
  exec bash -c [join $commands "\n"]
  set holds [dict create]
  foreach list $lists {
    if {![file exists $list]} {
      utl::error FLW 85 "finish: no hold list $list, see $list.log"
    }
    set stream [open $list]
    foreach line [split [string trim [read $stream]] "\n"] {
      if {$line eq ""} {
        continue
      }
      lassign $line kind pin slack
      if {$kind eq "port"} {
        utl::warn FLW 86 "finish: port $pin keeps $slack ns of hold, which a delay cell here does not mend"
        continue
      }
      if {![dict exists $holds $pin] || $slack < [dict get $holds $pin]} {
        dict set holds $pin $slack
      }
    }
    close $stream
  }
  return $holds
}

# Put a delay cell before each pin short of hold whose setup can take it
proc delay_holds {holds} {
  global block hold_delay_cell hold_setup_room report_dir pass
  set dbu [$block getDbUnitsPerMicron]
  set stream [open $report_dir/6_final_holds_pass$pass.rpt w]
  puts $stream "Pins short of hold in pass $pass of the finishing stage: pin, hold slack, setup slack in func at the slow corner, action"
  set delayed 0
  dict for {pin_name slack} $holds {
    set pin [sta::find_pin $pin_name]
    if {$pin eq "" || $pin eq "NULL"} {
      utl::error FLW 87 "finish: no pin $pin_name"
    }
    set paths [find_timing_paths -path_delay max -to $pin]
    set setup [expr {[llength $paths] > 0 ? [get_property [lindex $paths 0] slack] : 1e9}]
    if {$setup < $hold_setup_room} {
      puts $stream [format "%s %.3f %.3f kept, too little setup" $pin_name $slack $setup]
      utl::warn FLW 88 [format "finish: %s keeps %.3f ns of hold, with %.3f ns of setup" $pin_name $slack $setup]
      continue
    }
    set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    insert_buffer -buffer_cell $hold_delay_cell -load_pins [list $pin] -location [list $x $y] \
      -buffer_name finish_hold_ -net_name finish_hold_net_
    puts $stream [format "%s %.3f %.3f delay cell" $pin_name $slack $setup]
    puts [format "finish: %s before %s, %.3f ns of hold" $hold_delay_cell $pin_name $slack]
    incr delayed
  }
  close $stream
  return $delayed
}

# Strengthen the drivers, delay the pins short of hold, and legalize them
proc apply_repairs {pass holds} {
  global repairs block report_dir strong_buffer
  set held {}
  foreach inst [$block getInsts] {
    if {[string match sg13g2_decap_* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $repairs $inst]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  set dbu [$block getDbUnitsPerMicron]
  set repair_stream [open $report_dir/6_final_drivers_pass$pass.rpt w]
  puts $repair_stream "Drivers strengthened in pass $pass of the finishing stage: instance, change, and the pin that called for it"
  dict for {inst why} $repairs {
    lassign $why pin_name reason
    set master [$inst getMaster]
    if {[regexp {^sg13g2_buf_[124]$} [$master getName]]} {
      set stronger [[ord::get_db] findMaster $strong_buffer]
    } else {
      set stronger [stronger_master $master]
    }
    if {$stronger ne ""} {
      set change "[$master getName] to [$stronger getName]"
      $inst swapMaster $stronger
    } else {
      # Buffer every load of the driver's output net from beside the driver
      set output ""
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          set output $iterm
        }
      }
      if {$output eq ""} {
        utl::error FLW 82 "finish: [$inst getName] has no connected output"
      }
      set net [$output getNet]
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        }
      }
      lassign [$output getAvgXY] found x y
      insert_buffer -buffer_cell $strong_buffer -load_pins $loads \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name finish_drive_ -net_name finish_drive_net_
      set buffer ""
      foreach iterm [$net getITerms] {
        if {[$iterm getInst] ne $inst && [[[$iterm getInst] getMaster] getName] eq $strong_buffer
            && [string match finish_drive_* [[$iterm getInst] getName]]} {
          set buffer [$iterm getInst]
        }
      }
      if {$buffer eq ""} {
        utl::error FLW 83 "finish: no buffer after [$inst getName]"
      }
      set change "[$master getName] kept, [$buffer getName] ($strong_buffer) after it for [llength $loads] loads"
      $buffer setPlacementStatus PLACED
    }
    puts "finish: [$inst getName] $change ($pin_name, $reason)"
    puts $repair_stream "[$inst getName]  $change  ($pin_name, $reason)"
  }
  close $repair_stream
  delay_holds $holds
  global_connect
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  place_decap
}

# Repair in passes
# Pass 1 strengthens the drivers over a limit on the antenna stage's routes, and the small buffers
# into gates over the antenna rules. Each later pass extracts the new routes, strengthens the
# drivers that they put over a limit, and puts a diode beside each gate still over the antenna
# rules, since routing nets again can break the rules anew. Every pass ends with a route of the
# nets that it changed, with every other wire held.
set pass 0
set antenna_nets 0
while {$pass < $repair_passes} {
  incr pass
  if {$pass > 1} {
    extract_current pass$pass
    set holds [find_holds $finish_dir/pass$pass.odb $finish_dir/pass$pass]
    file delete $finish_dir/pass$pass.odb
  } else {
    set holds [find_holds $build_dir/6_3_antenna_eco.odb $finish_dir/routed]
  }
  find_repairs $report_dir/6_final_drv_pass$pass.rpt
  set antenna_report $report_dir/6_final_antennas_pass$pass.rpt
  set antenna_nets [check_antennas -report_file $antenna_report]
  if {$pass == 1 && $antenna_nets > 0} {
    foreach gate [antenna_gates $antenna_report] {
      lassign $gate net_name pin_name
      set inst [[$block findITerm $pin_name] getInst]
      if {[regexp {^sg13g2_buf_[124]$} [[$inst getMaster] getName]] && ![dict exists $repairs $inst]} {
        dict set repairs $inst [list $pin_name "antenna"]
      }
    }
    set antenna_nets 0
  }
  puts "finish: pass $pass, [dict size $repairs] drivers to strengthen, $antenna_nets nets over the antenna rules,\
    [dict size $holds] pins short of hold"
  if {[dict size $repairs] == 0 && $antenna_nets == 0 && [dict size $holds] == 0} {
    break
  }
  set snapshot [reroute_snapshot]
  if {[dict size $repairs] > 0 || [dict size $holds] > 0} {
    apply_repairs $pass $holds
  }
  set anchors {}
  if {$antenna_nets > 0} {
    set anchors [add_diodes $antenna_report FINISH_ANTENNA]
    check_placement -verbose
  }
  set changes [reroute_changes $snapshot $anchors]

  # Route the nets that this pass made in held rounds of their own
  # The die's router takes the changes past the whole-net limit, and its incremental global route
  # gives no guide to a net made before it starts: in one build, the first pass's 14 new buffer
  # outputs were left without a wire. The held rounds route new nets like any other.
  set old_nets [dict get $snapshot nets]
  set new_whole {}
  set old_whole {}
  foreach name [dict get $changes whole] {
    if {[dict exists $old_nets $name]} {
      lappend old_whole $name
    } else {
      lappend new_whole $name
    }
  }
  if {[llength $old_whole] > $reroute_whole_limit && [llength $new_whole] > 0} {
    dict set changes whole $old_whole
    set routed [reroute_nets $changes 6_final_pass$pass]
    set routed_new [reroute_nets [dict create whole $new_whole branches {} \
      cells [dict get $changes cells] open {}] 6_final_pass${pass}_new]
    dict set routed whole [concat [dict get $routed whole] [dict get $routed_new whole]]
    dict set routed seconds [expr {[dict get $routed seconds] + [dict get $routed_new seconds]}]
    dict set routed method "[dict get $routed method], new nets [dict get $routed_new method]"
  } else {
    set routed [reroute_nets $changes 6_final_pass$pass]
  }
  puts "finish: pass$pass, [llength [dict get $routed whole]] nets and [dict get $routed branches] branches\
    routed again in [dict get $routed seconds] s, method [dict get $routed method]"
}

# Report what the last pass left
# Sign-off judges these pins; the report leaves out the listed pad pins.
extract_current final
find_repairs $report_dir/6_final_drv.rpt
set left [dict size $repairs]
puts "finish: $left drivers left over a limit, or into SRAM inputs near theirs, at the $setup_corner corner after $pass passes"
set holds [find_holds $finish_dir/final.odb $finish_dir/final]
file delete $finish_dir/final.odb
puts "finish: [dict size $holds] pins left under $final_hold_margin ns of hold in func and shift at both corners"
puts "finish: [check_antennas -report_file $report_dir/6_final_antennas.rpt] nets over the antenna rules"

# Rename the nets that share a cell's name
# Verilog keeps nets and cells in one name space, so such a net breaks the netlist's readers.
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    set index 0
    while {[$block findNet ${name}_net$index] ne "NULL" || [$block findInst ${name}_net$index] ne "NULL"} {
      incr index
    }
    $net rename ${name}_net$index
    puts "finish: net $name renamed ${name}_net$index"
  }
}

# Fill the sites left between cells and decap
# Only gaps under four sites remain, so plain fill cells go in after routing.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# Save the database, the DEF for streaming and the netlist
save_stage 6_final
write_def $build_dir/6_final.def
write_verilog -remove_cells {bondpad_70x70 sg13g2_Corner sg13g2_Filler* sg13g2_fill_* sg13g2_decap_*} \
  $build_dir/6_final.v

# Draw the seal ring at the die edge
# The kit's script hands its width to the ring's Y-axis parameter, so the die's height goes in as
# the width and its width as the height.
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set env(PDK) ihp-sg13g2
set env(KLAYOUT_PATH) $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
set start [clock seconds]
exec klayout -n sg13g2 -zz -r $env(KLAYOUT_PATH)/tech/scripts/sealring.py \
  -rd width=[expr {[$die dy] / double($dbu)}] -rd height=[expr {[$die dx] / double($dbu)}] \
  -rd output=$build_dir/sealring.gds >@ stdout 2>@ stderr
puts "finish: seal ring in [expr {[clock seconds] - $start}] s"

# Stream the layout with the cells' own layouts and the seal ring
set start [clock seconds]
exec klayout -zz -r flow/gds.py \
  -rd def=$build_dir/6_final.def \
  -rd output=$build_dir/6_final_unfilled.gds \
  -rd top=$design \
  -rd seal=$build_dir/sealring.gds \
  -rd cells=[join $gds_files { }] >@ stdout 2>@ stderr
puts "finish: stream in [expr {[clock seconds] - $start}] s"

# Add metal and active fill
set start [clock seconds]
exec klayout -zz -r flow/fill.py \
  -rd input=$build_dir/6_final_unfilled.gds \
  -rd output=$build_dir/6_final.gds \
  -rd top=$design >@ stdout 2>@ stderr
puts "finish: fill in [expr {[clock seconds] - $start}] s"
