# Maps the logic difference of a metal-only change onto the masters of the spare cells alone. Every other cell of
# the library is marked dont_use, so the result can be placed on spares without adding a cell.
set_thread_count 1
set library [open $::env(SLOW_LIB)]
set cells [regexp -all -inline {cell\s*\(\s*"?(sky130_fd_sc_hd__\w+)"?\s*\)} [read $library]]
close $library
set dont_use {}
foreach {match cell} $cells {
    if {[lsearch -exact $::env(ECO_MASTERS) $cell] < 0} {
        lappend dont_use $cell
    }
}
read_liberty -dont_use $dont_use $::env(SLOW_LIB)
read_rtl -top eco_patch $::env(ECO_PATCH)
synthesize -goal area
report_cell_usage -flat
write_netlist $::env(ECO_MAPPED)
