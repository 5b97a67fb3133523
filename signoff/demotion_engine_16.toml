include = "signoff/demotion_engine_16.limits.toml"
design = "designs/demotion_engine_16.json"

[files]
synth = "build/demotion_engine_16/synth.v"
def = "build/demotion_engine_16/route.def"
gds = "build/demotion_engine_16/demotion_engine_16.gds"

[[mode]]
name = "func"
sdc = ["constraints/demotion_engine_16_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/demotion_engine_16_shift.sdc"]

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
from = ["u_engine.u_registers.u_apb.request*"]
reason = "request of the four-phase handshake, synchronized in the core domain"

# acknowledge, core reset state and interrupt level back to the register domain
[[crossing]]
scheme = "synchroniser"
from = ["u_engine.u_registers.u_core.acknowledge*", "u_engine.u_registers.u_core.core_in_reset*", "u_engine.u_registers.u_core.irq_level*"]
reason = "handshake acknowledge and status levels, synchronized in the register domain"

# access held stable while the request is high
[[crossing]]
scheme = "qualified"
from = ["u_engine.u_registers.u_apb.held_*"]
reason = "address, write data and strobes stay stable from before the request rises until the acknowledge is seen"

# status snapshot held stable while the acknowledge is high
[[crossing]]
scheme = "qualified"
from = ["u_engine.u_registers.u_core.held_*"]
reason = "read data and error are a snapshot taken before the acknowledge rises and held until the request falls"

# scan flops and chains come in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and their chains are put in by the layout flow; the RTL ties the scan outputs low"

# outline of the derivative's first synthesis: 7,286.8 um2 of cells and 13,389.4 um2 of macros at 62%
# of the core, 1.2:1 on the site and row grid, with the 1.08 um margin: 202.230 x 168.750 um
[[goal]]
figure = "die_width_um"
min = 202.229
max = 202.231

[[goal]]
figure = "die_height_um"
min = 168.749
max = 168.751

# power target of the derivative (specification, Targets of the 16-bank derivative)
[[goal]]
figure = "power_mw"
max = 160.0

# cell area target of the derivative
[[goal]]
figure = "cell_area_um2"
max = 9500

# setup slack at SS and hold slack at every corner
[[goal]]
figure = "setup_slack_ns"
min = 0.010

[[goal]]
figure = "hold_slack_ns"
min = 0.005

# port-register skew and clock slew of the derivative's targets; the command's own bar on skew is 5% of the period
[[goal]]
figure = "port_skew_ns"
max = 0.030

[[goal]]
figure = "clock_slew_ps"
max = 60

# hand-off files that the controller's top builds on, committed under handoff/demotion_engine_16/
[[rebuilt]]
committed = "handoff/demotion_engine_16/demotion_engine_16.lef"
built = "build/demotion_engine_16/views/demotion_engine_16.lef"

[[rebuilt]]
committed = "handoff/demotion_engine_16/demotion_engine_16.pin_order.txt"
built = "build/demotion_engine_16/views/demotion_engine_16.pin_order.txt"

[[rebuilt]]
committed = "handoff/demotion_engine_16/demotion_engine_16.macro_placement.tcl"
built = "build/demotion_engine_16/views/demotion_engine_16.macro_placement.tcl"

[[rebuilt]]
committed = "handoff/demotion_engine_16/demotion_engine_16_*.lib"
built = "build/demotion_engine_16/views/demotion_engine_16_*.lib"
