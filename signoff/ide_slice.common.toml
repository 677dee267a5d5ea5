#==============================================================================
# ide_slice.common.toml  Sign-off settings shared by both speed grades
#==============================================================================

# Both grades judge one layout
[files]
synth = "build/ide_slice/synth/ide_slice.v"
def   = "build/ide_slice/final/ide_slice.def"
gds   = "build/ide_slice/final/ide_slice.gds"

#------------------------------------------------------------------------------
# Scan, added after synthesis
#------------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

#------------------------------------------------------------------------------
# Structure
#------------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "APB transfers are 32 bits wide, so the byte address bits below a word are ignored"

[[allow]]
what   = "unread_input"
names  = ["pcie_rreq_haddr[12]", "pcie_rreq_haddr[13]", "pcie_rreq_haddr[14]", "pcie_rreq_haddr[15]", "pcie_rreq_haddr[16]",
          "pcie_rreq_haddr[17]", "pcie_rreq_haddr[18]", "pcie_rreq_haddr[19]", "pcie_rreq_haddr[2*]", "pcie_rreq_haddr[3*]",
          "pcie_rreq_haddr[4*]", "pcie_rreq_haddr[5*]", "pcie_rreq_haddr[6*]"]
reason = "the record checks and the completion rotator use only the host address's offset within its 4 KB page"

#------------------------------------------------------------------------------
# Clock-domain crossings
#------------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_n"]
reason = "the core reset is asserted asynchronously and leaves through two-flop synchronizers in each domain"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["presetn"]
reason = "the APB reset is asserted asynchronously and leaves through two-flop synchronizers in each domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_regs.u_handshake.request", "u_apb_regs.u_handshake.acknowledge"]
reason = "the request and acknowledge toggles of the four-phase register handshake"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_regs.irq_core", "u_window.ready"]
reason = "interrupt level and core-ready level, both static for many cycles of the receiving clock"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.u_handshake.request_hold", "u_apb_regs.u_handshake.response_hold"]
reason = "request and response payloads are held stable and loaded only under the other side's synchronized request or acknowledge"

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
