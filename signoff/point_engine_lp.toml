include = "signoff/point_engine_lp.limits.toml"
name = "point_engine_lp"
design = "designs/point_engine_lp.json"

# the low-power revision's point engine: the final revision's function with idle lane stages gated, laid out anew
# for a 1.000 ns core clock
[vars]
variant = "lp"

[files]
synth = "build/point_engine/$variant/synth/netlist.v"
def = "build/point_engine/$variant/final/final.def"
gds = "build/point_engine/$variant/final/final.gds"

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[frozen]
start = "build/point_engine/base/final/final.def"
keep = ["pins", "pin_order", "outline"]
reason = "the low-power revision is a drop-in for the base: it keeps the base revision's outline and every pin's shape, layer and place"

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

[[mode]]
name = "func"
sdc = ["constraints/point_engine/func_1ghz.sdc"]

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
names = ["test_mode", "cfg_huber_threshold[31]", "obs_data[223]", "obs_data[228]", "obs_data[229]", "obs_data[230]", "obs_data[231]", "obs_data[240]", "obs_data[241]", "obs_data[242]", "obs_data[243]", "obs_data[244]", "obs_data[245]", "obs_data[246]", "obs_data[247]", "obs_data[248]", "obs_data[249]", "obs_data[250]", "obs_data[251]", "obs_data[252]", "obs_data[253]", "obs_data[254]", "obs_data[255]"]
reason = "test_mode serves the top's test logic only; the weighting uses the magnitudes of the threshold and of the residuals, so their sign bits (cfg_huber_threshold bit 31, obs_data bit 223 in beats 0 and 1) are not read, and bit 223 is reserved in beat 2; obs_data bits 231:228 and 255:240 are the reserved fields of the control word"
