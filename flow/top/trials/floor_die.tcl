# Trial: the die at its floor, the band at 283.5 um under the partitions
# The top's cells as routed then fill 72% of the band beside the store banks.
set band_utilization 0.72
