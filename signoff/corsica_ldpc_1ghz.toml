# 1 GHz speed grade, core_clk at 1000 ps; everything else as in corsica_ldpc.toml
include = ["signoff/corsica_ldpc_1ghz.limits.toml", "signoff/feed_released.toml"]
design = "designs/corsica_ldpc_1ghz.json"
# The mutant check gives each survivor's equivalence proof about a minute
# times this factor; 15 gives each proof at least 15 minutes, since at 3 the
# proofs of the five survivors on this design ended undecided.
patience = 15

[vars]
power_from = "load_start_ns"
power_to = "load_end_ns"

[files]
synth = "build/1ghz/synth/corsica_ldpc.v"
def = "build/1ghz/flow/6_final.def"
gds = "build/1ghz/flow/6_final.gds"

[platform]
lef = ["build/1ghz/flow/platform/asap7_tech_7m.lef",
       "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef",
       "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
       "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef"]

# functional mode, scan held off
[[mode]]
name = "func"
sdc = ["constraints/corsica_ldpc.func.sdc"]
vars = { CORE_PERIOD_PS = "1000" }

# scan shift at 100 MHz on both clocks
[[mode]]
name = "shift"
sdc = ["constraints/corsica_ldpc.shift.sdc"]
vars = { CORE_PERIOD_PS = "1000" }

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

# Stream bits that no packet uses
[[allow]]
what = "unread_input"
names = ["s_axis_tdata[117]", "s_axis_tdata[118]", "s_axis_tdata[119]", "s_axis_tdata[120]",
         "s_axis_tdata[121]", "s_axis_tdata[122]", "s_axis_tdata[123]", "s_axis_tdata[124]",
         "s_axis_tdata[125]", "s_axis_tdata[126]", "s_axis_tdata[127]"]
reason = "a map word fills bits [116:0] and an LLR beat bits [95:0], so the loader never reads bits [127:117] of the input stream"

# Clock-domain crossings, all in the input FIFO
[[crossing]]
scheme = "synchroniser"
from = ["u_in_fifo.read_gray", "u_in_fifo.write_gray"]
gated_by = ["u_in_fifo.u_clear_request_sync.stage_second", "u_in_fifo.clear_request", "u_in_fifo.request_pending",
            "u_in_fifo.u_det_reset_sync.stage_second"]
reason = "Gray-coded FIFO pointers, one bit changing per push or pop, each bit through its own two-flop synchronizer; each synchronizer is cleared with its half's pointer, by the clear handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.release_stages[1]", "u_in_fifo.core_open", "u_det_reset.release_stages[1]",
        "u_in_fifo.clear_request", "u_in_fifo.u_clear_request_sync.stage_second"]
reason = "FIFO reset handshake: each domain's synchronized reset, the core half's open state (a register that follows the read half's reset), the core half's clear request and the detector half's acknowledge, each through a two-flop synchronizer of the other domain; each is a level held until the other side has answered"

[[crossing]]
scheme = "qualified"
from = ["u_in_fifo.g_entry[*].stored"]
to = ["u_loader.beat_data", "u_loader.beat_last", "u_loader.error_code", "u_loader.state", "u_loader.llr_blank",
      "u_loader.llr_decode"]
reason = "FIFO storage: an entry is written on det_clk and read on core_clk only once the synchronized write pointer has passed it, and it is not written again until the synchronized read pointer has passed it"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.release_stages"]
modes = ["func"]
reason = "core reset, asserted asynchronously and released through the core_clk reset synchronizer; it reaches the det_clk half of the FIFO only through that half's synchronizers"

[[crossing]]
scheme = "reset"
from = ["det_rst_n"]
to = ["u_det_reset.release_stages"]
modes = ["func"]
reason = "detector reset, asserted asynchronously and released through the det_clk reset synchronizer; it reaches the core_clk half of the FIFO only through that half's synchronizer"

# The workload's full-load window by default; the idle check reruns power over the idle window.
[power]
workload = "test=workload"
from_ns = "$power_from"
to_ns = "$power_to"
