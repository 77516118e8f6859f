# Cell choices of the top's layout
# The top's chains cross clock branches, so most shift links need hold
# delay. The platform's delay cells (HB1xp67 to HB4xp67) give more delay per
# area than BUFx2 and BUFx4, so the top frees them for hold repair; every
# other narrow cell stays barred, as flow/cells.mk bars it for the partition.
HCE_TOP_FLOW_DONT_USE := *x1p*_ASAP7* *xp33_ASAP7* *xp25_ASAP7* *xp5_ASAP7* \
  *xp2_ASAP7* *xp75_ASAP7* AOI31xp67_ASAP7* INVxp67_ASAP7* NAND2xp67_ASAP7* \
  NOR2xp67_ASAP7* OAI31xp67_ASAP7* DFFHQx4* DFFLQx4*
