# noise2: the stock stitching
include = "signoff/aes_gcm/stock.toml"
