// ----------------------------------------------------------------------------
// lint.vlt  Verilator lint waivers for the whole-design lint
// ----------------------------------------------------------------------------

`verilator_config

// Primitive models are behavioural simulation code, not RTL
lint_off -file "*/sim/prims/*"
lint_off -file "sim/prims/*"

// Each domain reset also drives the asynchronous RST of its I/O gearing cells,
// as the device requires, so the same net is used both ways on purpose
lint_off -rule SYNCASYNCNET

// The divider model drives its state from both clock edges to mimic the cell
lint_off -rule MULTIDRIVEN -file "*sim/prims/CLKDIVF.v"
lint_off -rule MULTIDRIVEN -file "*sim/prims/ODDRX1F.v"
