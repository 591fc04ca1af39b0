# Savannah-SER sign-off configuration: the implementation's side of the limits
include = ["signoff/savannah_ser.limits.toml", "signoff/bumps/$bump_phase.toml"]
design = "design.json"

# The constraint audit traces each of the 1,352 ports alone on the routed netlist, on one thread, for
# about an hour in each mode, which is sign-off's whole time-out
patience = 3

[files]
synth = "build/savannah_ser/1_synth.v"
odb = "build/savannah_ser/final.odb"
gds = "build/savannah_ser/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# Hand-off views committed under views/ by 'make commit-views', and written again by 'make views'
[[rebuilt]]
committed = "views/savannah_ser.lef"
built = "build/savannah_ser/views/savannah_ser.lef"

[[rebuilt]]
committed = "views/savannah_ser_slow.lib"
built = "build/savannah_ser/views/savannah_ser_slow.lib"

[[rebuilt]]
committed = "views/savannah_ser_fast.lib"
built = "build/savannah_ser/views/savannah_ser_fast.lib"

[power]
workload = "test=workload"

# Scan is stitched in the layout; functional comparison holds the enable at 0
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan ports stand in the RTL with outputs tied low, and the flow swaps flops for scan flops and stitches the chains by location"

# AHB-Lite ports that carry nothing for this slave
[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "htrans[0] only tells SEQ from NONSEQ and BUSY from IDLE; the slave takes a transfer on htrans[1] and answers BUSY and IDLE alike, as the interface document states"

# Fabric crossing: the four-phase request and acknowledge, the core's reset flag, and the held buses
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.req"]
reason = "request of the four-phase register handshake, synchronised into clk by u_regs.u_req_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.ack", "u_regs.core_reset_flag"]
reason = "acknowledge and core reset flag, synchronised into hclk by u_ahb.u_ack_sync and u_ahb.u_flag_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.req_addr", "u_ahb.req_write", "u_ahb.req_wdata"]
reason = "address, direction and write data held by the bridge for the whole handshake and read by the core only after the synchronised request rises"

[[crossing]]
scheme = "qualified"
from = ["u_regs.ack_rdata"]
reason = "read data held by the core from before it raises the acknowledge until the request falls, and taken by the bridge only on the synchronised acknowledge"

# The chip's bump array can fall on the block at any of eight half-pitch phases (the feed points of
# each are in signoff/bumps/). The whole run judges the phase with the worst drop on the routed
# layouts of the RTL of f3aa914 and f341160 (runs/bump_phases.rst), and make ir-phases runs power and
# drop at every phase.
[vars]
bump_phase = "east0_north25"
