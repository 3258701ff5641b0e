# KV-page broadcast gather sign-off
include = ["signoff/kv_page_gather.limits.toml", "signoff/kv_page_gather.power.toml"]
design = "design.json"
patience = 4

[vars]
stage = "6_final"

[files]
synth = "build/flow/results/asap7/kv_page_gather/base/1_2_yosys.v"
odb = "build/flow/results/asap7/kv_page_gather/base/$stage.odb"
gds = "build/flow/results/asap7/kv_page_gather/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/kv_page_gather.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kv_page_gather.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

# Scan chains and their ports are stitched by the flow
[[inserted]]
hold = { scan_enable = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow's odb scripts after synthesis"

# Ports that carry no information by design
[[allow]]
what = "unread_input"
names = ["desc_data", "htrans", "hwdata"]
reason = "descriptor bits 10:0 and 63:43 are ignored by the interface, htrans[0] is not needed because SEQ and NONSEQ are served alike, and hwdata above bit 12 holds no register field"

[[allow]]
what = "constant_output"
names = ["m_axi_arlen", "m_axi_arsize", "m_axi_arburst", "m_axi_araddr"]
reason = "every read is one 64-beat INCR burst of 32-byte beats at a 2 KB page boundary, so arlen, arsize, arburst and araddr[10:0] are fixed"

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "hresetn"]
to = ["u_core_reset_sync.stage_1_q", "u_core_reset_sync.stage_2_q", "u_hclk_reset_sync.stage_1_q", "u_hclk_reset_sync.stage_2_q"]
modes = ["func"]
reason = "asynchronous assertion of each domain's reset, into its reset synchronizer"

[[crossing]]
scheme = "other"
from = ["hresetn"]
to = ["u_regs.u_host.hrdata", "u_regs.u_host.hresp_q", "u_regs.u_host.hreadyout_q", "u_regs.u_host.phase_valid_q"]
modes = ["func"]
reason = "AHB-Lite releases hresetn synchronously to hclk, and these response and address-phase registers take it as a synchronous reset; hresetn also drives hreadyout high and hresp low through one gate each while it is low; the SDC times those paths within the AHB input and output budgets"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_host.request"]
to = ["u_regs.u_request_sync.stage_1_q"]
stages = 3
reason = "four-phase request into core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_core.acknowledge"]
to = ["u_regs.u_acknowledge_sync.stage_1_q"]
stages = 2
reason = "four-phase acknowledge into hclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync.stage_2_q"]
to = ["u_regs.u_core_status_sync.stage_1_q"]
stages = 3
reason = "core reset status into hclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_hclk_reset_sync.stage_2_q"]
to = ["u_regs.u_hclk_status_sync.stage_1_q"]
stages = 3
reason = "hclk reset status into core_clk"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_host.transfer_config", "u_regs.u_host.transfer_write", "u_regs.u_host.transfer_index", "u_regs.u_host.transfer_mask", "u_regs.u_host.transfer_limit"]
reason = "held transfer register with no reset, loaded only while request and acknowledge are low, captured by a clock gate that the synchronized request enables"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_core.read_hold"]
reason = "held read data with no reset, sampled into hrdata only while the synchronized acknowledge is high"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "hresetn"]
modes = ["shift"]
reason = "test_mode holds the reset synchronizers open in shift, so the tester drives the internal resets directly"
