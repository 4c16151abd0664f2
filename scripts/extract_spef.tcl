# Parasitics of one routed level for flat timing

foreach name {FLAT_EXTRACT_DB FLAT_EXTRACT_SPEF FLAT_EXTRACT_RULES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "extract_spef: $name is not set"
  }
}
set threads 1
if {[info exists ::env(FLAT_THREADS)]} {
  set threads $::env(FLAT_THREADS)
}
set_thread_count $threads

# A route that still has shorts is only extracted on request, for a first
# look at its timing, because the shorted nets' parasitics are not real.
set options {}
if {[info exists ::env(FLAT_EXTRACT_ALLOW_FAULTS)] && $::env(FLAT_EXTRACT_ALLOW_FAULTS) eq "1"} {
  lappend options -allow_connection_faults
}

read_db $::env(FLAT_EXTRACT_DB)
extract_parasitics -for_timing -ext_model_file $::env(FLAT_EXTRACT_RULES) {*}$options
write_spef $::env(FLAT_EXTRACT_SPEF)
