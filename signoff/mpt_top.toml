include = "signoff/mpt_top.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/mpt_top/synth/mpt_top.v"
def = "build/mpt_top/layout/place.def"
gds = "build/mpt_top/final/mpt_top.gds"

[[mode]]
name = "rate_a"
sdc = ["constraints/common.sdc", "constraints/rate_a.sdc"]

[[mode]]
name = "rate_b"
sdc = ["constraints/common.sdc", "constraints/rate_b.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/common.sdc", "constraints/shift.sdc"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement and reach scan_out through a gate on scan_mode"

[power]
workload = "test=workload"
from_ns = "activity_start_ns"
to_ns = "activity_end_ns"

[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "the memory's typical Liberty asks 0.04 ns of slew on its address and mask pins, which no cell of the kit drives; they are held to the SDC's max transition"
