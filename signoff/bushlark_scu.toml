include = "signoff/bushlark_scu.limits.toml"
name = "bushlark_scu-$variant"
design = "designs/bushlark_scu.json"
related_clocks = [["core_clk", "ctrl_clk"]]

[vars]
variant = "base"

[files]
synth = "build/bushlark_scu/$variant/synth/netlist.v"
def = "build/bushlark_scu/$variant/final/final.def"
gds = "build/bushlark_scu/$variant/final/final.gds"

# The top bench takes twelve runs at most, so two more are extra runs of the same bench: the set that ran slowest
# before each tile held three items and returned credits to the top, when one busy tile stalled every tile's answers
# at the shared link head, and core resets raced against a readout's last beat, which the readout and the
# observation input counted as taken while the ports' reset gating hid the transfer.
[[extra_bench]]
top = "bushlark_scu_tb"
files = ["tb/bushlark_scu_tb.sv"]
plusargs = ["+test=repeat_stall", "+test=last_beat_reset"]

[[macro]]
name = "point_engine"
lef = "build/point_engine/$variant/views/point_engine.lef"
gds = "build/point_engine/$variant/final/final.gds"
lib = { slow = "build/point_engine/$variant/views/point_engine_slow.lib", fast = "build/point_engine/$variant/views/point_engine_fast.lib", typical = "build/point_engine/$variant/views/point_engine_typical.lib" }
report = "build/signoff/point_engine-$variant/report.json"

[[macro]]
name = "scatter_tile"
lef = "build/scatter_tile/$variant/views/scatter_tile.lef"
gds = "build/scatter_tile/$variant/final/final.gds"
lib = { slow = "build/scatter_tile/$variant/views/scatter_tile_slow.lib", fast = "build/scatter_tile/$variant/views/scatter_tile_fast.lib", typical = "build/scatter_tile/$variant/views/scatter_tile_typical.lib" }
report = "build/signoff/scatter_tile-$variant/report.json"

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/bushlark_scu/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bushlark_scu/shift.sdc"]

[[crossing]]
scheme = "reset"
from = ["rst_n", "ctrl_rst_n"]
modes = ["func"]
reason = "the core and control resets are asynchronous inputs, each released through its own two-stage synchronizer"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains are stitched after the first global placement"

[power]
sources.VDD = [["M9", 5.74, 11.25], ["M9", 5.74, 17.25], ["M9", 5.74, 23.25], ["M9", 5.74, 45.75], ["M9", 5.74, 51.75], ["M9", 5.74, 57.75], ["M9", 5.74, 80.25], ["M9", 5.74, 86.25], ["M9", 5.74, 92.25], ["M9", 5.74, 114.75], ["M9", 5.74, 120.75], ["M9", 5.74, 126.75], ["M9", 5.74, 149.25], ["M9", 5.74, 155.25], ["M9", 5.74, 161.25], ["M9", 48.94, 11.25], ["M9", 48.94, 17.25], ["M9", 48.94, 23.25], ["M9", 48.94, 45.75], ["M9", 48.94, 51.75], ["M9", 48.94, 57.75], ["M9", 48.94, 80.25], ["M9", 48.94, 86.25], ["M9", 48.94, 92.25], ["M9", 48.94, 114.75], ["M9", 48.94, 120.75], ["M9", 48.94, 126.75], ["M9", 48.94, 149.25], ["M9", 48.94, 155.25], ["M9", 48.94, 161.25], ["M9", 92.14, 11.25], ["M9", 92.14, 17.25], ["M9", 92.14, 23.25], ["M9", 92.14, 45.75], ["M9", 92.14, 51.75], ["M9", 92.14, 57.75], ["M9", 92.14, 80.25], ["M9", 92.14, 86.25], ["M9", 92.14, 92.25], ["M9", 92.14, 114.75], ["M9", 92.14, 120.75], ["M9", 92.14, 126.75], ["M9", 92.14, 149.25], ["M9", 92.14, 155.25], ["M9", 92.14, 161.25], ["M9", 135.34, 11.25], ["M9", 135.34, 17.25], ["M9", 135.34, 23.25], ["M9", 135.34, 45.75], ["M9", 135.34, 51.75], ["M9", 135.34, 57.75], ["M9", 135.34, 80.25], ["M9", 135.34, 86.25], ["M9", 135.34, 92.25], ["M9", 135.34, 114.75], ["M9", 135.34, 120.75], ["M9", 135.34, 126.75], ["M9", 135.34, 149.25], ["M9", 135.34, 155.25], ["M9", 135.34, 161.25], ["M9", 178.54, 11.25], ["M9", 178.54, 17.25], ["M9", 178.54, 23.25], ["M9", 178.54, 45.75], ["M9", 178.54, 51.75], ["M9", 178.54, 57.75], ["M9", 178.54, 80.25], ["M9", 178.54, 86.25], ["M9", 178.54, 92.25], ["M9", 178.54, 114.75], ["M9", 178.54, 120.75], ["M9", 178.54, 126.75], ["M9", 178.54, 149.25], ["M9", 178.54, 155.25], ["M9", 178.54, 161.25], ["M9", 221.74, 11.25], ["M9", 221.74, 17.25], ["M9", 221.74, 23.25], ["M9", 221.74, 45.75], ["M9", 221.74, 51.75], ["M9", 221.74, 57.75], ["M9", 221.74, 80.25], ["M9", 221.74, 86.25], ["M9", 221.74, 92.25], ["M9", 221.74, 114.75], ["M9", 221.74, 120.75], ["M9", 221.74, 126.75], ["M9", 221.74, 149.25], ["M9", 221.74, 155.25], ["M9", 221.74, 161.25], ["M9", 264.94, 11.25], ["M9", 264.94, 17.25], ["M9", 264.94, 23.25], ["M9", 264.94, 45.75], ["M9", 264.94, 51.75], ["M9", 264.94, 57.75], ["M9", 264.94, 80.25], ["M9", 264.94, 86.25], ["M9", 264.94, 92.25], ["M9", 264.94, 114.75], ["M9", 264.94, 120.75], ["M9", 264.94, 126.75], ["M9", 264.94, 149.25], ["M9", 264.94, 155.25], ["M9", 264.94, 161.25], ["M9", 308.14, 11.25], ["M9", 308.14, 17.25], ["M9", 308.14, 23.25], ["M9", 308.14, 45.75], ["M9", 308.14, 51.75], ["M9", 308.14, 57.75], ["M9", 308.14, 80.25], ["M9", 308.14, 86.25], ["M9", 308.14, 92.25], ["M9", 308.14, 114.75], ["M9", 308.14, 120.75], ["M9", 308.14, 126.75], ["M9", 308.14, 149.25], ["M9", 308.14, 155.25], ["M9", 308.14, 161.25], ["M9", 351.34, 11.25], ["M9", 351.34, 17.25], ["M9", 351.34, 23.25], ["M9", 351.34, 45.75], ["M9", 351.34, 51.75], ["M9", 351.34, 57.75], ["M9", 351.34, 80.25], ["M9", 351.34, 86.25], ["M9", 351.34, 92.25], ["M9", 351.34, 114.75], ["M9", 351.34, 120.75], ["M9", 351.34, 126.75], ["M9", 351.34, 149.25], ["M9", 351.34, 155.25], ["M9", 351.34, 161.25]]
sources.VSS = [["M9", 24.14, 11.25], ["M9", 24.14, 17.25], ["M9", 24.14, 23.25], ["M9", 24.14, 45.75], ["M9", 24.14, 51.75], ["M9", 24.14, 57.75], ["M9", 24.14, 80.25], ["M9", 24.14, 86.25], ["M9", 24.14, 92.25], ["M9", 24.14, 114.75], ["M9", 24.14, 120.75], ["M9", 24.14, 126.75], ["M9", 24.14, 149.25], ["M9", 24.14, 155.25], ["M9", 24.14, 161.25], ["M9", 67.34, 11.25], ["M9", 67.34, 17.25], ["M9", 67.34, 23.25], ["M9", 67.34, 45.75], ["M9", 67.34, 51.75], ["M9", 67.34, 57.75], ["M9", 67.34, 80.25], ["M9", 67.34, 86.25], ["M9", 67.34, 92.25], ["M9", 67.34, 114.75], ["M9", 67.34, 120.75], ["M9", 67.34, 126.75], ["M9", 67.34, 149.25], ["M9", 67.34, 155.25], ["M9", 67.34, 161.25], ["M9", 110.54, 11.25], ["M9", 110.54, 17.25], ["M9", 110.54, 23.25], ["M9", 110.54, 45.75], ["M9", 110.54, 51.75], ["M9", 110.54, 57.75], ["M9", 110.54, 80.25], ["M9", 110.54, 86.25], ["M9", 110.54, 92.25], ["M9", 110.54, 114.75], ["M9", 110.54, 120.75], ["M9", 110.54, 126.75], ["M9", 110.54, 149.25], ["M9", 110.54, 155.25], ["M9", 110.54, 161.25], ["M9", 153.74, 11.25], ["M9", 153.74, 17.25], ["M9", 153.74, 23.25], ["M9", 153.74, 45.75], ["M9", 153.74, 51.75], ["M9", 153.74, 57.75], ["M9", 153.74, 80.25], ["M9", 153.74, 86.25], ["M9", 153.74, 92.25], ["M9", 153.74, 114.75], ["M9", 153.74, 120.75], ["M9", 153.74, 126.75], ["M9", 153.74, 149.25], ["M9", 153.74, 155.25], ["M9", 153.74, 161.25], ["M9", 196.94, 11.25], ["M9", 196.94, 17.25], ["M9", 196.94, 23.25], ["M9", 196.94, 45.75], ["M9", 196.94, 51.75], ["M9", 196.94, 57.75], ["M9", 196.94, 80.25], ["M9", 196.94, 86.25], ["M9", 196.94, 92.25], ["M9", 196.94, 114.75], ["M9", 196.94, 120.75], ["M9", 196.94, 126.75], ["M9", 196.94, 149.25], ["M9", 196.94, 155.25], ["M9", 196.94, 161.25], ["M9", 240.14, 11.25], ["M9", 240.14, 17.25], ["M9", 240.14, 23.25], ["M9", 240.14, 45.75], ["M9", 240.14, 51.75], ["M9", 240.14, 57.75], ["M9", 240.14, 80.25], ["M9", 240.14, 86.25], ["M9", 240.14, 92.25], ["M9", 240.14, 114.75], ["M9", 240.14, 120.75], ["M9", 240.14, 126.75], ["M9", 240.14, 149.25], ["M9", 240.14, 155.25], ["M9", 240.14, 161.25], ["M9", 283.34, 11.25], ["M9", 283.34, 17.25], ["M9", 283.34, 23.25], ["M9", 283.34, 45.75], ["M9", 283.34, 51.75], ["M9", 283.34, 57.75], ["M9", 283.34, 80.25], ["M9", 283.34, 86.25], ["M9", 283.34, 92.25], ["M9", 283.34, 114.75], ["M9", 283.34, 120.75], ["M9", 283.34, 126.75], ["M9", 283.34, 149.25], ["M9", 283.34, 155.25], ["M9", 283.34, 161.25], ["M9", 326.54, 11.25], ["M9", 326.54, 17.25], ["M9", 326.54, 23.25], ["M9", 326.54, 45.75], ["M9", 326.54, 51.75], ["M9", 326.54, 57.75], ["M9", 326.54, 80.25], ["M9", 326.54, 86.25], ["M9", 326.54, 92.25], ["M9", 326.54, 114.75], ["M9", 326.54, 120.75], ["M9", 326.54, 126.75], ["M9", 326.54, 149.25], ["M9", 326.54, 155.25], ["M9", 326.54, 161.25]]

[[allow]]
what = "unread_input"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]", "obs_data[192]", "obs_data[193]", "obs_data[194]", "obs_data[195]", "obs_data[196]", "obs_data[197]", "obs_data[198]", "obs_data[199]", "obs_data[200]", "obs_data[201]", "obs_data[202]", "obs_data[203]", "obs_data[204]", "obs_data[205]", "obs_data[206]", "obs_data[207]", "obs_data[208]", "obs_data[209]", "obs_data[210]", "obs_data[211]", "obs_data[212]", "obs_data[213]", "obs_data[214]", "obs_data[215]", "obs_data[216]", "obs_data[217]", "obs_data[218]", "obs_data[219]", "obs_data[220]", "obs_data[221]", "obs_data[222]", "obs_data[223]", "obs_data[228]", "obs_data[229]", "obs_data[230]", "obs_data[231]", "obs_data[240]", "obs_data[241]", "obs_data[242]", "obs_data[243]", "obs_data[244]", "obs_data[245]", "obs_data[246]", "obs_data[247]", "obs_data[248]", "obs_data[249]", "obs_data[250]", "obs_data[251]", "obs_data[252]", "obs_data[253]", "obs_data[254]", "obs_data[255]"]
reason = "bits 1:0 of an AXI4-Lite address are ignored, since the registers are word aligned; obs_data bits 223:192 carry the residuals in beats 0 and 1, which only the final revision reads, and are reserved in beat 2, and bits 231:228 and 255:240 the reserved fields of the control word"

[[allow]]
what = "constant_output"
names = ["axi_bresp", "axi_rresp"]
reason = "every access is answered OKAY, a read of an address that is not listed returning zero and a write to one being ignored"
