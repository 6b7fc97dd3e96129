include = "signoff/herse_henc.limits.toml"
design = "design.json"

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/herse_henc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/herse_henc_shift.sdc"]

# PORTS
# The chains are idle in the functional mode, yet their heads and tails stay
# timed there at 40% of the core cycle (the shift mode keeps the 4 ns budget).
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]

# MACROS
[[macro]]
name = "fakeram7_2048x39"
model = ["rtl/macro_models/fakeram7_2048x39.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macro_models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["rtl/macro_models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macro_models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macro_models/fakeram_256x64.sv"]

# CROSSINGS
[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "in shift mode both resets are held released and scan_mode routes them past the synchronizers"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous assertion, release through the two-flop reset synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_serial.settings_request", "u_ring.u_serial.status_acknowledge", "u_ring.u_core.restart", "u_ring.u_core.settings_acknowledge", "u_ring.u_core.status_request"]
reason = "request, acknowledge and restart levels of the ring handshakes"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_serial.settings_shadow", "u_ring.u_core.status_word"]
reason = "settings and status words are held while their request is pending and taken under the synchronized request"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops after floorplanning and stitches the chains by placement"
