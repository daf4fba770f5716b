include = "signoff/henan_hist_rf64.limits.toml"
design = "rf64/design.json"

# the layout judged; the part's own unless given on the command line (-D pnr=FOLDER)
[vars]
pnr = "build/rf64/pnr"

[files]
synth = "build/rf64/synth/henan_hist.v"
def = "$pnr/final.def"
gds = "$pnr/final.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]

# the frozen start, release 1.4's routed layout, places the 128-word file
[[macro]]
name = "fakeregfile_128x64"

[[mode]]
name = "func"
sdc = ["rf64/func.sdc"]

[[mode]]
name = "shift"
sdc = ["rf64/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after placement; the RTL leaves scan_in unread and ties scan_out to 0"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.command_busy_level", "u_cdc.core_busy_level", "u_cdc.core_link_ack", "u_cdc.core_link_request", "u_cdc.core_link_up", "u_cdc.fabric_link_ack", "u_cdc.fabric_link_request", "u_cdc.fabric_link_up", "u_cdc.message_ack", "u_cdc.message_request", "u_cdc.status_ack", "u_cdc.status_request", "u_ctrl.core_ready"]
reason = "handshake requests, acknowledges and status levels, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.request_command", "u_cdc.request_readout", "u_cdc.request_keep", "u_cdc.request_saturate", "u_cdc.request_bin_count"]
reason = "message fields are held in the fabric domain while the request is up, and the core loads them once the synchronized request arrives"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.status_bits"]
reason = "status bits are held in the core domain while the status request is up, and the fabric loads them once the synchronized request arrives"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset, asserted asynchronously and released through a reset synchronizer in each domain"

[[crossing]]
scheme = "reset"
from = ["u_cdc.fabric_reset_taken_n"]
to = ["u_cdc.u_fabric_reset_seen.*"]
modes = ["func"]
reason = "fabric reset as taken by the fabric at an hclk edge, asserted asynchronously in the core and released through the core's reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in shift test_mode bypasses the reset synchronizers and the tester holds rst_n static"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to the other"

[[allow]]
what = "unread_input"
names = ["haddr[4]", "haddr[5]", "haddr[6]", "haddr[7]", "haddr[8]", "haddr[9]", "haddr[10]", "haddr[11]", "haddr[12]", "haddr[13]", "haddr[14]", "haddr[15]", "haddr[16]", "haddr[17]", "haddr[18]", "haddr[19]", "haddr[20]", "haddr[21]", "haddr[22]", "haddr[23]", "haddr[24]", "haddr[25]", "haddr[26]", "haddr[27]", "haddr[28]", "haddr[29]", "haddr[30]", "haddr[31]", "htrans[0]", "hburst", "hprot", "hmastlock"]
reason = "the slave decodes haddr[3:2] and leaves the upper address bits to the interconnect; htrans[0], hburst, hprot and hmastlock carry nothing that a register slave with fixed timing needs"

[[allow]]
what = "constant_output"
names = ["hresp"]
reason = "every transfer ends with an OKAY response"

[frozen]
start = "build/1ghz_eco2/pnr/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the part is a drop-in for release 1.4 in the 1 GHz part's slot of the DSP core: the ports, their pin shapes and order and the outline of the routed 1.4 layout stay; cells and wires are placed and routed anew"
