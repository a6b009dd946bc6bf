include = "signoff/vfe.limits.toml"
design = "design-final.json"
name = "vfe-$variant"

# About 90,000 cells on 3.3 mm2 of core, so every tool gets four times its time-out
patience = 4

[vars]
variant = "final"

[files]
synth = "build/$variant/synth/vfe.v"
odb = "build/$variant/final/vfe.odb"
gds = "build/$variant/final/vfe.gds"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
# The layout is made with the run-time copy of the kit's abstract that
# flow/common/kit_views.py writes: antenna gate area on the inputs, and the
# bands behind the two pin faces that the floorplan turns across met4 opened
# as the kit's GDS draws them (doc/floorplan.rst, SRAM views at run time).
# DRC and LVS read the kit's GDS.
lef = "build/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[mode]]
name = "func"
sdc = ["constraints/vfe.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/vfe.sdc"]
vars = { MODE = "shift" }

[timing]
max_delay_ns = 12.5
max_slew_ns = 0.5

[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/wmask0*", "*u_macro/addr1*"]
reason = "the SRAM view limits its address and mask pins to 0.04 ns, the end of its characterised range, which no sky130hd driver reaches at the slow corner; they are held to the SDC's 0.5 ns instead (port 1 is tied off)"

[[crossing]]
scheme = "synchroniser"
from = ["*bridge.request", "*bridge.acknowledge", "*bridge.core_running"]
reason = "the request and acknowledge levels of the four-phase handshake and the core's running flag, each through a vfe_sync"

[[crossing]]
scheme = "qualified"
from = ["*bridge.held_address*", "*bridge.held_write*", "*bridge.read_data*", "*bridge.refused*"]
reason = "request and answer registers that hold still while the synchronized request or acknowledge that selects them is high"

[[crossing]]
scheme = "other"
from = ["hresetn"]
to = ["*ahb_slave*"]
modes = ["func"]
reason = "the AHB slave's data-phase flip-flops are cleared by the pin so that an address phase before the synchronizer ends is kept; the fabric releases hresetn synchronously to hclk"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "hresetn"]
modes = ["func"]
reason = "each reset is released through its own vfe_reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "hresetn"]
modes = ["shift"]
reason = "test_mode passes both reset pins straight to the flip-flops, and the tester holds them released while the chains shift"

[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]", "htrans[0]"]
reason = "registers are word-addressed, so haddr[1:0] is ignored, and the slave tells a transfer by htrans[1] alone; every write-data bit is read, since REJECT_COUNT takes a whole word"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"

# The final revision keeps the base's pins, their order and the outline. The
# start is the base's hand-off DEF (handoff/base/vfe.def.gz, unpacked by make),
# which the base's rebuilt check ties to its routed database.
[frozen]
start = "build/frozen/base.def"
keep = ["pins", "pin_order", "outline"]

# The committed hand-off set equals the one built from the routed database
[[rebuilt]]
committed = "handoff/$variant/vfe*"
built = "build/$variant/handoff/vfe*"
