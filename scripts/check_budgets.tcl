# Timing budgets held by the constraints

source flow/common.tcl
set db $::env(BUDGET_DB)
set sdc_dir [expr {[info exists ::env(BUDGET_SDC_DIR)] ? $::env(BUDGET_SDC_DIR) : "constraints"}]
set corners [list $setup_corner]
puts "check_budgets: $db with the constraints in $sdc_dir, $setup_corner corner"

# SPI valid time from the specification's SPI timing
# MISO changes at most three clk periods after a rising SCLK edge and must be valid 43 ns after it.
set miso_valid_ns 43.0
set miso_clk_periods 3

# Bound on a single-cycle hop's required time above the period
# It covers the capture clock's insertion, and a two-cycle path lies a whole period beyond it.
set insertion_bound 5.0

read_views
read_db $db
source $block_dir/rc.tcl

set failures 0
proc miss {text} {
  global failures
  incr failures
  puts "check_budgets: FAIL $text"
}

# Take the worst path between two pin sets, or none
proc worst_path {delay args} {
  set paths [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1 {*}$args]
  if {[llength $paths] == 0} {
    return ""
  }
  return [lindex $paths 0]
}

# Read a path's required time at its endpoint, the data arrival plus the slack
proc required_time {path} {
  set arrival [get_property [lindex [get_property $path points] end] arrival]
  return [expr {$arrival + [get_property $path slack]}]
}

foreach mode {func bist} {
  read_constraints $sdc_dir/$mode.sdc
  set clk [get_clocks clk]
  set period [get_property $clk period]
  puts "check_budgets: $mode: clk period $period ns"

  # Check the spi_miso data and pad enable against the pin budget
  set budget [expr {$miso_valid_ns - $miso_clk_periods * $period}]
  foreach {name pin} {data u_pad_spi_miso/c2p enable u_pad_spi_miso/c2p_en} {
    set path [worst_path max -through [get_pins $pin] -to [get_ports spi_miso]]
    if {$path eq ""} {
      miss "$mode: no timed path through $pin to spi_miso"
      continue
    }
    set required [required_time $path]
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    set clock [get_full_name [get_property $path endpoint_clock]]
    puts [format "check_budgets: %s: spi_miso %s from %s, required %.3f ns against %s, budget %.3f ns, slack %.3f ns" \
      $mode $name $start $required $clock $budget $slack]
    if {$clock ne "clk"} {
      miss "$mode: spi_miso $name is timed against $clock, not clk"
    } elseif {$required > $budget + 0.01} {
      # The budget is met to the 10 ps of the constraint's two decimals
      miss [format "%s: spi_miso %s may reach the pin %.3f ns after the clk edge, over the %.3f ns that a %.0f ns valid time leaves" \
        $mode $name $required $budget $miso_valid_ns]
    }
  }

  # Check the MBIST enable hop into every bank at the core clock
  set source [get_pins u_core.u_mbist.bist_enable_reg/Q]
  set banks 0
  foreach register [get_cells -hierarchical *u_bank.slice_enable_reg] {
    incr banks
    set target [get_pins -of_objects $register -filter "name==D"]
    set name [get_full_name $register]

    # Read each path's figures before the next search, which frees it
    set setup [worst_path max -through $source -to $target]
    if {$setup eq ""} {
      miss "$mode: the MBIST enable hop to $name is not timed for setup"
      continue
    }
    set required [required_time $setup]
    set start_clock [get_full_name [get_property $setup startpoint_clock]]
    set end_clock [get_full_name [get_property $setup endpoint_clock]]
    set setup_slack [get_property $setup slack]
    set hold [worst_path min -through $source -to $target]
    if {$hold eq ""} {
      miss "$mode: the MBIST enable hop to $name is not timed for hold"
      continue
    }
    set hold_slack [get_property $hold slack]
    puts [format "check_budgets: %s: MBIST enable to %s, %s to %s, required %.3f ns, setup slack %.3f ns, hold slack %.3f ns" \
      $mode $name $start_clock $end_clock $required $setup_slack $hold_slack]
    if {$start_clock ne "clk" || $end_clock ne "clk"} {
      miss "$mode: the MBIST enable hop to $name runs from $start_clock to $end_clock, not clk to clk"
    } elseif {$required > $period + $insertion_bound} {
      miss [format "%s: the MBIST enable hop to %s is required at %.3f ns, more than one clk period" $mode $name $required]
    }
  }
  if {$banks == 0} {
    miss "$mode: no bank BIST slice enable register found"
  }
}

if {$failures > 0} {
  puts "check_budgets: FAILED, $failures misses"
  exit 1
}
puts "check_budgets: PASSED"
