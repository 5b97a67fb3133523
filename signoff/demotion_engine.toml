include = "signoff/demotion_engine.limits.toml"
design = "design.json"

[files]
synth = "build/demotion_engine/synth.v"
def = "build/demotion_engine/route.def"
gds = "build/demotion_engine/demotion_engine.gds"

[[mode]]
name = "func"
sdc = ["constraints/demotion_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/demotion_engine_shift.sdc"]

# own behavioural models, with the LEF's pin names
[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

# APB inputs that the register block ignores, and RLAST, which the read engine's beat count makes redundant
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pprot", "rd_rlast"]
reason = "registers are word-aligned and paddr[1:0] and pprot are ignored (the interface document, section Registers); the read engine counts the beats of each burst and holds RLAST to that count by an assertion only"

# scan ports at 45% of the period in both modes
[[timing.port]]
name = ["scan_en", "scan_in*", "scan_out*"]
input_pct = [0, 45]
output_pct = [0, 45]

# every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# each reset pin feeds a two-flop synchronizer in its own domain
[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each synchronized in its own domain"

# four-phase request from the register domain
[[crossing]]
scheme = "synchroniser"
from = ["u_registers.u_apb.request*"]
reason = "request of the four-phase handshake, synchronized in the core domain"

# acknowledge, core reset state and interrupt level back to the register domain
[[crossing]]
scheme = "synchroniser"
from = ["u_registers.u_core.acknowledge*", "u_registers.u_core.core_in_reset*", "u_registers.u_core.irq_level*"]
reason = "handshake acknowledge and status levels, synchronized in the register domain"

# access held stable while the request is high
[[crossing]]
scheme = "qualified"
from = ["u_registers.u_apb.held_*"]
reason = "address, write data and strobes stay stable from before the request rises until the acknowledge is seen"

# status snapshot held stable while the acknowledge is high
[[crossing]]
scheme = "qualified"
from = ["u_registers.u_core.held_*"]
reason = "read data and error are a snapshot taken before the acknowledge rises and held until the request falls"

# scan flops and chains come in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and their chains are put in by the layout flow; the RTL ties the scan outputs low"

# outline frozen with the RTL: 62% starting utilization of the first synthesis at 1.2:1, 259.362 x 216.540 um
[[goal]]
figure = "die_width_um"
min = 259.361
max = 259.363

[[goal]]
figure = "die_height_um"
min = 216.539
max = 216.541

# power target of releases 2.0 to 4.0 (the specification, Power and area targets of release 2.0), held at 1.25 GHz
[[goal]]
figure = "power_mw"
max = 256.0

# cell area target of releases 2.0 to 4.0 (the specification, Power and area targets of release 2.0)
[[goal]]
figure = "cell_area_um2"
max = 12100

# setup slack target of releases 2.0 to 4.0 at SS (the specification, Power and area targets of release 2.0), at 800 ps
[[goal]]
figure = "setup_slack_ns"
min = 0.010

# hold slack target of releases 2.0 to 4.0 at every corner (the specification, Power and area targets of release 2.0)
[[goal]]
figure = "hold_slack_ns"
min = 0.005

# hand-off files that the controller's top builds on, committed under handoff/ and renewed by make handoff
[[rebuilt]]
committed = "handoff/demotion_engine.lef"
built = "build/demotion_engine/views/demotion_engine.lef"

[[rebuilt]]
committed = "handoff/demotion_engine.pin_order.txt"
built = "build/demotion_engine/views/demotion_engine.pin_order.txt"

[[rebuilt]]
committed = "handoff/demotion_engine.macro_placement.tcl"
built = "build/demotion_engine/views/demotion_engine.macro_placement.tcl"

[[rebuilt]]
committed = "handoff/demotion_engine_slow.lib"
built = "build/demotion_engine/views/demotion_engine_slow.lib"

[[rebuilt]]
committed = "handoff/demotion_engine_typical.lib"
built = "build/demotion_engine/views/demotion_engine_typical.lib"

[[rebuilt]]
committed = "handoff/demotion_engine_fast.lib"
built = "build/demotion_engine/views/demotion_engine_fast.lib"
