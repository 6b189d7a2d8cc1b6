tests/cases/link_ctrl/rtl/link_ctrl_pkg.sv
tests/cases/link_ctrl/rtl/link_sync.sv
tests/cases/link_ctrl/rtl/link_reset_sync.sv
tests/cases/link_ctrl/rtl/link_flush_leader.sv
tests/cases/link_ctrl/rtl/link_flush_follower.sv
tests/cases/link_ctrl/rtl/link_async_fifo.sv
tests/cases/link_ctrl/rtl/link_sram.sv
tests/cases/link_ctrl/rtl/link_tx.sv
tests/cases/link_ctrl/rtl/link_fec_decoder.sv
tests/cases/link_ctrl/rtl/link_rx.sv
tests/cases/link_ctrl/rtl/link_core_control.sv
tests/cases/link_ctrl/rtl/link_core_tx.sv
tests/cases/link_ctrl/rtl/link_core_rx.sv
tests/cases/link_ctrl/rtl/link_lane.sv
tests/cases/link_ctrl/rtl/link_ctrl.sv
