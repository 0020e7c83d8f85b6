source flow/txs_preeq/common.tcl
load_stage
set block [ord::get_db_block]

# chain order
# The flops are cut by height into one band a chain, and each band is walked
# in strips of two M5 strap pitches, east to west and back, so that neighbours
# on a chain are neighbours on the die.
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] eq "NULL"} continue
  lassign [$inst getLocation] x y
  lappend flops [list $inst $x $y]
}
set flops [lsort -integer -index 2 $flops]
set count [llength $flops]
set strip [expr {round(10.8 * [$block getDbUnitsPerMicron])}]

set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $count / $scan_chains}]
  set last [expr {($chain + 1) * $count / $scan_chains - 1}]
  set band {}
  foreach flop [lrange $flops $first $last] {
    lassign $flop inst x y
    set row [expr {$y / $strip}]
    set key [expr {$row % 2 ? $x : -$x}]
    lappend band [list $inst $row $key]
  }
  set band [lsort -integer -index 1 [lsort -integer -index 2 $band]]
  lappend chains [lmap flop $band {lindex $flop 0}]
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {block flop} {
  set output [$flop findITerm QN]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$flop getName]_scan"]
    $output connect $net
  }
  return $net
}

# stitching
# scan_out is tied low in the RTL. The tie is cut and the port joins the last
# flop's output net.
set chain 0
foreach flops $chains {
  set previous [port_net $block "scan_in\[$chain\]"]
  foreach flop $flops {
    set input [$flop findITerm SI]
    $input disconnect
    $input connect $previous
    set previous [output_net $block $flop]
  }
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$port getNet]
  $port disconnect
  $port connect $previous
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
  puts "scan: chain $chain has [llength $flops] flops"
  incr chain
}

global_connect
save_stage
