# ==========================================================================
# abstract.tcl   Abstract LEF of the final omp
# ==========================================================================

source flow/settings.tcl

set build_dir $::env(BUILD_DIR)
read_db $build_dir/final.odb

# Plain abstract: the row abuts the blocks, and obstructions that reach the
# edges would meet the neighbour's pins.
write_abstract_lef $build_dir/omp.lef
