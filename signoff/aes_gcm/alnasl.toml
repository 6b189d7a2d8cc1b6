# Sign-off entries of the chains that alnasl-scan builds, included by the variant files of its
# runs

# Lockup latches that the scan stitcher puts where a chain changes clock
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches between the clock domains on the scan chains; they feed only scan inputs"
