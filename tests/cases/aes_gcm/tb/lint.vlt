`verilator_config
// Lint waivers of the AES-GCM engine

// The scan ports are stitched after placement, so no logic reads them
lint_off -rule UNUSEDSIGNAL -file "*/aes_gcm.sv" -match "*'scan_in'*"
lint_off -rule UNUSEDSIGNAL -file "*/aes_gcm.sv" -match "*'scan_en'*"
