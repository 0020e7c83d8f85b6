suppress_msg 1212
set_cmd_units -time ps -capacitance fF

set failures {}

proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL $message"
}

proc stop {message} {
  puts "ERROR $message"
  exit 2
}

proc finish {name} {
  global failures
  if {[llength $failures]} {
    puts "$name: FAILED ([llength $failures] failures)"
    exit 1
  }
  if {$::development} {
    puts "$name: passed without parasitics, a development run only"
  } else {
    puts "$name: PASSED"
  }
  exit 0
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)]} { return $::env($name) }
  if {$default ne ""} { return $default }
  stop "$name is not set"
}

proc require_file {path} {
  if {![file readable $path]} { stop "missing file $path" }
  if {[file size $path] == 0} { stop "empty file $path" }
}

proc ps {value} {
  if {$value eq "" || abs($value) > 1e20} { return none }
  return [format %.1f $value]
}

# inputs
set top [setting TIMING_TOP]
set netlists [setting TIMING_NETLISTS]
set libraries [setting TIMING_LIBS]
set sdc [setting TIMING_SDC]
set corner [setting TIMING_CORNER]
set mode [setting TIMING_MODE]
set work [setting TIMING_WORK]
set partitions [setting TIMING_PARTITIONS none]
if {$partitions eq "none"} { set partitions {} }
set partition_cell [setting TIMING_PARTITION_CELL txs_preeq]
set top_spef [setting TIMING_TOP_SPEF]
set partition_spef [setting TIMING_PARTITION_SPEF none]
set development [expr {$top_spef eq "none"}]
if {$development && [setting TIMING_DEVELOPMENT 0] ne "1"} {
  stop "no parasitics given; a run without them needs TIMING_DEVELOPMENT=1"
}

foreach path [concat $libraries $netlists [list $sdc]] { require_file $path }
if {!$development} {
  require_file $top_spef
  if {[llength $partitions]} { require_file $partition_spef }
}
if {![llength $libraries]} { stop "no Liberty files given" }
file mkdir $work

puts "corner $corner, mode $mode, top $top"
puts "netlists $netlists"
puts "parasitics [expr {$development ? {none (development run)} : "$top_spef $partition_spef"}]"

# libraries
# A held-open clock gate passes no rising edge in OpenSTA: the condition on
# its falling-only arc disables the default arc. A copy without that
# condition is read instead, so the gated flops keep their clock in shift.
file mkdir $work/liberty
foreach library $libraries {
  if {[file extension $library] eq ".lib"} {
    set stream [open $library]
    set text [read $stream]
    close $stream
    set pattern {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";}
    if {[regsub -all $pattern $text {\1} text]} {
      set library $work/liberty/[file tail $library]
      set stream [open $library w]
      puts -nonewline $stream $text
      close $stream
    }
  }
  read_liberty $library
}

# netlists
foreach netlist $netlists { read_verilog $netlist }
if {![link_design $top]} { stop "link_design $top failed" }

set found {}
foreach instance [get_cells -quiet *] {
  if {[get_property $instance ref_name] eq $partition_cell} { lappend found [get_full_name $instance] }
}
if {[lsort $found] ne [lsort $partitions]} {
  stop "instances of $partition_cell in $top are {[lsort $found]}, expected {[lsort $partitions]}"
}

# parasitics
# Extraction from a flat layout declares another divider, since a slash there
# is part of a name. The Verilog reader keeps such a slash escaped, so a copy
# with escaped slashes and the usual divider is read instead.
proc spef_divider {path} {
  set stream [open $path]
  set divider ""
  while {[gets $stream line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
    if {[string match "*D_NET*" $line]} break
  }
  close $stream
  if {$divider eq ""} { stop "$path has no *DIVIDER line" }
  return $divider
}

proc read_parasitics {path args} {
  global work
  set divider [spef_divider $path]
  if {$divider ne "/"} {
    set copy $work/[file rootname [file tail $path]]_[string map {/ _ . _} [file dirname $path]].spef
    if {![info exists ::escaped($path)]} {
      set script "1,/^\\*DIVIDER/!{s:\\(\[^\\\\\]\\)/:\\1\\\\/:g;s:\\(\[^\\\\\]\\)\[$divider\]:\\1/:g};s:^\\*DIVIDER .*:*DIVIDER /:"
      if {[catch {exec sed -e $script $path > $copy} message]} { stop "escaping $path: $message" }
      set ::escaped($path) $copy
    }
    set path $::escaped($path)
  }
  set status [catch {read_spef {*}$args $path} message]
  if {$status || $message eq "0"} { stop "read_spef $args $path: $message" }
}

if {!$development} {
  read_parasitics $top_spef
  foreach instance $partitions { read_parasitics $partition_spef -path $instance }
}

# constraints
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
if {![llength [all_clocks]]} { stop "$sdc creates no clock" }

# The SDCs give the typical-only tap macros twice the derate; set here too,
# so the figures do not depend on the SDC finding the cells.
set typical_only [get_lib_cells -quiet */fakeram7_64x28]
if {[llength $typical_only]} {
  set_timing_derate -early 0.90 -cell_delay $typical_only
  set_timing_derate -late 1.10 -cell_delay $typical_only
}

# annotation
# Drivers without a net or without loads carry no parasitics and are left out.
proc has_load {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} { return 0 }
  set pins [$pin connected_pin_iterator]
  set loaded 0
  while {[$pins has_next]} {
    set other [$pins next]
    if {[$other is_load] || ([$other is_top_level_port] && [get_property $other direction] eq "output")} {
      set loaded 1
      break
    }
  }
  $pins finish
  return $loaded
}

proc check_annotation {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  set section ""
  set counted {unannotated 0 partial 0}
  set missing {}
  set skipped 0
  foreach line [split $text \n] {
    if {[string trim $line] eq ""} continue
    if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
      set section unannotated
      dict set counted unannotated $count
    } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
      set section partial
      dict set counted partial $count
    } elseif {$section ne "" && [regexp {^\s+(\S.*)$} $line -> name]} {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} { set pin [get_ports -quiet $name] }
      if {$pin eq ""} { fail "annotation report names $name, which is no pin"; continue }
      if {$section eq "unannotated" && ![has_load $pin]} { incr skipped; continue }
      lappend missing "$section $name"
    } else {
      fail "annotation report: unparsed line '$line'"
    }
  }
  if {![dict exists $counted unannotated] || ![dict exists $counted partial]} {
    fail "annotation report: a section is missing"
  }
  puts "annotation: [dict get $counted unannotated] unannotated drivers, $skipped of them without loads;\
    [dict get $counted partial] partially annotated"
  foreach item [lrange $missing 0 19] { puts "  $item" }
  if {[llength $missing]} { fail "[llength $missing] loaded drivers lack parasitics" }
}

if {!$development} { check_annotation }

# partition boundary
# The slack of a port is that of the leaf pins on the far side of it, which
# every path through the port reaches and no other path does.
proc leaf_loads {net} {
  set loads {}
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[$pin is_leaf]} {
      if {[$pin is_load]} { lappend loads $pin }
    } elseif {[get_property $pin direction] eq "input"} {
      set inner [get_nets -quiet [get_full_name $pin]]
      if {$inner ne ""} { lappend loads {*}[leaf_loads $inner] }
    }
  }
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] eq "output"} { lappend loads $port }
  }
  return $loads
}

proc port_loads {instance port} {
  set pin [get_pins -quiet $instance/$port]
  if {$pin eq ""} { stop "no pin $instance/$port" }
  if {[get_property $pin direction] eq "input"} {
    set net [get_nets -quiet $instance/$port]
  } else {
    set net [get_nets -quiet -of_objects $pin]
  }
  if {$net eq ""} { return {} }
  return [leaf_loads $net]
}

proc is_port {object} {
  return [string match *_p_Port $object]
}

proc worst {pins property} {
  set slack 1e30
  foreach pin $pins {
    set value [get_property $pin $property]
    if {$value ne "" && $value < $slack} { set slack $value }
  }
  return $slack
}

proc partition_ports {instance} {
  set ports {}
  foreach pin [get_pins -quiet $instance/*] {
    if {[$pin is_hierarchical]} { lappend ports [string range [get_full_name $pin] [string length $instance/] end] }
  }
  return $ports
}

proc port_group {port} {
  regsub {\[\d+\]$} $port {} group
  return $group
}
