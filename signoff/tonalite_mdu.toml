include = ["signoff/tonalite_mdu.limits.toml", "signoff/tonalite_mdu.ports.toml", "flow/top_bumps.toml"]
design = "designs/tonalite_mdu.json"

# The top holds about five times a partition's cells, counted flat
patience = 4

# The test controller keeps the five scan clocks a fifth of the period apart in
# capture and shift, so paths between them are timed, not synchronized.
related_clocks = [["scan_clk_top", "scan_clk_xp", "scan_clk_xm", "scan_clk_yp", "scan_clk_ym"]]

# Build folder of the partitions, which a run from another checkout can point
# at with -D partitions=DIR
[vars]
partitions = "build"

[files]
synth = "build/tonalite_mdu/1_synth.v"
odb = "build/tonalite_mdu/6_final.odb"
gds = "build/tonalite_mdu/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tonalite_mdu.func.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/tonalite_mdu.capture.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tonalite_mdu.shift.sdc"]

# Activity from the sustained all-port multicast run of the bench
[power]
workload = "test=workload"

# SRAMs, with our own models in the kit's pin names
[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["models/fakeram7_64x28.sv"]

# Hardened partitions, from their own routed builds and views
[[macro]]
name = "mdu_port_ew"
lef = "$partitions/mdu_port_ew/views/mdu_port_ew.lef"
gds = "$partitions/mdu_port_ew/6_final.gds"
lib = { slow = "$partitions/mdu_port_ew/views/mdu_port_ew_ss.lib", typical = "$partitions/mdu_port_ew/views/mdu_port_ew_tt.lib", fast = "$partitions/mdu_port_ew/views/mdu_port_ew_ff.lib" }

[[macro]]
name = "mdu_port_ns"
lef = "$partitions/mdu_port_ns/views/mdu_port_ns.lef"
gds = "$partitions/mdu_port_ns/6_final.gds"
lib = { slow = "$partitions/mdu_port_ns/views/mdu_port_ns_ss.lib", typical = "$partitions/mdu_port_ns/views/mdu_port_ns_tt.lib", fast = "$partitions/mdu_port_ns/views/mdu_port_ns_ff.lib" }

# AHB-Lite bits that the register file never uses
[[allow]]
what = "constant_output"
names = ["ahb_hrdata[28]", "ahb_hrdata[29]", "ahb_hrdata[31]"]
reason = "the configuration registers use bits 27:0 at most, and the ID word 0x4D445501 has these three bits at zero, so they always read as zero"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "an AHB-Lite slave treats NONSEQ and SEQ alike, so only HTRANS[1] marks a transfer, and no configuration register takes write data above bit 27"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and stitched after global placement"

# Asynchronous resets
[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "fab_rst_n"]
modes = ["func"]
reason = "both reset pins are asserted asynchronously and pass two-flop synchronizers, one for the router and one for each fabric-reset clock"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "fab_rst_n"]
modes = ["capture", "shift"]
reason = "in test the same synchronizers run on scan_clk_top, and the pins stay asynchronous"

# The fabric side's own reset, in function mode only, holds the router end
# of the handshake in reset until the fabric side has dropped its request
[[crossing]]
scheme = "synchroniser"
from = ["fab_n"]
modes = ["func"]
reason = "the fabric side's synchronized reset passes a two-flop synchronizer on clk, whose output keeps the router end of the configuration crossing in reset until the fabric side's reset has ended"

# AHB-Lite handshake, in function mode only, since in test both of its sides
# run on scan_clk_top
[[crossing]]
scheme = "synchroniser"
from = ["cross_req", "cross_ack"]
modes = ["func"]
reason = "four-phase request and acknowledge, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["cross_addr", "cross_write", "cross_wdata"]
modes = ["func"]
reason = "address, direction and write data are loaded no later than the request rises and held until the acknowledge returns, and the router side acts on them two cycles after the request arrives"

[[crossing]]
scheme = "qualified"
from = ["cross_error", "cross_rdata"]
modes = ["func"]
reason = "response and read data are loaded no later than the acknowledge rises and held until the request falls, and the fabric side reads them two cycles after the acknowledge arrives"

# Code that no input reaches
[[coverage.exclude]]
module = "mdu_route"
text = ["end else if (from_yp) begin"]
reason = "in_port is tied to xp, xm, yp, ym or local at every instance, so the else of the last direction test is unreachable"
