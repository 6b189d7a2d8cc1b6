# baseline: the stock stitching
include = "signoff/link_ctrl/stock.toml"
