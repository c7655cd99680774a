# ============================================================================
# wdec_fold.func.sdc  Folded top level, functional mode
# ============================================================================

# The fold keeps rev C's ports, clocks and crossings, and rev B's budgets on
# every interface, so it reads rev B's constraints unchanged. The turn's
# register rank is an ordinary core register, and the north row's scan
# ports keep the ingress budget of the top's scan ports. The path counts
# from the project's root, as the layout and the sign-off read it.
source constraints/wdec_revb.func.sdc
