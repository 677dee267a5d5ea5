#==============================================================================
# ide_slice.toml  Sign-off configuration of the IDE slice
#==============================================================================

include = ["signoff/ide_slice.limits.toml", "signoff/ide_slice.power.toml", "signoff/ide_slice.common.toml"]
design  = "design.json"
patience = 3

[files]
synth = "build/ide_slice/synth/ide_slice.v"
def   = "build/ide_slice/final/ide_slice.def"
gds   = "build/ide_slice/final/ide_slice.gds"

#------------------------------------------------------------------------------
# Goals of release 1.3
#------------------------------------------------------------------------------
# Release 1.2 (run r12) is the bound for power on the workload, cell area and
# the function checks, and setup returns to release 1.1's margin (run r11).
# The register latency and skew of the clock plan are judged by the own clock
# budget check, on the routed reports' midpoints that the top level takes.
[[goal]]
figure = "setup_slack_ns"
min    = 0.042

[[goal]]
figure = "power_mw"
max    = 72.713

[[goal]]
figure = "cell_area_um2"
max    = 17649.12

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

#------------------------------------------------------------------------------
# Macros and their simulation models
#------------------------------------------------------------------------------
# The models report a select in a reset window case through a package that
# each list names first
[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/ide_macro_watch_pkg.sv", "tb/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/ide_macro_watch_pkg.sv", "tb/models/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/ide_macro_watch_pkg.sv", "tb/models/fakeregfile_128x64.sv"]
