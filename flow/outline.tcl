# The L outline, fixed at RTL freeze (commit 412e6f3) from 1.0's floorplan: corners in um, each a
# whole number of database units. Every configuration's floorplan is drawn on them.
set outline(die_polygon) {0.000 0.000 2523.840 0.000 2523.840 1183.140 1271.520 1183.140 1271.520 2343.600 0.000 2343.600}
set outline(core_polygon) {9.600 11.340 2514.240 11.340 2514.240 1171.800 1261.920 1171.800 1261.920 2332.260 9.600 2332.260}

# Cells and macros over the L's core at the floorplan, 52% planned; a netlist outside this band
# no longer fits the frozen outline as planned
set outline(utilization_band) {0.51 0.53}
