include = "signoff/tpf_bank.limits.toml"
design = "designs/tpf_bank.json"

[files]
synth = "build/tpf_bank/synth.v"
odb = "build/tpf_bank/final.odb"
gds = "build/tpf_bank/final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/tpf_sram_fault.sv", "tb/models/fakeram_256x128.v"]

[[mode]]
name = "func"
sdc = ["sdc/tpf_bank.sdc"]

[[mode]]
name = "mbist"
sdc = ["sdc/tpf_bank.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/tpf_bank.sdc"]

# Bank port budgets: 600 ps outside the bank, 400 ps inside.
[[timing.port]]
name = "*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after placement"

# POWER
# Each line SRAM takes the specification's estimate of 3 mW at full activity,
# above the kit's view. Supply enters at the M6 block pins.
[power]
mode = "func"
macro_mw.fakeram_256x128 = 3.0
