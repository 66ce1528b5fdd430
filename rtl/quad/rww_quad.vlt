// Lint waivers of the partition
`verilator_config

// Scan ports are connected by the flow
lint_off -rule UNUSEDSIGNAL -file "*/rww_quad.sv" -match "*scan_*"
