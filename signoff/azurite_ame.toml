include = "signoff/azurite_ame.limits.toml"
design = "design.json"

# The block is large for the machine, so every tool gets three times its usual time.
patience = 3

[vars]
power_mode = "func"
power_workload = "test=smoke"

[files]
synth = "build/synth/azurite_ame.v"
def = "build/final/azurite_ame.def"
gds = "build/final/azurite_ame.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan and the chains are stitched after placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where a scan chain passes from the ring_clk flops to the clk flops"

[power]
mode = "$power_mode"
workload = "$power_workload"

[[crossing]]
scheme = "synchroniser"
from = ["request_toggle", "response_toggle"]
reason = "request and acknowledge toggles of the register ring crossing"

[[crossing]]
scheme = "qualified"
from = ["request_write", "request_address", "request_data", "response_status", "response_data"]
reason = "command and answer words, held from their toggle until the other side acknowledges"

[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n", "ring_logic_rst_n"]
modes = ["func", "mbist"]
reason = "each domain's logic reset also resets the far end of the ring crossing through a bit synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func", "mbist"]
reason = "reset pins, sampled by three-stage synchronizers in their own domains"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n", "core_rst_n", "ring_logic_rst_n"]
modes = ["shift"]
reason = "test_mode routes the reset pins around the synchronizers, and the tester holds them during shift"
