# Cell choices of the flow

# Cells barred in synthesis: flops without a scan twin, scan flops
# (inserted later), clock gates other than the one named, and the
# platform's narrow cells
HCE_CLOCK_GATE     := ICGx1_ASAP7_75t_R
HCE_SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFLQN* \
  SDF* ICGx2_* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* DHL* DLL*

# Cells barred in layout; given on make's command line, since the
# platform sets its own list
HCE_FLOW_DONT_USE  := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*
