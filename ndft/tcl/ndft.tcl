package require Tcl 8.6

namespace eval ndft {
  variable tcl_dir [file dirname [file normalize [info script]]]
  variable root [file dirname [file dirname $tcl_dir]]
  variable python python3
  if {[info exists ::env(NDFT_PYTHON)] && $::env(NDFT_PYTHON) ne ""} {
    set python $::env(NDFT_PYTHON)
  }
  namespace eval cl {}
}

# the engine is imported from this checkout, never from an installed copy
if {[info exists ::env(PYTHONPATH)] && $::env(PYTHONPATH) ne ""} {
  set ::env(PYTHONPATH) "$ndft::root:$::env(PYTHONPATH)"
} else {
  set ::env(PYTHONPATH) $ndft::root
}

proc ndft::fail {code message} {
  return -code error -errorcode [list NDFT $code] "ndft: error NDFT-$code: $message"
}

proc ndft::version {} {
  variable root
  variable version_text
  if {![info exists version_text]} {
    set version_text unknown
    set path [file join $root ndft __init__.py]
    if {[file readable $path]} {
      set handle [open $path]
      set text [read $handle]
      close $handle
      regexp {__version__\s*=\s*["']([^"']+)["']} $text -> version_text
    }
  }
  return $version_text
}

# option parsing shared by the commands
proc ndft::parse_options {command arguments keys flags} {
  set options [dict create]
  foreach flag $flags {
    dict set options $flag 0
  }
  while {[llength $arguments] > 0} {
    set arguments [lassign $arguments word]
    set name [string range $word 1 end]
    if {[string index $word 0] eq "-" && $name in $flags} {
      dict set options $name 1
    } elseif {[string index $word 0] eq "-" && $name in $keys} {
      if {[llength $arguments] == 0} {
        fail 105 "$command: $word needs a value"
      }
      set arguments [lassign $arguments value]
      dict set options $name $value
    } else {
      fail 105 "$command: unexpected argument '$word'"
    }
  }
  return $options
}

proc ndft::block {} {
  set block [ord::get_db_block]
  if {$block eq "NULL" || $block eq ""} {
    fail 109 "no design is loaded"
  }
  return $block
}

proc ndft::by_name {objects} {
  set pairs [lmap object $objects {list [$object getName] $object}]
  return [lmap pair [lsort -index 0 $pairs] {lindex $pair 1}]
}

# write to a temporary beside the target, then rename, so that a failure leaves no partial file
proc ndft::write_file {path text} {
  set temporary "$path.tmp[pid]"
  set handle [open $temporary w]
  fconfigure $handle -translation lf -encoding utf-8
  puts -nonewline $handle $text
  close $handle
  file rename -force $temporary $path
}

proc ndft::read_text {path code what} {
  if {![file isfile $path] || ![file readable $path]} {
    fail $code "cannot read $what $path"
  }
  set handle [open $path]
  fconfigure $handle -encoding utf-8
  set text [read $handle]
  close $handle
  return $text
}

# a hook sources this file inside a procedure, so the parts are read at global level
apply {{} {
  foreach part {constraints session dump view changes commands clocktree} {
    uplevel #0 [list source [file join $ndft::tcl_dir $part.tcl]]
  }
}}
