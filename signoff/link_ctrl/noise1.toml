# noise1: the stock stitching
include = "signoff/link_ctrl/stock.toml"
