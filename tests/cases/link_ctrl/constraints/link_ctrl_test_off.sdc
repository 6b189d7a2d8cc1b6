# Link controller, functional operation with test mode off: read after link_ctrl.sdc by signoff

# test_mode is 0 in operation, so the reset synchronizers are not bypassed. The flow leaves it free.
set_case_analysis 0 [get_ports test_mode]
