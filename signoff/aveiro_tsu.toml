include = ["signoff/aveiro_tsu.limits.toml", "signoff/coverage.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/aveiro_tsu.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/aveiro_tsu.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/aveiro_tsu.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/macros/fakeregfile_32x46.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis and the chains are stitched after global placement, so the synthesized netlist has plain flops and scan_out as scan_mode AND scan_in"
