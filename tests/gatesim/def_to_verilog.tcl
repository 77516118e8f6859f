# Placed or routed DEF to a Verilog netlist
# Reads GATESIM_LEFS (technology LEF first, then cells and macros) and
# GATESIM_DEF; writes GATESIM_NETLIST. Runs in openroad, which cannot read
# the router's own database, so the layout comes as DEF.

# Libraries
foreach lef $::env(GATESIM_LEFS) {
  puts "def_to_verilog: reading $lef"
  read_lef $lef
}

# Layout
puts "def_to_verilog: reading $::env(GATESIM_DEF)"
read_def $::env(GATESIM_DEF)

# Netlist
write_verilog $::env(GATESIM_NETLIST)
puts "def_to_verilog: wrote $::env(GATESIM_NETLIST)"
