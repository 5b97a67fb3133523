# Clock tree figures of the routed layout

# BUILD_DIR holds the routed database; the reports go to CLOCK_REPORTS.
source [file join [file dirname [file normalize [info script]]] .. flow setup.tcl]
set reports $::env(CLOCK_REPORTS)
file mkdir $reports
if {[info exists ::env(THREADS)]} {
  set_thread_count $::env(THREADS)
}

# time the routed layout on its own extracted wires
set ::clock_tree_built 1
read_stage route
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules

# Hand the extraction to the timer through SPEF: extracting alone left the timer on no wires,
# which read the earliest sink 68 ps early at the slow corner.
write_spef $reports/route.spef
read_spef $reports/route.spef

# latency and skew of each clock at both corners
foreach corner {slow fast} {
  file delete $reports/latency.$corner.txt $reports/skew.$corner.txt
  foreach clock {clk apb_clk} {
    report_clock_latency -clock $clock -corner $corner -digits 1 >> $reports/latency.$corner.txt
    report_clock_skew -clock $clock -corner $corner -digits 1 >> $reports/skew.$corner.txt
  }
}
puts "report_clocks: wrote $reports"
