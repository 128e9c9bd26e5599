# Sokolov-DLL sign-off configuration
include = "signoff/sokolov_dll.limits.toml"
design = "design.json"

[files]
synth = "build/flow/1_synth.v"
def = "build/flow/3_place.def"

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
