include = "signoff/heligoland.limits.toml"
design = "design.json"

# The workload run on the final netlist took 1,107 s alone on one core (62 ms
# simulated at 56 us a second), close to the 20-minute time-out, and runs
# slower beside the other gate-level runs of a whole run
patience = 1.5

# Layout folder; -D layout=FOLDER judges a saved copy of a run
[vars]
layout = "build/flow"

[files]
synth = "$layout/synth/heligoland.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# The kit's views with its pads and bond pads, which a layout read from DEF needs
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]
gds = ["$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds", "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds",
       "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"]
netlist = ["$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_stdcell.cdl", "$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_io.cdl"]

# The kit's extra rule decks ran over two hours on this die without ending
# (second whole run), and a release of over 10,000 cells leaves them out too
[decks]
extra_rules = false

# Corners, each with the matching pad library
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# Memories
[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Scan is inserted in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for a scan flop after the floorplan and stitches the chains after global placement"

# Ports that the specification leaves to the board and the tester
[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 0.0]
load_ff = 10000

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [4.0, 16.0]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.0]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 16.0]
load_ff = 10000

[[timing.port]]
name = ["lane*_data", "lane*_frame", "spi_mosi", "spi_cs_n"]
modes = ["shift"]
input_ns = [0.0, 0.0]

[[timing.port]]
name = ["spi_miso", "irq"]
modes = ["shift"]
load_ff = 10000

# Board loads beyond the output pads' own capacitance limits, within their tables
[[timing.macro_pin]]
name = ["u_pad_spi_miso.g_16ma.u_pad/pad", "u_pad_irq.g_16ma.u_pad/pad", "g_scan_pads*.u_pad_scan_out.g_4ma.u_pad/pad"]
reason = "the 10 pF board load lies above the pads' Liberty limit and inside their delay tables"

# Crossings of the plan
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_lane*.wr_gray*"]
reason = "Gray write pointer of each lane buffer, into a two-flop synchronizer in the core domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_lane_rd*.rd_gray*"]
reason = "Gray read pointer of each lane buffer, into a two-flop synchronizer in the lane domain"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_lane*.g_row*"]
reason = "lane buffer words, read only behind the synchronized write pointer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_lane_rd*.rst_req", "u_core.u_lane*.u_rst_sync.stage2"]
reason = "lane reset request and acknowledgement, level synchronizers both ways"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_lane*.frame_error_toggle", "u_core.u_lane*.overflow_toggle"]
reason = "lane error flags, toggle synchronizers into the core domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi.read_toggle", "u_core.u_spi.commit_toggle", "u_core.u_regs.resp_toggle"]
reason = "SPI request and response toggles, synchronized both ways"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi.req_*", "u_core.u_regs.resp_rdata*"]
reason = "SPI address, write data and read data, held stable behind their toggles"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "chip reset from its pad, into the core reset synchronizer"

# Power workload, the power case's decodable traffic cut at 35.7 ms
[power]
workload = "+test=workload +case=power +power_ns=35700000"
from_ns = "power_from_ns"
to_ns = "power_to_ns"

# Die target of release 1.1: at most 10,500,000 um2, 10 % below release 1.0.1's
# 11,676,709 um2, at the outline that release 1.1 freezes (3,265.92 um square)
[[goal]]
figure = "die_area_um2"
max = 10500000
