# Cell kinds of a finished database

# Kit cells by role
set tie_masters {sg13g2_tiehi sg13g2_tielo}
set buffer_pattern {^sg13g2_(buf|dlygate)}
set inverter_pattern {^sg13g2_inv_}
set clock_gate_pattern {^sg13g2_s?lgcp_}
set clock_mux_pattern {^sg13g2_mux2_}
set clock_mux_inputs {A0 A1}
set decap_pattern {^sg13g2_decap_}
set clock_pin_names {CLK GATE GATE_N A_CLK A_BIST_CLK}
set reset_pin_names {RESET_B SET_B}

# Flow names
# Spare cells and their ties come from flow/spares.tcl. Synthesis names its cells _N_, and every
# cell of the RTL sits under an instance named u_*.
set spare_pattern {^spare_(\d+)_(\d+)$}
set spare_tie_pattern {^spare_(\d+)_tie_(\d+)$}
set netlist_pattern {^(_\d+_$|u_)}

# Repair cells by the cause that placed them
# The first pattern that matches decides. Some names are ambiguous: the resizer names wire* a
# buffer that splits a wire for its length, its capacitance or the slew at its end, and names a
# branch-point buffer after the last of those three that it found broken there.
set repair_causes {
  {^rebuffer}          setup         "setup repair, rebuffered path"
  {^split}             setup         "setup repair, load split"
  {^clone}             setup         "setup repair, cloned gate"
  {^hold}              hold          "hold repair"
  {^readout_delay}     readout_delay "readout output hold, delay cells ahead of the pads"
  {^scan_in_buffer_}   scan_input    "scan chain head, buffer off the ev_data pad"
  {^fanout}            fanout        "fanout limit"
  {^load_slew}         slew          "slew at a branch point"
  {^max_cap}           capacitance   "capacitance at a branch point"
  {^max_length}        length        "wire length at a branch point"
  {^wire}              wire          "split wire: length, capacitance or slew"
  {^finish_drive_}     finish_drive  "finishing stage, slew or capacitance on extracted routes"
  {^divider_loads_}    divider_loads "divider's data loads kept off the divided clock"
  {^(input|output)\d}  port          "port buffer"
  {^buffer\d}          other         "resizer buffer without a reason in its name"
}

# Clock cells by the step that placed them
set clock_origins {
  {^clkbuf_leaf_}     "tree builder, leaf"
  {^clkbuf_regs_}     "tree builder, register root"
  {^clkbuf_}          "tree builder"
  {^clkload}          "tree builder, dummy load"
  {^clk_trunk_}       "core clock trunk"
  {^clk_early_}       "early net beside the trunk"
  {^clk_sram_}        "SRAM clock branch"
  {^clk_divider_}     "divider branch"
  {^clk_port_}        "early output register branch"
  {^clk_split_}       "fanout split after the tree"
  {^clk_sink_}        "slow clock pin buffer"
  {^ro_clk_forward_}  "forwarded clock repeater"
}

# Antenna diodes by the stage that placed them
set diode_stages {
  {^ANTENNA_ECO_}     "antenna stage"
  {^FINISH_ANTENNA_}  "finishing stage"
  {^ANTENNA_ROUTE_}   "routing stage, after the detailed route"
  {^ANTENNA_\d+$}     "routing stage"
}

# Find the role of a master
proc master_role {master} {
  global tie_masters buffer_pattern inverter_pattern clock_gate_pattern clock_mux_pattern decap_pattern
  set name [$master getName]
  set type [$master getType]
  if {$type eq "BLOCK"} {
    return macro
  } elseif {[$master isPad]} {
    return [expr {[string match PAD_SPACER* $type] ? "pad_spacer" : "pad"}]
  } elseif {![$master isCore]} {
    return pad_spacer
  } elseif {$type eq "CORE_SPACER"} {
    return [expr {[regexp $decap_pattern $name] ? "decap" : "fill"}]
  } elseif {$type eq "CORE_WELLTAP"} {
    return tap
  } elseif {$type eq "CORE_ANTENNACELL"} {
    return diode
  } elseif {$name in $tie_masters} {
    return tie
  } elseif {[regexp $buffer_pattern $name]} {
    return buffer
  } elseif {[regexp $inverter_pattern $name]} {
    return inverter
  } elseif {[regexp $clock_gate_pattern $name]} {
    return clock_gate
  } elseif {[regexp $clock_mux_pattern $name]} {
    return mux
  }
  return logic
}

# Find the first entry of a pattern table that matches a name
# Returns the rest of the entry, or nothing.
proc match_name {table width name} {
  for {set i 0} {$i < [llength $table]} {incr i $width} {
    if {[regexp [lindex $table $i] $name]} {
      return [lrange $table [expr {$i + 1}] [expr {$i + $width - 1}]]
    }
  }
  return {}
}

# Find the output pin of a cell, or NULL
proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      return $iterm
    }
  }
  return NULL
}

# Find a net's loads, leaving out its drivers
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Find the load count of a cell's output, ports included
proc output_load_count {inst} {
  set output [output_pin $inst]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    return 0
  }
  set net [$output getNet]
  return [expr {[llength [net_loads $net]] + [llength [$net getBTerms]]}]
}

# Sort a tie cell's load by the kind of pin it holds
proc tie_load_kind {iterm} {
  global spare_pattern reset_pin_names
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set pin [[$iterm getMTerm] getName]
  if {[$master getType] eq "BLOCK"} {
    regsub {\[\d+\]$} $pin {} bus
    return "SRAM $bus"
  } elseif {[regexp $spare_pattern [$inst getName]]} {
    return "spare cell input"
  } elseif {$pin in $reset_pin_names} {
    return "flip-flop $pin"
  }
  return "other logic input"
}

# Survey the tie cells
# Returns one entry a cell: instance, whether it belongs to a spare cluster, its load kinds
# (joined by '+' where they differ), its load count, and the largest distance to a load in um.
proc survey_ties {block} {
  global tie_masters spare_tie_pattern
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set survey {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $tie_masters} {
      continue
    }
    set output [output_pin $inst]
    set kinds {}
    set loads {}
    set distance 0.0
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      set loads [net_loads [$output getNet]]
      lassign [$output getAvgXY] found x y
      foreach iterm $loads {
        lappend kinds [tie_load_kind $iterm]
        lassign [$iterm getAvgXY] found load_x load_y
        set distance [expr {max($distance, (abs($load_x - $x) + abs($load_y - $y)) / $dbu)}]
      }
    }
    set kinds [lsort -unique $kinds]
    set kind [expr {[llength $kinds] ? [join $kinds +] : "no load"}]
    set spare [regexp $spare_tie_pattern [$inst getName]]
    lappend survey [list $inst $spare $kind [llength $loads] $distance]
  }
  return $survey
}

# Find the buffers and inverters whose output drives nothing, spare cells aside
proc unloaded_drivers {block} {
  global spare_pattern
  set unloaded {}
  foreach inst [$block getInsts] {
    if {[master_role [$inst getMaster]] ni {buffer inverter} || [regexp $spare_pattern [$inst getName]]} {
      continue
    }
    if {[output_load_count $inst] == 0} {
      lappend unloaded $inst
    }
  }
  return $unloaded
}

# Find the constant pins that no tie cell holds
# A signal input of a standard cell or macro on a supply net, or on a net that nothing drives,
# is a constant pin left on the rail.
proc rail_pins {block} {
  set found {}
  foreach net [$block getNets] {
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    set driven 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] in {OUTPUT INOUT}} {
        set driven 1
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] in {INPUT INOUT}} {
        set driven 1
      }
    }
    if {!$supply && $driven} {
      continue
    }
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm getIoType] ne "INPUT" || [[$iterm getMTerm] getSigType] in {POWER GROUND}
          || !([$master isCore] || [$master getType] eq "BLOCK")} {
        continue
      }
      lappend found [list $iterm [expr {$supply ? "on [$net getName]" : "on undriven net [$net getName]"}]]
    }
  }
  return $found
}

# Find the clock pins of registers and macros
proc clock_sinks {block} {
  global clock_pin_names
  set sinks {}
  foreach inst [$block getInsts] {
    set role [master_role [$inst getMaster]]
    if {$role ni {logic macro}} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] in $clock_pin_names && [$iterm getNet] ne "NULL"} {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

# Find the clock inputs of a cell that passes a clock
proc clock_inputs {inst} {
  global clock_mux_inputs
  set role [master_role [$inst getMaster]]
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "INPUT" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if {$role in {buffer inverter} || ($role eq "clock_gate" && $pin eq "CLK")
        || ($role eq "mux" && $pin in $clock_mux_inputs)} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

# Trace the clock network
# Each register and macro clock pin is followed back through buffers, inverters, clock gates and
# clock muxes to its root (a pad, the divider or another gate), and the network is then walked
# forward from the roots to find the cells that hang on a clock net too. A gate or mux is entered
# forward only on a climbed path, since the scan mux on the divider's output leads into readout
# data. Fills clock_cells with each cell's level below its root, its root net, and what its output
# reaches: tree (clock pins, the next stage or an output pad), data or none.
proc trace_clocks {block} {
  global clock_cells clock_roots
  set clock_cells [dict create]
  set clock_roots [dict create]
  set sinks [clock_sinks $block]
  set sink_set [dict create]
  foreach iterm $sinks {
    dict set sink_set $iterm 1
  }

  # Climb from every clock pin to its root
  set climbed [dict create]
  foreach iterm $sinks {
    set stack [list [$iterm getNet]]
    while {[llength $stack] > 0} {
      set net [lindex $stack end]
      set stack [lrange $stack 0 end-1]
      if {[dict exists $climbed $net]} {
        continue
      }
      dict set climbed $net 1
      set driver NULL
      foreach candidate [$net getITerms] {
        if {[$candidate getIoType] eq "OUTPUT"} {
          set driver $candidate
        }
      }
      set inputs {}
      if {$driver ne "NULL"} {
        set inputs [clock_inputs [$driver getInst]]
      }
      if {[llength $inputs] == 0} {
        dict set clock_roots $net [expr {$driver eq "NULL" ? "no driver" : [[$driver getInst] getName]}]
        continue
      }
      foreach input $inputs {
        lappend stack [$input getNet]
      }
    }
  }

  # Walk forward from the roots, level by level
  set level_of [dict create]
  set queue {}
  foreach net [dict keys $clock_roots] {
    dict set level_of $net [list 0 $net]
    lappend queue $net
  }
  while {[llength $queue] > 0} {
    set next {}
    foreach net $queue {
      lassign [dict get $level_of $net] level root
      foreach load [net_loads $net] {
        set inst [$load getInst]
        if {$load ni [clock_inputs $inst] || [dict exists $clock_cells $inst]} {
          continue
        }
        set output [output_pin $inst]
        set out_net [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
        if {[master_role [$inst getMaster]] in {clock_gate mux} && ![dict exists $climbed $out_net]} {
          continue
        }
        dict set clock_cells $inst [list [expr {$level + 1}] $root none]
        if {$out_net ne "NULL" && ![dict exists $level_of $out_net]} {
          dict set level_of $out_net [list [expr {$level + 1}] $root]
          lappend next $out_net
        }
      }
    }
    set queue $next
  }

  # Mark what each cell's output reaches, from the leaves up
  set order [lsort -integer -decreasing -stride 2 -index 1 \
    [concat {*}[lmap {inst entry} $clock_cells {list $inst [lindex $entry 0]}]]]
  foreach {inst level} $order {
    set output [output_pin $inst]
    set reach none
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      set net [$output getNet]
      if {[llength [$net getBTerms]] > 0} {
        set reach tree
      }
      foreach load [net_loads $net] {
        set other [$load getInst]
        if {[dict exists $sink_set $load] || [[$other getMaster] isPad]
            || ([dict exists $clock_cells $other] && [lindex [dict get $clock_cells $other] 2] eq "tree")} {
          set reach tree
          break
        }
        set reach data
      }
    }
    dict set clock_cells $inst [lreplace [dict get $clock_cells $inst] 2 2 $reach]
  }
  return [llength $sinks]
}
