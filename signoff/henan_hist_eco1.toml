include = "signoff/henan_hist_eco1.limits.toml"
design = "eco/design.json"

[files]
synth = "build/eco1/synth/henan_hist.v"
def = "build/eco1/pnr/final.def"
gds = "build/eco1/pnr/final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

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
start = "build/pnr/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
# the cells that the netlist patch leaves without a load: the gates and buffers that drove the
# replica 0 SRAM write pins of release 1.0 (the "removed" lines of build/eco1/pnr/changes.txt)
except = ["_18973_", "_18997_", "_18999_", "_19001_", "_19003_", "_19005_", "_19007_", "_19009_",
  "_19011_", "_19013_", "_19015_", "_19017_", "_19019_", "_19021_", "_19023_", "_19025_",
  "_19027_", "_19029_", "_19031_", "_19033_", "_19035_", "_19037_", "_19039_", "_19041_",
  "_19043_", "_19045_", "_19047_", "_19049_", "_19051_", "_19053_", "_19055_", "_19057_",
  "_19059_", "_19061_", "_19063_", "_19065_", "_19067_", "_19069_", "_19071_", "_19073_",
  "_19074_", "_19076_", "_19293_", "_19317_", "_19319_", "_19321_", "_19323_", "_19325_",
  "_19327_", "_19329_", "_19331_", "_19333_", "_19335_", "_19337_", "_19339_", "_19341_",
  "_19343_", "_19345_", "_19347_", "_19349_", "_19351_", "_19353_", "_19355_", "_19357_",
  "_19359_", "_19361_", "_19363_", "_19365_", "_19367_", "_19369_", "_19371_", "_19373_",
  "_19375_", "_19377_", "_19379_", "_19381_", "_19383_", "_19385_", "_19387_", "_19389_",
  "_19391_", "_19393_", "_19394_", "_19396_", "_19506_", "_19530_", "_19532_", "_19534_",
  "_19536_", "_19538_", "_19540_", "_19542_", "_19544_", "_19546_", "_19548_", "_19550_",
  "_19552_", "_19554_", "_19556_", "_19558_", "_19560_", "_19562_", "_19564_", "_19566_",
  "_19568_", "_19570_", "_19572_", "_19574_", "_19576_", "_19578_", "_19580_", "_19582_",
  "_19584_", "_19586_", "_19588_", "_19590_", "_19592_", "_19594_", "_19596_", "_19598_",
  "_19600_", "_19602_", "_19604_", "_19606_", "_19607_", "_19609_", "_19612_", "_19637_",
  "_19639_", "_19641_", "_19643_", "_19645_", "_19647_", "_19649_", "_19651_", "_19653_",
  "_19655_", "_19657_", "_19659_", "_19661_", "_19663_", "_19665_", "_19667_", "_19669_",
  "_19671_", "_19673_", "_19675_", "_19677_", "_19679_", "_19681_", "_19683_", "_19685_",
  "_19687_", "_19689_", "_19691_", "_19693_", "_19695_", "_19697_", "_19699_", "_19701_",
  "_19703_", "_19705_", "_19707_", "_19709_", "_19711_", "_19713_", "_19714_", "_19716_",
  "fanout2019", "fanout2021", "fanout2022", "hold2583", "hold2587", "hold2705", "hold2706",
  "hold2713", "hold2714", "hold2715", "hold2718", "hold2720", "hold2735", "hold2745", "hold2750",
  "hold2752", "hold2760", "hold2762", "hold2766", "hold2776", "hold2779", "hold2787", "hold2799",
  "hold2803", "hold2816", "hold2818", "hold2833", "hold3000", "hold3001", "hold3927", "hold3928",
  "rebuffer1123", "rebuffer1124", "rebuffer1126", "rebuffer2334", "rebuffer526", "rebuffer672",
  "rebuffer673", "rebuffer678", "rebuffer679", "rebuffer682", "rebuffer683", "rebuffer684",
  "rebuffer685", "rebuffer838", "rebuffer839", "rebuffer844", "rebuffer845", "rebuffer848",
  "rebuffer849", "rebuffer850", "rebuffer851"]
reason = "the ECO keeps the release's ports, pins, pin order and outline and every start cell in place; the cells listed under except drove only the replica 0 SRAM write pins of release 1.0, whose cones the patch replaces, and are removed as dead"

# bounds of the ECO, derived in the plan from the netlist patch before the layout run
[[goal]]
figure = "cells_added"
max = 1500

[[goal]]
figure = "cells_removed"
max = 250

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 3000

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.070

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.005
