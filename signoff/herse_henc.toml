include = "signoff/herse_henc.limits.toml"
design = "design.json"
# DRC, LVS and gate simulation of 80,000 cells take several times the default time-outs.
patience = 4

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
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous assertion, release through the two-flop reset synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.restart", "u_ring.settings_acknowledge", "u_ring.settings_request", "u_ring.status_acknowledge", "u_ring.status_request", "u_ring.u_serial.u_sync.sync_out[1]"]
reason = "request, acknowledge and restart levels of the ring handshakes"

[[crossing]]
scheme = "qualified"
from = ["u_ring.settings_shadow", "u_ring.status_word"]
reason = "settings and status words are held while their request is pending and taken under the synchronized request"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops after floorplanning and stitches the chains by placement"

# HAND-OFF VIEWS
# The LEF abstract and the Liberty views of the three corners, written by
# make publish-views from the routed database.
[[rebuilt]]
committed = "views/herse_henc.lef"
built = "build/flow/views/herse_henc.lef"

[[rebuilt]]
committed = "views/herse_henc_*.lib"
built = "build/flow/views/herse_henc_*.lib"
