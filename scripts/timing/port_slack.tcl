source [file dirname [info script]]/load.tcl

set table [setting TIMING_TABLE]

proc data_loads {pins} {
  set data {}
  foreach pin $pins {
    if {[is_port $pin] || ![sta::is_clock $pin]} { lappend data $pin }
  }
  return $data
}

# rows: instance, port, setup slack, hold slack; the partition alone is
# instance "alone"
set rows {}
if {[llength $partitions]} {
  foreach instance $partitions {
    foreach port [partition_ports $instance] {
      set loads [port_loads $instance $port]
      if {[llength $loads] && ![llength [data_loads $loads]]} continue
      lappend rows [list $instance $port [worst $loads slack_max] [worst $loads slack_min]]
    }
  }
} else {
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[get_property $port direction] eq "input"} {
      set loads [leaf_loads [get_nets -quiet $name]]
      if {[llength $loads] && ![llength [data_loads $loads]]} continue
    } else {
      set loads [list $port]
    }
    lappend rows [list alone $name [worst $loads slack_max] [worst $loads slack_min]]
  }
}
if {![llength $rows]} { stop "no partition port found" }

set out [open $table w]
foreach row $rows { puts $out [join $row \t] }
close $out
puts "[llength $rows] ports written to $table"

finish "port slack $mode $corner [expr {[llength $partitions] ? {flat} : {partition alone}}]"
