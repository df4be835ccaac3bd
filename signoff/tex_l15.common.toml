# tex_l15 sign-off settings of every revision

# power at the workload, fed at the parent's bumps
# The bump feed points stand in signoff/tex_l15.bumps.toml, which
# scripts/bump_sources.py writes from the routed grid.
[power]
mode = "func"

# scan ports, against the clock of their chain
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

# every port while the chains shift
[[timing.port]]
name = ["l1_*", "inv_*", "l2_*", "ahb_*", "hresetn", "scan_*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# outputs and inputs that the interface fixes
[[allow]]
what = "constant_output"
names = ["l2_req_id[6]", "l2_req_id[7]", "l2_req_id[8]", "l2_req_id[9]", "l2_req_id[10]", "l2_req_id[11]", "l2_req_id[12]", "l2_req_id[13]", "l2_req_id[14]", "l2_req_id[15]"]
reason = "the L2 ID carries the bank and entry in its low six bits, and the fabric's upper bits are zero"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "the slave treats NONSEQ and SEQ transfers alike, so only the high bit of the transfer type is read"

# RAM macros of the kit, with models of our own
[[macro]]
name = "fakeram7_256x256"
model = ["macros/fakeram7_256x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["macros/fakeram7_64x28.sv"]

# scan chains, stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps flops for scan flops and stitches the chains by placement"

# core reset
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
stages = 2
modes = ["func"]
reason = "two synchronizer stages, then a third register for the core, so that ports close one cycle before the logic behind them"

# register bridge between hclk and clk_core
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.request"]
reason = "four-phase request, a level that stays high until the acknowledge is seen"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge_core.acknowledge", "u_bridge_core.core_up"]
reason = "four-phase acknowledge and the flag that the core side is out of reset, both levels"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.request_word", "u_ahb_slave.request_write", "u_ahb_slave.request_wdata"]
reason = "loaded before the request rises and held until the acknowledge is seen, read by the core only while its synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_bridge_core.response_rdata"]
reason = "loaded with the access, before the acknowledge rises, and read by the slave only once its synchronized acknowledge is high"

# outline, frozen with the RTL at 46% utilization
[[goal]]
figure = "core_width_um"
min = 407.80
max = 407.82

[[goal]]
figure = "core_height_um"
min = 204.11
max = 204.13

[[goal]]
figure = "die_width_um"
min = 416.87
max = 416.89

[[goal]]
figure = "die_height_um"
min = 208.43
max = 208.45
