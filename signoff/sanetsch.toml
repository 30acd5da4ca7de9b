# Sanetsch-RDD sign-off configuration

include = "signoff/sanetsch.limits.toml"
design = "design.json"
patience = 4

# the database to judge: the routed repair stage's (make eco); -D variant=base
# judges the flow's own, and -D stage=3_place the placed one while working
[vars]
stage = "6_final"
variant = "eco"

[files]
synth = "build/flow/results/ihp-sg13g2/sanetsch/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/sanetsch/$variant/$stage.odb"
gds = "build/flow/results/ihp-sg13g2/sanetsch/$variant/6_final.gds"

# pad cells at every corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# modes
[[mode]]
name = "func"
sdc = ["constraints/sanetsch_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sanetsch_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/sanetsch_func.sdc", "constraints/sanetsch_mbist.sdc"]

# scan added in layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and both chains stitched after global placement"

# power from the workload run
[power]
mode = "func"
workload = "test=workload"
from_ns = "workload_from_ns"
to_ns = "workload_to_ns"

# lockup latch where a scan chain passes from the core to the link domain
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "negative-level lockup latch between the last core flip-flop and the first link flip-flop of scan chain 1"

# crossings in functional operation and self-test
# scan_out first: a chain may end on any flip-flop, a Gray pointer among them
[[crossing]]
scheme = "other"
from = ["u_core.*"]
to = ["scan_out"]
modes = ["func", "mbist"]
reason = "scan_out carries the last flip-flop of a scan chain, which is read only in scan shift, where one clock drives both domains"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "link_rst_n"]
modes = ["func", "mbist"]
reason = "either pin resets the tile datapath at once and each domain releases it through its own two-flop synchronizer once both pins are high"

[[crossing]]
scheme = "synchroniser"
from = ["mbist_start"]
to = ["u_core.u_mbist_core.u_sync.stage"]
reason = "outside pin, taken by a two-flop synchronizer in the core domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_payload_fifo.write_gray", "u_core.u_payload_fifo.read_gray", "u_core.u_pixel_port.release_gray"]
reason = "Gray-coded FIFO and release pointers, one bit changing per step"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_commit_unit.slot_ready", "u_core.u_mbist_core.link_request", "u_core.u_mbist_core.running", "u_core.u_mbist_link.acknowledge", "u_core.u_mbist_link.fail"]
reason = "single-bit levels: commit slot ready flags, and the self-test request, running flag, acknowledge and link result; the core engine takes the link result only once it and the acknowledge have held on two consecutive core edges"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_commit_unit.g_address[*].address"]
to = ["u_core.u_pixel_port.pix_data"]
reason = "a commit slot's framebuffer address holds while the slot's ready flag is high, and the pixel port reads it only after that flag has passed its synchronizer"

# crossings in scan test
[[crossing]]
scheme = "other"
from = ["core_rst_n", "link_rst_n"]
modes = ["shift"]
reason = "in scan test the reset pins bypass both synchronizers and reach the flip-flops directly, and the tester holds them steady around every shift and capture"

# board loads on the output pads
[[timing.macro_pin]]
name = ["pad_east_*/pad", "pad_north_*/pad", "pad_west_02_rx_afull/pad", "pad_south_12_scan_out_0/pad", "pad_south_13_scan_out_1/pad", "pad_south_16_mbist_done/pad", "pad_south_17_mbist_fail/pad", "pad_south_19_status_error/pad"]
reason = "the 5 pF board load is above the output pad's Liberty limit of 2.1 pF, though its delay tables reach 15 pF; the specification's load stands"

# the platform view's capacitance limit on the transpose buffers' read data
[[timing.macro_pin]]
name = ["u_core.u_transpose*/A_DOUT*"]
reason = "the platform's 256x48 Liberty gives A_DOUT a max_capacitance of 6.4e-14 pF, a unit slip for the 0.064 pF of the same view in the kit's sg13g2_sram folder, which no net can meet"
