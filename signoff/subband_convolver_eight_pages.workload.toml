# Power and drop of release 2.0 on the whole workload, beside the sign-off's streaming window. Not a
# sign-off configuration.
include = ["signoff/subband_convolver_eight_pages.layout.toml"]
