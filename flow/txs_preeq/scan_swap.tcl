source flow/txs_preeq/common.tcl
load_stage
set block [ord::get_db_block]
set db [ord::get_db]

# Each DFFHQNx<n> becomes SDFHx<n> of its own Vt. The masters differ in their
# pins, so the flop is made anew under its name and takes over its nets. SE and
# SI go to scan_en until the chains are stitched after global placement.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} continue
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "scan: no SDFHx${drive}_ASAP7_75t_$vt for [$inst getName]"
  }
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $scan_enable
  [$flop findITerm SI] connect $scan_enable
  incr swapped
}
global_connect
puts "scan: $swapped flops swapped to SDFH"

save_stage
