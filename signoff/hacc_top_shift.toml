# Power and IR of hacc_top with its four partitions at the scan shift
include = "signoff/hacc_top.toml"

# the partition's window
[power]
mode = "shift"
workload = "test=test_mode +period_ns=10"
from_ns = 5101
to_ns = 5291

# The top takes a partition's power from the partition's own sign-off run,
# which is of the sustained workload, so each copy is charged here with the
# power of the partition's shift run instead. make shift-signoff holds this
# figure to that run within 1%.
macro_mw.hacc_slice = 13.780
