#==============================================================================
# ide_slice_eco.toml  Sign-off configuration of the handshake ECO
#==============================================================================

include = ["signoff/ide_slice.limits.toml", "signoff/ide_slice.power.toml", "signoff/ide_slice.common.toml"]
design  = "build/ide_slice_eco/design.json"
patience = 3

# The patched RTL is synthesized again, so that equiv proves the ECO's
# netlist against it
[files]
synth = "build/ide_slice_eco/synth/ide_slice.v"
def   = "build/ide_slice_eco/final/ide_slice.def"
gds   = "build/ide_slice_eco/final/ide_slice.gds"

#------------------------------------------------------------------------------
# Frozen 1.1 layout
#------------------------------------------------------------------------------
# netlist and logic are left out, because the ECO changes both. base_layers
# is left out, because the new cells take the sites of filler cells, which
# carry no logic and are not counted as cells.
[frozen]
start  = "build/ide_slice/eco/ide_slice.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "release 1.2 adds gates on filler sites of the routed 1.1 layout and moves or removes none of its cells"

#------------------------------------------------------------------------------
# Goals of release 1.2
#------------------------------------------------------------------------------
# Power on the workload, as in release 1.1
[[goal]]
figure = "power_mw"
max    = 80

# The ECO's plan: six mask gates, and a buffer on each of the three masks
# that would run more than 30 um to its gate
[[goal]]
figure = "cells_added"
max    = 9

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

# The 21 nets whose pins change, and up to three that the router moves
# beside them
[[goal]]
figure = "nets_rerouted"
max    = 24

#------------------------------------------------------------------------------
# Macros and their simulation models
#------------------------------------------------------------------------------
# The patched models report a select in a reset window case through a package
# that each list names first
[[macro]]
name  = "fakeram_256x128"
model = ["build/ide_slice_eco/sources/tb/models/ide_macro_watch_pkg.sv", "build/ide_slice_eco/sources/tb/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["build/ide_slice_eco/sources/tb/models/ide_macro_watch_pkg.sv", "build/ide_slice_eco/sources/tb/models/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["build/ide_slice_eco/sources/tb/models/ide_macro_watch_pkg.sv", "build/ide_slice_eco/sources/tb/models/fakeregfile_128x64.sv"]
