# instance boxes of a database for the placement picture: kind x0 y0 x1 y1 in um
read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(PICTURE_BOXES) w]
set die [$block getDieArea]
puts $out "die [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  } elseif {[string match ndft_lockup* [$inst getName]]} {
    set kind lockup
  } elseif {[string match ndft_hold* [$inst getName]]} {
    set kind hold
  } elseif {[regexp {^(SDF|DFF|DLL|DHL|ICG)} $name]} {
    set kind sequential
  } else {
    set kind logic
  }
  set box [$inst getBBox]
  puts $out "$kind [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]"
}
close $out
