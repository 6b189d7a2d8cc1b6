`verilator_config
// Lint waivers of the link controller

// The scan ports are stitched after placement, so no logic reads them
lint_off -rule UNUSEDSIGNAL -file "*/link_ctrl.sv" -match "*'scan_in'*"
lint_off -rule UNUSEDSIGNAL -file "*/link_ctrl.sv" -match "*'scan_en'*"

// Control content bits 4 to 0 are spare in every kind
lint_off -rule UNUSEDSIGNAL -file "*/link_core_rx.sv" -match "*'content'*"

// The kit's SRAM model: timing-check placeholders and its notifier
lint_off -rule SPECIFYIGN -file "*/fakeram7_256x32.v"
lint_off -rule UNUSEDSIGNAL -file "*/fakeram7_256x32.v"
lint_off -rule DECLFILENAME -file "*/fakeram7_256x32.v"
