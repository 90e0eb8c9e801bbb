# Galaxite-ICE B0 and B1 sign-off limits, from the specification
include = "signoff/galaxite_ice_common.limits.toml"

# The final drop's planned size (lazy matching, about 8% over A0's 46,000); sign-off holds the synthesized logic to 1.5 times it
cells = 50000
