# Sign-off entries of the stock stitching (execute_dft_plan, domains unmixed), included by the
# variant files of the runs that use it

# The scan-out ports are driven by the last flop of each chain, whatever its domain.
[[crossing]]
scheme = "other"
from = ["u_*"]
to = ["scan_out"]
modes = ["func"]
reason = "scan-out ports are read only while shifting; the last flop of a chain may be of any domain"
