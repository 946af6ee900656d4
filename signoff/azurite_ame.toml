include = "signoff/azurite_ame.limits.toml"
design = "design.json"

# The block is large for the machine, so every tool gets three times its usual time.
patience = 3

[vars]
# The workload names the bench's workload run as the sign-off command names it, from its plusargs in design.json.
power_mode = "func"
power_workload = "test=workload,expect_cu64_cycles=9058"

[files]
synth = "build/synth/azurite_ame.v"
def = "build/final/azurite_ame.def"
gds = "build/final/azurite_ame.gds"

# The outline: at most 85% of the first outline's die of 72,702 um2
[[goal]]
figure = "die_area_um2"
max = 61797

# Fewer cells and wires than the layout in that outline before the hold recovery, whose sign-off in run 21 read
# 20,322.03 um2 and 1,095,425.74 um
[[goal]]
figure = "cell_area_um2"
max = 20321.99

[[goal]]
figure = "wire_length_um"
max = 1095425.7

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

[[retimed]]
registers = [
  "u_accumulator.pair_sum*", "u_gradient.rotation_*", "u_gradient.weight_*", "u_gradient.gradient_magnitude*",
  "u_gradient.gradient_error*", "u_interpolator.sum_left*", "u_interpolator.sum_right*", "u_solver.eliminate1_*",
  "u_solver.update0_sum*", "u_solver.scale1_*", "u_solver.u_reciprocal.stage0_*"
]
reason = "synthesis moves these pipeline registers into the multiplier and adder trees ahead of them; the sequential equivalence proof of the placed netlist against the RTL (make equivalence, guided by the synthesis stages) covers them"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where a scan chain passes from the ring_clk flops to the clk flops"

[[allow]]
what = "unread_input"
names = [
  "desc_data[5]", "desc_data[6]", "desc_data[7]", "desc_data[8]", "desc_data[9]", "desc_data[10]",
  "desc_data[11]", "desc_data[12]", "desc_data[13]", "desc_data[14]", "desc_data[15]", "desc_data[112]",
  "desc_data[113]", "desc_data[114]", "desc_data[115]", "desc_data[116]", "desc_data[117]", "desc_data[118]",
  "desc_data[119]", "desc_data[120]", "desc_data[121]", "desc_data[122]", "desc_data[123]", "desc_data[124]",
  "desc_data[125]", "desc_data[126]", "desc_data[127]", "ref_data[120]", "ref_data[121]", "ref_data[122]",
  "ref_data[123]", "ref_data[124]", "ref_data[125]", "ref_data[126]", "ref_data[127]", "orig_data[10]",
  "orig_data[11]", "orig_data[12]", "orig_data[13]", "orig_data[14]", "orig_data[15]", "orig_data[26]",
  "orig_data[27]", "orig_data[28]", "orig_data[29]", "orig_data[30]", "orig_data[31]", "orig_data[42]",
  "orig_data[43]", "orig_data[44]", "orig_data[45]", "orig_data[46]", "orig_data[47]", "orig_data[58]",
  "orig_data[59]", "orig_data[60]", "orig_data[61]", "orig_data[62]", "orig_data[63]"
]
reason = "reserved descriptor bits and the unused upper bits of each reference word and original sample field, which the interface says are ignored"

[power]
mode = "$power_mode"
workload = "$power_workload"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_block.response_toggle", "u_ring_node.request_toggle"]
reason = "request and acknowledge toggles of the register ring crossing, each taken through a bit synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.stage[2]", "u_ring_reset.stage[2]"]
modes = ["func", "mbist"]
reason = "each domain's logic reset also resets the far end of the ring crossing, through a synchronizer in that domain"

[[crossing]]
scheme = "qualified"
from = ["u_register_block.response_dropped", "u_register_block.response_unknown", "u_register_block.response_data"]
to = ["u_ring_node.captured_status", "u_ring_node.captured_data"]
reason = "answer status and data, held from the acknowledge toggle until the next request, taken when the synchronized toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.command", "u_ring_node.command_data[0]", "u_ring_node.command_address"]
to = ["u_register_block.held_write", "u_register_block.held_data_lsb", "u_register_block.held_address"]
reason = "command kind, address and write data, held from the request toggle until the acknowledge, taken when the synchronized toggle changes"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func", "mbist"]
reason = "reset pins, sampled by three-stage synchronizers in their own domains"
