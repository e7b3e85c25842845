# The size variant: the RTL of eco/size_rtl.patch, which make applies to a copy
# of rtl/ in build/eco/size_rtl (make size-rtl), synthesized flat with
# TOP_SYNTH_FLAT=1 (top-size-6). The limits are the top's own. The rest follows
# track_finder.toml line for line, since a configuration that includes that
# file cannot name a design of its own. The pending rows of track_finder do not
# cover this name.
include = ["signoff/track_finder.limits.toml", "signoff/coverage_exclusions.toml"]
design = "designs/track_finder_size.json"
patience = 4

[vars]
tile_views = "build/flow/classifier_tile/views"
# the top's build and the database that is judged; the flat synthesis alone is
# checked for size and its match to the RTL with -D top_odb=1_synth.odb (make top-size-check)
top_build = "build/flow/track_finder"
top_odb = "6_final.odb"

[files]
synth = "$top_build/results/asap7/track_finder/base/1_2_yosys.v"
odb = "$top_build/results/asap7/track_finder/base/$top_odb"
gds = "$top_build/results/asap7/track_finder/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/track_finder.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/track_finder.shift.sdc"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[macro]]
name = "classifier_tile"
lef = "$tile_views/classifier_tile.lef"
gds = "build/flow/classifier_tile/results/asap7/classifier_tile/base/6_final.gds"
lib = { slow = "$tile_views/classifier_tile_slow.lib", fast = "$tile_views/classifier_tile_fast.lib", typical = "$tile_views/classifier_tile_typical.lib" }

# ports the locked limits leave out: the scan pins in functional mode, the functional
# pins in shift mode (same budgets as in functional mode), and the resets' drivers.
# The scan pins are false paths in functional mode, so their entry binds no timing
# there; it holds the delays, driver and load that check_setup and the flow read.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "hit_*"
modes = ["shift"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "track_*"
modes = ["shift"]
input_ns = [0.0, 0.440]
output_ns = [0.0, 0.440]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 5.0]
load_ff = 5

[[timing.port]]
name = "*rst_n"
driver = "BUFx2_ASAP7_75t_R"

# the ring handshake: request and acknowledge cross through two-flop synchronizers, and so does the core's reset
# level into ring_clk (tile_rst[0] is the netlist's name of the core reset register, whose copies synthesis merged);
# the frame fields and read data are held stable while the flag that qualifies them is high
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.request", "u_regs.ack_done", "u_regs.ack_refused", "tile_rst[0]"]
reason = "four-phase request and acknowledge between ring_clk and clk, and the core reset level seen in ring_clk, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.request_address*", "u_ring.request_wdata*", "u_ring.frame_command*", "u_regs.ack_rdata*"]
reason = "frame fields and read data are held stable while the request or acknowledge that qualifies them is high"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous assertion, release through reset_sync in each domain"

# the functional SDC cuts the scan inputs, which makes them asynchronous here; the top's own
# scan flops drop out by the case analysis on scan_en, the tiles' scan_in pins do not
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_tile_*.scan_in"]
modes = ["func"]
reason = "scan_in reaches only SI pins inside the tiles, which ignore SI while scan_en is held at 0 in this mode (make scan-ports)"

# bits 28:0 of every track word are 0, in candidate and empty-event words alike
[[allow]]
what = "constant_output"
names = ["track_tdata[0]", "track_tdata[1]", "track_tdata[2]", "track_tdata[3]", "track_tdata[4]", "track_tdata[5]", "track_tdata[6]", "track_tdata[7]", "track_tdata[8]", "track_tdata[9]", "track_tdata[10]", "track_tdata[11]", "track_tdata[12]", "track_tdata[13]", "track_tdata[14]", "track_tdata[15]", "track_tdata[16]", "track_tdata[17]", "track_tdata[18]", "track_tdata[19]", "track_tdata[20]", "track_tdata[21]", "track_tdata[22]", "track_tdata[23]", "track_tdata[24]", "track_tdata[25]", "track_tdata[26]", "track_tdata[27]", "track_tdata[28]"]
reason = "bits 28:0 of the track word are 0 by the specification (Data formats, Track word)"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched after placement"

[power]
mode = "func"
workload = "test=full_load"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
