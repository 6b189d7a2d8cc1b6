# AES-GCM engine, functional operation with test mode off: read after aes_gcm.sdc by signoff

# test_mode is 0 in operation, so the reset synchronizers are not bypassed. The flow leaves it free.
set_case_analysis 0 [get_ports test_mode]
