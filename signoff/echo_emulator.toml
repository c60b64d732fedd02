# Echo emulator sign-off configuration
include = "signoff/echo_emulator.limits.toml"
design = "design.json"
patience = 4

# The rtl check is also run on the synthesized netlist alone (make rtl-synth),
# as the variant echo_emulator-synth with -D final_odb naming that netlist's
# database.
name = "echo_emulator-$netlist"

[vars]
netlist = "final"
final_odb = "build/flow/results/final.odb"

[files]
synth = "build/flow/results/1_synth.v"
odb = "$final_odb"
gds = "build/flow/results/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

# macros: the kit's views with the project's own behavioural models
[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["macros/single_port_ram.sv", "macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/single_port_ram.sv", "macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["macros/single_port_ram.sv", "macros/fakeram7_64x256.sv"]

# scan, added by the flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The flow swaps the flops for scan flops after synthesis and stitches the 16 chains after global placement. The RTL ties scan_out low."

# The playback start strobe postdates the locked port list. It gets the capture inputs' budget here; the SDC
# times it against the clk_play pin like the other playback ports.
[[timing.port]]
name = "play_sync"
modes = ["func"]
input_ns = [0.4, 1.8]

# coverage: code that no input reaches
[[coverage.exclude]]
module = "host_if"
text = ["default: begin"]
reason = "The packet state register is reset to IDLE and every transition names one of its six states, so the case default of the sequencer is never taken."

# crossings between the three clocks and from the reset pins
[[crossing]]
scheme = "synchroniser"
from = ["capture_fifo.read_gray_reg", "capture_fifo.write_gray_reg", "playback_fifo.read_gray_reg", "playback_fifo.write_gray_reg"]
reason = "Gray-coded FIFO pointers, one bit changing per step, each bit through a two-flop synchronizer. Every Gray bit has its own register, kept apart from the binary pointer whose top bit equals it (design review DR-27)"

[[crossing]]
scheme = "synchroniser"
from = ["capture_fifo.read_acknowledge_reg", "capture_fifo.read_handshake.remote_acknowledge_reg", "capture_fifo.read_handshake.remote_request_reg", "capture_fifo.read_handshake.request_reg", "playback_fifo.read_acknowledge_reg", "playback_fifo.read_handshake.remote_acknowledge_reg", "playback_fifo.read_handshake.remote_request_reg", "playback_fifo.read_handshake.request_reg"]
reason = "levels of the FIFO reset handshake: each request is held until the other side acknowledges, and each acknowledge follows the request"

[[crossing]]
scheme = "synchroniser"
from = ["capture_port.drop_toggle_reg", "playback_port.underrun_toggle_reg"]
reason = "slip events as toggles, turned back into pulses after the synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["capture_port.mark_toggle_reg"]
reason = "marks of cap_sync beats in a running stream as a toggle into clk_core"

[[crossing]]
scheme = "qualified"
from = ["capture_port.mark_address_reg"]
reason = "capture FIFO address of the marked beat, written with the mark toggle and held until the next mark at least 64 beats later; the front end loads it into front.mark_held_reg in the cycle after the synchronized toggle changes"

[[crossing]]
scheme = "synchroniser"
from = ["start_fill_to_play.request_reg", "start_fill_to_play.acknowledge_reg"]
reason = "request and acknowledge toggles of the start fill handshake, each a level through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["start_fill_to_play.transfer_reg"]
reason = "start fill held in the transfer register, which changes only with a new request and only after the last one is acknowledged; start_fill_to_play.destination_value_reg loads it when the synchronized request differs from the acknowledge, at least two clk_play edges after it changed"

[[crossing]]
scheme = "synchroniser"
from = ["playback_port.hunting_reg"]
reason = "level of the playback reader that hunts for a first beat, into the write gate of the playback FIFO; its synchronizer matches that of the read pointer, which the gate uses with it"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_cap_n", "rst_play_n"]
to = ["core_reset.stage1_reg", "cap_reset.stage1_reg", "play_reset.stage1_reg"]
reason = "each reset pin enters only its own domain's reset synchronizer"

# Four instances side by side on one capture stream and shared cap_sync and play_sync, each with its own
# clock phases; unless play_sync is tied high, every instance must present the same beat on the same clk_play edge
[[extra_bench]]
top = "echo_sync_tb"
files = ["tb/echo_tb_pkg.sv", "tb/port_rule_monitor.sv", "tb/echo_sync_tb.sv"]
plusargs = ["+test=sync", "+test=capture_restart", "+test=playback_reset", "+test=drift_slip", "+test=late_playback",
            "+test=backlog", "+test=fill_limit", "+test=fill_change"]
