# M6 bands over the lane that carry no lane wire or strap, in um from the lane's south edge
# Six bands of 126 tracks, centred at odd twelfths of the 144.72 um side, hold 33.4% of
# the M6 tracks. Narrow bands keep the M5 spans without M6 straps short, which the IR
# drop over the lane needs.
set lane_band_layer M6
set lane_bands {{8.000 16.064} {32.128 40.192} {56.256 64.320} {80.384 88.448}
  {104.512 112.576} {128.640 136.704}}
