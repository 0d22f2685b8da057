include = "signoff/mud.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth/mud_named.v"
odb = "build/flow/final/mud.odb"
gds = "build/flow/final/mud.gds"

[[mode]]
name = "func"
sdc = ["constraints/mud_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mud_shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after placement; the RTL ties scan_out low"

[power]
workload = "test=workload"
from_ns = "full_start_ns"
to_ns = "full_end_ns"

[[allow]]
what = "constant_output"
names = ["m_axis_tdata[48]", "m_axis_tdata[49]", "m_axis_tdata[50]", "m_axis_tdata[51]", "m_axis_tdata[52]", "m_axis_tdata[53]", "m_axis_tdata[54]", "m_axis_tdata[55]", "m_axis_tdata[56]", "m_axis_tdata[57]", "m_axis_tdata[58]", "m_axis_tdata[59]", "m_axis_tdata[60]", "m_axis_tdata[61]", "m_axis_tdata[62]", "m_axis_tdata[63]", "m_axis_tuser[5]", "m_axis_tuser[6]", "m_axis_tuser[7]"]
reason = "the LLR stream's unused bits, m_axis_tdata[63:48] and m_axis_tuser[7:5], are zero by the interface"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.stage1_q"]
modes = ["func"]
reason = "asynchronous core reset pin, asserted and released through a two-stage synchroniser on clk"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.stage1_q", "u_ring_reset_core_sync.stage1_q"]
modes = ["func"]
reason = "asynchronous ring reset pin, asserted and released through two-stage synchronisers, on ring_clk for the ring and on clk for the clear of the acknowledge synchroniser and the snapshot request"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.core_request_q", "u_ingest.status_dropped", "u_core_reset_sync.sync_out"]
reason = "snapshot request and dropped-PRB bit, levels held for many ring cycles; core-in-reset bit, which a core reset shorter than two ring cycles can leave unseen"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.ack_q"]
gated_by = ["u_ring_reset_core_sync.sync_out"]
reason = "snapshot acknowledge, a level; the synchroniser is cleared while the ring reset pin is low, since the ring registers take their reset only a few ring cycles later"

[[crossing]]
scheme = "qualified"
from = ["u_config.hold_layers_q", "u_config.hold_modulation_q", "u_config.hold_llr_scale_q"]
to = ["u_config.cfg_layers", "u_config.cfg_modulation", "u_config.cfg_llr_scale"]
reason = "snapshot words, held on the ring side from the request until the acknowledge falls; the core loads them only on an acknowledge that has passed its synchroniser"
