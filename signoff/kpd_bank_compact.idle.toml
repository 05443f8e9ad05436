include = ["signoff/kpd_bank_compact.toml"]

# the bench's idle run in place of the sustained workload, for the idle
# power figure
[power]
workload = "test=idle"
