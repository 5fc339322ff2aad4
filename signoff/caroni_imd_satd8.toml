include = "signoff/caroni_imd.limits.toml"
design = "eco/satd8/design.json"

[files]
synth = "build/flow/results/asap7/caroni_imd/satd8/1_2_yosys.v"
odb = "build/flow/results/asap7/caroni_imd/satd8_eco/6_final.odb"
gds = "build/flow/results/asap7/caroni_imd/satd8_eco/6_final.gds"

# FROZEN FLOORPLAN
# The final drop restarts from the base's floorplan database. Macros, grid, rows and taps are
# compared with it by scripts/check_frozen.tcl.
[frozen]
start = "build/flow/results/asap7/caroni_imd/base/2_floorplan.odb"
keep = ["pins", "pin_order", "outline"]

[[mode]]
name = "func"
sdc = ["flow/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/shift.sdc"]

[[macro]]
name = "fakeram7_256x32"
model = ["flow/models/fakeram7_256x32.v"]

[[macro]]
name = "fakeram_256x128"
model = ["flow/models/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched by location after global placement"

# ALLOWED STRUCTURE
[[allow]]
what = "constant_output"
names = ["res_data[11]", "res_data[12]", "res_data[13]", "res_data[14]", "res_data[15]", "res_data[74]", "res_data[75]", "res_data[76]", "res_data[77]", "res_data[78]", "res_data[79]", "res_data[112]", "res_data[113]", "res_data[114]", "res_data[115]", "res_data[116]", "res_data[117]", "res_data[118]", "res_data[119]", "res_data[120]", "res_data[121]", "res_data[122]", "res_data[123]", "res_data[124]", "res_data[125]", "res_data[126]", "res_data[127]"]
reason = "the result fields in bits 15..11 and 127..112 are zero by the specification, and the cost field's bits 79..74 are always zero because the largest cost (64x64 distortion below 2^23 plus rates) fits in the 26 bits that the design keeps"
