# Galaxite-ICE A0 and A1 sign-off limits, from the specification
include = "signoff/galaxite_ice_common.limits.toml"

# The statement of work's planned size of A0; sign-off holds the synthesized logic to 1.5 times it
cells = 46000
