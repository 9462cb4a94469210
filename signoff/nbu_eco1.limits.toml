# Lepidolite-NBU sign-off limits, ECO 1 (release 1.1)
#
# An ECO is held to the limits of the block that it changes. Its own
# targets and its [frozen] table follow the change, so they stand in
# signoff/nbu_eco1.toml.

include = "signoff/nbu.limits.toml"
