# Top settings ahead of the final report

# M8 and M9 carry no resistance in the platform, which stops the drop
# analysis (PSM-0021): take the extraction rules' values
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

source [file join [file dirname [info script]] supplies.tcl]
