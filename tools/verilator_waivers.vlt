`verilator_config

// Kit cell models: timing checks in specify blocks
lint_off -rule SPECIFYIGN -file "*cells.v"

// Macro models: arming by a sampling loop of variable period, and a quiet flag kept by an event control
lint_off -rule ZERODLY -file "*tb/models/*"
lint_off -rule LATCH -file "*tb/models/*"
