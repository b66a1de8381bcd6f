# Worst setup slack by class of path on a placed or routed level, at the slow corner.
set level $::env(LEVEL)
source $::env(FLOW_DIR)/common/platform.tcl
source $::env(FLOW_DIR)/$level/settings.tcl

read_libraries slow
read_db $::env(DB)
source $platform_dir/setRC.tcl
set ::clock_tree_built [expr {$::env(STAGE) ne "placed"}]
read_sdc $::env(SDC)
if {$::env(STAGE) eq "placed"} {
  estimate_parasitics -placement
} else {
  set_propagated_clock [all_clocks]
  read_spef $::env(SPEF)
}

# CLASSES
# Each class is an endpoint pattern, a startpoint pattern and a name. An end goes to
# the first class that matches it, so the specific classes come first.
set classes {}
if {$level eq "rglru_part"} {
  foreach stage {1 2 3} {
    lappend classes [list "*u_loop.s${stage}_*" * "state loop stage $stage"]
  }
  lappend classes [list {*u_loop.state[[]*} * "state loop stage 4"]
  lappend classes [list * rst_n "reset pin"]
  lappend classes [list "*u_front.u_sigmoid_*" * "gates (sigmoids)"]
  lappend classes [list "*u_front.u_decay*" * "decay pipeline"]
  lappend classes [list "*u_front.u_scale*" * "scale pipeline"]
  lappend classes [list "*u_front*" * "front end, other"]
  lappend classes [list "*u_sram*" * "state macro inputs"]
  lappend classes [list * "*u_sram*" "state macro reads"]
  lappend classes [list "u_decay.*" * "decay macro inputs"]
  lappend classes [list * "u_decay.*" "decay macro reads"]
} else {
  lappend classes [list * "*u_ram.*" "ring macro reads"]
  lappend classes [list "*u_ram.*" * "ring macro inputs"]
  lappend classes [list {op_ready kv_ready} * "west outputs (500 ps)"]
  lappend classes [list {res_*} * "result outputs (560 ps)"]
  lappend classes [list {win_*} * "stream outputs (625 ps)"]
  lappend classes [list * {op_* kv_*} "west inputs (500 ps)"]
  lappend classes [list {scan_out*} * "scan outputs (half period)"]
  lappend classes [list * {scan_in*} "scan inputs (half period)"]
  lappend classes [list {hrdata* hreadyout hresp} * "AHB outputs (1,125 ps)"]
  lappend classes [list * {hsel haddr* htrans* hwrite hsize* hready hwdata*} "AHB inputs (1,125 ps)"]
  lappend classes [list "u_part*" * "partition inputs"]
  lappend classes [list * "u_part*" "partition outputs"]
  lappend classes [list "*u_kv_ring*" * "ring logic"]
  lappend classes [list "*u_op_sched*" * "operand scheduler"]
  lappend classes [list "*u_res_merge*" * "result merge"]
}
lappend classes [list {*[Oo]ut*} {*} "output ports, other"]
lappend classes [list * * "other"]

# PATHS
# One path a setup end, the worst.
set worst {}
set count {}
set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 1e6]
foreach end $ends {
  set slack [get_property $end slack]
  set to [get_full_name [get_property $end endpoint]]
  set from [get_full_name [get_property $end startpoint]]
  if {[string match */* $to]} {
    set to [file dirname $to]
  }
  if {[string match */* $from]} {
    set from [file dirname $from]
  }
  set to [string map {\\ {}} $to]
  set from [string map {\\ {}} $from]
  foreach class $classes {
    lassign $class to_patterns from_patterns name
    set hit 0
    foreach to_pattern $to_patterns {
      foreach from_pattern $from_patterns {
        if {[string match $to_pattern $to] && [string match $from_pattern $from]} {
          set hit 1
        }
      }
    }
    if {$hit} {
      dict incr count $name
      if {![dict exists $worst $name] || $slack < [lindex [dict get $worst $name] 0]} {
        dict set worst $name [list $slack $from $to]
      }
      break
    }
  }
}

# TABLE
set out [open $::env(OUT) w]
puts $out [format "%-30s %8s %7s  %s" class "ps" ends "worst path"]
set loop_sum 0.0
foreach class $classes {
  set name [lindex $class 2]
  if {![dict exists $worst $name]} {
    continue
  }
  lassign [dict get $worst $name] slack from to
  puts $out [format "%-30s %8.1f %7d  %s -> %s" $name $slack [dict get $count $name] $from $to]
  if {[string match "state loop stage *" $name]} {
    set loop_sum [expr {$loop_sum + $slack}]
  }
}
if {$level eq "rglru_part"} {
  puts $out [format "%-30s %8.1f" "state loop, sum of 4 stages" $loop_sum]
}
puts $out [format "%-30s %8.1f" "worst setup slack" [worst_slack -max]]
close $out
