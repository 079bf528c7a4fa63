# Functional peak: every tile runs a filter kernel that starts a MAC in
# every PE at every step.
[power]
workload = "test=workload"
mode = "func"
