# ============================================================================
# wdec_revb.shift.sdc  Top level rev B, scan shift mode
# ============================================================================

# Scan shift gives every port 3 ns in both revisions, and the moved ingress
# pins keep their ports, so rev B shifts under rev A's constraints unchanged.
# The path counts from the project's root, as the layout and the sign-off
# read it.
source constraints/wdec.shift.sdc
