source [file dirname [info script]]/load.tcl

set report [setting TIMING_REPORT]
set insertion_limit [setting TIMING_INSERTION_LIMIT 595]
set skew_limit [setting TIMING_SKEW_LIMIT 100]
set clock_port [setting TIMING_CLOCK_PORT clk]

if {[get_ports -quiet $clock_port] eq ""} { stop "no port $clock_port" }
set clock {}
foreach candidate [all_clocks] {
  if {[lsearch [lmap source [get_property $candidate sources] {get_full_name $source}] $clock_port] >= 0} { set clock $candidate }
}
if {$clock eq ""} { stop "no clock on port $clock_port" }

# active edge of each register cell, from its setup checks
proc active_edge {pin} {
  set cell [[$pin instance] liberty_cell]
  set port [get_property [$pin port] name]
  set key [get_name $cell]/$port
  if {[info exists ::edges($key)]} { return $::edges($key) }
  set found {}
  foreach arcs [$cell timing_arc_sets] {
    if {[$arcs role] ne "setup" || [[$arcs from] name] ne $port} continue
    foreach arc [$arcs timing_arcs] { lappend found [$arc from_edge_name] }
  }
  set found [lsort -unique $found]
  if {[llength $found] != 1} { stop "no single active edge for $key: {$found}" }
  set ::edges($key) $found
  return $found
}

proc level {name} {
  foreach instance $::partitions {
    if {[string first $instance/ $name] == 0} { return $instance }
  }
  return top
}

# sinks
set sinks {}
set unclocked {}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set edge [active_edge $pin]
  set late [get_property $pin arrival_max_$edge]
  set early [get_property $pin arrival_min_$edge]
  if {![string is double -strict $late] || abs($late) > 1e20 || ![string is double -strict $early] || abs($early) > 1e20} {
    lappend unclocked $name
    continue
  }
  set macro [expr {[get_property [$pin instance] ref_name] eq "fakeram7_64x28"}]
  lappend sinks [list $late $early $name [level $name] $macro]
}
if {![llength $sinks]} { stop "no clocked register pin" }
foreach name [lrange $unclocked 0 9] { puts "  no clock arrival at $name" }
if {[llength $unclocked]} { fail "[llength $unclocked] register clock pins have no arrival of $clock_port" }

set macros [get_cells -quiet -hierarchical -filter "ref_name == fakeram7_64x28"]
set macro_sinks [llength [lsearch -all -index 4 $sinks 1]]
if {$macro_sinks != [llength $macros]} {
  fail "$macro_sinks of [llength $macros] tap macros have a clock arrival"
}

# The edge a clock path carries at each pin, walked back from the sink
# through the unateness of each cell arc.
proc edge_before {input output edge} {
  set cell [[$input instance] liberty_cell]
  set from [get_property [$input port] name]
  set to [get_property [$output port] name]
  set found {}
  foreach arcs [$cell timing_arc_sets] {
    if {[[$arcs from] name] ne $from || [[$arcs to] name] ne $to} continue
    foreach arc [$arcs timing_arcs] {
      if {[$arc to_edge_name] eq $edge} { lappend found [$arc from_edge_name] }
    }
  }
  set found [lsort -unique $found]
  if {[llength $found] != 1} { stop "no single edge at [get_full_name $input] for $edge at [get_full_name $output]: {$found}" }
  return $found
}

# clock path of a sink as {pin edge} pairs, source first
proc clock_path {name edge side} {
  set pin [get_pins $name]
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] $edge $side]
  if {$path eq "NULL"} { stop "no $side clock path to $name" }
  set steps {}
  set after {}
  foreach here [$path pins] {
    if {$after ne "" && ![$here is_top_level_port] && ![$after is_top_level_port] && [$here instance] eq [$after instance]} {
      set edge [edge_before $here $after $edge]
    }
    lappend steps [list $here $edge]
    set after $here
  }
  return [lreverse $steps]
}

# Skew of a group of sinks: the latest late arrival against the earliest
# early one, less the late-to-early difference on the clock path the two
# share.
proc skew_of {members} {
  set latest [lindex [lsort -real -index 0 $members] end]
  set earliest [lindex [lsort -real -index 1 $members] 0]
  lassign $latest late - late_name
  lassign $earliest - early early_name
  set late_path [clock_path $late_name [active_edge [get_pins $late_name]] max]
  set early_path [clock_path $early_name [active_edge [get_pins $early_name]] min]
  set credit 0
  set divergence none
  foreach late_step $late_path early_step $early_path {
    if {$late_step eq "" || $early_step eq "" || [lindex $late_step 0] ne [lindex $early_step 0]} break
    lassign $late_step pin late_edge
    set early_edge [lindex $early_step 1]
    set credit [expr {[get_property $pin arrival_max_$late_edge] - [get_property $pin arrival_min_$early_edge]}]
    set divergence [get_full_name $pin]
  }
  return [dict create skew [expr {$late - $early - $credit}] late $late early $early credit $credit \
    latest $late_name earliest $early_name divergence $divergence]
}

set by_late [lsort -real -index 0 $sinks]
set by_early [lsort -real -index 1 $sinks]
set latest [lindex $by_late end]
set insertion [lindex $latest 0]
set late_skew [expr {$insertion - [lindex $by_late 0 0]}]
set worst [skew_of $sinks]
set skew [dict get $worst skew]

set out [open $report w]
proc line {text} {
  puts $::out $text
  puts $text
}

line "clock insertion and skew, port $clock_port, mode $mode, corner $corner"
line "parasitics [expr {$development ? {none, development run} : {extracted}}]"
line "arrivals of the active edge, derates as the SDC sets them; skew is the latest late arrival less"
line "the earliest early one and less the late-to-early difference at their divergence pin"
line ""
line [format "%-12s %7s %7s %10s %10s %10s %10s" level sinks macros "early min" "late max" "skew" "late skew"]
foreach group [concat top $partitions] {
  set members [lsearch -all -inline -index 3 $sinks $group]
  if {![llength $members]} {
    fail "$group has no clocked sink"
    continue
  }
  set ordered [lsort -real -index 0 $members]
  set count [llength [lsearch -all -index 4 $members 1]]
  set early [lindex [lsort -real -index 1 $members] 0 1]
  line [format "%-12s %7d %7d %10s %10s %10s %10s" $group [llength $members] $count [ps $early] \
    [ps [lindex $ordered end 0]] [ps [dict get [skew_of $members] skew]] [ps [expr {[lindex $ordered end 0] - [lindex $ordered 0 0]}]]]
}
line [format "%-12s %7d %7d %10s %10s %10s %10s" all [llength $sinks] $macro_sinks [ps [lindex $by_early 0 1]] \
  [ps $insertion] [ps $skew] [ps $late_skew]]
line ""
line "insertion [ps $insertion] ps (limit $insertion_limit) at [lindex $latest 2]"
line "skew      [ps $skew] ps (limit $skew_limit) = late [ps [dict get $worst late]] at [dict get $worst latest]"
line "          - early [ps [dict get $worst early]] at [dict get $worst earliest]"
line "          - credit [ps [dict get $worst credit]] at divergence pin [dict get $worst divergence]"
line "late skew [ps $late_skew] ps, latest late less earliest late ([lindex $by_late 0 2]), for reference"
line ""
line "latest late arrivals"
foreach sink [lrange [lreverse $by_late] 0 9] { line [format "  %8s  %s" [ps [lindex $sink 0]] [lindex $sink 2]] }
line "earliest early arrivals"
foreach sink [lrange $by_early 0 9] { line [format "  %8s  %s" [ps [lindex $sink 1]] [lindex $sink 2]] }
line ""
close $out

if {$insertion > $insertion_limit} { fail "insertion [ps $insertion] ps is above $insertion_limit ps" }
if {$skew > $skew_limit} { fail "skew [ps $skew] ps is above $skew_limit ps" }

sta::redirect_file_append_begin $report
report_clock_latency -clock $clock -digits 1
sta::redirect_file_end

finish "clock tree $corner"
