# Full scan shift with random patterns, read over the shift alone. The core
# clock runs at the shift phases' 10 ns outside the window, so that every
# register clock of the run has the period that mode shift signs off.
[power]
workload = "test=scan_shift +period_ns=10"
mode = "shift"
from_ns = "shift_start_ns"
to_ns = "shift_end_ns"
