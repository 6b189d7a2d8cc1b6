# Sign-off entries of the stock stitching (execute_dft_plan, domains unmixed), included by the
# variant files of the runs that use it; it adds no lockup latch, so it has no entry yet
