# setup repair after placement
# Paths are repaired to 45 ps of slack, because the 1.12 GHz revision takes
# 33 ps from every path and may only resize, swap and buffer.
estimate_parasitics -placement
repair_timing -setup -setup_margin 45 -repair_tns 100 -verbose

# supplies of the cells added since the power grid
global_connect
