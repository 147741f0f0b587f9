# FLOORPLAN
# The die follows the derivative's lane outline, as the release's follows its own.

# CLOCK TREE
# An SRAM clock pin this far (um) from its leaf driver gets a leaf buffer of its own.
set clock_macro_reach 30.0

# REPAIR
# Hold is aimed at +5 ps at sign-off, whose extraction read hold about 2.7 ps under the flow's
# in the release, so repair keeps 4 ps more than the release's.
set repair_hold_margin 9
