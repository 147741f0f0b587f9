# FLOORPLAN
# The die follows the derivative's lane outline, as the release's follows its own.

# CLOCK TREE
# An SRAM clock pin this far (um) from its leaf driver gets a leaf buffer of its own.
set clock_macro_reach 30.0

# REPAIR
# Hold is aimed at +5 ps at sign-off, whose extraction read hold about 2.7 ps under the flow's
# in the release, so repair keeps 4 ps more than the release's.
set repair_hold_margin 9

# ECO
# Sign-off reads the shift port paths at FF against a reference register of its own corner, and read
# hold there 7.7 ps under this stage's figure (s_axil_awaddr[12] to u_regs.write_word[10], 1.3 ps
# against 9.0), so the last hold repair keeps 14 ps.
set eco_hold_margin 14
