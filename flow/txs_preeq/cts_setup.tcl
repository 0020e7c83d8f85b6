# port buffers
# Every switching port gets a buffer of its own, and repair then builds the
# scan enable's tree, which the flow's constraints leave free.
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_R
estimate_parasitics -placement
repair_design
detailed_placement

# clock wires
# The platform estimates clock wires at 51 ohm/um, and the tree routes on M5
# at 19, so the tree is sized for the layer that carries it.
set_wire_rc -clock -layer M5

# tap macro clocks
# The tree builder would give the macros a tree of their own, clocked well
# ahead of the registers. Their clock pins leave the net here and join the
# register tree's nearest leaf after it is built.
set ::txs_macro_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm clk]
  lappend ::txs_macro_clocks [list $inst [[$iterm getNet] getName]]
  $iterm disconnect
}
puts "cts: [llength $::txs_macro_clocks] macro clock pins held off the tree"
