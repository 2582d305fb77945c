namespace eval ndft {
  variable dump_title "# ndft canonical dump"
}

# one line for each instance, net and port, each a Tcl list, sorted; pins of a net are
# INST/PIN for instance pins and PIN:NAME for ports
proc ndft::canonical_dump {{block ""}} {
  variable dump_title
  if {$block eq ""} {
    set block [block]
  }
  set lines [list $dump_title [list design [$block getName]]]

  set insts {}
  foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    lappend insts [list inst [$inst getName] [[$inst getMaster] getName] $x $y \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
  lappend lines {*}[lsort -index 1 $insts]

  set nets {}
  foreach net [$block getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins "PIN:[$bterm getName]"
    }
    lappend nets [list net [$net getName] [$net getSigType] {*}[lsort $pins]]
  }
  lappend lines {*}[lsort -index 1 $nets]

  set ports {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    set net_name [expr {$net eq "NULL" ? "" : [$net getName]}]
    lappend ports [list port [$bterm getName] [$bterm getIoType] $net_name]
  }
  lappend lines {*}[lsort -index 1 $ports]
  return "[join $lines \n]\n"
}

proc ndft::sha256 {text} {
  variable python
  if {[auto_execok sha256sum] ne ""} {
    set digest [lindex [exec sha256sum << $text] 0]
  } else {
    set digest [exec $python -c \
      "import hashlib, sys; print(hashlib.sha256(sys.stdin.buffer.read()).hexdigest())" << $text]
  }
  if {![regexp {^[0-9a-f]{64}$} $digest]} {
    fail 111 "no sha256 digest could be computed"
  }
  return $digest
}

proc ndft::fingerprint {{block ""}} {
  return "sha256:[sha256 [canonical_dump $block]]"
}

# a dump from a database file, a dump file, or the word loaded for the design in memory
proc ndft::dump_of {source} {
  variable dump_title
  if {$source eq "loaded"} {
    return [canonical_dump]
  }
  if {![file isfile $source] || ![file readable $source]} {
    fail 109 "cannot read $source"
  }
  set handle [open $source rb]
  set start [read $handle [string length $dump_title]]
  close $handle
  if {$start eq $dump_title} {
    return [read_text $source 109 "dump"]
  }
  set database [odb::dbDatabase_create]
  try {
    if {[catch {odb::read_db $database $source} message]} {
      fail 109 "cannot read database $source: $message"
    }
    set chip [$database getChip]
    if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
      fail 109 "database $source holds no design"
    }
    return [canonical_dump [$chip getBlock]]
  } finally {
    odb::dbDatabase_destroy $database
  }
}

proc ndft::write_dump {path} {
  write_file $path [canonical_dump]
}

proc ndft::dump_records {text} {
  set records [dict create]
  foreach line [split $text \n] {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set kind [lindex $line 0]
    if {$kind eq "design"} {
      dict set records design design [lrange $line 1 end]
    } else {
      dict set records $kind [lindex $line 1] [lrange $line 2 end]
    }
  }
  return $records
}

proc ndft::difference_lines {kind name first second} {
  if {$kind ne "net"} {
    return [list "$kind $name: $first | $second"]
  }
  set lines {}
  set first_pins [lrange $first 1 end]
  set second_pins [lrange $second 1 end]
  if {[lindex $first 0] ne [lindex $second 0]} {
    lappend lines "net $name: type [lindex $first 0] | [lindex $second 0]"
  }
  foreach pin $first_pins {
    if {$pin ni $second_pins} {
      lappend lines "net $name: pin $pin only in the first"
    }
  }
  foreach pin $second_pins {
    if {$pin ni $first_pins} {
      lappend lines "net $name: pin $pin only in the second"
    }
  }
  return $lines
}

# differences in instances, placement and connectivity between two designs
proc ndft::compare_designs {first second {quiet 0}} {
  set first_records [dump_records [dump_of $first]]
  set second_records [dump_records [dump_of $second]]
  set differences {}
  foreach kind {design inst net port} {
    set first_items [expr {[dict exists $first_records $kind] ? [dict get $first_records $kind] : {}}]
    set second_items [expr {[dict exists $second_records $kind] ? [dict get $second_records $kind] : {}}]
    foreach name [lsort [dict keys $first_items]] {
      if {![dict exists $second_items $name]} {
        lappend differences "$kind $name: only in the first"
      } elseif {[dict get $first_items $name] ne [dict get $second_items $name]} {
        lappend differences {*}[difference_lines $kind $name \
          [dict get $first_items $name] [dict get $second_items $name]]
      }
    }
    foreach name [lsort [dict keys $second_items]] {
      if {![dict exists $first_items $name]} {
        lappend differences "$kind $name: only in the second"
      }
    }
  }
  if {!$quiet} {
    foreach line $differences {
      puts $line
    }
  }
  return $differences
}
