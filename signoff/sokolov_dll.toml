# Sokolov-DLL sign-off configuration
include = "signoff/sokolov_dll.limits.toml"
design = "design.json"

# Triple every time-out. The timing audits at SS take about an hour each,
# and three of them side by side, beside other work on the machine, passed
# the 60 minutes allowed and ended the clocks check.
patience = 3

# The flow's folder; -D flow=NAME judges another build of the block
[vars]
flow = "flow"

[files]
synth = "build/$flow/1_synth.v"
def = "build/$flow/6_final.def"
gds = "build/$flow/6_final.gds"

# Modes: the first is the main one
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# Kit macros with the project's own models, since the shipped ones have other ports
[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

# Crossings between lclk, fclk and tclk. The scan outputs come first, so that
# the chain ends do not fall to the entries of the functional crossings.
[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out"]
modes = ["func", "capture"]
reason = "scan_out carries data only in shift, where the chain and the port share tclk; in the other modes the port is bounded and not observed"

[[crossing]]
scheme = "reset"
from = ["lrst_n", "frst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each synchronized in its own domain by dll_reset"

[[crossing]]
scheme = "other"
from = ["lrst_n", "frst_n"]
modes = ["shift", "capture"]
reason = "the same reset synchronizers, whose second stages lie on scan chains in test modes"

[[crossing]]
scheme = "reset"
from = ["u_reset.u_lrst_sync.second_stage", "u_reset.u_frst_sync.second_stage", "u_reset.u_lrst_to_fclk.second_stage"]
reason = "each domain's synchronized reset into the other domain through a dll_sync there, and lrst_n back into lclk once fclk has seen it"

[[crossing]]
scheme = "synchroniser"
from = ["*_gray[*"]
reason = "Gray-coded queue pointers and the posted read count, each through a dll_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_link.dl_up"]
reason = "fab_dl_up is a level from lclk into fclk"

[[crossing]]
scheme = "qualified"
from = ["*markers*", "*stamp_memory*"]
reason = "queue words read only behind the synchronized write pointer of their queue"

[[crossing]]
scheme = "static"
from = ["test_mode", "test_lclk_pulses", "test_fclk_pulses"]
reason = "test inputs that the tester sets before a capture and holds through it"

# Scan is added after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps the flip-flops for scan flops and stitches 16 chains after placement"

# Capture mode at the top level: pulse count and timing of each clock controller
[[extra_bench]]
top = "sokolov_dll_capture_tb"
files = ["tb/macros/fakeram_256x64.v", "tb/macros/fakeregfile_128x64.v", "tb/macros/fakeregfile_64x64.v", "tests/bench/sokolov_dll_capture_tb.sv"]
plusargs = ["+test=fclk", "+test=lclk"]

# Inputs that the design never reads
[[allow]]
what = "unread_input"
names = ["pipe_rx_datak[4]", "pipe_rx_datak[5]", "pipe_rx_datak[6]", "pipe_rx_datak[7]",
         "pipe_rx_datak[8]", "pipe_rx_datak[9]", "pipe_rx_datak[10]", "pipe_rx_datak[11]",
         "pipe_rx_datak[20]", "pipe_rx_datak[21]", "pipe_rx_datak[22]", "pipe_rx_datak[23]",
         "pipe_rx_datak[24]", "pipe_rx_datak[25]", "pipe_rx_datak[26]", "pipe_rx_datak[27]"]
reason = "control flags of the two middle bytes of each dword, where no control symbol can stand, since every packet starts and ends on a dword boundary"
