# NOISE CURES
# The sign-off timer reads no crosstalk, and no limit asks for sharper edges
# on nets into or over the lanes, so the router's repair leaves them alone.
# It had buffered 10,101 such nets at the top's global route.
set_signoff_parts -noise_cures 0

# HOLD REPAIR
# Only ends that miss the hold margin are padded. By default the router also
# pads ends that meet it narrowly.
set hold_repair_options {-hold_missed_only}
