#!/usr/bin/env tclsh
# Usage: flatten_sdc.tcl IN.sdc > OUT.sdc
# Writes a constraint file with the project's own sourced files inlined, so that a copy works from any folder.
# Files sourced by an absolute path stay as they are.

proc inline {path} {
  set channel [open $path r]
  set lines [split [read $channel] "\n"]
  close $channel
  set here [file dirname $path]
  set text {}
  foreach line $lines {
    if {[regexp {^\s*set here } $line]} continue
    if {[regexp {^\s*source\s+\[file join \$here ([^\]]+)\]\s*$} $line -> parts]} {
      set sourced [file normalize [file join $here {*}$parts]]
      if {![file readable $sourced]} {
        puts stderr "flatten_sdc: $path sources $sourced, which cannot be read"
        exit 1
      }
      append text [inline $sourced] "\n"
      continue
    }
    if {[regexp {\$here} $line]} {
      puts stderr "flatten_sdc: $path uses \$here in a form that is not inlined: $line"
      exit 1
    }
    append text $line "\n"
  }
  return [string trimright $text "\n"]
}

puts [inline [lindex $argv 0]]
