# PRACH detector: trial E1 of the metal-only ECO stage, on the recovered layout of run V5

# The same entries as signoff/prach_fast_vt.toml, which can't be included
# here because its [files] would stand beside these.
include = "signoff/prach.limits.toml"
design = "design_fast.json"

[vars]
build = "build"

# A timing change keeps the logic, so the base synthesis stands.
[files]
synth = "$build/synth/prach.v"
def = "$build/metal/e1/final.def"
gds = "$build/metal/e1/prach.gds"

# Spares and metal only: every cell, place, pin and the clock tree of the
# recovered layout stay, and nothing above M7 is drawn again.
[frozen]
start = "$build/eco/final.def"
keep = ["ports", "logic", "clock_tree", "base_layers", "placement", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]

# The faster grade: the locked limits bound clk from above at 904 ps
[[goal]]
figure = "period_ns"
max = 0.8138

# Leakage at TT, the power corner: no more than release 1.2's closure
# (run R5) before its recovery
[[goal]]
figure = "leakage_power_mw"
max = 1.1874

# Standard cells' part of the workload power at 813.8 ps, as on the closure
[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 23.3

# macros of the kit, with our behavioural models
[[macro]]
name = "fakeram7_256x256"
model = ["tests/models/fakeram7_256x256.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tests/models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tests/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tests/models/fakeregfile_64x64.v"]

# modes
[[mode]]
name = "func"
sdc = ["constraints/prach_func.sdc"]
vars = { CLK_PERIOD_PS = "813.8" }

[[mode]]
name = "shift"
sdc = ["constraints/prach_shift.sdc"]

# Scan ports in the functional mode: a share of the clk period, on the
# clock of their chain.
[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_en"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# In shift the tester drives and samples every timed port within 3 ns of
# the 10 ns edge.
[[timing.port]]
name = ["s_axis_*", "m_axis_*", "ahb_*", "hresetn", "occasion_start", "scan_in*", "scan_out*", "scan_en"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Every port, clocks too, is driven by an x4 buffer of the neighbour and
# loaded with its input and about 20 um of wire.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# scan, stitched in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after placement; the RTL ties scan_out low and leaves scan_in unread"

# AHB-Lite lets a slave ignore the burst type and the protection bits, and
# this one takes every beat of a burst as a single transfer.
[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot"]
reason = "AHB-Lite slaves may ignore HBURST and HPROT; bursts are taken beat by beat"

# HTRANS[1] alone tells an active transfer: IDLE and BUSY both get a
# zero-wait OKAY, and NONSEQ and SEQ are served alike.
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "IDLE and BUSY are answered alike, and so are NONSEQ and SEQ, so only HTRANS[1] is read"

# crossings between clk and hclk, and the asynchronous compute reset
[[crossing]]
scheme = "synchroniser"
from = ["u_registers.u_bus.bus_flag_q", "u_registers.u_bus.compute_flag_ack_q", "u_registers.u_bus.request_q",
        "u_registers.u_compute.acknowledge_q", "u_registers.u_compute.bus_flag_ack_q", "u_registers.u_compute.compute_flag_q"]
reason = "four-phase request and acknowledge and the reset flags, each through sync_bit: three flops into clk, two into hclk"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous assertion of the compute reset; reset_sync and the compute-side synchronizers release it on clk"

[[crossing]]
scheme = "qualified"
from = ["u_registers.u_bus.held_*"]
reason = "held on hclk from the request until the acknowledge; the compute side takes them once the synchronized request arrives"

[[crossing]]
scheme = "qualified"
from = ["u_registers.u_compute.read_data_q"]
reason = "held on clk until the request falls; the bus side takes it once the synchronized acknowledge arrives"
