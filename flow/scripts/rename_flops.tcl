# yosys names each flop after its register with the cell type appended (count_q[3]$_SDFF_PN0_):
# name it count_q_reg[3] instead, the register's name with _reg before the bit index, because in Verilog
# an instance may not share its name with a net such as the register's own output. FLOP_NAMES = bit_reg
# gives count_q[3]_reg instead, which signoff's rtl check pairs with the RTL's count_q[3] by name; it pairs
# count_q_reg[3] by name only when the register is a single bit
set block [ord::get_db_block]
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^(.+)\$_[A-Z0-9_]+_$} $name -> register]} {
    continue
  }
  set index ""
  while {[regexp {^(.+)(\\\[[0-9]+\\\]|\[[0-9]+\])$} $register -> register bit]} {
    set index $bit$index
  }
  if {[info exists ::env(FLOP_NAMES)] && $::env(FLOP_NAMES) eq "bit_reg"} {
    set flop $register${index}_reg
  } else {
    set flop ${register}_reg$index
  }
  if {[$block findInst $flop] ne "NULL" || [$block findNet $flop] ne "NULL" || [$block findBTerm $flop] ne "NULL"} {
    utl::error FLW 901 "cannot rename $name: $flop is taken"
  }
  $inst rename $flop
  incr renamed
}
utl::info FLW 902 "renamed $renamed flops after their registers"

write_verilog $::env(RESULTS_DIR)/1_synth.v
