# Hand edits on revision A's chains after the tool's run (tree stage database), replayed with
# alnasl_replay before the chains are traced for the netlist drop

# chain 9: row_queue[0][33] and row_queue[0][2] of lane 1 trade places
alnasl::connect {u_lane\[1\].u_core_tx.row_queue\[0\]\[2\]$_DFFE_PP_} SI _07062_
alnasl::connect {u_lane\[1\].u_core_tx.row_queue\[0\]\[1\]$_DFFE_PP_} SI _07060_
alnasl::connect {u_lane\[1\].u_core_tx.row_queue\[0\]\[33\]$_DFFE_PP_} SI _07028_
alnasl::connect {u_lane\[1\].u_core_tx.row_queue\[0\]\[36\]$_DFFE_PP_} SI _07029_

# lane 2's flush_leader.state[1] leaves chain 10 and joins chain 11 ahead of row_queue[0][54]
alnasl::connect {u_lane\[2\].u_flush_leader.state\[0\]$_SDFF_PP1_} SI _01020_
alnasl::connect {u_lane\[2\].u_flush_leader.state\[1\]$_SDFF_PP0_} SI _08534_
alnasl::connect {u_lane\[2\].u_core_tx.row_queue\[0\]\[54\]$_DFFE_PP_} SI _01017_
