include = "signoff/baguio_ldpc.limits.toml"
design = "design.json"

[files]
synth = "build/synth/baguio_ldpc.v"
def = "build/flow/results/asap7/baguio_ldpc/base/6_final.def"
gds = "build/flow/results/asap7/baguio_ldpc/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement, so the chains exist only in the layout"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_2048x39"
