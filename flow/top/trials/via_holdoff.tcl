# Trial: every other strap via stack held off the upper band across the lateral stage
set band_via_holdoff {{860.0 170.0 2030.0 314.0}}
set band_via_holdoff_alternate 1
