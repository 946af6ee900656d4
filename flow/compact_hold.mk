# Azurite-AME hold recovery settings

# Release 2.1 lays out release 2.0's netlist in release 2.0's outline, so the settings of flow/compact.mk stay and
# only the hold repair's inputs change. The floorplan check reads both files in this order.
include flow/compact.mk
VARIANT_SETTINGS = flow/compact.mk flow/compact_hold.mk

# Macro clocks
# Each SRAM's clock pin hangs on a higher level of its registers' tree, earlier at FF than the leaf it sat on in
# release 2.0, so that the 50 ps input hold of the macro model is met with few or no delay cells. The lead is
# judged on the placement's wire estimate, which prices the macro's long clock branch slower than extraction does.
export CTS_SRAM_CLOCK_OFFSET = 45

# Scan chains
# Each chain's flops are restitched leaf by leaf once the tree is built.
export CTS_SCAN_ORDER = leaf

# Scan capture joins the scenes of every hold repair
export HOLD_REPAIR_CAPTURE = 1

# Release that the views deliver
RELEASE = 2.1
