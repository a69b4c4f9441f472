#!/usr/bin/env tclsh
# RTL file list from design.json
# Usage: design_files.tcl DESIGN_JSON files|top

package require json

set design_file [lindex $argv 0]
set what [lindex $argv 1]
set in [open $design_file r]
set design [json::json2dict [read $in]]
close $in

set root [file dirname [file normalize $design_file]]
switch -- $what {
  top { puts [dict get $design top] }
  files {
    set paths {}
    foreach file [dict get $design files] {
      lappend paths [file join $root $file]
    }
    puts [join $paths " "]
  }
  default {
    puts stderr "design_files: unknown request $what"
    exit 1
  }
}
