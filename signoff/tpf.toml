include = ["signoff/tpf.limits.toml", "signoff/tpf.sources.toml"]
design = "designs/tpf.json"
# The top holds four routed banks and about 65,000 cells of its own: every
# tool gets three times its stock time before a check fails on a time-out.
patience = 3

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

# In func and mbist the scan inputs carry a setup false path (the SDC, with
# its proof make scan-entry), which makes them asynchronous inputs here. The
# tester holds them outside shift, and each reaches the banks' scan_in pins,
# whose chains sit behind scan_en at 0 in these modes.
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_bank*.scan_in"]
modes = ["func", "mbist"]
reason = "scan data, held by the tester outside shift; in func and mbist the banks' scan_in pins reach only scan flops' SI behind scan_en at 0"

# The register port's handshake between reg_clk and clk (tpf_regport_reg,
# tpf_regfile): request and acknowledge each pass a two-flop synchroniser,
# and the fields they qualify are held still while they are up.
[[crossing]]
scheme = "synchroniser"
from = ["u_regport.u_file.core_ack", "u_regport.u_file.core_intact", "u_regport.u_reg.core_req"]
reason = "four-phase handshake of the register port: core_req into u_req_sync, core_ack and core_intact into u_ack_sync and u_intact_sync"

[[crossing]]
scheme = "qualified"
from = ["u_regport.u_file.held_rdata"]
to = ["u_regport.u_reg.reg_rdata"]
reason = "read data held in the core domain from before core_ack rises until the request falls; reg_rdata loads it only on the synchronised acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_regport.u_reg.held_we", "u_regport.u_reg.held_addr", "u_regport.u_reg.held_wdata"]
to = ["u_regport.u_file.we_q", "u_regport.u_file.addr_q", "u_regport.u_file.wdata_q"]
reason = "request fields held in the register-clock domain while core_req is up; the core samples them only once the synchronised request is seen"

# STRUCTURE
# Every read is one burst of 32 beats of 64 B, as the interface specification
# gives it (Top ports).
[[allow]]
what = "constant_output"
names = ["l2_arlen", "l2_arsize", "l2_arburst"]
reason = "fixed burst: ARLEN 31, ARSIZE 6 (64 B), ARBURST INCR"

[[allow]]
what = "unread_input"
names = ["l2_rresp[0]"]
reason = "RRESP[1] alone marks an error (SLVERR, DECERR), on which the slot fails; bit 0 only tells EXOKAY from OKAY and DECERR from SLVERR"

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
# The outline goal (die_area_um2) is stated once, in the locked limits.
