# Synthesis of the ECO revision: mission mode, with the continuing-packet
# admission kept as a net of its own, so that the ECO stage can hand it to
# the loads of the allocator's admission flag in the routed database.
source constraints/rrb_func.sdc
set_dont_touch [get_nets u_loop/u_context/admit_rule]
