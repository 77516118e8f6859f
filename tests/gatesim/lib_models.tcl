# Kit cell models from Liberty
# Runs in Yosys (yosys -c). Reads each Liberty file of GATESIM_LIBS with
# its cell functions; writes GATESIM_MODELS as plain Verilog. Integrated
# clock gates have no function in Liberty and come out empty: icg_models.py
# writes them.

# Libraries
foreach lib $::env(GATESIM_LIBS) {
  puts "lib_models: reading $lib"
  yosys read_liberty -ignore_miss_func $lib
}

# Models
yosys write_verilog -noattr $::env(GATESIM_MODELS)
puts "lib_models: wrote $::env(GATESIM_MODELS)"
