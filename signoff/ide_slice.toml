#==============================================================================
# ide_slice.toml  Sign-off configuration at 1.06 GHz
#==============================================================================

include = ["signoff/ide_slice.limits.toml", "signoff/ide_slice.power.toml", "signoff/ide_slice.common.toml"]
design  = "design.json"
patience = 3

#------------------------------------------------------------------------------
# Modes
#------------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/ide_slice_func.sdc"]

[[mode]]
name = "scan"
sdc  = ["constraints/ide_slice_scan.sdc"]

#------------------------------------------------------------------------------
# Power: the workload's window, at SS; the feed points are in the included file
#------------------------------------------------------------------------------
[power]
mode     = "func"
workload = "test=workload"
from_ns  = "power_from_ns"
to_ns    = "power_to_ns"

#------------------------------------------------------------------------------
# Goals of release 1.4 at 1.06 GHz
#------------------------------------------------------------------------------
# The layout is built at 1.2 GHz. Here setup keeps release 1.3's margin, and
# power and cell area stay within 5 % of release 1.3 (run r14).
[[goal]]
figure = "setup_slack_ns"
min    = 0.042

[[goal]]
figure = "power_mw"
max    = 76.2

[[goal]]
figure = "cell_area_um2"
max    = 18472.0

[[goal]]
figure = "synth_cells"
max    = 100000

#------------------------------------------------------------------------------
# Function goals of release 1.3
#------------------------------------------------------------------------------
[[goal]]
figure = "mutants_percent"
min    = 90.0

[[goal]]
figure = "control_mutants_percent"
min    = 85.0

[[goal]]
figure = "lines_percent"
min    = 99.5

[[goal]]
figure = "branches_percent"
min    = 96.65
