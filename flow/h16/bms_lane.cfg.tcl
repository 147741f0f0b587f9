# FLOORPLAN
# Frozen from the derivative's first synthesis (35,933 cells, 4,929 um2) at the release's 58% and
# 1.5:1 on the row and site grid, so that the top's die and pins do not follow a later synthesis.
set fixed_outline {118.800 80.460}
