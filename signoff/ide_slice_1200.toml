#==============================================================================
# ide_slice_1200.toml  Sign-off configuration of the 1.2 GHz grade
#==============================================================================

include = ["signoff/ide_slice_1200.limits.toml", "signoff/ide_slice.power.toml", "signoff/ide_slice.common.toml"]
design  = "design_1200.json"
patience = 3

#------------------------------------------------------------------------------
# Modes
#------------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/ide_slice_1200_func.sdc"]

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
# Goals of release 1.4 at 1.2 GHz
#------------------------------------------------------------------------------
# Power on the workload is release 1.3's (run r14) times 943/833, plus 5 %,
# and cell area release 1.3's plus 5 %. Setup and hold must not be negative,
# which the slack check holds.
[[goal]]
figure = "power_mw"
max    = 86.3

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
