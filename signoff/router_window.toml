# Analysis only: router power over the sustained workload's rate window, as
# an estimate beside the release goal, whose basis stays the whole run
# (specification, Power). Never a sign-off configuration.
include = "signoff/router.toml"

[power]
from_ns = "rate_window_start_ns"
to_ns = "rate_window_end_ns"
