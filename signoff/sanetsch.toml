# Sanetsch-RDD sign-off configuration

include = "signoff/sanetsch.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/ihp-sg13g2/sanetsch/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/sanetsch/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/sanetsch/base/6_final.gds"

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
hold = { scan_en = 0, "pad_south_07_scan_en/p2c" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and both chains stitched after global placement"

# power from the workload run
[power]
mode = "func"
workload = "test=workload"
from_ns = "workload_from_ns"
to_ns = "workload_to_ns"
