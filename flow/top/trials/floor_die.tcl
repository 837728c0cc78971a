# Trial: the die at its floor, the band at 283.5 um under the partitions
# The synthesized cells and the scan swap then fill 65% of the band beside the store banks.
set band_utilization 0.65
