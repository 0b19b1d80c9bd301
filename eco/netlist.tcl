# Release 1.1 netlist change on the spare cells

set block [ord::get_db_block]
set eco_touched {}
set eco_used {}
set eco_created {}
set eco_gained [dict create]
set eco_lost {}

# Find a net of the base netlist
proc eco_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 201 "the base database has no net $name"
  }
  return $net
}

# Check that a base net is driven by the named cell
# The names come from the release's synthesized netlist, so a rebuild that renamed them stops here.
proc eco_base_net {name driver} {
  set net [eco_net $name]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      if {[[$iterm getInst] getName] ne $driver} {
        utl::error FLW 202 "$name is driven by [[$iterm getInst] getName], not $driver"
      }
      return $net
    }
  }
  utl::error FLW 203 "$name has no driver"
}

# Take a free spare cell of a cluster
# A spare is free while every input is on its cluster's tie net and its output is open.
proc eco_spare {cluster master} {
  global eco_used
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match "spare_${cluster}_*" $name] || [string match "*_tie_*" $name]} {
      continue
    }
    if {[[$inst getMaster] getName] ne $master || [lsearch -exact $eco_used $name] >= 0} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        continue
      }
      if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match spare_*_tie_*_net [$net getName]])} {
        utl::error FLW 204 "spare $name input [[$iterm getMTerm] getName] is not tied"
      }
      if {[$iterm isOutputSignal] && $net ne "NULL"} {
        utl::error FLW 205 "spare $name output drives [$net getName]"
      }
    }
    lappend eco_used $name
    $inst setDoNotTouch 0
    return $inst
  }
  utl::error FLW 206 "cluster $cluster has no free $master"
}

# Note a net whose pins change
proc eco_touch {net} {
  global eco_touched
  if {$net ne "NULL" && [lsearch -exact $eco_touched [$net getName]] < 0} {
    lappend eco_touched [$net getName]
  }
}

# Connect a pin to a net, from whatever it was on
proc eco_connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 207 "[$inst getName] has no pin $pin"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    lappend ::eco_lost [$old getName]
  }
  eco_touch $old
  $iterm disconnect
  $iterm connect $net
  eco_touch $net
  if {[lsearch -exact $::eco_created [$net getName]] < 0} {
    dict lappend ::eco_gained [$net getName] [list [$inst getName] $pin]
  }
}

# Make a new net
proc eco_new_net {name} {
  set block [ord::get_db_block]
  if {[$block findNet $name] ne "NULL"} {
    utl::error FLW 208 "net $name exists already"
  }
  set net [odb::dbNet_create $block $name]
  $net setSigType SIGNAL
  lappend ::eco_created $name
  eco_touch $net
  return $net
}

# Net at the root of a buffer tree
proc eco_root {net} {
  while {1} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      return [$net getName]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# Find a core reset branch with a load to spare beside a cell
# A branch is a net of the buffer tree below core_rst_n, the core reset synchronizer's output.
# Registers without a reset have their RESET_B on a tie cell, so the tree is traced, not guessed.
proc eco_reset_net {prefix inst} {
  set block [ord::get_db_block]
  lassign [$inst getLocation] x y
  set best "NULL"
  set best_distance 0
  set checked {}
  foreach candidate [$block getInsts] {
    set name [$candidate getName]
    if {[string first $prefix $name] != 0 || ![string match *_reg $name]} {
      continue
    }
    set iterm [$candidate findITerm RESET_B]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {[llength [$net getITerms]] > 8} {
      continue
    }
    if {![dict exists $checked [$net getName]]} {
      dict set checked [$net getName] [expr {[eco_root $net] eq "core_rst_n"}]
    }
    if {![dict get $checked [$net getName]]} {
      continue
    }
    lassign [$candidate getLocation] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    utl::error FLW 209 "no branch of core_rst_n under $prefix has a load to spare"
  }
  puts "eco: reset branch [$best getName] for [$inst getName], [expr {$best_distance / 1000.0}] um away"
  return $best
}

# A tie-low net of a cluster with room for one more load
proc eco_tie_low {cluster} {
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    if {[string match "spare_${cluster}_tie_*_net" [$net getName]] && [llength [$net getITerms]] <= 8} {
      return $net
    }
  }
  utl::error FLW 210 "cluster $cluster has no tie-low net with room"
}

# Saturation flag beside each bank's add stage
# The flags and the sticky bit take the names of the patched RTL's register outputs, which
# equivalence matches them by. The mux picks the limit compare of the update's direction, inverted, and the flop takes the
# clamp in the cycle in which the write gate is open for an update that is not a zero write.
set flags {}
foreach {bank cluster plus plus_driver minus minus_driver zero_n zero_n_driver} {
  0 41 _10746_ _30516_ _10725_ _30494_ _10742_ _30511_
  1 42 _11608_ _31434_ _11587_ _31412_ _11604_ _31429_
  2 44 _12470_ _31972_ _12449_ _31950_ _12466_ _31967_
  3 46 _13332_ _33270_ _13311_ _33248_ _13328_ _33265_
  4 48 _14194_ _34188_ _14173_ _34166_ _14190_ _34183_
  5 1  _15056_ _35106_ _15035_ _35084_ _15052_ _35101_
  6 2  _15918_ _36024_ _15897_ _36002_ _15914_ _36019_
  7 4  _16780_ _36942_ _16759_ _36920_ _16776_ _36937_
  8 6  _17642_ _37860_ _17621_ _37838_ _17638_ _37855_
  9 8  _18504_ _38778_ _18483_ _38756_ _18500_ _38773_
} {
  set prefix "u_core.gen_bank\\\[$bank\\\].u_bank."
  set select [eco_net "${prefix}op_data\\\[0\\\]"]
  set enable [eco_net "${prefix}u_write_gate.enable"]

  set mux [eco_spare $cluster sg13g2_mux2_1]
  set nand [eco_spare $cluster sg13g2_nand2_1]
  set nor [eco_spare $cluster sg13g2_nor2_1]
  set flop [eco_spare $cluster sg13g2_dfrbpq_1]

  set clamp_n [eco_new_net "eco_bank${bank}_clamp_n"]
  set update_n [eco_new_net "eco_bank${bank}_update_n"]
  set flag_d [eco_new_net "eco_bank${bank}_flag_d"]
  set flag [eco_new_net "u_core.bank_saturated\\\[$bank\\\]"]

  eco_connect $mux A0 [eco_base_net $minus $minus_driver]
  eco_connect $mux A1 [eco_base_net $plus $plus_driver]
  eco_connect $mux S $select
  eco_connect $mux X $clamp_n
  eco_connect $nand A $enable
  eco_connect $nand B [eco_base_net $zero_n $zero_n_driver]
  eco_connect $nand Y $update_n
  eco_connect $nor A $clamp_n
  eco_connect $nor B $update_n
  eco_connect $nor Y $flag_d
  eco_connect $flop D $flag_d
  eco_connect $flop RESET_B [eco_reset_net $prefix $flop]
  eco_connect $flop Q $flag
  lappend flags $flag
  puts "eco: bank $bank flag on [$flop getName] in cluster $cluster"
}
lassign $flags f0 f1 f2 f3 f4 f5 f6 f7 f8 f9

# Merge the flags along the channel
proc eco_gate {cluster master pins output} {
  set inst [eco_spare $cluster $master]
  foreach {pin net} $pins {
    eco_connect $inst $pin $net
  }
  set out [eco_new_net $output]
  set out_pin [expr {[string match *buf* $master] || [string match *mux* $master] ? "X" : "Y"}]
  eco_connect $inst $out_pin $out
  return $out
}
set n01 [eco_gate 42 sg13g2_nor2_2 [list A $f0 B $f1] eco_flags_01_n]
set n56 [eco_gate 2 sg13g2_nor2_2 [list A $f5 B $f6] eco_flags_56_n]
set n27 [eco_gate 24 sg13g2_nor2_2 [list A $f2 B $f7] eco_flags_27_n]
set n34 [eco_gate 47 sg13g2_nor2_2 [list A $f3 B $f4] eco_flags_34_n]
set n89 [eco_gate 7 sg13g2_nor2_2 [list A $f8 B $f9] eco_flags_89_n]
set east [eco_gate 27 sg13g2_nand2_2 [list A $n34 B $n89] eco_flags_east]
set east_1 [eco_gate 26 sg13g2_buf_4 [list A $east] eco_flags_east_1]
set east_2 [eco_gate 24 sg13g2_buf_4 [list A $east_1] eco_flags_east_2]

# Sticky STATUS bit
# It is set by any flag, and cleared by a W1C write of bit 11 or a rise of RUN unless a flag
# arrives in the same cycle.
set west [eco_gate 22 sg13g2_nand2_2 [list A $n01 B $n56] eco_flags_west]
set none_38 [eco_gate 23 sg13g2_nor2_1 [list A $west B $east_2] eco_flags_3489_n]
set any [eco_gate 23 sg13g2_nand2_1 [list A $none_38 B $n27] eco_flags_any]
set any_n [eco_gate 23 sg13g2_inv_2 [list A $any] eco_flags_any_n]
set write_bit_n [eco_gate 22 sg13g2_inv_1 [list A [eco_net {u_regs.write_data\[11\]}]] eco_write_data_11_n]
set w1c [eco_gate 22 sg13g2_nor2_1 [list A [eco_base_net _04800_ _23789_] B $write_bit_n] eco_saturated_w1c]
set clear_n [eco_gate 22 sg13g2_nor2_2 [list A [eco_base_net _04803_ _23793_] B $w1c] eco_saturated_clear_n]
set sticky_flop [eco_spare 22 sg13g2_dfrbpq_1]
set sticky [eco_new_net u_regs.saturated_sticky]
set hold_n [eco_gate 22 sg13g2_nand2_1 [list A $sticky B $clear_n] eco_saturated_hold_n]
set next [eco_gate 23 sg13g2_nand2_2 [list A $hold_n B $any_n] eco_saturated_d]
eco_connect $sticky_flop D $next
eco_connect $sticky_flop RESET_B [eco_reset_net "u_regs." $sticky_flop]
eco_connect $sticky_flop Q $sticky
puts "eco: STATUS.SATURATED on [$sticky_flop getName]"

# Read the bit in STATUS
# The mux passes the sticky bit when the read address is STATUS and the old bit 11 term otherwise.
set read_or [eco_spare 22 sg13g2_mux2_1]
set read_bit [eco_new_net eco_read_data_11]
eco_connect $read_or A0 [eco_base_net _05113_ _24141_]
eco_connect $read_or A1 $sticky
eco_connect $read_or S [eco_base_net _05116_ _24145_]
eco_connect $read_or X $read_bit
eco_connect [$block findInst _24142_] B2 $read_bit

# ID bit 28 to 0 and bit 29 to 1
eco_connect [$block findInst _24019_] B1 [eco_tie_low 23]
set id_29_n [eco_gate 23 sg13g2_nor2_2 [list A [eco_base_net _05001_ _24011_] B [eco_base_net _05007_ _24018_]] eco_id_29_n]
set id_29 [eco_gate 23 sg13g2_inv_1 [list A $id_29_n] eco_id_29]
eco_connect [$block findInst _24012_] B2 $id_29

# IDCODE bit 28 to 0 and bit 29 to 1
# A mux whose select is also its A1 input gives the OR of its two data inputs.
eco_connect [$block findInst _23270_] B1 [eco_tie_low 23]
set capture [eco_base_net _04416_ _23269_]
set idcode_29 [eco_gate 23 sg13g2_mux2_1 [list A0 [eco_base_net _00983_ _24678_] A1 $capture S $capture] eco_idcode_29]
eco_connect [$block findInst {u_jtag_tap.dr_shift\[29\]_reg}] D $idcode_29

puts "eco: [llength $eco_used] spare cells used, [llength $eco_touched] nets touched"
