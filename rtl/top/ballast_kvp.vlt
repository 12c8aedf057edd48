// ----------------------------------------------------------------------------
// ballast_kvp.vlt  Lint waivers of the top level
// ----------------------------------------------------------------------------
`verilator_config

// Shared sizes that the top's own units do not need
lint_off -rule UNUSEDPARAM -file "*/kvp_pkg.sv"

// tdest[2] and rid[2] name the row, which each port already is
lint_off -rule UNUSEDSIGNAL -file "*/ballast_kvp.sv" -match "*'ingress?_tdest'*"
lint_off -rule UNUSEDSIGNAL -file "*/ballast_kvp.sv" -match "*'value?_rid'*"

// top scan chains are stitched after synthesis
lint_off -rule UNUSEDSIGNAL -file "*/ballast_kvp.sv" -match "*'scan_in'*"
