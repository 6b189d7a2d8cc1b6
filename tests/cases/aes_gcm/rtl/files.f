tests/cases/aes_gcm/rtl/aes_gcm_pkg.sv
tests/cases/aes_gcm/rtl/aes_gcm_sync.sv
tests/cases/aes_gcm/rtl/aes_gcm_reset_sync.sv
tests/cases/aes_gcm/rtl/aes_gcm_async_fifo.sv
tests/cases/aes_gcm/rtl/aes_gcm_cipher.sv
tests/cases/aes_gcm/rtl/aes_gcm_ghash.sv
tests/cases/aes_gcm/rtl/aes_gcm_sequencer.sv
tests/cases/aes_gcm/rtl/aes_gcm_finisher.sv
tests/cases/aes_gcm/rtl/aes_gcm_core.sv
tests/cases/aes_gcm/rtl/aes_gcm.sv
