# the tree builder would put the SRAMs on a macro tree of their own, clocked well before the flops:
# their clock pins come off here and hang on the register tree after it is built. An SRAM whose clock net
# reaches no register (an array clock behind its own inverter) keeps its net, which gets a tree of its own.
set ::flow_sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set clock_pin [$inst findITerm clk]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    continue
  }
  set net [$clock_pin getNet]
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
      incr registers
    }
  }
  if {!$registers} {
    continue
  }
  lappend ::flow_sram_clocks [$inst getName] [$net getName]
  $clock_pin disconnect
}
utl::info FLW 930 "[expr {[llength $::flow_sram_clocks] / 2}] SRAM clock pins taken off for the tree"

# dont_touch flops stop the tree builder (ODB-0370), so they are released until the tree stands
set ::flow_dont_touch {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend ::flow_dont_touch [$inst getName]
    $inst setDoNotTouch 0
  }
}
