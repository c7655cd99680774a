# ============================================================================
# wdec_fold.shift.sdc  Folded top level, scan shift mode
# ============================================================================

# Scan shift runs every clock at 10 ns and gives every port 3 ns, whatever
# edge a port stands on, so the fold shifts under rev A's constraints
# unchanged. The path counts from the project's root, as the layout and
# the sign-off read it.
source constraints/wdec.shift.sdc
