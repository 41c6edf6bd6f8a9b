`verilator_config
// The shared package holds the widths of every partition
lint_off -rule UNUSEDPARAM -file "*/veq_pkg.sv"
