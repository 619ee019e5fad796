set_thread_count $::env(THREADS)

# the spare cells' library alone, with every cell but the spare types barred
foreach lib $::env(SPARE_LIBS) {
  read_liberty $lib
}
set_dont_use [get_lib_cells *]
unset_dont_use $::env(SPARE_CELLS)

read_rtl -top spare_cone $::env(SPARE_CONE)
read_sdc $::env(SPARE_SDC)
synthesize -effort high

report_cell_usage -flat
report_checks -path_count 4
write_netlist $::env(SPARE_NETLIST)
