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

proc setting {name} {
  if {![info exists ::env($name)]} { stop "$name is not set" }
  return $::env($name)
}

proc ps {value} {
  if {abs($value) > 1e20} { return none }
  return [format %.1f $value]
}

proc slack_text {value} {
  set text [ps $value]
  return [expr {$text eq "none" ? $text : "$text ps"}]
}

proc group_of {port} {
  regsub {\[\d+\]$} $port {} group
  return $group
}

# worst slack of each port group, {instance {group {bits setup hold}}}
proc read_rows {path} {
  if {![file readable $path] || [file size $path] == 0} { stop "missing or empty $path" }
  set stream [open $path]
  set found {}
  set number 0
  while {[gets $stream line] >= 0} {
    incr number
    set fields [split $line \t]
    if {[llength $fields] != 4 || ![string is double -strict [lindex $fields 2]] || ![string is double -strict [lindex $fields 3]]} {
      close $stream
      stop "$path line $number: unparsed '$line'"
    }
    lassign $fields instance port setup hold
    set group [group_of $port]
    if {[dict exists $found $instance $group]} {
      lassign [dict get $found $instance $group] bits worst_setup worst_hold
      dict set found $instance $group [list [incr bits] [expr {min($setup, $worst_setup)}] [expr {min($hold, $worst_hold)}]]
    } else {
      dict set found $instance $group [list 1 $setup $hold]
    }
  }
  close $stream
  return $found
}

set corner [setting TIMING_CORNER]
set mode [setting TIMING_MODE]
set required [setting TIMING_REQUIRED_GROUPS]
set partitions [setting TIMING_PARTITIONS]
set flat [read_rows [setting TIMING_FLAT_TABLE]]
set alone [read_rows [setting TIMING_ALONE_TABLE]]
set output [setting TIMING_OUTPUT]

if {[dict keys $alone] ne "alone"} { stop "the partition's own table holds [dict keys $alone]" }
set alone [dict get $alone alone]
set groups [lsort [dict keys $alone]]
foreach group $required {
  if {$group ni $groups} { fail "$group, which mode $mode must time, is not a port of the partition alone" }
}

# Setup is judged at SS and hold at FF, where each is signed off; the other
# figures are shown only. Any corner but FF reads the slow libraries, as SS.
set rule_limit 25
set rule_check [expr {$corner eq "FF" ? "hold" : "setup"}]

# rows
set rows {}
foreach instance $partitions {
  if {![dict exists $flat $instance]} {
    fail "$instance has no row in the flat table"
    continue
  }
  foreach group [lsort [dict keys [dict get $flat $instance]]] {
    if {$group ni $groups} { fail "$instance/$group is not a port of the partition alone" }
  }
  foreach group $groups {
    lassign [dict get $alone $group] bits alone_setup alone_hold
    if {![dict exists $flat $instance $group]} {
      fail "$instance/$group is missing from the flat table"
      continue
    }
    lassign [dict get $flat $instance $group] flat_bits setup hold
    if {$flat_bits != $bits} { fail "$instance/$group has $flat_bits bits flat and $bits alone" }
    set notes {}
    foreach {flat_figure alone_figure} [list $setup $alone_setup $hold $alone_hold] {
      if {abs($flat_figure) > 1e20 && abs($alone_figure) < 1e20} { lappend notes "no flat path"; break }
    }
    if {$group in $required} {
      set figures [lmap figure [list $setup $hold $alone_setup $alone_hold] { slack_text $figure }]
      if {"none" in $figures} {
        lappend notes "untimed in mode $mode"
        fail "$instance/$group: no constrained path in mode $mode, which must time it\
          ([format "flat: setup %s, hold %s; alone: setup %s, hold %s" {*}$figures])"
      }
    }
    if {$setup < 0 || $hold < 0} {
      lappend notes "negative"
      fail "$instance/$group: flat setup [ps $setup] ps, hold [ps $hold] ps"
    }

    # flat against alone
    # A group with a path on one side only is not judged: with none flat it
    # is noted as such, with none alone there is no budget to compare with.
    set flat_slack [expr {$rule_check eq "setup" ? $setup : $hold}]
    set alone_slack [expr {$rule_check eq "setup" ? $alone_setup : $alone_hold}]
    if {abs($flat_slack) < 1e20 && abs($alone_slack) < 1e20} {
      set loss [expr {$alone_slack - $flat_slack}]
      if {$loss > $rule_limit} {
        lappend notes "$rule_check [ps $loss] worse flat"
        fail "$instance/$group: $rule_check [ps $loss] ps worse flat than alone\
          ([ps $flat_slack] ps flat, [ps $alone_slack] ps alone; limit $rule_limit ps)"
      }
    }
    lappend rows [list $instance $group $bits [ps $setup] [ps $alone_setup] [ps $hold] [ps $alone_hold] [join $notes "; "]]
  }
}

# table
set header {instance port bits "setup flat" "setup alone" "hold flat" "hold alone" note}
set widths {}
foreach column [lsort -integer [lsearch -all $header *]] {
  set width [string length [lindex $header $column]]
  foreach row $rows { set width [expr {max($width, [string length [lindex $row $column]])}] }
  lappend widths $width
}
proc rule {widths} { join [lmap width $widths { string repeat = $width }] "  " }
proc cells {widths values} {
  set text {}
  foreach width $widths value $values { lappend text [format "%-*s" $width $value] }
  string trimright [join $text "  "]
}

file mkdir [file dirname $output]
set stream [open $output.rst w]
# The func tables keep their title from before mode shift was timed, so
# that they still equal the copies kept in runs/.
set title "Partition port slack at $corner"
if {$mode ne "func"} { append title " in mode $mode" }
puts $stream $title
puts $stream [string repeat = [string length $title]]
puts $stream ""
puts $stream "Worst slack in ps of each port group of every partition instance, timed flat through the top with"
puts $stream "extracted parasitics, against the partition alone with its budget constraints in mode $mode."
puts $stream "A group without a constrained path shows none. A note marks each group whose $rule_check slack is"
puts $stream "more than $rule_limit ps worse flat than alone, which breaks the rule at $corner."
if {[llength $required]} {
  puts $stream "Mode $mode must time [join $required {, }]: a none in such a row, flat or alone, fails the check."
}
puts $stream ""
puts $stream [rule $widths]
puts $stream [cells $widths $header]
puts $stream [rule $widths]
foreach row $rows { puts $stream [cells $widths $row] }
puts $stream [rule $widths]
close $stream

set stream [open $output.csv w]
puts $stream [join [lmap name $header { string map {" " _} $name }] ,]
foreach row $rows { puts $stream [join $row ,] }
close $stream

puts "[llength $rows] rows written to $output.rst and $output.csv"
if {[llength $failures]} {
  puts "port slack $mode $corner: FAILED ([llength $failures] failures)"
  exit 1
}
puts "port slack $mode $corner: PASSED"
exit 0
