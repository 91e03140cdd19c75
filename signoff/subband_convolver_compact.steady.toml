# Power and drop of release 1.4 in the workload's streaming window, with a page active and the delay
# line running, beside the goal's figure on the whole workload. Not a sign-off configuration.
include = ["signoff/subband_convolver_compact.toml"]

[power]
from_ns = 19100.0
to_ns = 22900.0
