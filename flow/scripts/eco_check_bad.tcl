# ECO checks seen to fail: one routed net of the ECO opened
#
# Run by flow/eco.mk (target eco-check-bad) in the layout tool.
# Reads ECO_BAD_DB (the ECO's routed database) and ECO_CHECK_TCL.
# Destroys the wire of the first net of the ECO's new logic (its names
# start with the ECO's prefix) and runs the ECO's checks, which must then
# count a fault. Writes ECO_DIR/checks.txt (ECO_DIR is a scratch folder).
# Exits with an error if the checks count no fault.

# Prefix of the ECO's new nets (eco_edit.tcl)
set prefix eco1_

read_db $::env(ECO_BAD_DB)
set opened ""
foreach net [[ord::get_db_block] getNets] {
  if {[string match "${prefix}*" [$net getName]] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    set opened [$net getName]
    break
  }
}
if {$opened eq ""} {
  error "eco_check_bad: no routed net of the ECO in $::env(ECO_BAD_DB)"
}
puts "eco_check_bad: wire of $opened destroyed"
source $::env(ECO_CHECK_TCL)
if {$::eco_check_faults == 0} {
  error "eco_check_bad: the checks counted no fault on an opened net"
}
puts "eco_check_bad: $::eco_check_faults faults counted, as they must be"
