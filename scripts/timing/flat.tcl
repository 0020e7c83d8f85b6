source [file dirname [info script]]/load.tcl

set report [setting TIMING_REPORT]
set path_count [setting TIMING_PATH_COUNT 20]

proc level {pin} {
  set name [get_full_name $pin]
  foreach instance $::partitions {
    if {[string first $instance/ $name] == 0} { return $instance }
  }
  return top
}

# The levels a path's data part passes through, from start to end.
proc path_levels {path_end} {
  set start [get_property $path_end startpoint]
  set levels {}
  foreach pin [lreverse [[$path_end path] pins]] {
    if {![llength $levels] && $pin ne $start} continue
    if {[$pin is_top_level_port]} {
      set here top
    } else {
      set here [level $pin]
    }
    if {[lindex $levels end] ne $here} { lappend levels $here }
  }
  if {![llength $levels]} { fail "path to [get_full_name [get_property $path_end endpoint]] has no data pins" }
  return $levels
}

set out [open $report w]
proc line {text} {
  puts $::out $text
  puts $text
}

line "flat timing, mode $mode, corner $corner"
line "top $top, partitions [llength $partitions] ([join $partitions { }])"
line "parasitics [expr {$development ? {none, development run} : {extracted}}]"
line ""

# summary
line [format "%-6s %10s %12s %10s" check "WNS (ps)" "TNS (ps)" violating]
foreach {check side} {setup max hold min} {
  set wns [worst_slack -$side]
  set tns [total_negative_slack -$side]
  set violating [sta::endpoint_violation_count $side]
  line [format "%-6s %10s %12s %10d" $check [ps $wns] [ps $tns] $violating]
  set figures($check) [list $wns $tns]
  if {abs($wns) > 1e20} {
    fail "$check: no constrained path"
  } elseif {$wns < 0} {
    fail "$check: worst slack [ps $wns] ps, total [ps $tns] ps"
  }
}
line ""

# partition boundary
set boundary {}
foreach instance $partitions {
  foreach port [partition_ports $instance] {
    set loads {}
    foreach pin [port_loads $instance $port] {
      if {[is_port $pin] || ![sta::is_clock $pin]} { lappend loads $pin }
    }
    if {![llength $loads]} continue
    foreach {check side} {setup slack_max hold slack_min} {
      set slack [worst $loads $side]
      if {![dict exists $boundary $check] || $slack < [lindex [dict get $boundary $check] 0]} {
        dict set boundary $check [list $slack $instance/$port]
      }
    }
  }
}
if {[llength $partitions]} {
  line "worst slack through a partition port"
  foreach check {setup hold} {
    if {![dict exists $boundary $check]} {
      fail "$check: no path through a partition port"
      continue
    }
    lassign [dict get $boundary $check] slack pin
    line [format "  %-6s %10s ps at %s" $check [ps $slack] $pin]
  }
  line ""
}

# worst paths
set crossing 0
foreach {check side} {setup max hold min} {
  line "worst $check paths, one per endpoint"
  line [format "  %10s  %-9s  %-32s  %s" "slack (ps)" crosses levels "startpoint -> endpoint"]
  set ends [find_timing_paths -path_delay $side -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack]
  foreach path_end $ends {
    set levels [path_levels $path_end]
    set crosses [expr {[llength $levels] > 1 ? "yes" : "no"}]
    if {$crosses eq "yes"} { incr crossing }
    line [format "  %10s  %-9s  %-32s  %s -> %s" [ps [get_property $path_end slack]] $crosses [join $levels >] \
      [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
  }
  line ""
}
line "$crossing of the listed paths cross a partition boundary"
line ""
close $out

sta::redirect_file_append_begin $report
foreach side {max min} {
  report_checks -path_delay $side -group_path_count 3 -format full_clock_expanded -fields {slew cap input_pins} -digits 1
}
sta::redirect_file_end

finish "flat timing $mode $corner"
