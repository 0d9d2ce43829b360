include = "signoff/fusion_engine_140.limits.toml"
# the base's design description with the grade's period in the bench and constraints (make grade-design)
design = "$build/src/design.json"
patience = 3

# the grade's build folder, below the base's
[vars]
build = "build/grade140"

[files]
synth = "$build/synth/fusion_engine.v"
def = "$build/flow/final/fusion_engine.def"
gds = "$build/flow/final/fusion_engine.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lef = "$build/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
lef = "$build/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"
lef = "$build/lef/RM_IHPSG13_1P_256x16_c2_bm_bist.lef"

[[mode]]
name = "func"
sdc = ["constraints/fusion_engine_140.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fusion_engine.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot"]
reason = "the AHB-Lite slave treats every beat as a single transfer and has no protection checks"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "NONSEQ and SEQ start the same transfer, and IDLE and BUSY the same zero-wait OKAY, so only htrans[1] decides"

[[allow]]
what = "unread_input"
names = ["b_hsync"]
reason = "b_hsync rises with a_hsync by specification, so line periods of both channels are counted from a_hsync alone"

[[crossing]]
scheme = "reset"
from = ["pix_rst_n", "fab_rst_n"]
modes = ["func"]
reason = "asynchronous resets, released through a two-flop synchronizer in their own domain"

[decks]
extra_rules = false

# Power and static drop at sustained full rate: the workload run's window of eight whole line periods inside a
# frame of rows of 512 groups at the least horizontal and vertical blanking, with B at ratio 1 and a word in
# every cycle of its lines (design plan, section "Power")
[power]
from_ns = "full_rate_from_ns"
to_ns = "full_rate_to_ns"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_bridge.request", "u_register_bridge.acknowledge"]
reason = "four-phase handshake of the register bridge: each line is held until the other side answers, and enters the other domain through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_bridge.u_sync_pix_reset.q"]
modes = ["func"]
reason = "the pixel domain's release permit: a level that pix_rst_n clears asynchronously and that rises two fab_clk edges after pix_rst_n rises, taken by the two flops of the pixel reset synchronizer, whose output releases the pixel domain"

[[crossing]]
scheme = "qualified"
from = ["u_register_bridge.address_hold", "u_register_bridge.wdata_hold", "u_register_bridge.write_hold"]
reason = "held from before the request rises until the acknowledge is seen, and read by the pixel side only on a rising edge of the synchronized request. After a fabric reset they stay valid for a dropped transfer only because fab_clk is at most half of pix_clk's frequency, so the next transfer changes them after the pixel side has finished with the dropped one"

[[crossing]]
scheme = "qualified"
from = ["u_control_registers.reg_rdata", "u_control_registers.reg_error"]
to = ["u_register_bridge.ahb_hrdata", "u_register_bridge.state"]
reason = "held from before the acknowledge rises until the request falls, and taken by the fabric side only while the synchronized acknowledge is high. After a fabric reset this holds for the next transfer only because fab_clk is at most half of pix_clk's frequency, so the pixel side has finished with the dropped transfer before the next one is requested"


# The grade is the base's RTL and bench, whose planted faults the base's configuration runs; the grade
# lists none of its own.
