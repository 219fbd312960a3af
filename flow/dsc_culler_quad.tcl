# four lanes: outline from the first synthesis at four lanes, frozen with the RTL
set frozen_core_size {246.402 123.390}

# At the worst phase of the bump lattice the east bumps alone feed the four-lane
# east side, so the east band spans the lane column, with wider middle straps and
# M5 pairs of its own over the east 81 um. The band must not start within a few
# tenths of a um of a column of M6 landings: at 181 um it started 65 nm east of
# one and the router was left with spacing markers there.
set east_band_width 178.5
set east_band_middle_width 0.544
set east_band_m5_width 81.0
