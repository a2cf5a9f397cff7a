# ============================================================================
# hagfish_stw.toml
# Top level sign-off configuration
# ============================================================================

include = "signoff/hagfish_stw.limits.toml"
design  = "design.json"

# The walker's views and layout, and the top's results; -D views=FOLDER
# points at other views
[vars]
views  = "build/stw_walker/views"
walker = "build/stw_walker/results/asap7/stw_walker/base"
top    = "build/hagfish_stw/results/asap7/hagfish_stw/base"

[files]
synth = "build/hagfish_stw/synth.v"
odb   = "$top/6_final.odb"
gds   = "$top/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/hagfish_stw_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/hagfish_stw_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets beside the specification's
# ----------------------------------------------------------------------------
# Scan ports are idle in the functional mode but still timed, at half the
# core period from the mean clock arrival.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]

# While shifting, the tester drives and samples the scan ports and the
# resets at 40% of the 10 ns shift period, and holds the functional ports at
# their functional budgets.
[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name     = "*rst_n"
modes    = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name      = "lookup_*"
modes     = ["shift"]
input_ns  = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name      = "result_*"
modes     = ["shift"]
input_ns  = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name      = "axi_*"
modes     = ["shift"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name      = "apb_p*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Every port faces a neighbouring block over a short abutted connection: a
# four-strength buffer drives each input, and each output carries 4 fF.
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4

# ----------------------------------------------------------------------------
# Walker partition, hardened
# ----------------------------------------------------------------------------
[[macro]]
name = "stw_walker"
lef  = "$views/stw_walker.lef"
gds  = "$walker/6_final.gds"
lib  = { slow = "$views/stw_walker_slow.lib", typical = "$views/stw_walker_typ.lib", fast = "$views/stw_walker_fast.lib" }

# ----------------------------------------------------------------------------
# SRAMs inside the walkers, with the project's own models
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_registers.u_apb_bridge.request_reg"]
to     = ["u_registers.u_register_file.u_request_sync.meta_q_reg"]
reason = "the APB request of the four-phase handshake, into a two-stage synchronizer on clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_registers.u_register_file.acknowledge_reg"]
to     = ["u_registers.u_apb_bridge.u_acknowledge_sync.meta_q_reg"]
reason = "the core's acknowledge of the four-phase handshake, into a two-stage synchronizer on apb_clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_registers.u_register_file.core_ready_reg"]
to     = ["u_registers.u_apb_bridge.u_core_ready_sync.meta_q_reg"]
reason = "the core's end of reset and sweep, into a two-stage synchronizer on apb_clk"

[[crossing]]
scheme = "qualified"
from   = ["u_registers.u_apb_bridge.request_write_reg", "u_registers.u_apb_bridge.request_address*", "u_registers.u_apb_bridge.request_data*"]
reason = "request fields, held by the APB side while the request is high and taken by the core only after its synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_registers.u_register_file.response_data*", "u_registers.response_data*", "u_registers.u_register_file.response_error_reg"]
reason = "the response, held by the core from its acknowledge until the request falls and taken on the APB side only after its synchronized acknowledge; after a core reset the core takes no request before it has seen the request low, so a request raised across the reset is never decoded and the response holds; synthesis names five of its flops after the net one level up"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "the core reset pin, asserted asynchronously and released through u_core_reset_sync"

[[crossing]]
scheme = "reset"
from   = ["apb_rst_n"]
modes  = ["func"]
reason = "the APB reset pin, asserted asynchronously and released through u_apb_reset_sync"

[[crossing]]
scheme = "static"
from   = ["scan_in"]
to     = ["u_walker*.scan_in"]
reason = "the walkers' chain inputs come straight from the scan ports, which the functional mode leaves untimed for setup; scan_en is 0 in that mode, so no walker captures them, and the shift mode times them"

[[crossing]]
scheme = "other"
from   = ["rst_n", "apb_rst_n"]
modes  = ["shift"]
reason = "in test mode the reset pins bypass their synchronizers and the tester drives them in step with the scan clocks"

# ----------------------------------------------------------------------------
# Constant outputs and unread inputs
# ----------------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = [
  "axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]",
  "axi_araddr[4]", "axi_araddr[5]", "axi_arid[4]", "axi_arid[7]"
]
reason = "reads are whole 64-byte entries, so the byte offset is zero; the read ID is {1'b0, walker, line} with lines 0 to 11, so its top bit and the line field's top bit are zero (interface, sections 2.3 and 3.3)"

[[allow]]
what   = "unread_input"
names  = [
  "apb_paddr[0]", "apb_paddr[1]", "axi_rid[4]", "axi_rid[7]",
  "axi_rdata[385]", "axi_rdata[386]", "axi_rdata[387]", "axi_rdata[388]",
  "axi_rdata[389]", "axi_rdata[390]", "axi_rdata[391]", "axi_rdata[392]",
  "axi_rdata[393]", "axi_rdata[394]", "axi_rdata[395]", "axi_rdata[396]",
  "axi_rdata[397]", "axi_rdata[398]", "axi_rdata[399]", "axi_rdata[400]",
  "axi_rdata[401]", "axi_rdata[402]", "axi_rdata[403]", "axi_rdata[404]",
  "axi_rdata[405]", "axi_rdata[406]", "axi_rdata[407]", "axi_rdata[408]",
  "axi_rdata[409]", "axi_rdata[410]", "axi_rdata[411]", "axi_rdata[412]",
  "axi_rdata[413]", "axi_rdata[414]", "axi_rdata[415]", "axi_rdata[416]",
  "axi_rdata[417]", "axi_rdata[418]", "axi_rdata[419]", "axi_rdata[420]",
  "axi_rdata[421]", "axi_rdata[422]", "axi_rdata[423]", "axi_rdata[424]",
  "axi_rdata[425]", "axi_rdata[426]", "axi_rdata[427]", "axi_rdata[428]",
  "axi_rdata[429]", "axi_rdata[430]", "axi_rdata[431]", "axi_rdata[432]",
  "axi_rdata[433]", "axi_rdata[434]", "axi_rdata[435]", "axi_rdata[436]",
  "axi_rdata[437]", "axi_rdata[438]", "axi_rdata[439]", "axi_rdata[440]",
  "axi_rdata[441]", "axi_rdata[442]", "axi_rdata[443]", "axi_rdata[444]",
  "axi_rdata[445]", "axi_rdata[446]", "axi_rdata[447]", "axi_rdata[448]",
  "axi_rdata[449]", "axi_rdata[450]", "axi_rdata[451]", "axi_rdata[452]",
  "axi_rdata[453]", "axi_rdata[454]", "axi_rdata[455]", "axi_rdata[456]",
  "axi_rdata[457]", "axi_rdata[458]", "axi_rdata[459]", "axi_rdata[460]",
  "axi_rdata[461]", "axi_rdata[462]", "axi_rdata[463]", "axi_rdata[464]",
  "axi_rdata[465]", "axi_rdata[466]", "axi_rdata[467]", "axi_rdata[468]",
  "axi_rdata[469]", "axi_rdata[470]", "axi_rdata[471]", "axi_rdata[472]",
  "axi_rdata[473]", "axi_rdata[474]", "axi_rdata[475]", "axi_rdata[476]",
  "axi_rdata[477]", "axi_rdata[478]", "axi_rdata[479]", "axi_rdata[480]",
  "axi_rdata[481]", "axi_rdata[482]", "axi_rdata[483]", "axi_rdata[484]",
  "axi_rdata[485]", "axi_rdata[486]", "axi_rdata[487]", "axi_rdata[488]",
  "axi_rdata[489]", "axi_rdata[490]", "axi_rdata[491]", "axi_rdata[492]",
  "axi_rdata[493]", "axi_rdata[494]", "axi_rdata[495]", "axi_rdata[496]",
  "axi_rdata[497]", "axi_rdata[498]", "axi_rdata[499]", "axi_rdata[500]",
  "axi_rdata[501]", "axi_rdata[502]", "axi_rdata[503]", "axi_rdata[504]",
  "axi_rdata[505]", "axi_rdata[506]", "axi_rdata[507]", "axi_rdata[508]",
  "axi_rdata[509]", "axi_rdata[510]", "axi_rdata[511]"
]
reason = "APB addresses are word-aligned; the top bit and the line field's top bit of the read ID are always zero in a returned ID; entry bits 511 to 385 carry no field (interface, sections 2.3, 2.4 and 3.4)"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_out[32]", "scan_out[33]", "scan_out[34]", "scan_out[35]"]
stage  = "layout"
reason = "the flow swaps flops for scan flops after synthesis and stitches the top's four chains after placement; the RTL ties their outputs low"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# The block is fed from the chip's bumps: a checkerboard of VDD and VSS bumps
# 25 um apart, so each rail repeats every 50 um, with a feed point on every
# M9 strap of the bump's rail under its 16 um pad. The points below are
# written by 'python3 flow/hagfish_stw/bumps.py 795.96 227.34' from the die
# size at RTL freeze.
[power]
mode = "func"
sources.VDD = [
  ["M9", 18.000, 13.670], ["M9", 26.000, 13.670], ["M9", 66.000, 13.670], ["M9", 74.000, 13.670],
  ["M9", 122.000, 13.670], ["M9", 170.000, 13.670], ["M9", 178.000, 13.670], ["M9", 218.000, 13.670],
  ["M9", 226.000, 13.670], ["M9", 266.000, 13.670], ["M9", 274.000, 13.670], ["M9", 322.000, 13.670],
  ["M9", 370.000, 13.670], ["M9", 378.000, 13.670], ["M9", 418.000, 13.670], ["M9", 426.000, 13.670],
  ["M9", 466.000, 13.670], ["M9", 474.000, 13.670], ["M9", 522.000, 13.670], ["M9", 570.000, 13.670],
  ["M9", 578.000, 13.670], ["M9", 618.000, 13.670], ["M9", 626.000, 13.670], ["M9", 666.000, 13.670],
  ["M9", 674.000, 13.670], ["M9", 722.000, 13.670], ["M9", 770.000, 13.670], ["M9", 778.000, 13.670],
  ["M9", 42.000, 38.670], ["M9", 50.000, 38.670], ["M9", 98.000, 38.670], ["M9", 146.000, 38.670],
  ["M9", 154.000, 38.670], ["M9", 194.000, 38.670], ["M9", 202.000, 38.670], ["M9", 242.000, 38.670],
  ["M9", 250.000, 38.670], ["M9", 298.000, 38.670], ["M9", 346.000, 38.670], ["M9", 354.000, 38.670],
  ["M9", 394.000, 38.670], ["M9", 402.000, 38.670], ["M9", 442.000, 38.670], ["M9", 450.000, 38.670],
  ["M9", 498.000, 38.670], ["M9", 546.000, 38.670], ["M9", 554.000, 38.670], ["M9", 594.000, 38.670],
  ["M9", 602.000, 38.670], ["M9", 642.000, 38.670], ["M9", 650.000, 38.670], ["M9", 698.000, 38.670],
  ["M9", 746.000, 38.670], ["M9", 754.000, 38.670], ["M9", 18.000, 63.670], ["M9", 26.000, 63.670],
  ["M9", 66.000, 63.670], ["M9", 74.000, 63.670], ["M9", 122.000, 63.670], ["M9", 170.000, 63.670],
  ["M9", 178.000, 63.670], ["M9", 218.000, 63.670], ["M9", 226.000, 63.670], ["M9", 266.000, 63.670],
  ["M9", 274.000, 63.670], ["M9", 322.000, 63.670], ["M9", 370.000, 63.670], ["M9", 378.000, 63.670],
  ["M9", 418.000, 63.670], ["M9", 426.000, 63.670], ["M9", 466.000, 63.670], ["M9", 474.000, 63.670],
  ["M9", 522.000, 63.670], ["M9", 570.000, 63.670], ["M9", 578.000, 63.670], ["M9", 618.000, 63.670],
  ["M9", 626.000, 63.670], ["M9", 666.000, 63.670], ["M9", 674.000, 63.670], ["M9", 722.000, 63.670],
  ["M9", 770.000, 63.670], ["M9", 778.000, 63.670], ["M9", 42.000, 88.670], ["M9", 50.000, 88.670],
  ["M9", 98.000, 88.670], ["M9", 146.000, 88.670], ["M9", 154.000, 88.670], ["M9", 194.000, 88.670],
  ["M9", 202.000, 88.670], ["M9", 242.000, 88.670], ["M9", 250.000, 88.670], ["M9", 298.000, 88.670],
  ["M9", 346.000, 88.670], ["M9", 354.000, 88.670], ["M9", 394.000, 88.670], ["M9", 402.000, 88.670],
  ["M9", 442.000, 88.670], ["M9", 450.000, 88.670], ["M9", 498.000, 88.670], ["M9", 546.000, 88.670],
  ["M9", 554.000, 88.670], ["M9", 594.000, 88.670], ["M9", 602.000, 88.670], ["M9", 642.000, 88.670],
  ["M9", 650.000, 88.670], ["M9", 698.000, 88.670], ["M9", 746.000, 88.670], ["M9", 754.000, 88.670],
  ["M9", 18.000, 113.670], ["M9", 26.000, 113.670], ["M9", 66.000, 113.670], ["M9", 74.000, 113.670],
  ["M9", 122.000, 113.670], ["M9", 170.000, 113.670], ["M9", 178.000, 113.670], ["M9", 218.000, 113.670],
  ["M9", 226.000, 113.670], ["M9", 266.000, 113.670], ["M9", 274.000, 113.670], ["M9", 322.000, 113.670],
  ["M9", 370.000, 113.670], ["M9", 378.000, 113.670], ["M9", 418.000, 113.670], ["M9", 426.000, 113.670],
  ["M9", 466.000, 113.670], ["M9", 474.000, 113.670], ["M9", 522.000, 113.670], ["M9", 570.000, 113.670],
  ["M9", 578.000, 113.670], ["M9", 618.000, 113.670], ["M9", 626.000, 113.670], ["M9", 666.000, 113.670],
  ["M9", 674.000, 113.670], ["M9", 722.000, 113.670], ["M9", 770.000, 113.670], ["M9", 778.000, 113.670],
  ["M9", 42.000, 138.670], ["M9", 50.000, 138.670], ["M9", 98.000, 138.670], ["M9", 146.000, 138.670],
  ["M9", 154.000, 138.670], ["M9", 194.000, 138.670], ["M9", 202.000, 138.670], ["M9", 242.000, 138.670],
  ["M9", 250.000, 138.670], ["M9", 298.000, 138.670], ["M9", 346.000, 138.670], ["M9", 354.000, 138.670],
  ["M9", 394.000, 138.670], ["M9", 402.000, 138.670], ["M9", 442.000, 138.670], ["M9", 450.000, 138.670],
  ["M9", 498.000, 138.670], ["M9", 546.000, 138.670], ["M9", 554.000, 138.670], ["M9", 594.000, 138.670],
  ["M9", 602.000, 138.670], ["M9", 642.000, 138.670], ["M9", 650.000, 138.670], ["M9", 698.000, 138.670],
  ["M9", 746.000, 138.670], ["M9", 754.000, 138.670], ["M9", 18.000, 163.670], ["M9", 26.000, 163.670],
  ["M9", 66.000, 163.670], ["M9", 74.000, 163.670], ["M9", 122.000, 163.670], ["M9", 170.000, 163.670],
  ["M9", 178.000, 163.670], ["M9", 218.000, 163.670], ["M9", 226.000, 163.670], ["M9", 266.000, 163.670],
  ["M9", 274.000, 163.670], ["M9", 322.000, 163.670], ["M9", 370.000, 163.670], ["M9", 378.000, 163.670],
  ["M9", 418.000, 163.670], ["M9", 426.000, 163.670], ["M9", 466.000, 163.670], ["M9", 474.000, 163.670],
  ["M9", 522.000, 163.670], ["M9", 570.000, 163.670], ["M9", 578.000, 163.670], ["M9", 618.000, 163.670],
  ["M9", 626.000, 163.670], ["M9", 666.000, 163.670], ["M9", 674.000, 163.670], ["M9", 722.000, 163.670],
  ["M9", 770.000, 163.670], ["M9", 778.000, 163.670], ["M9", 42.000, 188.670], ["M9", 50.000, 188.670],
  ["M9", 98.000, 188.670], ["M9", 146.000, 188.670], ["M9", 154.000, 188.670], ["M9", 194.000, 188.670],
  ["M9", 202.000, 188.670], ["M9", 242.000, 188.670], ["M9", 250.000, 188.670], ["M9", 298.000, 188.670],
  ["M9", 346.000, 188.670], ["M9", 354.000, 188.670], ["M9", 394.000, 188.670], ["M9", 402.000, 188.670],
  ["M9", 442.000, 188.670], ["M9", 450.000, 188.670], ["M9", 498.000, 188.670], ["M9", 546.000, 188.670],
  ["M9", 554.000, 188.670], ["M9", 594.000, 188.670], ["M9", 602.000, 188.670], ["M9", 642.000, 188.670],
  ["M9", 650.000, 188.670], ["M9", 698.000, 188.670], ["M9", 746.000, 188.670], ["M9", 754.000, 188.670],
  ["M9", 18.000, 213.670], ["M9", 26.000, 213.670], ["M9", 66.000, 213.670], ["M9", 74.000, 213.670],
  ["M9", 122.000, 213.670], ["M9", 170.000, 213.670], ["M9", 178.000, 213.670], ["M9", 218.000, 213.670],
  ["M9", 226.000, 213.670], ["M9", 266.000, 213.670], ["M9", 274.000, 213.670], ["M9", 322.000, 213.670],
  ["M9", 370.000, 213.670], ["M9", 378.000, 213.670], ["M9", 418.000, 213.670], ["M9", 426.000, 213.670],
  ["M9", 466.000, 213.670], ["M9", 474.000, 213.670], ["M9", 522.000, 213.670], ["M9", 570.000, 213.670],
  ["M9", 578.000, 213.670], ["M9", 618.000, 213.670], ["M9", 626.000, 213.670], ["M9", 666.000, 213.670],
  ["M9", 674.000, 213.670], ["M9", 722.000, 213.670], ["M9", 770.000, 213.670], ["M9", 778.000, 213.670],
]
sources.VSS = [
  ["M9", 46.000, 13.670], ["M9", 54.000, 13.670], ["M9", 94.000, 13.670], ["M9", 102.000, 13.670],
  ["M9", 142.000, 13.670], ["M9", 150.000, 13.670], ["M9", 198.000, 13.670], ["M9", 246.000, 13.670],
  ["M9", 254.000, 13.670], ["M9", 294.000, 13.670], ["M9", 302.000, 13.670], ["M9", 342.000, 13.670],
  ["M9", 350.000, 13.670], ["M9", 398.000, 13.670], ["M9", 446.000, 13.670], ["M9", 454.000, 13.670],
  ["M9", 494.000, 13.670], ["M9", 502.000, 13.670], ["M9", 542.000, 13.670], ["M9", 550.000, 13.670],
  ["M9", 598.000, 13.670], ["M9", 646.000, 13.670], ["M9", 654.000, 13.670], ["M9", 694.000, 13.670],
  ["M9", 702.000, 13.670], ["M9", 742.000, 13.670], ["M9", 750.000, 13.670], ["M9", 22.000, 38.670],
  ["M9", 70.000, 38.670], ["M9", 78.000, 38.670], ["M9", 118.000, 38.670], ["M9", 126.000, 38.670],
  ["M9", 166.000, 38.670], ["M9", 174.000, 38.670], ["M9", 222.000, 38.670], ["M9", 270.000, 38.670],
  ["M9", 278.000, 38.670], ["M9", 318.000, 38.670], ["M9", 326.000, 38.670], ["M9", 366.000, 38.670],
  ["M9", 374.000, 38.670], ["M9", 422.000, 38.670], ["M9", 470.000, 38.670], ["M9", 478.000, 38.670],
  ["M9", 518.000, 38.670], ["M9", 526.000, 38.670], ["M9", 566.000, 38.670], ["M9", 574.000, 38.670],
  ["M9", 622.000, 38.670], ["M9", 670.000, 38.670], ["M9", 678.000, 38.670], ["M9", 718.000, 38.670],
  ["M9", 726.000, 38.670], ["M9", 766.000, 38.670], ["M9", 774.000, 38.670], ["M9", 46.000, 63.670],
  ["M9", 54.000, 63.670], ["M9", 94.000, 63.670], ["M9", 102.000, 63.670], ["M9", 142.000, 63.670],
  ["M9", 150.000, 63.670], ["M9", 198.000, 63.670], ["M9", 246.000, 63.670], ["M9", 254.000, 63.670],
  ["M9", 294.000, 63.670], ["M9", 302.000, 63.670], ["M9", 342.000, 63.670], ["M9", 350.000, 63.670],
  ["M9", 398.000, 63.670], ["M9", 446.000, 63.670], ["M9", 454.000, 63.670], ["M9", 494.000, 63.670],
  ["M9", 502.000, 63.670], ["M9", 542.000, 63.670], ["M9", 550.000, 63.670], ["M9", 598.000, 63.670],
  ["M9", 646.000, 63.670], ["M9", 654.000, 63.670], ["M9", 694.000, 63.670], ["M9", 702.000, 63.670],
  ["M9", 742.000, 63.670], ["M9", 750.000, 63.670], ["M9", 22.000, 88.670], ["M9", 70.000, 88.670],
  ["M9", 78.000, 88.670], ["M9", 118.000, 88.670], ["M9", 126.000, 88.670], ["M9", 166.000, 88.670],
  ["M9", 174.000, 88.670], ["M9", 222.000, 88.670], ["M9", 270.000, 88.670], ["M9", 278.000, 88.670],
  ["M9", 318.000, 88.670], ["M9", 326.000, 88.670], ["M9", 366.000, 88.670], ["M9", 374.000, 88.670],
  ["M9", 422.000, 88.670], ["M9", 470.000, 88.670], ["M9", 478.000, 88.670], ["M9", 518.000, 88.670],
  ["M9", 526.000, 88.670], ["M9", 566.000, 88.670], ["M9", 574.000, 88.670], ["M9", 622.000, 88.670],
  ["M9", 670.000, 88.670], ["M9", 678.000, 88.670], ["M9", 718.000, 88.670], ["M9", 726.000, 88.670],
  ["M9", 766.000, 88.670], ["M9", 774.000, 88.670], ["M9", 46.000, 113.670], ["M9", 54.000, 113.670],
  ["M9", 94.000, 113.670], ["M9", 102.000, 113.670], ["M9", 142.000, 113.670], ["M9", 150.000, 113.670],
  ["M9", 198.000, 113.670], ["M9", 246.000, 113.670], ["M9", 254.000, 113.670], ["M9", 294.000, 113.670],
  ["M9", 302.000, 113.670], ["M9", 342.000, 113.670], ["M9", 350.000, 113.670], ["M9", 398.000, 113.670],
  ["M9", 446.000, 113.670], ["M9", 454.000, 113.670], ["M9", 494.000, 113.670], ["M9", 502.000, 113.670],
  ["M9", 542.000, 113.670], ["M9", 550.000, 113.670], ["M9", 598.000, 113.670], ["M9", 646.000, 113.670],
  ["M9", 654.000, 113.670], ["M9", 694.000, 113.670], ["M9", 702.000, 113.670], ["M9", 742.000, 113.670],
  ["M9", 750.000, 113.670], ["M9", 22.000, 138.670], ["M9", 70.000, 138.670], ["M9", 78.000, 138.670],
  ["M9", 118.000, 138.670], ["M9", 126.000, 138.670], ["M9", 166.000, 138.670], ["M9", 174.000, 138.670],
  ["M9", 222.000, 138.670], ["M9", 270.000, 138.670], ["M9", 278.000, 138.670], ["M9", 318.000, 138.670],
  ["M9", 326.000, 138.670], ["M9", 366.000, 138.670], ["M9", 374.000, 138.670], ["M9", 422.000, 138.670],
  ["M9", 470.000, 138.670], ["M9", 478.000, 138.670], ["M9", 518.000, 138.670], ["M9", 526.000, 138.670],
  ["M9", 566.000, 138.670], ["M9", 574.000, 138.670], ["M9", 622.000, 138.670], ["M9", 670.000, 138.670],
  ["M9", 678.000, 138.670], ["M9", 718.000, 138.670], ["M9", 726.000, 138.670], ["M9", 766.000, 138.670],
  ["M9", 774.000, 138.670], ["M9", 46.000, 163.670], ["M9", 54.000, 163.670], ["M9", 94.000, 163.670],
  ["M9", 102.000, 163.670], ["M9", 142.000, 163.670], ["M9", 150.000, 163.670], ["M9", 198.000, 163.670],
  ["M9", 246.000, 163.670], ["M9", 254.000, 163.670], ["M9", 294.000, 163.670], ["M9", 302.000, 163.670],
  ["M9", 342.000, 163.670], ["M9", 350.000, 163.670], ["M9", 398.000, 163.670], ["M9", 446.000, 163.670],
  ["M9", 454.000, 163.670], ["M9", 494.000, 163.670], ["M9", 502.000, 163.670], ["M9", 542.000, 163.670],
  ["M9", 550.000, 163.670], ["M9", 598.000, 163.670], ["M9", 646.000, 163.670], ["M9", 654.000, 163.670],
  ["M9", 694.000, 163.670], ["M9", 702.000, 163.670], ["M9", 742.000, 163.670], ["M9", 750.000, 163.670],
  ["M9", 22.000, 188.670], ["M9", 70.000, 188.670], ["M9", 78.000, 188.670], ["M9", 118.000, 188.670],
  ["M9", 126.000, 188.670], ["M9", 166.000, 188.670], ["M9", 174.000, 188.670], ["M9", 222.000, 188.670],
  ["M9", 270.000, 188.670], ["M9", 278.000, 188.670], ["M9", 318.000, 188.670], ["M9", 326.000, 188.670],
  ["M9", 366.000, 188.670], ["M9", 374.000, 188.670], ["M9", 422.000, 188.670], ["M9", 470.000, 188.670],
  ["M9", 478.000, 188.670], ["M9", 518.000, 188.670], ["M9", 526.000, 188.670], ["M9", 566.000, 188.670],
  ["M9", 574.000, 188.670], ["M9", 622.000, 188.670], ["M9", 670.000, 188.670], ["M9", 678.000, 188.670],
  ["M9", 718.000, 188.670], ["M9", 726.000, 188.670], ["M9", 766.000, 188.670], ["M9", 774.000, 188.670],
  ["M9", 46.000, 213.670], ["M9", 54.000, 213.670], ["M9", 94.000, 213.670], ["M9", 102.000, 213.670],
  ["M9", 142.000, 213.670], ["M9", 150.000, 213.670], ["M9", 198.000, 213.670], ["M9", 246.000, 213.670],
  ["M9", 254.000, 213.670], ["M9", 294.000, 213.670], ["M9", 302.000, 213.670], ["M9", 342.000, 213.670],
  ["M9", 350.000, 213.670], ["M9", 398.000, 213.670], ["M9", 446.000, 213.670], ["M9", 454.000, 213.670],
  ["M9", 494.000, 213.670], ["M9", 502.000, 213.670], ["M9", 542.000, 213.670], ["M9", 550.000, 213.670],
  ["M9", 598.000, 213.670], ["M9", 646.000, 213.670], ["M9", 654.000, 213.670], ["M9", 694.000, 213.670],
  ["M9", 702.000, 213.670], ["M9", 742.000, 213.670], ["M9", 750.000, 213.670],
]
