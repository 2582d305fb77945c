source $::env(PLATFORM_DIR)/openRoad/pdn/grid_strategy-M1-M2-M5-M6.tcl

# The core grid's M5 straps stand 5.4 um apart, so over a 5.5 um wide fakeram7_64x21 a strap can miss its
# M4 supply rails and leave the SRAM off the grid (PSM-0069). The SRAMs get straps of their own, 2.7 um
# apart, tied to the M6 straps above.
foreach grid {CORE_macro_grid_1 CORE_macro_grid_2} {
  add_pdn_stripe -grid $grid -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
  add_pdn_connect -grid $grid -layers {M5 M6}
}
