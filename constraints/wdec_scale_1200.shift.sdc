# ============================================================================
# wdec_scale_1200.shift.sdc  Scale partition of the 1.2 GHz grade, scan shift mode
# ============================================================================

# Scan shift runs every clock at 10 ns and gives every port 3 ns in both
# grades, so the grade shifts under the 1.1 GHz partition's constraints
# unchanged. The path counts from the project's root, as the layout and the
# sign-off read it.
source constraints/wdec_scale.shift.sdc
