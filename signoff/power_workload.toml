# Functional peak: every tile runs a filter kernel that starts a MAC in
# every PE at every step. Activity is read over the bench's steady-state
# window alone, because averaged over the whole run, with its image writes
# and loads, the tiles' gated clocks run for only a quarter of the time.
[power]
workload = "test=workload"
mode = "func"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
