# revB-noise1: the stock stitching
include = ["signoff/link_ctrl/stock.toml", "signoff/link_ctrl/stock_revB.toml"]
