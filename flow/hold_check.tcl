# Hold endpoints of a routed database, one mode and one corner

source flow/common.tcl
set mode $::env(HOLD_MODE)
set corner $::env(HOLD_CORNER)
set corners [list $corner]
set ::clock_tree_built 1
read_views
read_db $::env(HOLD_DB)
read_constraints constraints/$mode.sdc
source $block_dir/rc.tcl
read_spef $::env(HOLD_SPEF)_$corner.spef

# List the endpoints under the margin, ports apart
set stream [open $::env(HOLD_OUT) w]
set count 0
foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $::env(HOLD_MARGIN) -sort_by_slack] {
  set pin [get_property $path endpoint]
  set kind [expr {[$pin is_top_level_port] ? "port" : "pin"}]
  puts $stream [format "%s %s %.4f" $kind [get_full_name $pin] [get_property $path slack]]
  incr count
}
close $stream
puts "hold_check: $mode at the $corner corner, $count endpoints under $::env(HOLD_MARGIN) ns"
