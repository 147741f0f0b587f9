# Settings of the derivative's lane at 16 hypotheses per pass, read after the
# release's (flow/bms_lane.cfg.tcl). A setting not named here is the release's.

# FLOORPLAN
# The outline follows the derivative's synthesis at the release's 58% and 1.5:1.
