include = "signoff/corsica_ldpc.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/corsica_ldpc.v"
def = "build/flow/6_final.def"
gds = "build/flow/6_final.gds"

[platform]
lef = ["build/flow/platform/asap7_tech_7m.lef",
       "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef",
       "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
       "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef"]

# functional mode, scan held off
[[mode]]
name = "func"
sdc = ["constraints/corsica_ldpc.func.sdc"]

# scan shift at 100 MHz on both clocks
[[mode]]
name = "shift"
sdc = ["constraints/corsica_ldpc.shift.sdc"]

[[macro]]
name = "fakeram7_2048x39"

[[macro]]
name = "fakeram_256x128"

# the kit's model of this macro has other ports than its LEF
[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[power]
workload = "test=workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"
