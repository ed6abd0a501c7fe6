# Hand-off parasitics of the final layout, one corner a session

set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set corner $::env(CORNER)
source flow/kit.tcl
source flow/$level.tcl
set_thread_count $::env(THREADS)

read_db $build_dir/$::env(STAGE).odb

# The kit's rules hold a single model, so every corner gets the same wires. The file is still
# written per corner, because the level above and sign-off ask for it by corner.
set_extraction_rules_file $kit_dir/rcx_patterns.rules
extract_parasitics

set final $build_dir/final
file mkdir $final
write_spef $final/${design}_$corner.spef
