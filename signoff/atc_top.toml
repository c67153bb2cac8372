include = ["signoff/atc_top.limits.toml", "signoff/atc_top.bumps.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/atc_top/results/1_synth.v"
odb = "build/atc_top/results/6_final.odb"
gds = "build/atc_top/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/atc_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/atc_top.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "atc_slice"
lef = "build/atc_slice/views/atc_slice.lef"
gds = "build/atc_slice/results/6_final.gds"
lib = { slow = "build/atc_slice/views/atc_slice_slow.lib", typical = "build/atc_slice/views/atc_slice_typical.lib", fast = "build/atc_slice/views/atc_slice_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

[[allow]]
what = "constant_output"
names = ["miss_access[4]", "miss_access[5]", "miss_access[6]", "miss_access[7]"]
reason = "a walk request carries the allocating request's access bits 3:0 and zero above them (interface, walker port)"

[[allow]]
what = "unread_input"
names = ["cfg_addr[0]", "cfg_addr[1]", "cfg_addr[2]", "tx_req_access[4]", "tx_req_access[5]", "tx_req_access[6]", "tx_req_access[7]", "rx_req_access[4]", "rx_req_access[5]", "rx_req_access[6]", "rx_req_access[7]"]
reason = "registers are 8-byte aligned, so address bits 2:0 are ignored, and request access bits 7:4 are ignored (interface, request and register ports)"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n asserts asynchronously and is released through atc_reset_sync"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
modes = ["func"]
reason = "cfg_rst_n asserts asynchronously and is released through atc_reset_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_port.request_level", "u_registers.ack_level", "u_registers.active_level"]
reason = "the register handshake's request and acknowledge levels, each taken through a two-flop atc_sync in the other domain"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_port.held_write", "u_cfg_port.held_address", "u_cfg_port.held_data"]
to = ["u_registers.access_write", "u_registers.access_address", "u_registers.access_data"]
reason = "held in cfg_clk while request_level is 1, and taken in clk only when the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_registers.read_data"]
to = ["u_cfg_port.cfg_rdata"]
reason = "held in clk while ack_level is 1, and taken in cfg_clk only when the synchronized acknowledge is seen"

# COVERAGE EXCLUSIONS
[[coverage.exclude]]
module = "atc_invalidate"
text = ["default: begin"]
reason = "state resets to IDLE and every arm assigns one of the six listed states, so no input reaches the two unused state codes"
