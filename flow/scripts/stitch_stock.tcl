# stock stitcher on the placed database
source $::env(SCRIPTS_DIR)/load.tcl

proc ::stitch_matches {name patterns} {
  set name [string map {\\ {}} $name]
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# {clock,edge cells} of a plan, from report_dft_plan's listing
proc ::stitch_plan {text} {
  set chains {}
  set chain ""
  foreach line [split $text \n] {
    if {[regexp {^Scan chain '(\S+)' has (\d+) cells} $line -> chain count]} {
      set domain ""
    } elseif {$chain ne "" && $domain eq "" && [regexp {^\s+\S+ \((\S+), (\S+)\)} $line -> clock edge]} {
      set domain "$clock,$edge"
      lappend chains $chain $domain $count
    }
  }
  return $chains
}

proc ::stitch_dft_messages {text} {
  return [regexp -all -inline {\[WARNING DFT-00(?:05|07|11)\][^\n]*} $text]
}

# test_cell copies of the SEQ Liberty files, read in place of the kit's
set liberty_dir $::env(WORK_HOME)/liberty
set sequential {}
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    if {[string match *_SEQ_* [file tail $lib]]} {
      lappend sequential $lib
    }
  }
}
exec $::env(PYTHON_EXE) $::env(FLOW_ROOT)/flow/scripts/liberty_testcell.py --out $liberty_dir \
  {*}[lsort -unique $sequential] >@ stdout 2>@ stderr
foreach corner $::env(CORNERS) {
  set key [string toupper $corner]_LIB_FILES
  set ::env($key) [lmap lib $::env($key) {
    expr {$lib in $sequential ? "$liberty_dir/[file rootname [file tail $lib]].lib" : $lib}
  }]
}
foreach lib [lsort -unique $sequential] {
  if {![file exists $liberty_dir/[file tail $lib]]} {
    utl::error FLW 940 "no test_cell copy of [file tail $lib]"
  }
}

source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(FLOW_PLACED_DB)
read_sdc [file rootname $::env(FLOW_PLACED_DB)].sdc
source $::env(LAYER_PARASITICS_FILE)

set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)
set synchronizers [expr {[info exists ::env(SYNCHRONIZER_FLOPS)] ? $::env(SYNCHRONIZER_FLOPS) : {}}]

# Every flop or latch without a test_cell draws DFT-0007; the stitcher skips dont_touch instances and
# macros silently, and does not count clock gates as sequential. Those that stay off the chains by design
# (no scan twin, synchronizer stages) are set dont_touch for the stitch, so that a DFT-0007 left over is a
# flop that should have been stitched.
set hidden {}
set skipped {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  if {[$inst isDoNotTouch]} {
    if {[regexp {^(SDF|DFF)} $master]} {
      lappend skipped [$inst getName] "dont_touch"
    }
    continue
  }
  if {[regexp {^(DFFASRHQN|ICG|DLL|DHL)} $master]} {
    lappend hidden [$inst getName]
    lappend skipped [$inst getName] "no scan twin ($master)"
  } elseif {[string match DFF* $master] && [::stitch_matches [$inst getName] $synchronizers]} {
    lappend hidden [$inst getName]
    lappend skipped [$inst getName] "synchronizer stage"
  }
}
foreach name $hidden {
  [$block findInst $name] setDoNotTouch 1
}

# The stitcher takes the port that a pattern names, or makes a new one (scan_in_0 and so on by default), so
# the patterns name the RTL's bus bits. Chains take the ports in the order of their sorted names (chain_0,
# chain_1, chain_10, ...), so chain_10 gets scan_in[2] and scan_out[2].
set_dft_config -clock_mixing no_mix \
  -scan_enable_name_pattern $::env(SCAN_ENABLE_PORT) \
  -scan_in_name_pattern {scan_in[{}]} \
  -scan_out_name_pattern {scan_out[{}]}

# In no_mix mode the chain count is counted for each clock and edge, so max_length is the least length
# for which the counts of all domains add up to the declared number of chains.
utl::teeStringBegin
set_dft_config -max_length 1000000000
report_dft_plan -verbose
set text [utl::teeStringEnd]
set messages [::stitch_dft_messages $text]
set domains {}
set flops 0
foreach {chain domain count} [::stitch_plan $text] {
  dict set domains $domain $count
  incr flops $count
}
if {![dict size $domains]} {
  utl::error FLW 941 "the stitcher found no scan flop"
}
set shortest [expr {($flops + $chains - 1) / $chains}]
set longest [tcl::mathfunc::max $shortest {*}[dict values $domains]]
for {set length $shortest} {$length <= $longest} {incr length} {
  set total 0
  dict for {domain count} $domains {
    incr total [expr {($count + $length - 1) / $length}]
  }
  if {$total <= $chains} {
    break
  }
}
if {$total != $chains} {
  utl::error FLW 942 "no max_length gives $chains chains for the domains $domains"
}
utl::info FLW 943 "$flops scan flops in [dict size $domains] domains ($domains), max_length $length"

utl::teeStringBegin
set_dft_config -max_length $length
report_dft_config
report_dft_plan -verbose
execute_dft_plan
set text [utl::teeStringEnd]
lappend messages {*}[::stitch_dft_messages $text]
set plan [::stitch_plan $text]
if {[llength $plan] / 3 != $chains} {
  utl::error FLW 944 "the stitcher planned [expr {[llength $plan] / 3}] chains, not $chains"
}
if {[llength $messages]} {
  utl::error FLW 945 "the stitcher skipped cells: [join [lsort -unique $messages] {; }]"
}

foreach name $hidden {
  [$block findInst $name] setDoNotTouch 0
}

# trace every chain from its scan_in port to its scan_out port through SI and QN
set traced 0
set report [open $::env(REPORTS_DIR)/3_9_stitch.rpt w]
puts $report "max_length $length, $flops scan flops"
for {set index 0} {$index < $chains} {incr index} {
  set port [$block findBTerm "scan_in\[$index\]"]
  set net [$port getNet]
  set count 0
  while 1 {
    set next {}
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
        lappend next [$iterm getInst]
      }
    }
    if {[llength $next] > 1} {
      utl::error FLW 946 "chain $index forks at net [$net getName]"
    }
    if {![llength $next]} {
      break
    }
    incr count
    set net [[[lindex $next 0] findITerm QN] getNet]
  }
  set ends [lmap bterm [$net getBTerms] {$bterm getName}]
  if {![llength [lsearch -all -glob $ends scan_out*]]} {
    utl::error FLW 947 "chain $index from scan_in\[$index\] ends at net [$net getName], on no scan_out port"
  }
  puts $report "scan_in\[$index\] -> $ends: $count flops"
  incr traced $count
}
if {$traced != $flops} {
  utl::error FLW 948 "$traced flops traced on the chains, the plan has $flops"
}
puts $report "left off the chains:"
foreach {name reason} $skipped {
  puts $report "  $name: $reason"
}
close $report

# tie cells and port buffers that the rewired scan ports left without loads
set removed 0
set again 1
while {$again} {
  set again 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(TIELO|BUF)} $master]} {
      continue
    }
    set loads 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
      }
    }
    if {$loads == 0} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL"} {
          odb::dbNet_destroy $net
        }
      }
      odb::dbInst_destroy $inst
      incr removed
      set again 1
    }
  }
}
utl::info FLW 949 "removed $removed tie cells and buffers left without loads"

# The stitcher moves every SE pin onto the scan enable port's own net and the chain ends onto the scan
# ports, which undoes the port buffers and the enable's buffer tree of placement. They are rebuilt as the
# placement stage built them: a buffer at each scan port, then repair_design and legalization.
set buffer_master [[ord::get_db] findMaster [lindex $::env(MIN_BUF_CELL_AND_PORTS) 0]]
set dbu [$block getDbUnitsPerMicron]
set ports [list $::env(SCAN_ENABLE_PORT)]
for {set index 0} {$index < $chains} {incr index} {
  lappend ports "scan_in\[$index\]" "scan_out\[$index\]"
}
set index 0
foreach name $ports {
  set bterm [$block findBTerm $name]
  set port_net [$bterm getNet]
  set buffer [odb::dbInst_create $block $buffer_master scan_port_buffer$index]
  set buffered [odb::dbNet_create $block scan_port_net$index]
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm [$port_net getITerms] {
      $iterm disconnect
      $iterm connect $buffered
    }
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $buffered
  } else {
    $bterm disconnect
    $bterm connect $buffered
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $buffered
  }
  set box [$bterm getBBox]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  incr index
}
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_design_helper
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose

write_db $::env(RESULTS_DIR)/3_place.odb
file copy -force [file rootname $::env(FLOW_PLACED_DB)].sdc $::env(RESULTS_DIR)/3_place.sdc
