`verilator_config
// Bits that the macros, the bus or the arithmetic carry but the front end never reads
lint_off -rule UNUSEDSIGNAL -file "*rtl/stub_intake.sv" -match "*bank_read*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/seed_intake.sv" -match "*queue_read*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/stub_screen.sv" -match "*_product*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/config_regs.sv" -match "*ahb_haddr*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/config_regs.sv" -match "*ahb_htrans*"
// The kit's model of the clock gate cell
lint_off -file "*build/front/kit/*"
// The fabric domain has no stream ready to drop ahead of its reset
lint_off -rule PINCONNECTEMPTY -file "*rtl/stream_front.sv" -match "*released*"
