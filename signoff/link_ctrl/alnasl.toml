# Sign-off entries of the chains that alnasl-scan builds, included by the variant files of its
# runs

# Lockup latches that the scan stitcher puts where a chain changes clock or edge
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches between clock domains and edges on the scan chains; they feed only scan inputs"
