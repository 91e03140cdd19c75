# Power and drop of release 1.5 in release 2.0's streaming window, from the first active page to the end
# of the workload, so that the two releases compare. Not a sign-off configuration.
include = ["signoff/subband_convolver_low_power.toml"]

[power]
from_ns = 18973.0
to_ns = 23498.0
