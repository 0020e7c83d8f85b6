foreach name {SLVT_PREEQ_DB SLVT_SHAPER_DB} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    puts "slvt_share: $name ([expr {[info exists ::env($name)] ? $::env($name) : {}}]) is not set or not readable"
    exit 2
  }
}
set limit 28.0

proc open_block {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set chip [$db getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    puts "slvt_share: $path holds no design"
    exit 2
  }
  return [$chip getBlock]
}

# Fillers and decaps are both CORE SPACER in the kit's LEF, so the name tells
# them apart. Any master that fits no class stops the count.
proc count_cells {block} {
  set count [dict create cells 0 slvt 0 taps 0 fillers 0 decaps 0 macros {}]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set type [$master getType]
    if {$type eq "CORE_WELLTAP" || [string match TAPCELL* $name]} {
      dict incr count taps
    } elseif {[string match DECAP* $name]} {
      dict incr count decaps
    } elseif {$type eq "CORE_SPACER" || [string match FILLER* $name]} {
      dict incr count fillers
    } elseif {[$master isBlock]} {
      dict lappend count macros $name
    } elseif {[$master isCore]} {
      dict incr count cells
      if {[string match *_ASAP7_75t_SL $name]} {
        dict incr count slvt
      }
    } else {
      puts "slvt_share: [$inst getName] is a $name of class $type, neither a cell nor a macro"
      exit 2
    }
  }
  if {[dict get $count cells] == 0} {
    puts "slvt_share: [$block getName] has no standard cells"
    exit 2
  }
  return $count
}

set failed 0
proc judge {label cells slvt} {
  global limit failed
  set share [expr {100.0 * $slvt / $cells}]
  if {$share > $limit} {
    set verdict FAIL
    incr failed
  } else {
    set verdict pass
  }
  puts [format "%-4s %-28s %8d %7d %6.2f%%  (at most %g%%)" $verdict $label $cells $slvt $share $limit]
}

set partition [open_block $::env(SLVT_PREEQ_DB)]
set top [open_block $::env(SLVT_SHAPER_DB)]
set partition_count [count_cells $partition]
set top_count [count_cells $top]

set copies [llength [lsearch -all [dict get $top_count macros] [$partition getName]]]
if {$copies != 8} {
  puts "slvt_share: [$top getName] holds $copies copies of [$partition getName], not 8"
  exit 2
}

# report
puts "SLVT share: cells named *_ASAP7_75t_SL among standard cells; fillers, taps and decaps are left out"
foreach {block count} [list $partition $partition_count $top $top_count] {
  puts [format "  %-12s left out: %d taps, %d fillers, %d decaps" [$block getName] \
    [dict get $count taps] [dict get $count fillers] [dict get $count decaps]]
}
puts [format "%-4s %-28s %8s %7s %7s" "" level cells slvt share]
judge [$partition getName] [dict get $partition_count cells] [dict get $partition_count slvt]
judge "[$top getName] own cells" [dict get $top_count cells] [dict get $top_count slvt]
judge "whole (top + $copies x [$partition getName])" \
  [expr {[dict get $top_count cells] + $copies * [dict get $partition_count cells]}] \
  [expr {[dict get $top_count slvt] + $copies * [dict get $partition_count slvt]}]

puts "slvt_share: [expr {3 - $failed}] passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
