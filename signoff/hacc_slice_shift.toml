# Power and IR of the hacc_slice partition at the scan shift
include = "signoff/hacc_slice.toml"

# With its core clock at the phases' 10 ns, the bench's test mode run
# shifts random data through every chain from 5100 to 5300 ns. The window
# holds 19 whole frames of the five phases inside that burst, which make
# shift-window checks on the bench.
[power]
mode = "shift"
workload = "test=test_mode +period_ns=10"
from_ns = 5101
to_ns = 5291
