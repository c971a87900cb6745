# The L outline in um, each corner a whole number of database units. The bounding rectangle is the
# one fixed at RTL freeze (commit 412e6f3) from 1.0's floorplan. The die's notch is the northeast
# quarter of the bounding die, where the privacy amplification engine sits, and the core lies one
# die ring (9.60 um in x, 11.34 um in y) inside the die on every edge, the notch's included.
# Every configuration's floorplan is drawn on these corners.
set outline(die_polygon) {0.000 0.000 2523.840 0.000 2523.840 1171.800 1261.920 1171.800 1261.920 2343.600 0.000 2343.600}
set outline(core_polygon) {9.600 11.340 2514.240 11.340 2514.240 1160.460 1252.320 1160.460 1252.320 2332.260 9.600 2332.260}

# Cells and macros over the L's core at the floorplan, 52% planned; a netlist outside this band
# no longer fits the frozen outline as planned
set outline(utilization_band) {0.51 0.53}
