# ============================================================================
# wdec_1200.shift.sdc  Top level of the 1.2 GHz grade, scan shift mode
# ============================================================================

# Scan shift runs every clock at 10 ns and gives every port 3 ns in both
# grades, and the grade keeps rev B's and rev C's pins and ports, so it
# shifts under rev A's constraints unchanged. The path counts from the
# project's root, as the layout and the sign-off read it.
source constraints/wdec.shift.sdc
