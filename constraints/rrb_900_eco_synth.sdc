# Synthesis of the 900 MHz grade's ECO revision: the grade's mission mode,
# with the continuing-packet admission kept as a net of its own, as in the
# base's ECO revision.
source constraints/rrb_900_func.sdc
set_dont_touch [get_nets u_loop/u_context/admit_rule]
