# The placed partition with every third RVT or LVT cell turned into its SLVT
# twin, which takes the share past 28% in the partition and in the whole.
read_db $::env(CHECK_GOOD_DB)
set db [ord::get_db]
set block [ord::get_db_block]

set turned 0
set index 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || ![regexp {^(.*)_ASAP7_75t_(R|L)$} [$master getName] -> base]} continue
  if {[incr index] % 3} continue
  set twin [$db findMaster ${base}_ASAP7_75t_SL]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr turned
  }
}
puts "turned $turned cells into SLVT"

write_db $::env(CHECK_BAD_DB)
