# Sign-off configuration of level jse-fast, the 125 MHz speed grade. It
# judges jse's final database with the core clock at 8 ns.
include = "signoff/jse-fast.limits.toml"
name = "jse-fast"
design = "fast/design.json"
patience = 3

[files]
synth = "build/jse/synth/jse.v"
def = "build/jse/final/jse.def"
gds = "build/jse/final/jse.gds"

[[mode]]
name = "func"
sdc = ["constraints/jse.sdc"]
vars = { CORE_PERIOD_NS = "8.0" }

[[mode]]
name = "shift"
sdc = ["constraints/jse.sdc"]

# SRAM macros, simulated by our own zero-delay models. The layout uses a
# run-time copy of each LEF with ANTENNAGATEAREA on its inputs, so that the
# antenna check sees the nets into them.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

# Scan is stitched after placement
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops after the floorplan and stitched by location after global placement"

# The SRAM views set a 0.04 ns slew limit on address and mask pins that no
# cell of the kit can drive; those pins are held to the SDC's limit instead.
[[timing.macro_pin]]
name = ["*/u_macro/addr0*", "*/u_macro/addr1*", "*/u_macro/wmask0*"]
reason = "the macro's 0.04 ns input slew limit is below what any kit cell drives; the SDC's max_transition applies"

# Chroma words are not used; only luma carries timing reference codes
[[allow]]
what = "unread_input"
names = ["rx0_video0[0]", "rx0_video0[1]", "rx0_video0[2]", "rx0_video0[3]", "rx0_video0[4]",
         "rx0_video0[5]", "rx0_video0[6]", "rx0_video0[7]", "rx0_video0[8]", "rx0_video0[9]",
         "rx0_video1[0]", "rx0_video1[1]", "rx0_video1[2]", "rx0_video1[3]", "rx0_video1[4]",
         "rx0_video1[5]", "rx0_video1[6]", "rx0_video1[7]", "rx0_video1[8]", "rx0_video1[9]",
         "rx1_video0[0]", "rx1_video0[1]", "rx1_video0[2]", "rx1_video0[3]", "rx1_video0[4]",
         "rx1_video0[5]", "rx1_video0[6]", "rx1_video0[7]", "rx1_video0[8]", "rx1_video0[9]",
         "rx1_video1[0]", "rx1_video1[1]", "rx1_video1[2]", "rx1_video1[3]", "rx1_video1[4]",
         "rx1_video1[5]", "rx1_video1[6]", "rx1_video1[7]", "rx1_video1[8]", "rx1_video1[9]"]
reason = "bits 9:0 of each video word are chroma; the front end reads only the luma word to find timing reference codes"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_channel0.u_fifo.write_gray", "u_channel0.u_fifo.read_gray", "u_channel0.u_fifo.drop_gray",
        "g_channel1.u_channel1.u_fifo.write_gray", "g_channel1.u_channel1.u_fifo.read_gray", "g_channel1.u_channel1.u_fifo.drop_gray"]
reason = "FIFO pointers and the dropped-beat count cross as Gray codes, one bit changing per step"

[[crossing]]
scheme = "qualified"
from = ["u_channel0.u_fifo.g_entry[*].entry_q", "g_channel1.u_channel1.u_fifo.g_entry[*].entry_q"]
reason = "FIFO words are read only once the synchronized write pointer shows them written, and are not written again before the synchronized read pointer frees them"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "the core reset is released through a reset synchronizer in each domain"

[[crossing]]
scheme = "reset"
from = ["rx0_rst_n"]
reason = "the receive reset is released through a reset synchronizer in rx0_clk and reaches clk only through a synchronizer"

[[crossing]]
scheme = "reset"
from = ["rx1_rst_n"]
reason = "the receive reset is released through a reset synchronizer in rx1_clk and reaches clk only through a synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_channel0.u_rx_reset.u_restart_sync.stage2_q", "g_channel1.u_channel1.u_rx_reset.u_restart_sync.stage2_q"]
reason = "the core side's view of the receive reset returns to the receive clock through a synchronizer and holds the FIFO write side in reset"

# Power on the locked bench's workload at 8 ns, the target of release 2.1.
# Release 2.0 drew 292.2 mW here (run r20).
[[goal]]
figure = "power_mw"
max = 240

# Setup at 8 ns at ss no worse than release 2.0's +0.141 ns (run r20), the
# floor of release 2.1's plan.
[[goal]]
figure = "setup_slack_ns"
min = 0.141
