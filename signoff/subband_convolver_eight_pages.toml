# Sign-off configuration of release 2.0, revision 2.0's RTL laid out at 1.125 GHz on the compact outline
include = ["signoff/subband_convolver_eight_pages.layout.toml"]

# Power and drop while samples stream: from the first cycle of the workload in which a page is active
# and the delay line runs to the end of the workload
[power]
from_ns = 18973.0
to_ns = 23498.0
