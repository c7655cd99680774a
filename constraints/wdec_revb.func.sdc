# ============================================================================
# wdec_revb.func.sdc  Top level rev B, functional mode
# ============================================================================

# Rev B keeps every constraint of rev A but the matrix-engine budgets, so it
# reads rev A's file and sets those budgets again. A later set_input_delay or
# set_output_delay on the same port, clock and reference pin replaces the
# earlier one. Paths count from the project's root, as the layout and the
# sign-off read them.
source constraints/wdec.func.sdc

# ============================================================================
# Matrix-engine bus
# ============================================================================

# The engine's revised operand staging takes 90 ps more of the cycle on both
# directions, so every me_* port has 590 ps, 65% of the 909 ps period, in
# place of rev A's 500 ps. The minimum delays stay at 0.
set_output_delay {*}$core_edge -max 590 [get_ports {me_valid me_data[*]}]
set_input_delay  {*}$core_edge -max 590 [get_ports me_ready]
