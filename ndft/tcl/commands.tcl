proc ndft::change_list_header {command fingerprint} {
  return [list "# ndft [version]" "# command: $command" "# input $fingerprint"]
}

proc ndft::stitch {args} {
  set options [parse_options stitch $args {constraints out_dir} {}]
  foreach name {constraints out_dir} {
    if {![dict exists $options $name]} {
      fail 105 "stitch: -$name is required"
    }
  }
  reset_constraints
  read_constraints [dict get $options constraints]
  check_constraints
  return [plan_and_apply [dict get $options out_dir] {} "stitch -constraints [dict get $options constraints]"]
}

proc ndft::restitch {args} {
  set options [parse_options restitch $args {constraints scandef stil out_dir} {}]
  foreach name {constraints scandef stil out_dir} {
    if {![dict exists $options $name]} {
      fail 105 "restitch: -$name is required"
    }
  }
  set out_dir [dict get $options out_dir]
  foreach name {scandef stil} {
    set path [dict get $options $name]
    if {![file isfile $path] || ![file readable $path]} {
      fail 109 "cannot read the previous [string toupper $name] $path"
    }
    # the out-dir's outputs are replaced, so it may hold the previous files by no path, links included
    set resolved [file dirname [file normalize [file join $path _]]]
    foreach folder [list [file dirname $path] [file dirname $resolved]] {
      if {[same_folder $folder $out_dir]} {
        fail 105 "restitch: -$name $path lies in the out-dir $out_dir, whose outputs are replaced"
      }
    }
  }
  reset_constraints
  read_constraints [dict get $options constraints]
  check_constraints
  foreach inst [[block] getInsts] {
    if {[string match ndft_* [$inst getName]]} {
      fail 105 "the design already holds [$inst getName], a cell of the tool; restitch takes the placed\
        database of the new netlist before any stitch"
    }
  }
  set engine [list --scandef [file normalize [dict get $options scandef]] \
    --stil [file normalize [dict get $options stil]]]
  set command "restitch -constraints [dict get $options constraints] -scandef [dict get $options scandef]\
    -stil [dict get $options stil]"
  return [plan_and_apply $out_dir $engine $command]
}

proc ndft::same_folder {first second} {
  if {![file isdirectory $first] || ![file isdirectory $second]} {
    return 0
  }
  file stat $first one
  file stat $second other
  return [expr {$one(dev) == $other(dev) && $one(ino) == $other(ino)}]
}

# the stitch and the restitch: scan view, engine, edits and legalization
proc ndft::plan_and_apply {out_dir engine command} {
  variable python
  file mkdir $out_dir

  # outputs of an earlier run must not pass for this one's. The restitch engine deletes them itself once the
  # previous files have passed its checks, so its view goes in under another name until then.
  set view [file join $out_dir view.json]
  if {$engine eq ""} {
    foreach name {view.json edits.tcl changes.tcl scan.def scan.stil report.json report.txt plan.json} {
      file delete -force [file join $out_dir $name]
    }
  } else {
    set view [file join $out_dir view.json.partial]
  }
  set changes [file join $out_dir changes.tcl]
  write_scan_view $view -stage place
  set fingerprint [fingerprint]

  # the engine prints its own error line, which is passed on unchanged
  if {[catch {exec $python -m ndft plan --view $view --out-dir $out_dir {*}$engine 2>@1} output]} {
    if {$engine ne ""} {
      file delete -force $view
    }
    set lines [split [string trim $output] \n]
    set error_line [lsearch -inline -regexp $lines {^ndft: error NDFT-\d+: }]
    if {$error_line ne ""} {
      regexp {^ndft: error NDFT-(\d+): (.*)$} $error_line -> code message
      fail $code $message
    }
    fail 111 "the planner failed: [lindex $lines end]"
  }
  if {$output ne ""} {
    puts $output
  }
  if {$engine ne ""} {
    file rename -force $view [file join $out_dir view.json]
  }
  set edits_path [file join $out_dir edits.tcl]
  lassign [read_change_list $edits_path] header edits
  if {[dict exists $header input] && [dict get $header input] ne $fingerprint} {
    fail 111 "the planner answered for input [dict get $header input], not $fingerprint"
  }

  set lines [change_list_header $command $fingerprint]
  foreach edit $edits {
    lappend lines [list ndft::cl::[lindex $edit 1] {*}[lrange $edit 2 end]]
  }
  atomically {
    lappend lines {*}[apply_edits $edits edits.tcl 1]
    write_file $changes "[join $lines \n]\n"
  }
  return $changes
}

proc ndft::replay {args} {
  set options [parse_options replay $args {changes} {}]
  if {![dict exists $options changes]} {
    fail 105 "replay: -changes is required"
  }
  set path [dict get $options changes]
  lassign [read_change_list $path] header edits
  if {![dict exists $header input]} {
    fail 109 "[file tail $path] has no '# input sha256:' line"
  }
  set current [fingerprint]
  if {[dict get $header input] ne $current} {
    fail 110 "[file tail $path] was made for input [dict get $header input], but the design is $current"
  }
  atomically {apply_edits $edits [file tail $path] 0}
  return [llength $edits]
}

proc ndft::read_design {args} {
  set options [parse_options read_design $args {db lib slow fast sdc} {}]
  if {![dict exists $options db]} {
    fail 105 "read_design: -db is required"
  }
  set corners {}
  if {[dict exists $options slow] || [dict exists $options fast]} {
    if {[dict exists $options lib]} {
      fail 105 "read_design: -lib goes with neither -slow nor -fast"
    }
    foreach corner {slow fast} {
      if {![dict exists $options $corner]} {
        fail 105 "read_design: -slow and -fast go together"
      }
      lappend corners $corner [dict get $options $corner]
    }
  } elseif {[dict exists $options lib]} {
    set corners [list "" [dict get $options lib]]
  }
  set files [list [dict get $options db]]
  foreach {corner libraries} $corners {
    lappend files {*}$libraries
  }
  if {[dict exists $options sdc]} {
    lappend files [dict get $options sdc]
  }
  foreach path $files {
    if {![file isfile $path] || ![file readable $path]} {
      fail 109 "cannot read $path"
    }
  }
  if {[llength $corners] > 2} {
    define_corners slow fast
  }
  foreach {corner libraries} $corners {
    foreach path $libraries {
      if {$corner eq ""} {
        set status [catch {read_liberty $path} message]
      } else {
        set status [catch {read_liberty -corner $corner $path} message]
      }
      if {$status} {
        fail 109 "cannot read Liberty $path: $message"
      }
    }
  }
  if {[catch {read_db [dict get $options db]} message]} {
    fail 109 "cannot read database [dict get $options db]: $message"
  }
  if {[dict exists $options sdc]} {
    if {[catch {read_sdc [dict get $options sdc]} message]} {
      fail 109 "cannot read SDC [dict get $options sdc]: $message"
    }
  }
}

proc ndft::dbdiff {args} {
  set quiet 0
  if {[lindex $args 0] eq "-quiet"} {
    set quiet 1
    set args [lrange $args 1 end]
  }
  if {[llength $args] != 2} {
    fail 105 "dbdiff takes two databases"
  }
  return [compare_designs {*}$args $quiet]
}

# command-line wrapper: any failure prints its one error line and leaves with status 2;
# openroad sends the stderr channel to standard output, so the line goes to the file itself
proc ndft::cli {script} {
  if {[catch {uplevel #0 $script} message options]} {
    if {[lindex [dict get $options -errorcode] 0] ne "NDFT"} {
      set message "ndft: error NDFT-111: $message"
    }
    if {[catch {open /dev/stderr w} channel]} {
      puts stderr $message
    } else {
      puts $channel $message
      close $channel
    }
    exit 2
  }
}
