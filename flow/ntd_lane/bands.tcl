# M6 bands over the lane that carry no lane wire or strap, in um from the lane's south edge
# Six bands of 123 tracks, centred at odd twelfths of the 141.48 um side, hold 33.4% of
# the M6 tracks. Narrow bands keep the M5 spans without M6 straps short, which the IR
# drop over the lane needs.
set lane_band_layer M6
set lane_bands {{7.872 15.744} {31.424 39.296} {55.040 62.912} {78.592 86.464}
  {102.208 110.080} {125.760 133.632}}
