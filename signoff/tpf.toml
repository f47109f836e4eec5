include = ["signoff/tpf.limits.toml", "signoff/tpf.sources.toml"]
design = "designs/tpf.json"

[files]
synth = "build/tpf/synth.v"
odb = "build/tpf/final.odb"
gds = "build/tpf/final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/tpf_sram_fault.sv", "tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/tpf_sram_fault.sv", "tb/models/fakeram7_256x32.v"]

[[macro]]
name = "tpf_bank"
lef = "build/tpf_bank/views/tpf_bank.lef"
gds = "build/tpf_bank/final.gds"
lib = { slow = "build/tpf_bank/views/tpf_bank_slow.lib", typical = "build/tpf_bank/views/tpf_bank_typical.lib", fast = "build/tpf_bank/views/tpf_bank_fast.lib" }

[[mode]]
name = "func"
sdc = ["sdc/tpf.sdc"]

[[mode]]
name = "mbist"
sdc = ["sdc/tpf.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/tpf.sdc"]

# Test pins outside shift: half the cycle on each side, as the top's SDC gives them.
[[timing.port]]
name = ["scan_in", "scan_out", "bist_done", "bist_fail"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "l2_rst_n", "reg_rst_n"]
modes = ["func", "mbist"]
reason = "asynchronous reset pins, each synchronised by two flops in its own domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "l2_rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "in test_mode the reset synchronisers pass the pin straight through, so scan controls the reset"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after placement"

# POWER
# The bank's power comes from its own run. The counter SRAMs take the
# specification's estimate of 1 mW each at full activity, above the kit's view.
# Supply enters at the points under the assumed bump pads (signoff/tpf.sources.toml).
[power]
mode = "func"
macro_mw.fakeram7_256x32 = 1.0

# DIE OUTLINE
# The outline that the plan's 54% utilisation in the banks and the measured
# floorplan give. The routed bank holds 2,459.6 um2 of cells and 5,618 um2 of
# SRAM in 13,920 um2 of core (58.0%, run 011). At 54% and the same shape it
# is 150.71 x 103.20 um; with the measured 11.988 um channel, 16.2 um strip
# and 129.6 um band the die is 313.41 x 352.20 um, 110,384 um2.
[[goal]]
figure = "die_area_um2"
max = 110384
