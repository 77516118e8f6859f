# Content stamp for a flow stage
#
# Usage: tclsh stamp.tcl STAMP FILE...
# Writes STAMP with the SHA-256 of the names and contents of FILE...,
# and leaves it untouched when that digest is unchanged, so that make
# redoes a stage only when its inputs' content changes.

package require sha256

set stamp [lindex $argv 0]
set files [lrange $argv 1 end]

# Digest names and contents in the given order
set token [sha2::SHA256Init]
foreach file $files {
  if {![file isfile $file]} {
    puts stderr "stamp: missing input $file"
    exit 1
  }
  sha2::SHA256Update $token "$file\n"
  set handle [open $file rb]
  sha2::SHA256Update $token [read $handle]
  close $handle
}
set digest [sha2::Hex [sha2::SHA256Final $token]]

# Rewrite only on change
set old ""
if {[file exists $stamp]} {
  set handle [open $stamp r]
  set old [string trim [read $handle]]
  close $handle
}
if {$old ne $digest} {
  file mkdir [file dirname $stamp]
  set handle [open $stamp w]
  puts $handle $digest
  close $handle
  puts "stamp: [file tail $stamp] changed"
}
