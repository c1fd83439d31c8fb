# Idle block between reset and the first start, an analysis beyond the targets
include = "signoff/zealand_cde.toml"

# Ring out of reset at 83.2 ns, start frame taken at 413.2 ns
[power]
from_ns = 84
to_ns = 413
