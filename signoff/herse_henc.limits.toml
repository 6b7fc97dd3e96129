# Herse-HENC sign-off limits, from the specification (requirements: Targets,
# Manufacturability rules, Hand-off). One level: the block herse_henc, flat.
# Modes: func (functional) and shift (scan shift at 100 MHz).
# Clocks: clk (core) and ring_clk (register ring), asynchronous to each other.

kind = "block"
kit = "asap7"

# Planned size: about 50,000 placed standard cells. This is the ceiling at
# twice the estimate; the specification's own sizing is done with the lane count.
cells = 100000

[limits]
ir_drop_pct = 2.0          # static IR drop within 2% per rail

[routing]
top_layer = "M7"           # signals on M1 to M7
top_supply_layer = "M9"    # power grid on M8 and M9

# Clocks. Each entry names its modes, since the first match binds.
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.11           # 900 MHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0           # 100 MHz, asynchronous to clk
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0           # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "ring_clk"
modes = ["shift"]
period_ns = 10.0           # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.300]

# Port budgets, counted from the mean clock arrival at the registers.
# Token port (west): 720 ps on data and valid in, 720 ps on ready out.
[[timing.port]]
name = ["tok_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.72]
output_ns = [0.0, 0.72]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Output stream (east): 500 ps in and out.
[[timing.port]]
name = ["out_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Register ring (south): 4 ns in and out of the 10 ns ring clock.
[[timing.port]]
name = ["ring_*"]
modes = ["func", "shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Scan (south), in shift mode: the same 4 ns as the ring, which shares the
# south edge and the 100 MHz test and control interface.
[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Every other port (clocks, resets, scan controls in func): driver and load.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# SRAM power for IR analysis, per instance.
[power.macro_mw]
fakeram7_2048x39 = 3.0
fakeram7_256x256 = 5.0
fakeram_256x128 = 3.0
fakeram_256x64 = 2.0
fakeregfile_128x64 = 2.0

# Throughput: a 2,048-token group every 2,500 cycles when a group splits into
# at most two blocks. The bench's workload run prints 'FIGURE group_cycles N'.
[[goal]]
figure = "bench_group_cycles"
max = 2500

# Outline, fixed at RTL freeze: a rectangle of height to width 1.16 at a
# starting utilization of 52% (core 202.34 x 234.63 um, die 206.66 x 238.95 um).
[[goal]]
figure = "die_area_um2"
min = 49381.0
max = 49382.0
