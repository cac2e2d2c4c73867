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
