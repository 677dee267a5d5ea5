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
# Goals of release 1.1
#------------------------------------------------------------------------------
# Power on the workload, with a clock gate in front of every macro
[[goal]]
figure = "power_mw"
max    = 80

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
