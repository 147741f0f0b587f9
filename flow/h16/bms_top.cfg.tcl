# Settings of the derivative's top at 16 hypotheses per pass, read after the
# release's (flow/bms_top.cfg.tcl). A setting not named here is the release's.

# FLOORPLAN
# The die follows the derivative's lane outline, as the release's follows its own.
