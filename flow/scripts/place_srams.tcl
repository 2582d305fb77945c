# The SRAMs have all their pins on one edge, so each stands in a column turned with that edge to the logic.
# SRAM_COLUMNS lists columns as {side instance ...}, bottom first, each centred in height: left and right
# stand on the core's edges, west and east back to back on its vertical centre line, pins outward.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set centre [expr {($core_left + $core_right) / 2}]
set gap [expr {[info exists ::env(SRAM_GAP)] ? $::env(SRAM_GAP) : 4.0}]

# names as the RTL writes them; the database escapes the brackets of generate blocks
proc ::sram_inst {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    utl::error FLW 920 "SRAM $name not found"
  }
  return $inst
}

foreach column $::env(SRAM_COLUMNS) {
  set names [lassign $column side]
  if {$side ni {left right west east}} {
    utl::error FLW 922 "SRAM column side $side is none of left, right, west, east"
  }

  set height [expr {-$gap}]
  foreach name $names {
    set height [expr {$height + [[[::sram_inst $block $name] getMaster] getHeight] / double($dbu) + $gap}]
  }
  if {$height > $core_top - $core_bottom} {
    utl::error FLW 921 "the $side SRAM column is [format %.1f $height] um tall, the core only\
      [format %.1f [expr {$core_top - $core_bottom}]] um"
  }

  set y [expr {($core_bottom + $core_top - $height) / 2}]
  foreach name $names {
    set inst [::sram_inst $block $name]
    set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    switch $side {
      left {
        set location [list $core_left $y]
        set orientation MY
      }
      right {
        set location [list [expr {$core_right - $width}] $y]
        set orientation R0
      }
      west {
        set location [list [expr {$centre - $gap / 2 - $width}] $y]
        set orientation R0
      }
      east {
        set location [list [expr {$centre + $gap / 2}] $y]
        set orientation MY
      }
    }
    place_macro -macro_name [$inst getName] -location $location -orientation $orientation
    set y [expr {$y + [[$inst getMaster] getHeight] / double($dbu) + $gap}]
  }
}
