# usage: tclsh stamp.tcl STAMP RESULT INPUT... -- COMMAND...
# A stage runs again when the content of an input or the command changes, never for a date.

set split [lsearch -exact $argv --]
if {$split < 2} {
  puts stderr "usage: stamp.tcl STAMP RESULT INPUT... -- COMMAND..."
  exit 2
}
set stamp [lindex $argv 0]
set result [lindex $argv 1]
set inputs [lrange $argv 2 [expr {$split - 1}]]
set command [lrange $argv [expr {$split + 1}] end]

proc files_below {path} {
  if {[file isfile $path]} {
    return [list $path]
  }
  if {![file isdirectory $path]} {
    puts stderr "stamp: missing input $path"
    exit 1
  }
  # make fragments in a script folder define targets and are no input of a stage
  set found {}
  foreach entry [glob -nocomplain -directory $path *] {
    if {[file extension $entry] ne ".mk"} {
      lappend found {*}[files_below $entry]
    }
  }
  return $found
}

set files {}
foreach input $inputs {
  lappend files {*}[files_below [file normalize $input]]
}
set files [lsort -unique $files]

set digests [exec sha256sum {*}$files]
set hash [lindex [exec sha256sum << "$digests\n$command\n"] 0]

set name [file tail $stamp]
if {[file exists $stamp] && [file exists $result]} {
  set stream [open $stamp r]
  set previous [string trim [read $stream]]
  close $stream
  if {$previous eq $hash} {
    puts "$name: inputs unchanged, stage kept"
    exit 0
  }
}

file delete $stamp
puts "$name: running [llength $files] inputs, hash [string range $hash 0 11]"
if {[catch {exec {*}$command >@ stdout 2>@ stderr} message]} {
  puts stderr "$name: stage failed: $message"
  exit 1
}
if {![file exists $result]} {
  puts stderr "$name: stage gave no $result"
  exit 1
}
file mkdir [file dirname $stamp]
set stream [open $stamp w]
puts $stream $hash
close $stream
