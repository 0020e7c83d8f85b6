# clock buffer
# The buffer takes over the loads, which share one net, and is placed with
# its center at x y (dbu).
source [file join [file dirname [info script]] buffer.tcl]
proc clock_buffer {name cell x y loads} {
  set inst [place_buffer $name [[ord::get_db] findMaster $cell] $x $y $loads [[lindex $loads 0] getNet]]
  [[$inst findITerm Y] getNet] setSigType CLOCK
  return $inst
}

# input pins driven by a buffer, or on a net of that name
proc clock_loads {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  set net [expr {$inst eq "NULL" ? [$block findNet $name] : [[$inst findITerm Y] getNet]}]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# arrivals at the partition clock pins
# ps by pin and corner, midway between early and late
proc partition_pin_arrivals {} {
  # the path iterator reads arrivals only once timing is up to date
  sta::worst_slack_cmd max
  set arrivals {}
  foreach pin [get_pins u_preeq_*/clk] {
    set vertex [lindex [$pin vertices] 0]
    dict for {corner time} [dict get [::clock_arrival::at_vertex $vertex rise] clk] {
      dict set arrivals [get_full_name $pin] $corner [sta::time_sta_ui $time]
    }
  }
  return $arrivals
}

# arrivals at the taps' inputs
# ps at the slow corner by group, for the taps named clk_tap_GROUP
proc tap_arrivals {} {
  sta::worst_slack_cmd max
  set arrivals {}
  foreach pin [get_pins clk_tap_*/A] {
    set group [string range [get_name [get_cells -of_objects $pin]] 8 end]
    set vertex [lindex [$pin vertices] 0]
    dict set arrivals $group [sta::time_sta_ui [dict get [::clock_arrival::at_vertex $vertex rise] clk slow]]
  }
  return $arrivals
}

# register arrivals by group
# ps lists by group and corner, for the registers named in ::clock_groups
proc group_arrivals {} {
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  dict for {pin corners} [dict get $latencies clk] {
    set name [get_full_name $pin]
    if {![dict exists $::clock_groups $name]} continue
    set group [dict get $::clock_groups $name]
    dict for {corner time} $corners {
      lappend times($group,$corner) [sta::time_sta_ui $time]
    }
  }
  set arrivals {}
  foreach key [lsort [array names times]] {
    lassign [split $key ,] group corner
    dict set arrivals $group $corner $times($key)
  }
  return $arrivals
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# mean of the pins' positions along x or y (dbu)
proc clock_center {iterms axis} {
  set total 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    set total [expr {$total + [set $axis]}]
  }
  return [expr {int($total / [llength $iterms])}]
}
