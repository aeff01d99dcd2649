`verilator_config

// Unconnected outputs of shared modules (status and levels that a user does not need)
lint_off -rule PINCONNECTEMPTY

// Package constants that only some users of a package read
lint_off -rule UNUSEDPARAM -file "*_pkg.sv"

// Vendor primitive models are behavioural and use delays and blocking timing code
lint_off -file "sim/ecp5/*"

// Domain resets leave reset_sync released on their own clock, so a unit may
// use them as synchronous or asynchronous resets
lint_off -rule SYNCASYNCNET

// The timing set reaches the merge domain whole, and the core uses only the frame size
lint_off -rule UNUSEDSIGNAL -file "rtl/top/hub_core.sv" -match "*merge_timing*"

// Sensor contexts run from 0 to 2, the header byte carries them in eight bits
lint_off -rule UNUSEDSIGNAL -file "rtl/top/hub_core.sv" -match "*header_context*"

// The tone unit takes the whole merge parameter set and reads only its tone fields
lint_off -rule UNUSEDSIGNAL -file "rtl/camera/tone_unit.sv" -match "*merge_params*"

// The framer keeps the row counter at the width of the timing generator's line number
lint_off -rule UNUSEDSIGNAL -file "rtl/link/output_framer.sv" -match "*row_index*"

// The power-up flag starts at zero in the bitstream and is never reset afterwards
lint_off -rule PROCASSINIT -file "rtl/memory/hyperram_controller.sv" -match "*powered*"

// The normalization takes the whole bundle and reads no flicker field
lint_off -rule UNUSEDSIGNAL -file "rtl/lane/lane_normalize.sv" -match "*in_params*"

// The block RAM output register of async_fifo is a synthesis choice, and
// simulation models both read paths with the same two stages
lint_off -rule UNUSEDPARAM -file "rtl/common/async_fifo.sv" -match "*RAM_OUTPUT_REGISTER*"

// The CK enable slice is read only by place and route, through an attribute
lint_off -rule UNUSEDPARAM -file "rtl/memory/hyperram_phy.sv" -match "*CK_ENABLE_BEL*"
