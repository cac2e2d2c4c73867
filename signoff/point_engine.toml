include = "signoff/point_engine.limits.toml"
name = "point_engine-$variant"
design = "designs/point_engine.json"

[vars]
variant = "base"

[files]
synth = "build/point_engine/$variant/synth/netlist.v"
def = "build/point_engine/$variant/final/final.def"
gds = "build/point_engine/$variant/final/final.gds"

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

[[mode]]
name = "func"
sdc = ["constraints/point_engine/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/point_engine/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains are stitched after the first global placement"

[[allow]]
what = "unread_input"
names = ["test_mode", "cfg_huber_threshold", "obs_data[192]", "obs_data[193]", "obs_data[194]", "obs_data[195]", "obs_data[196]", "obs_data[197]", "obs_data[198]", "obs_data[199]", "obs_data[200]", "obs_data[201]", "obs_data[202]", "obs_data[203]", "obs_data[204]", "obs_data[205]", "obs_data[206]", "obs_data[207]", "obs_data[208]", "obs_data[209]", "obs_data[210]", "obs_data[211]", "obs_data[212]", "obs_data[213]", "obs_data[214]", "obs_data[215]", "obs_data[216]", "obs_data[217]", "obs_data[218]", "obs_data[219]", "obs_data[220]", "obs_data[221]", "obs_data[222]", "obs_data[223]", "obs_data[228]", "obs_data[229]", "obs_data[230]", "obs_data[231]", "obs_data[240]", "obs_data[241]", "obs_data[242]", "obs_data[243]", "obs_data[244]", "obs_data[245]", "obs_data[246]", "obs_data[247]", "obs_data[248]", "obs_data[249]", "obs_data[250]", "obs_data[251]", "obs_data[252]", "obs_data[253]", "obs_data[254]", "obs_data[255]"]
reason = "test_mode serves the top's test logic only; the base revision stores the Huber threshold but does not use it; obs_data bits 223:192 carry the residuals in beats 0 and 1, which only the final revision reads, and are reserved in beat 2, and bits 231:228 and 255:240 the reserved fields of the control word"
