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

read_db $::env(FLAT_EXTRACT_DB)
extract_parasitics -ext_model_file $::env(FLAT_EXTRACT_RULES)
write_spef $::env(FLAT_EXTRACT_SPEF)
