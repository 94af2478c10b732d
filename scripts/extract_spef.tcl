set check_name extract
source scripts/check_kit.tcl

read_kit_lefs
read_def [require_file $::env(CHECK_DEF)]
set_thread_count $::env(CHECK_THREADS)
extract_parasitics -ext_model_file [require_file $platform/rcx_patterns.rules]
write_spef $::env(CHECK_SPEF)
